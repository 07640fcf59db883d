Partition sign-off runs
=======================

Excerpts of the sign-off command's reports on the partitions: each check's line,
its failing items and the verdict. Paths to the logs under build/signoff are
cut. The runs read the final databases of the flow at the commits named.

Lane engine, whole run of 06:02
-------------------------------

Databases of commit fa0959c, configuration before the other levels' macro
models were added to it (those came at 06:16), with ``--record``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   ERROR coverage     1 of 2 items passed, 1 s
           error run: the bench does not build: %Error-MODMISSING: rtl/regfile_64x64.sv:13:3: Cannot find file containing module: 'fakeregfile_64x64' (a macro needs its [[macro]] entry, a pad its corners
   PASS  design       14 of 14 items passed, 1 s
   ERROR bench        0 of 1 items passed, 1 s
           error run: the bench does not build: %Error-MODMISSING: rtl/regfile_64x64.sv:13:3: Cannot find file containing module: 'fakeregfile_64x64' (a macro needs its [[macro]] entry, a pad its corners
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 28 s
   PASS  placement    4 of 4 items passed, 29 s
   FAIL  structure    5 of 6 items passed, 31 s
           fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_0, scan_lockup_1
   PASS  grid         7 of 7 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 105 s
   ERROR mutants      0 of 1 items passed, 138 s
           error run: the bench does not build: %Error-MODMISSING: rtl/regfile_64x64.sv:13:3: Cannot find file containing module: 'fakeregfile_64x64' (a macro needs its [[macro]] entry, a pad its corners
   PASS  crossings    2 of 2 items passed, 144 s
   ERROR gatesim      0 of 2 items passed, 173 s
           error synth/build: the bench does not build: %Error-MODMISSING: rtl/regfile_64x64.sv:13:3: Cannot find file containing module: 'fakeregfile_64x64' (a macro needs its [[macro]] entry, a pad its
           error final/build: the bench does not build: %Error-MODMISSING: rtl/regfile_64x64.sv:13:3: Cannot find file containing module: 'fakeregfile_64x64' (a macro needs its [[macro]] entry, a pad its
   ERROR power        0 of 1 items passed, 178 s
           error run: the bench does not build: %Error-MODMISSING: rtl/regfile_64x64.sv:13:3: Cannot find file containing module: 'fakeregfile_64x64' (a macro needs its [[macro]] entry, a pad its corners
   ERROR ir           0 of 1 items passed, 178 s
           error run: the bench does not build: %Error-MODMISSING: rtl/regfile_64x64.sv:13:3: Cannot find file containing module: 'fakeregfile_64x64' (a macro needs its [[macro]] entry, a pad its corners
   PASS  lvs          7 of 7 items passed, 185 s
   PASS  routing      6 of 6 items passed, 318 s
   PASS  macros       11 of 11 items passed, 479 s
   PASS  electrical   13 of 13 items passed, 490 s
   PASS  parasitics   3 of 3 items passed, 490 s
   PASS  slack        36 of 36 items passed, 490 s
   PASS  corners      11 of 11 items passed, 490 s
   PASS  rtl          7 of 7 items passed, 573 s
   PASS  exceptions   3 of 3 items passed, 770 s
   PASS  constrained  19 of 19 items passed, 770 s
   PASS  clocks       10 of 10 items passed, 770 s
   PASS  sdc          20 of 20 items passed, 770 s
   PASS  drc          3 of 3 items passed, 859 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       11 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=28474 die_area_um2=13857 core_area_um2=13857 cell_area_um2=4630.1 wire_length_um=3.3799e+05 period_ns=1.176 setup_slack_ns=0.067515 hold_slack_ns=0.010642 timed_endpoints=19498 exceptions=1 excepted_endpoints=0
   SIGNOFF FAIL lane_engine (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, structure, power, ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Lane engine, function, power and drop at 06:36
----------------------------------------------

``--only function,power,ir`` on the same databases (the DEF is byte for byte the
one above), with the configuration that names the other levels' macros. Of the
gate simulation items only the first failure is kept here; all 24 fail alike.

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 453 s
   PASS  coverage     3 of 3 items passed, 457 s
   FAIL  gatesim      0 of 24 items passed, 526 s
   PASS  power        3 of 3 items passed, 604 s
   PASS  ir           2 of 2 items passed, 745 s
   FAIL  mutants      1 of 2 items passed, 814 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   figures: bench_workload_window_start_ns=23082 bench_workload_window_end_ns=26695 bench_desc_per_cycle_multi_lane=1 bench_desc_per_cycle_one_lane=0.8001 bench_desc_per_cycle_split_lanes=0.8001 bench_cycles=27601 power_mw=36.962
   SIGNOFF FAIL lane_engine (not signed off): 5 passed; failed: mutants, gatesim; not run: lock, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

VL arbiter, whole run of 05:20
------------------------------

Databases of commit 2a02704, before the scan output and port buffer fixes.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   ERROR coverage     1 of 2 items passed, 1 s
           error run: the bench does not build: %Error-MODMISSING: rtl/sram_sp_256x64.sv:11:3: Cannot find file containing module: 'fakeram_256x64' (a macro needs its [[macro]] entry, a pad its corners' 
   PASS  design       14 of 14 items passed, 1 s
   ERROR bench        0 of 1 items passed, 1 s
           error run: the bench does not build: %Error-MODMISSING: rtl/sram_sp_256x64.sv:11:3: Cannot find file containing module: 'fakeram_256x64' (a macro needs its [[macro]] entry, a pad its corners' 
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  grid         7 of 7 items passed, 18 s
   PASS  size         2 of 2 items passed, 21 s
   FAIL  structure    4 of 6 items passed, 23 s
           fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_0, scan_lockup_1
           fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1]
   PASS  crossings    2 of 2 items passed, 65 s
   PASS  lvs          7 of 7 items passed, 69 s
   ERROR power        0 of 1 items passed, 133 s
           error run: the bench does not build: %Error-MODMISSING: rtl/sram_sp_256x64.sv:11:3: Cannot find file containing module: 'fakeram_256x64' (a macro needs its [[macro]] entry, a pad its corners' 
   ERROR ir           0 of 1 items passed, 133 s
           error run: the bench does not build: %Error-MODMISSING: rtl/sram_sp_256x64.sv:11:3: Cannot find file containing module: 'fakeram_256x64' (a macro needs its [[macro]] entry, a pad its corners' 
   PASS  routing      6 of 6 items passed, 144 s
   PASS  macros       7 of 7 items passed, 144 s
   ERROR mutants      0 of 1 items passed, 146 s
           error run: the bench does not build: %Error-MODMISSING: rtl/sram_sp_256x64.sv:11:3: Cannot find file containing module: 'fakeram_256x64' (a macro needs its [[macro]] entry, a pad its corners' 
   ERROR gatesim      0 of 2 items passed, 194 s
           error synth/build: the bench does not build: %Error-MODMISSING: rtl/sram_sp_256x64.sv:11:3: Cannot find file containing module: 'fakeram_256x64' (a macro needs its [[macro]] entry, a pad its c
           error final/build: the bench does not build: %Error-MODMISSING: rtl/sram_sp_256x64.sv:11:3: Cannot find file containing module: 'fakeram_256x64' (a macro needs its [[macro]] entry, a pad its c
   PASS  equiv        6 of 6 items passed, 246 s
   FAIL  electrical   12 of 13 items passed, 257 s
           fail port_buffers: 30 ports meet logic with no buffer or pad between: cfg_valid, cr_valid, cr_vl[0], cr_vl[1], cr_vl[2] and 25 more
   PASS  parasitics   3 of 3 items passed, 257 s
   PASS  corners      11 of 11 items passed, 258 s
   PASS  slack        36 of 36 items passed, 258 s
   PASS  rtl          6 of 6 items passed, 275 s
   PASS  drc          3 of 3 items passed, 619 s
   PASS  exceptions   3 of 3 items passed, 778 s
   PASS  constrained  19 of 19 items passed, 778 s
   PASS  clocks       10 of 10 items passed, 778 s
   PASS  sdc          20 of 20 items passed, 779 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for vl_arbiter: run once with --record, and commit it
   figures: synth_cells=20870 die_area_um2=6205.2 core_area_um2=6205.2 cell_area_um2=3633.7 wire_length_um=1.8627e+05 period_ns=1.176 setup_slack_ns=0.062418 hold_slack_ns=0.007165 timed_endpoints=16942 exceptions=1 excepted_endpoints=0
   SIGNOFF FAIL vl_arbiter (not signed off): 19 passed; failed: bench, coverage, mutants, gatesim, structure, power, ir, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

VL arbiter, structure and electrical at 06:45
---------------------------------------------

``--only structure,electrical`` on the databases of commit 549baab, with every
bare port buffered.

.. code-block:: text

   OPEN  structure    5 of 6 items passed, 16 s
           fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_0, scan_lockup_1 [open: the two scan lockup latches (scan_lockup_0, scan_lockup_1) that the flow puts at the chain 
   PASS  electrical   13 of 13 items passed, 124 s
   SIGNOFF PARTIAL vl_arbiter (not signed off): 1 passed; open: structure; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Lane engine, structure at 06:53
-------------------------------

``--only structure`` on the same databases, after the configuration listed the
two lockup latches.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 19 s

VL arbiter, function, power and drop at 06:50
---------------------------------------------

``--only function,power,ir`` on the databases of commit 549baab. The
``pending/run`` items are the rows of the 05:20 run, which were removed after
this run.

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   FAIL  bench        15 of 16 items passed, 358 s
           fail pending/run: nothing fails under the pending row vl_arbiter:bench:run: remove the row
   FAIL  coverage     3 of 4 items passed, 363 s
           fail pending/run: nothing fails under the pending row vl_arbiter:coverage:run: remove the row
   OPEN  gatesim      0 of 24 items passed, 367 s
           fail synth/test=workload,seed=1: fails from seed1, seed2, seed3, ones: %Error: lane_engine.sv:336: Assertion failed in wateree_tb.dut.u_le0: 'assert' failed. [open: the bench did not build in the whole run of 05:
   FAIL  power        3 of 4 items passed, 423 s
           fail pending/run: nothing fails under the pending row vl_arbiter:power:run: remove the row
   FAIL  ir           2 of 3 items passed, 477 s
           fail pending/run: nothing fails under the pending row vl_arbiter:ir:run: remove the row
   FAIL  mutants      0 of 3 items passed, 781 s
           fail all: 56.667 % (at least 85), 17 of 30 caught (0 others proved equivalent)
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
           fail pending/run: nothing fails under the pending row vl_arbiter:mutants:run: remove the row
   figures: bench_workload_window_start_ns=23082 bench_workload_window_end_ns=26695 bench_desc_per_cycle_multi_lane=1 bench_desc_per_cycle_one_lane=0.8001 bench_desc_per_cycle_split_lanes=0.8001 bench_cycles=27601 power_mw=12.942
   SIGNOFF FAIL vl_arbiter (not signed off): 1 passed; failed: bench, coverage, mutants, power, ir; open: gatesim; not run: lock, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

VL arbiter, timing, layout, decks and logic at 07:10
----------------------------------------------------

``--only timing,layout,decks,logic`` on the databases of commit 549baab, the
current ones.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 19 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  lvs          7 of 7 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 219 s
   PASS  rtl          6 of 6 items passed, 264 s
   PASS  crossings    2 of 2 items passed, 282 s
   PASS  electrical   13 of 13 items passed, 291 s
   PASS  parasitics   3 of 3 items passed, 292 s
   PASS  corners      11 of 11 items passed, 292 s
   PASS  slack        36 of 36 items passed, 292 s
   PASS  routing      6 of 6 items passed, 296 s
   PASS  macros       7 of 7 items passed, 296 s
   PASS  power        3 of 3 items passed, 366 s
   PASS  ir           2 of 2 items passed, 513 s
   PASS  exceptions   3 of 3 items passed, 680 s
   PASS  constrained  19 of 19 items passed, 681 s
   PASS  clocks       10 of 10 items passed, 681 s
   PASS  sdc          20 of 20 items passed, 682 s
   PASS  drc          3 of 3 items passed, 726 s
   figures: synth_cells=20870 die_area_um2=6205.2 core_area_um2=6205.2 cell_area_um2=3625.4 wire_length_um=1.8071e+05 power_mw=12.942 period_ns=1.176 setup_slack_ns=0.065635 hold_slack_ns=0.009987 timed_endpoints=16942 exceptions=1 excepted_endpoints=0
   SIGNOFF PARTIAL vl_arbiter (not signed off): 21 passed; not applicable: frozen, antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
