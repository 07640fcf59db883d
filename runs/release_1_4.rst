Release 1.4
===========

Release 1.4 is commit 2f115dd. We cloned it into an empty folder beside the locked limits and testbench, with an
empty build folder, and ran ``make signoff SIGNOFF_FLAGS=--release`` once, from 07:57:13 to 09:21:53 (5,080 s),
on this machine's 15 cores. The build, the whole runs and the project checks all came from that one command. The
metal-only ECO rehearsals (record Metal-only ECO rehearsal) ran on the recorded build at the same time, so the
machine carried up to about 25 threads for the first 45 minutes of the release run.

Changes since release 1.3
-------------------------

Release 1.3 is commit c727b14 (record Release 1.3).

* Ports, RTL, ``design.json``, testbench. Unchanged.
* Layout. Every level places spare cell clusters after its last global placement (18 in the lane engine, 13 in
  the arbiter, 10 at the top, 17 spares each and a tie cell, two more spare flops on ``apb_pclk`` at the top),
  keeps the gates and ties from every repair and hangs the spare flops on the clock tree (record Spare cells at
  release 1.4). The arbiter's routed ECO repairs the slew of the scan enable's nets in ``shift``. Every level was
  rebuilt inside its released floorplan, with outline, signal pins, macros and power grid unchanged
  (``make compare-release`` against the release 1.3 build).
* Synthesis. An optional list of the only kit cells a netlist may use, for an ECO's patch; the normal netlists are
  unchanged.
* Checks and flow. ``make LEVEL-eco-metal`` and its sign-off and negative targets; ``make check-gating`` has a run
  with ``scan_en`` at 1; the hand-off read-back times both modes, flat and on the partitions' views;
  ``make power-classes`` counts the spares as a class.

Verdicts
--------

.. code-block:: text

   lane_engine: SIGNOFF PASS lane_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (3110 s)
   vl_arbiter: SIGNOFF PASS vl_arbiter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (2240 s)
   wateree layout: built (273 s)
   wateree: SIGNOFF PASS wateree: 30 passed; not applicable: frozen, antenna, rebuilt, faults (1795 s)
   check-loops: failed (53 s), open in signoff/pending as loops
   check-ecc: passed (5 s)
   check-gating: passed (81 s)
   prove-engine-reset: passed (276 s)
   prove-enqueue-parity: passed (100 s)
   check-slvt: passed (15 s)
   check-scan: passed (720 s)
   check-xprop: passed (12 s)
   report-skew: passed (231 s)
   equiv-final: passed (91 s)
   flat-timing: passed (471 s)
   handoff: passed (228 s)
   handoff-readback: passed (204 s)
   signoff: failed in 4905 s
   make signoff exit 2 at 09:21:53

* Lock, goals and record passed at every level. The record checks compared 20, 20 and 21 figures with the
  committed ``runs/signoff.csv``, which the recorded runs wrote (record Spare cells at release 1.4).
* ``make check-loops`` prints the same lines as in the release 1.3 run; the row ``loops`` of signoff/pending carries
  the figures.
* ``make check-gating`` ran its twelve runs and the run of ``workload`` with ``scan_en`` at 1.
* The bench's runs took 45, 43 and 51 s, over the 40 s that the command notes as slowing gate-level simulation
  and mutants.
* The hand-off was gathered again (62 files, commit 2f115dd) and read back from the folder alone, in both modes
  at SS and FF, flat and with the partitions' views: 47 PASS, 0 FAIL.
* The scan check traced and flushed every chain with the spares in place, and the final netlists of all three
  levels, spares included, were proved equal to the RTL (``make equiv-final``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane engine
     - VL arbiter
     - top
   * - sign-off, release bars
     - PASS
     - PASS
     - PASS
   * - power at the workload, TT (release 1.3)
     - 14.45 mW (14.39)
     - 9.38 mW (9.34)
     - 76.91 mW whole block (76.56)
   * - setup slack, func SS
     - +65.8 ps
     - +37.7 ps
     - +113.2 ps
   * - hold slack, func FF
     - +11.0 ps
     - +7.0 ps
     - +11.6 ps
   * - flat timing, func SS setup / FF hold
     -
     -
     - +29.8 / +11.0 ps
   * - spare cells (clusters)
     - 306 (18)
     - 221 (13)
     - 172 (10)

The figures equal those of the recorded runs. The GDS of all three levels and the top's DEF are byte for byte those
of the recorded build, so the spares stand in the same places in a third build from a clean clone.

After the release
-----------------

CI (``.ci/run`` on a fresh clone with an empty HOME) of the records commit b4ea6d5 failed one step: the project's
floor plan check, which ``make signoff`` does not run, counted the 18 spare scan flops of the lane engine as scan
flops off every chain. Commit b802154 counts spare flops apart, and any other flop off a chain still fails the
check, as that CI run showed. The design, the flow and every file that the release run read are unchanged by it,
so release 1.4 stays commit 2f115dd.

CI on the commits after the release then failed the top's mutants in five clones and in the CI run after
landing (25 of 30 caught, against 85%), with 12 cores as well as 6 for the top's function groups. Mutant 11
(``rtl/va_config.sv:54``, ``u_va.u_config.at_credit`` stuck at 1) was proved equivalent in the recorded and release
runs of 1.3 and 1.4, in the CI run of 1.3 and in one clone, and stayed undecided in the others: the command's
property proof of that mutant stopped unproved after 4 to 25 s of its own time, where the proved runs finished in 25
to 28 s. We first took the difference for one of checkout paths, but runs of the function groups alone
(``signoff run --only lock,design,bench,coverage,mutants`` with an own ``--out``) undid that. On this machine, from
11:29 to 11:56, one on a CI clone of c3d8c01, one on a clone of the release commit 2f115dd and one on fcd3347 all
left mutant 11 undecided, and the two later runs below, at 12:00 and 12:17, proved it. The proof's outcome varies
from run to run, and neither 12 cores nor ``patience = 8`` changed it, so both were taken back.

The fix is a better test for the other survivors, not a change to the proof. The top's sign-off configuration now
names the white-box store error run (the ``errors`` run with the store backdoor, as in ``make check-ecc``) as an extra
bench, at four shifts of its flips (``tests/ecc/store_flip_shift.sv`` turns each context mask by two bits a step and
each pointer entry's mask by one bit inside its entry), so that single errors reach every context and pointer bit of
every engine. The command counts an extra bench in coverage and mutants, but not at a release, so the release
figures and the release run above are unchanged. Its mutant runs (the second on the tree of a7537e1, the first on
that tree with the unshifted run alone):

.. list-table::
   :header-rows: 1

   * - run
     - mutant 11
     - caught, draw of all
     - survivors
     - own bench alone
   * - 12:00, extra bench without shifts
     - proved equivalent
     - 28 of 30 (93.3%)
     - 7, 27
     - 86.7%
   * - 12:17, extra bench at four shifts
     - proved equivalent
     - 28 of 30 (93.3%)
     - 7, 27
     - 86.7%

The extra bench catches mutants 13 and 21. Were mutant 11 undecided, the draw of all would read 27 of 30 (90%), over
the bar. Mutant 7 still survives. It removes the correction of context bit 42 in engine 2 alone, which is bit 4 of
the weight field (bits 45 to 38). The shift-3 run flips that bit in engine 2 (bank 2, word 52, a QP of weight 2 in
the second round), as a copy of the shift module with a print showed in the simulator and in a Verilator build of the
command's mutant bench, and with the mutant on the run still passes, so the ECC rounds do not see a weight of 18 in
place of 2 on that QP. The earlier kill of top 7 by ``make check-ecc`` (run record Mutant closure) was of a broader
scratch copy, engine 2's context decoder correcting nothing.

``make check-ecc`` now runs the same four shifts and binds a read check into every engine's context store
(``tests/ecc/ctx_store_check.sv``): each read that is not reported fatal must return the last context written for its
QP. On the RTL it compares 709, 317, 350 and 302 reads in engines 0 to 3 at every shift, with none wrong. A copy of the
RTL without the correction of bit 42 passes the port checks of every shift (BENCH PASS) and fails the store check once
a shift, in engine 1 at shift 0, engine 0 at 1, engine 3 at 2 and engine 2 at 3 (``make check-ecc-negative``). The
same check in the extra bench did not catch mutant 7 in the command's mutant run of 13:29: the command builds its
mutants from a flattened netlist of the top, which has no ``le_ctx_store`` to bind into, so the check is kept out of
the extra bench. That run, with mutant 11 left undecided, passed with 27 of 30 (90%).

CI (``.ci/run`` on a fresh clone of a7537e1 with an empty HOME, 13:27): 11 steps passed, none failed, in 1,102 s; the
top's mutants caught 28 of 30 (mutant 11 proved, 7 and 27 survived; own bench alone 86.7%).

The top's whole run on the recorded 1.4 build with the configuration of c69b690 (``signoff run
signoff/wateree.toml -j 12`` with an own ``--out``, without ``--record``, 14:20 to 14:45) passed. Gate-level
simulation runs the twelve runs of the own bench alone (24 items, as before), and the record check compared the
figures with the release record:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 576 s
   PASS  mutants      2 of 2 items passed, 1341 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 7 (all): rtl/secded_64_57_decode.sv:35: u_le2.u_ctx_store.u_decode.parity stuck at 0 ...
           note: survivor 27 (all): rtl/regfile_64x64.sv:26: u_le0.u_ctx_store.g_bank[0].u_sram.scan_en stuck at 1 ...
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS wateree: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures: setup at SS +113.2 ps, hold at FF +11.6 ps, 76.91 mW, IR drop 0.77%, lines and branches 100% and
99.8%, mutants 28 of 30 (93.3%, own bench alone 86.7%) and 20 of 20 in control.

CI on 48b89f1 (14:46) passed, 11 of 11 in 905 s. Over the sixteen runs of the top's function groups on this machine
since 09:30, the command proved mutant 11 equivalent in five, set it aside without proof in one (by its rule for
changes only to a RAM's idle pins, unused reads, word order or scan mode) and left it undecided in ten.
