Project checks on the routed databases
======================================

The sign-off command leaves five checks to the project: the scan flush, the
four-state reset run, flat timing across the levels, the SLVT share and the clock
figures at the port registers. They are make targets in ``scripts/checks.mk``
(``make checks``, and ``make checks-negative`` for the bad cases). We ran them at
commit 35a1c89 on copies of the newest databases, taken at 05:13 so that the
flows running beside them could not change their inputs:

.. list-table::
   :header-rows: 1

   * - level
     - database
     - netlist
   * - lane engine
     - ``9_1_route.def`` (routed, partition flow)
     - ``synth/synth.v``
   * - VL arbiter
     - ``9_2_eco.def`` (routed, after its ECO)
     - ``synth/synth.v``
   * - top
     - ``final/wateree.def`` (routed, with fill), placed against the stand-in partition abstracts
     - ``build/synth/wateree/synth.v``

Scan flush
----------

``make check-scan`` traces every chain in the stitched netlist, from its scan
input through the SI and QN pins, buffers, inverters and lockup latches to its
scan output, and then shifts a single 1 and a 0011 pattern through it in
Verilator, with cell models written from the kit's Liberty. Every chain came out
after exactly its traced length, with the traced polarity.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops per chain
     - lockup latches per chain
     - result
   * - lane engine
     - 2
     - 2,224 and 2,225
     - 1
     - pass
   * - VL arbiter
     - 2
     - 2,064 and 2,065
     - 1
     - pass
   * - top, ``clk``
     - 10
     - 2,340 to 2,501
     - 2
     - pass
   * - top, ``apb_pclk``
     - 1
     - 88
     - 0
     - pass

The top is simulated with the partitions' routed netlists in place of their
abstracts, 169,529 cells in all, and the three levels took under five minutes. The SRAMs are left out of
the simulation, since no chain passes through them and shift mode reads none of
their outputs.

Four-state reset
----------------

``make check-xprop`` runs a small bench of its own (``scripts/xprop_tb.sv``) in
the simulator from an unknown state, on the top RTL and then on the synthesized
netlists of all three levels. Both resets are held for 40 ns, the minimum of
the interface specification (8 ``clk`` and 4 ``apb_pclk`` cycles), then the
design runs 400 idle cycles, four register accesses, three doorbells and a
credit update. The design's own assertions are held off until the resets end.

No control output was unknown after reset in either run: ``db_ready``,
``desc_valid``, ``apb_pready``, ``apb_pslverr``, each engine's ``enq_ready`` and
candidate valid bits, and the arbiter's grant, return and descriptor valid
outputs, in 999 ``clk`` and 118 ``apb_pclk`` samples. ``db_ready`` and
``desc_valid`` were 0 in every sample during reset, and all 8 transfers
completed. The ID register read back 0x5741_0100.

SLVT share
----------

.. list-table::
   :header-rows: 1

   * - level
     - synthesized
     - routed
   * - lane engine
     - 0.0% of 28,474 cells
     - 0.0% of 32,282 cells
   * - VL arbiter
     - 0.0% of 20,870 cells
     - 0.0% of 25,402 cells
   * - top
     - 0.0% of 9,946 cells
     - 3.2% of 14,999 cells (483 SLVT)

The limit is 35% at every level. Tap and fill cells, SRAMs and partitions are
not counted.

Flat timing
-----------

Neither partition has routed hand-off views yet (``build/NAME/final``), so
``make flat-timing`` fails, as it must. ``make flat-timing-estimate`` read the
top's routed netlist and extracted SPEF and both partitions' routed netlists
with parasitics estimated from their placement, so every figure below is an
estimate. The top's own SDC was read in each mode, with the clock trees
propagated, 5% OCV and one timing view for the SRAMs at both corners.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - TNS
   * - func
     - slow
     - 11.7
     - 32.2
     - 0
   * - func
     - fast
     - 287.0
     - 4.5
     - 0
   * - shift
     - slow
     - 881.9
     - 32.2
     - 0
   * - shift
     - fast
     - 1,038.0
     - 4.5
     - 0

The worst setup path across a partition edge has 84.9 ps of slack at the slow
corner, from the top's reset synchronizer into ``u_le0``. No path across a
partition edge was among the worst 2,000 hold endpoints.

An earlier run at 04:50, on the top routed before its latest clock tree and the
partitions after their first clock tree, all with estimated parasitics, missed
hold by up to 175 ps on paths from the top's registers into the engines
(``u_regs.err_inject`` into ``u_le1/inject_q``), with 1,730 of the worst 2,000
hold endpoints crossing a partition edge. The top's clock then reached the
partition pins at 470 to 520 ps, and the engines add 340 to 365 ps of their own,
so their registers were clocked about 330 ps after the top's. That points at the
top's tree being balanced against the stand-in abstracts' insertion delay. The
rebuilt top clears these paths in this run.

Clock figures at the port registers
-----------------------------------

``make report-skew`` gives the clock arrival at every register on a data port's
path (clocks, resets and scan ports left out), with parasitics estimated from
placement. The specification sets no limit of its own here, so these are
figures for the records.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - port registers
     - slow latency (ps)
     - slow skew (ps)
     - fast latency (ps)
     - fast skew (ps)
   * - lane engine
     - ``clk``
     - 429
     - 348 to 365
     - 16.9
     - 209 to 229
     - 20.2
   * - VL arbiter
     - ``clk``
     - 1,239
     - 310 to 327
     - 17.0
     - 165 to 184
     - 19.6
   * - top
     - ``clk``
     - 240
     - 533 to 622
     - 89.7
     - 301 to 379
     - 78.2
   * - top
     - ``apb_pclk``
     - 81
     - 164 to 169
     - 4.4
     - 99 to 104
     - 4.5

The top's ``clk`` reaches the partitions' clock pins at 138 to 186 ps (slow) and
72 to 107 ps (fast). Added to the engines' own figures, their port registers are
clocked at about 490 to 520 ps at the slow corner, close to the top's own.

Bad cases
---------

Each check fails on a bad input in ``tests/cases/``, and
``make checks-negative`` passes only when all five do:

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - seen
   * - ``check-scan-negative``
     - ``scan_broken``: one chain open after its second flop, one flop with its scan enable tied low
     - the open chain fails the trace, and the tied flop fails the flush (24 of 64 bits wrong)
   * - ``check-xprop-negative``
     - ``xprop_unreset``: a stand-in top whose ``db_ready`` comes from a flop without reset
     - ``db_ready`` unknown in 535 of 871 samples
   * - ``check-slvt-negative``
     - ``slvt_heavy``: four SLVT cells of ten
     - 40.0% against 35%
   * - ``flat-timing-negative``
     - ``flat_missing_spef``: small netlists of all three levels without the lane engine's SPEF
     - fails on the missing SPEF before timing
   * - ``report-skew-negative``
     - the ``scan_broken`` netlist, which has no clock tree
     - fails at both corners

Open
----

- Flat timing with extracted parasitics at every level waits for the partitions'
  routed hand-off views. Until then the figures above rest on estimated
  partition parasitics.
- The top is placed and routed against the stand-in abstracts of the partitions,
  and the clock figures at its level are read without any timing view of them.
- The SRAMs have one timing view, used at both corners.
