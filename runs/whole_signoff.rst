Whole sign-off runs on a clean rebuild
======================================

We rebuilt every level from an empty build folder at commit e4ebe44, with
``make lane_engine-views vl_arbiter-views`` (the two partitions side by side, four
threads each) and then ``make wateree-views``. The partitions took about six
minutes each and the top four. The lane engine's sign-off figures equal those
that runs/signoff.csv held from the earlier build of the same design files, and
the arbiter's equal its run record of 07:10 (setup 65.6 ps, hold 10.0 ps), so the
flow repeated exactly on this machine. The whole
sign-off runs below read these databases, one run at a time, with ``--record``.
Paths under build/signoff are cut from the lines.

Lane engine, 08:43 to 09:05
---------------------------

Commit 15a25e3 (the design files are those of 43e0c12). All 27 checks that
apply passed, so the partition is signed off on its own.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  grid         7 of 7 items passed, 121 s
   PASS  crossings    2 of 2 items passed, 167 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  lvs          7 of 7 items passed, 207 s
   PASS  placement    4 of 4 items passed, 437 s
   PASS  coverage     3 of 3 items passed, 517 s
   PASS  electrical   13 of 13 items passed, 582 s
   PASS  parasitics   3 of 3 items passed, 584 s
   PASS  slack        36 of 36 items passed, 585 s
   PASS  corners      11 of 11 items passed, 585 s
   PASS  macros       11 of 11 items passed, 764 s
   PASS  bench        15 of 15 items passed, 767 s
   PASS  rtl          7 of 7 items passed, 791 s
   PASS  routing      6 of 6 items passed, 994 s
   PASS  drc          3 of 3 items passed, 1154 s
   PASS  gatesim      24 of 24 items passed, 1230 s
   PASS  exceptions   3 of 3 items passed, 1235 s
   PASS  constrained  19 of 19 items passed, 1235 s
   PASS  clocks       10 of 10 items passed, 1235 s
   PASS  sdc          20 of 20 items passed, 1236 s
   PASS  power        3 of 3 items passed, 1271 s
   PASS  mutants      2 of 2 items passed, 1388 s
   PASS  ir           2 of 2 items passed, 1447 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared

Items that bear on the layout and the function:

.. code-block:: text

   slack     setup/func/SS 0.067515 ns, g_lane[0].u_lane.head_rem_after[22] to g_lane[0].u_lane.slot_blocks[5]
   slack     hold/func/FF 0.010642 ns, u_intake.out_data[37] to u_writeback.held_context[23][47]/SI
   clocks    port_skew/func/SS/clk 0.0077299 ns (at most 0.0588); slew/func/TT 26.678 ps (at most 60)
   ir        drop/VDD 0.39614 % (at most 1), drop/VSS 0.40857 % (at most 1), 2.86 mV at u_ptr_store.g_file[0].u_file.u_ram
   routing   0 of 33370 signal nets open; 0 violations; 0 shorts; 0 nets above M6
   drc       ran 258 rules (21153 markers in 9 rules that stock blocks break too, not judged)
   coverage  lines 99.607 % (507 of 509), branches 99.517 % (206 of 207); not rtl/le_event_pulse.sv:28-29
   mutants   all 90 % (27 of 30 caught, 1 proved equivalent, 1 set aside); control 85 % (17 of 20)
   power     36.96 mW on the run test=workload,seed=1, mode func, corner TT
   SIGNOFF PASS lane_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The lines are not a full proof in one place: the rtl check notes that 133 of
14,202 compare points, at the write data of the pointer files, rest on 20,000
random cycles.

VL arbiter, 09:06 to 09:30
--------------------------

Commit 43e0c12. 26 checks passed and the mutant check is open under its pending
row, so the verdict is SIGNOFF OPEN.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 31 s
   PASS  grid         7 of 7 items passed, 35 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  lvs          7 of 7 items passed, 152 s
   PASS  macros       7 of 7 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  rtl          6 of 6 items passed, 375 s
   PASS  bench        15 of 15 items passed, 384 s
   PASS  routing      6 of 6 items passed, 425 s
   PASS  coverage     3 of 3 items passed, 427 s
   PASS  power        3 of 3 items passed, 602 s
   PASS  crossings    2 of 2 items passed, 613 s
   PASS  parasitics   3 of 3 items passed, 672 s
   PASS  electrical   13 of 13 items passed, 672 s
   PASS  slack        36 of 36 items passed, 673 s
   PASS  corners      11 of 11 items passed, 673 s
   PASS  ir           2 of 2 items passed, 682 s
   PASS  drc          3 of 3 items passed, 729 s
   PASS  gatesim      24 of 24 items passed, 735 s
   OPEN  mutants      1 of 2 items passed, 963 s
   PASS  exceptions   3 of 3 items passed, 1404 s
   PASS  clocks       10 of 10 items passed, 1404 s
   PASS  constrained  19 of 19 items passed, 1404 s
   PASS  sdc          20 of 20 items passed, 1405 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared

Items that bear on the layout and the function:

.. code-block:: text

   slack     setup/func/SS 0.065635 ns, sequence_count[2] to sequence_count[26]
   slack     hold/func/FF 0.009987 ns, le0_cand[253] to g_offer[0].u_offer.slot[7][29]
   clocks    port_skew/func/SS/clk 0.0068877 ns (at most 0.0588); slew/func/TT 26.233 ps (at most 60)
   ir        drop/VDD 0.77814 % (at most 1), 5.45 mV at u_fifo.u_store.u_ram; drop/VSS 0.74129 %
   routing   0 of 26998 signal nets open; 0 violations; 0 shorts; 0 nets above M6
   drc       ran 258 rules (17126 markers in 9 rules that stock blocks break too, not judged)
   coverage  lines 100 % (349 of 349), branches 99.194 % (123 of 124); not rtl/va_select.sv:42
   mutants   all 76.667 % (at least 85), 23 of 30 caught; control 80 % (16 of 20)
   power     12.94 mW on the run test=workload,seed=1, mode func, corner TT
   SIGNOFF OPEN vl_arbiter (not signed off): 26 passed; open: mutants

The seven survivors of the arbiter's draw sit in the high table's VL decode
(mutants 9, 16, 24), the low table's pointer decode (18) and VL debt (12), the
high table's read-back address (25) and the reset value of the last granted
engine (22). The view session of the arbiter reads a hold slack of -16.5 ps at
SS, from port budgets without a driving cell; the flat timing of the whole
design, which has the real drivers, meets hold with 10.9 ps at FF.

Top, 09:30 to 10:12
-------------------

Commit 5f7e644, on the partitions of the same build. 27 checks passed, ``levels``
is open because the arbiter's own run is open, and ``ir`` failed on the VSS
drop.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    7 of 7 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  grid         7 of 7 items passed, 305 s
   PASS  parasitics   3 of 3 items passed, 332 s
   PASS  electrical   13 of 13 items passed, 343 s
   PASS  slack        42 of 42 items passed, 343 s
   PASS  placement    4 of 4 items passed, 343 s
   PASS  crossings    6 of 6 items passed, 349 s
   PASS  corners      11 of 11 items passed, 356 s
   PASS  bench        16 of 16 items passed, 499 s
   PASS  rtl          6 of 6 items passed, 505 s
   PASS  constrained  19 of 19 items passed, 577 s
   PASS  clocks       16 of 16 items passed, 580 s
   PASS  exceptions   3 of 3 items passed, 611 s
   PASS  sdc          21 of 21 items passed, 634 s
   PASS  coverage     3 of 3 items passed, 638 s
   PASS  routing      6 of 6 items passed, 673 s
   PASS  macros       15 of 15 items passed, 698 s
   PASS  gatesim      24 of 24 items passed, 723 s
   PASS  power        4 of 4 items passed, 795 s
   PASS  lvs          7 of 7 items passed, 901 s
   FAIL  ir           1 of 2 items passed, 977 s
   PASS  mutants      2 of 2 items passed, 1712 s
   PASS  drc          3 of 3 items passed, 2138 s
   OPEN  levels       1 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared

Items that bear on the layout and the function:

.. code-block:: text

   slack     setup/func/SS 0.068623 ns, db_valid to u_intake.u_skid.entry[0][40]
   slack     hold/func/FF 0.016629 ns, u_apb.prdata[15] to u_apb.prdata[16]/SI
   clocks    port_skew/func/SS/clk 0.0081622 ns (at most 0.0588); slew/func/TT 22.962 ps; latency 381 ps, skew 26.8 ps
   ir        drop/VDD 1.6164 % (at most 2), 11.3 mV at u_le1 (155.913, 43.161)
   ir        fail drop/VSS: 2.2741 % (at most 2), 15.9 mV at u_le3 (280.494, 43.251)
   power     176.1 mW on the run test=workload,seed=1, mode func, corner TT (171.6 mW of it in the partitions and SRAMs)
   routing   0 of 17675 signal nets open; 0 violations; 0 shorts; 0 nets above M7
   drc       ran 258 rules (112641 markers in 16 rules that stock blocks break too, not judged)
   mutants   all 86.667 % (26 of 30 caught, 2 proved equivalent); control 100 % (20 of 20)
   coverage  lines 99.655 % (1155 of 1159), branches 99.187 % (488 of 492)
   levels    lane_engine: report.json says PASS; vl_arbiter: report.json says OPEN
   SIGNOFF FAIL wateree (not signed off): 27 passed; failed: ir; open: levels

This version of the sign-off command counts each partition at the power of its
own run (36.96 mW an engine, 12.94 mW the arbiter), where the run of 06:25 had
only their Liberty views and read 1.62% on VSS. The drop analysis draws each
partition's whole current at one point of its pins, so the worst nodes are those
points, and the VSS rail, with 36 bumps against VDD's 50, drops most.

Top power mesh for the partitions' current
------------------------------------------

The failing node is the point where the analysis draws a lane engine's
36.96 mW, and the drop follows the VSS bump count (36 against 50) almost
exactly. We ran the flow's own drop analysis on the routed top with the
partitions' power set by instance, and halved one layer's resistance at a time:
M9 took the worst node down by 23%, M8 by 20%, M6 by 9% and each via layer by
under 2%. So the mesh's top layers set the figure, and we made two changes to
them. M8 and M9 straps went from 1.6 um to 2.0 um, the widest that the rules
allow, and every M8 strap got a copy 3.24 um to its south, with its vias to M7
and M9, inside the landings of its own net. A second ``add_pdn_stripe`` on M8
made no change to the database, since the generator keeps one set of straps a
layer, so the copies are made in odb after the landings are cut.

Each variant was rebuilt to GDS in a separate working copy and judged with
``signoff run signoff/wateree.toml --only ir``, with the partitions' reports of
their whole runs in place:

.. list-table::
   :header-rows: 1

   * - top mesh
     - run
     - VDD drop
     - VSS drop
   * - M8 and M9 1.6 um, one M8 set
     - whole run of 09:30
     - 1.62%
     - 2.27% (fails)
   * - M8 and M9 2.0 um, one M8 set
     - ``--only ir`` at 10:22
     - 1.43%
     - 1.99%
   * - M8 and M9 2.0 um, two M8 sets
     - ``--only ir`` at 11:02
     - 1.10%, 7.71 mV at u_le1
     - 1.52%, 10.7 mV at u_le3

A first ``--only ir`` run of the wider straps found no partition reports in its
build folder, took the partitions at no power and read 0.77% and 1.45%. It is
left out of the table. The routed top with both changes has 0 router violations
and 6 more cells than before.

Top on the new mesh, 11:46 to 12:21
-----------------------------------

Commit 06b2319, on the partitions whose whole runs of 10:30 and 11:02 passed.
Every check that applies passed, so all three levels now have SIGNOFF PASS.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  crossings    6 of 6 items passed, 175 s
   PASS  grid         7 of 7 items passed, 266 s
   PASS  parasitics   3 of 3 items passed, 318 s
   PASS  electrical   13 of 13 items passed, 321 s
   PASS  slack        42 of 42 items passed, 323 s
   PASS  placement    4 of 4 items passed, 325 s
   PASS  corners      11 of 11 items passed, 329 s
   PASS  rtl          6 of 6 items passed, 371 s
   PASS  bench        16 of 16 items passed, 446 s
   PASS  constrained  19 of 19 items passed, 588 s
   PASS  clocks       16 of 16 items passed, 588 s
   PASS  exceptions   3 of 3 items passed, 589 s
   PASS  sdc          21 of 21 items passed, 590 s
   PASS  routing      6 of 6 items passed, 606 s
   PASS  macros       15 of 15 items passed, 633 s
   PASS  coverage     3 of 3 items passed, 633 s
   PASS  gatesim      24 of 24 items passed, 662 s
   PASS  power        4 of 4 items passed, 710 s
   PASS  lvs          7 of 7 items passed, 862 s
   PASS  ir           2 of 2 items passed, 924 s
   PASS  mutants      2 of 2 items passed, 1522 s
   PASS  drc          3 of 3 items passed, 2117 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared

Items that bear on the layout and the function:

.. code-block:: text

   slack     setup/func/SS 0.055714 ns, db_valid to u_intake.u_skid.entry[0][40]
   slack     hold/func/FF 0.016632 ns, u_apb.prdata[15] to u_apb.prdata[16]/SI
   clocks    port_skew/func/SS/clk 0.0051415 ns (at most 0.0588); slew/func/TT 23.013 ps; latency 384 ps, skew 22.5 ps
   ir        drop/VDD 1.1016 % (at most 2), 7.71 mV at u_le1; drop/VSS 1.5216 % (at most 2), 10.7 mV at u_le3
   power     176.1 mW on the run test=workload,seed=1, mode func, corner TT
   routing   0 of 17681 signal nets open; 0 violations; 0 shorts; 0 nets above M7
   drc       ran 258 rules (165376 markers in 16 rules that stock blocks break too, not judged)
   mutants   all 86.667 % (26 of 30 caught, 2 proved equivalent); control 100 % (20 of 20)
   coverage  lines 99.655 % (1155 of 1159), branches 99.39 % (489 of 492)
   levels    lane_engine: report.json says PASS; vl_arbiter: report.json says PASS
   SIGNOFF PASS wateree: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack at SS fell from 68.6 ps to 55.7 ps with the new mesh, on the same
input path. The markers in the 16 rules that stock blocks break too, which the
command does not judge, went from 112,641 to 165,376; we did not look into which
rules grew. The partitions' runs of 10:30 and 11:02 were made with the extended
testbench (arbiter mutants 29 of 30 and 20 of 20, lane engine 27 of 30 and 17 of
20), and their figures equal those of their earlier runs.

Project checks on the final databases
-------------------------------------

``make -k checks`` ran from 12:22 to 12:40 on the databases of commit 06b2319
(the partitions unchanged since e4ebe44). Every line passed:

.. code-block:: text

   PASS slvt wateree layout: 3.7% SLVT of 15750 cells (RVT 14342, LVT 831, SLVT 577; limit 35%)
   PASS scan flush wateree scan_in[0] -> scan_out[0]: 2500 flops, non-inverting, 2 lockup latches, 65 bits compared
   PASS scan flush wateree scan_apb_in -> scan_apb_out: 88 flops, non-inverting, 0 lockup latches, 2477 bits compared
   PASS xprop reset: db_ready and desc_valid 0 in all 34 samples during reset
   PASS flat timing func slow setup: WNS 39.3 ps, TNS 0.0 ps (extracted parasitics)
   PASS flat timing func fast hold: WNS 10.9 ps, TNS 0.0 ps (extracted parasitics)
   PASS flat timing shift slow setup: WNS 883.2 ps, TNS 0.0 ps (extracted parasitics)
   PASS flat timing shift fast hold: WNS 10.9 ps, TNS 0.0 ps (extracted parasitics)
   FIGURE clock wateree slow clk: 240 port registers, late latency 400.3 to 415.0 ps (mean 406.0), skew 14.7 ps

All 15 chains of the three levels flushed, and the SLVT share is 0.0% in both
partitions. Flat setup at SS fell from 51.9 ps (run of 08:48 on the old mesh) to
39.3 ps, in line with the top's own 12.9 ps loss; flat hold did not move.

``make -k checks-negative`` then ran at 12:40: the bad case of each of the five
checks failed as expected.
