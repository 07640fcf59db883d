Top sign-off, whole run
=======================

The whole sign-off of the top (``signoff run signoff/wateree.toml -j 4
--record``) ran from 06:25 to 07:09 on the layout of commit 52fd9a0, built on
the partition views of commit fa0959c. It judged 29 checks: 26 passed, and
mutants, gatesim and levels failed. Every failing item has a row in
``signoff/pending``. The verdict line:

.. code-block:: text

   SIGNOFF FAIL wateree (not signed off): 26 passed; failed: mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record

Check lines, with their item counts and times:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 72 s
   PASS  grid         7 of 7 items passed, 101 s
   PASS  crossings    6 of 6 items passed, 318 s
   PASS  placement    4 of 4 items passed, 378 s
   PASS  parasitics   3 of 3 items passed, 384 s
   PASS  electrical   13 of 13 items passed, 384 s
   PASS  slack        42 of 42 items passed, 385 s
   PASS  corners      11 of 11 items passed, 390 s
   PASS  lvs          7 of 7 items passed, 470 s
   PASS  bench        16 of 16 items passed, 471 s
   PASS  routing      6 of 6 items passed, 540 s
   PASS  rtl          6 of 6 items passed, 540 s
   PASS  clocks       16 of 16 items passed, 629 s
   PASS  constrained  19 of 19 items passed, 629 s
   PASS  exceptions   3 of 3 items passed, 629 s
   PASS  sdc          21 of 21 items passed, 629 s
   PASS  coverage     3 of 3 items passed, 685 s
   PASS  power        4 of 4 items passed, 697 s
   PASS  macros       15 of 15 items passed, 777 s
   PASS  ir           2 of 2 items passed, 845 s
   FAIL  gatesim      0 of 24 items passed, 955 s
   PASS  drc          3 of 3 items passed, 2452 s
   FAIL  mutants      1 of 2 items passed, 2649 s
   FAIL  levels       0 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s

Items that bear on the layout:

.. code-block:: text

   drc    ran 258 rules; 0 markers (112,868 stock markers not counted)
   lvs    0 wires, vias or pins missing from the GDS; 0 cells differ; 0 n-wells without a tap; 0 of 260 ports without a label; 0 shorts
   routing  0 of 17,526 signal nets open; 0 rule violations; 0 shorts; 0 nets above M7
   ir     drop/VDD 0.82 % (at most 2), 5.75 mV; drop/VSS 1.62 % (at most 2), 11.3 mV, both at u_attr_store.u_sram1.u_ram
   slack  setup 48.2 ps (func SS), hold 16.8 ps (func FF)
   clocks skew 40.3 ps, latency 374 ps, clock slew 24.3 ps at TT

The failures:

.. code-block:: text

   FAIL  mutants  fail all: 66.667 % (at least 85), 20 of 30 caught (2 others proved equivalent)
   FAIL  gatesim  0 of 24 items passed; every test, on the synthesized and the final netlist:
                  fails from seed1, seed3, ones: %Error: lane_engine.sv:666: Assertion failed in wateree_tb.dut.u_u_le0
   FAIL  levels   fail lane_engine: build/signoff/lane_engine/report.json says FAIL
                  fail vl_arbiter: no run of its own has judged this GDS

The power of the partitions enters only as their Liberty views state it, so the
power figure (15.3 mW) and the drop are estimates that leave most of the
partitions' current out. The figures were written to ``runs/signoff.csv``.

Rebuild on the partition views of 549baab
-----------------------------------------

The top rebuilt at 07:10 on the partitions' newer views was checked with
``--only lvs,routing,macros,timing,structure,equiv,placement,grid`` from 07:14
to 07:21: all 15 checks passed (``SIGNOFF PARTIAL``), with 68.6 ps of setup
slack, 16.6 ps of hold slack, 0 router violations and a clock skew of 26.8 ps.
drc, ir, the function checks and levels were not run on the rebuild.
