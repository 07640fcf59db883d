Top setup margins after the new lane engine views
================================================

The sign-off of commit 86f69bd (record Whole sign-off after the return order change) left the top with its two smallest
setup margins of the block, +24.1 ps in the top's own sign-off and +6.0 ps in flat timing, both at SS in the functional
mode. On the layout of commit 467fb17, with the same top RTL and flow, they were +52.5 and +35.9 ps. Only the lane
engine's views had changed.

We timed the top at 62db8d9 in a build folder of its own, copied from an earlier build of the same sources whose stage
stamps all matched, and read the same figures as that sign-off (flow +16.3 ps, sign-off +24.1 ps, flat +6.0 ps). The
"before" figures come from a full build of the 467fb17 sources, with its sign-off and flat timing logs.

The paths
---------

Both margins are on the same path. The sign-off's +24.1 ps is the doorbell malformed check, from ``db_data[38]`` into
``u_intake.u_skid.entry[0][43]`` (bit 43 of the skid entry is ``db_malformed``), and flat timing's +6.0 ps is the same path
with the input delay counted from a lane engine register. The register block's path into the attribute SRAM address
(``u_regs.state[0]`` to ``u_attr_store.u_sram0.u_ram/addr_in[2]``) is the worst in the flow's own report (+16.3 ps), but the
sign-off command gives it +40.4 ps. Both lost about 30 ps, so we read both.

The doorbell path, sign-off at SS, in ps:

.. list-table::
   :header-rows: 1

   * - part of the path
     - 467fb17 layout
     - 86f69bd layout
     - b191b1a
   * - input reference clock, late (``at_mean_arrival``)
     - 404.2
     - 417.2
     - 422.5
   * - hold buffers at the port
     - 3, 96.9
     - 2, 65.7
     - 2, 68.3
   * - check logic, port buffer to D
     - 376.3
     - 431.1
     - 367.3
   * - skid register clock, early
     - 351.3
     - 357.9
     - 363.1
   * - slack
     - +52.5
     - +24.1
     - +85.9

.. code-block:: text

   467fb17   4  6.6582  0.0325  0.0513  1.0935 v rebuffer107/Y (BUFx4_ASAP7_75t_R)
             1  2.5171  0.0336  0.0471  1.3423 v _14049_/Y (OR5x1_ASAP7_75t_SL)
             2  1.9662  0.0214  0.0299  1.3722 v remap8583/Y (AO21x1_ASAP7_75t_SL)
             1  0.7026  0.0196  0.0462  1.4185 v _14052_/Y (AO332x1_ASAP7_75t_L)
   86f69bd   4  7.6542  0.0501  0.0493  1.0713 v rebuffer107/Y (BUFx2_ASAP7_75t_R)
             1  0.7684  0.0215  0.0464  1.3233 v _14049_/Y (OR5x1_ASAP7_75t_L)
             1  0.5404  0.0096  0.0255  1.3488 v _14050_/Y (AND2x2_ASAP7_75t_L)
             2  5.7186  0.0333  0.0385  1.3873 v _14051_/Y (OR2x2_ASAP7_75t_L)
             1  0.6306  0.0204  0.0657  1.4530 v _14052_/Y (AO332x1_ASAP7_75t_R)

For the attribute SRAM path in the flow's report at SS the picture is the same. The SRAM's clock pin arrives 9.8 ps after its
launch register on the old layout and 9.7 ps on the new one, and the path carries three hold buffers (158.8 ps) on the old
layout against two (130.3 ps) on the new. The logic from the launch clock pin to the SRAM pin, hold buffers aside, took
914.2 ps on the old layout and 981.7 ps on the new, with RVT cells and single drivers where the old one had LVT and SLVT cells
and repeaters.

What moved
----------

Of the three places we suspected, only the clocks moved, and by less than the loss:

* The attribute SRAM's clock pin keeps its place against its launch register (+9.8 and +9.7 ps, above).
* The hold buffers fell from three to two on both paths, which gained setup time.
* The new engine views have 9 to 12 ps more insertion at SS (252.4 to 284.6 ps against 240.3 to 275.4 ps), and the top's
  tree follows them. In the top's sign-off the input reference moved 13.0 ps later and the skid register's clock 6.6 ps, so the
  clocks cost 6.4 ps. In flat timing the reference is a lane engine register (431.9 ps against 413.6 ps), and the clocks cost
  10.2 of the 29.9 ps.

The rest is the check logic, which became 55 ps slower (431.1 against 376.3 ps). On the new layout, placement left that
cone as ``OR5x1_ASAP7_75t_SL``, ``OR2x6_ASAP7_75t_R``, ``AO332x1_ASAP7_75t_L`` and ``BUFx4f``, and after the clock stage it was
``OR5x1_ASAP7_75t_L``, ``OR2x2_ASAP7_75t_L``, ``AO332x1_ASAP7_75t_R`` and ``BUFx2``. On the old layout the clock stage had
taken the same cells the other way, to ``OR5x1_ASAP7_75t_SL``, ``AO21x1_ASAP7_75t_SL`` and ``AO332x1_ASAP7_75t_L``. The
attribute SRAM address cone went the same way as the check.

The clock stage's setup repair changed them. After the tree the flow times the functional constraints with ``scan_en``
left free, so that the shift paths get hold repair. Its only failing ends are then the 88 scan enable pins of the APB flops.
Those paths count the input reference's whole clock latency against the clk to apb_pclk bound, which ignores the capture
clock, and no mode signs them off, because ``scan_en`` is constant in both. With the later tree they started 241 ps short
instead of 112 ps, and the repair ended 12.3 ps short (``stage 3_cts: worst slack max -12.3``) where it had met them before
(+5.4 ps). In both layouts it resized about 9,000 cells while at it, about half of them down for area. On the new layout the
doorbell check and the SRAM address came out smaller. This is the main cause of the loss.

A second effect was there in both layouts. The routed ECO's hold repair also pads ends that already meet its 15 ps margin.
On the routed top of the first fix below, it put in 901 hold buffers where 175 brought every end to the margin. Two of the
extra ones stood on ``db_data[33]`` ahead of its port buffer, on the malformed check's setup path, while sign-off read hold on
that port at +45.0 ps at FF.

Fix
---

* ``flow/wateree/clock.tcl``: the clock stage's setup repair runs with ``-skip_size_down``, so no cell ends smaller than
  placement left it (commit d78a5a6). The scan enable paths still fail in the flow's own reports.
* ``flow/wateree/eco.tcl`` and ``tools/tools.mk``: the routed hold repair takes the router's own option that pads only the
  ends under the margin (``PNR_HOLD_OPTIONS``, in ``tools/``), and the ECO stage runs again when it changes (commits b232837
  and b191b1a).

No constraint changed. The clock tree and placement are as before, and the top's final DEF of b191b1a equals that of the
trial run with both changes.

Figures
-------

Each row is a build of the top on the same partition views. Sign-off is ``signoff run signoff/wateree.toml --only timing``,
flat is ``make flat-timing`` and flow is ``make wateree-timing``, all functional mode.

.. list-table::
   :header-rows: 1

   * - layout
     - sign-off setup SS
     - sign-off hold FF
     - flat setup SS
     - flat hold FF
     - flow setup SS
     - flow hold FF
   * - 467fb17
     - +52.5
     - +16.9
     - +35.9
     - +10.7
     - +45.7
     - +17.2
   * - 62db8d9 (the 86f69bd layout)
     - +24.1
     - +16.8
     - +6.0
     - +11.3
     - +16.3
     - +16.9
   * - clock stage only
     - +36.6
     - +16.9
     - +19.7
     - +11.3
     - +34.0
     - +17.0
   * - ECO hold only
     - +40.9
     - +13.7
     - +22.8
     - +11.3
     - +16.7
     - +14.8
   * - b191b1a, both
     - +82.6
     - +13.1
     - +57.8
     - +11.3
     - +60.6
     - +14.9

Each change alone recovers less than half of the loss. Together they leave the top's worst sign-off path inside the register
block (``u_regs.attr_index[0]`` to ``u_regs.core_rdata[16]``, +82.6 ps), with the doorbell check at +85.9 ps and the
attribute SRAM address at +113.4 ps. In flat timing the worst path now lies inside the arbiter (``u_va/sequence_count``,
+57.8 ps). The doorbell check reads +69.2 ps there and the SRAM address +105.0 ps.

Hold stays above 10 ps everywhere. The top's sign-off hold at FF fell from +16.8 to +13.1 ps
(``g_east[2].u_stage_mid.entry[0][60]`` to ``u_intake.u_vl15_queue.entry[1][16]``, then ``db_data[39]`` at +13.5 ps), since
ends are now padded to the flow's 15 ps margin and no further. Flat hold at FF stays +11.3 ps, and flat hold at SS +32.9 ps.

The top has 15,267 cells of 2,377 um2 (16,216 and 2,352 um2 before), and its SLVT share is 2.6% (``make check-slvt``).

The whole sign-off of the top on this layout (``signoff run signoff/wateree.toml -j 4``, 2,523 s, without runs of the
partitions in the same build folder) passed every check but two:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2411 s
   PASS  mutants      2 of 2 items passed, 2523 s
   FAIL  levels       0 of 2 items passed, 0 s
           fail lane_engine: no run of its own has judged this GDS; see 'signoff help levels'
           fail vl_arbiter: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       19 of 21 items passed, 0 s
           fail power_mw: 15.593, recorded as 176.81 (within 3.54)
           fail setup_slack_ns: 0.082597, recorded as 0.02405 (within 0.0235)
   SIGNOFF FAIL wateree (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

``levels`` needs each partition's own run on the same GDS, which only ``make signoff`` gives here, and without those runs
the top's power counts its own cells alone (15.6 mW), so ``power_mw`` misses the record too. The setup figure misses the
record because it moved, from +24.1 to +82.6 ps. ``make check-scan`` passed on the new top netlist, every chain flushed.

Not done
--------

* ``make signoff`` was not run, so the top is not signed off on this layout. ``runs/signoff.csv`` and the README still hold
  86f69bd's figures, and the top's new figures will not match that record until a recorded run writes them.
* The 88 scan enable paths into the APB flops still fail in the flow's clock stage and global route reports. We tried a
  scratch run that held ``scan_en`` at 0 for the setup repair alone. That repair then left the enable tree untimed and took
  out its buffers, so it was not kept.
* Flat timing counts every top input from a lane engine register, 13 to 18 ps later than the top's own mean clock arrival.
  That gap is unchanged.
* ``PNR_HOLD_OPTIONS`` names an option of the present router. Another router needs its own there, and with none the ECO
  pads as before.
* The partitions were not laid out again. Their views were written again with one SPEF each and are the same byte for
  byte.
