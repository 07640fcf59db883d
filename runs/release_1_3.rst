Release 1.3
===========

Release 1.3 is commit c727b14. We cloned it into an empty folder beside the locked limits and testbench, with an
empty build folder, and ran ``make signoff SIGNOFF_FLAGS=--release`` once, from 01:40:57 to 03:13:57 (5,580 s), on
this machine's 15 cores. The build, the whole runs and the project checks all came from that one command.

Changes since release 1.2
-------------------------

Release 1.2 is commit fd6afa9 (record Release 1.2).

* Ports. No port was added or removed at any level, and every signal pin of every level is where release 1.2 put
  it (``make compare-release``, record Release 1.3 power).
* RTL. Every SRAM clock pin is behind a clock gate of the kit, enabled by its port's access, with its test enable on
  ``scan_en``, in the four SRAM wrappers; a next-pointer read that the write-back buffer forwards no longer reads the
  pointer file. Nothing else in the RTL changed. The locked testbench is unchanged.
* Synthesis. Register groups of 4 bits or more with a common load enable get inferred clock gates, with hints for
  the equivalence proof.
* Constraints. The top's ``shift`` bounds of ``scan_en`` take each clock gate with the clock of its registers.
* Layout. The clock gates come out of the don't-use lists (the DC forms stay barred, the top's included); the scan
  swap joins every gate's test enable to ``scan_en``; every gate that clocks a macro is sized to ``ICGx5`` and
  placed beside the macro's clock pin; the top hangs its SRAM gates beside the nearest leaf, and its ECO mends slew in
  ``shift`` after it puts back the port buffers. Every level was rebuilt inside its released floorplan, with
  outline, signal pins, macros and power grid held.
* Checks. ``make signoff`` also runs ``make check-gating`` and ``make equiv-final``, and the scan check traces
  every gate's test enable.

Verdicts
--------

.. code-block:: text

   lane_engine: SIGNOFF PASS lane_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (3713 s)
   vl_arbiter: SIGNOFF PASS vl_arbiter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (2385 s)
   wateree layout: built (292 s)
   wateree: SIGNOFF PASS wateree: 30 passed; not applicable: frozen, antenna, rebuilt, faults (1609 s)
   check-loops: failed (58 s), open in signoff/pending as loops
   check-ecc: passed (8 s)
   check-gating: passed (96 s)
   prove-engine-reset: passed (249 s)
   prove-enqueue-parity: passed (127 s)
   check-slvt: passed (16 s)
   check-scan: passed (687 s)
   check-xprop: passed (9 s)
   report-skew: passed (259 s)
   equiv-final: passed (91 s)
   flat-timing: passed (417 s)
   handoff: passed (194 s)
   handoff-readback: passed (94 s)
   signoff: failed in 5322 s
   make signoff exit 2 at 03:13:57

* Lock, goals and record passed at every level. The lock check compared the locked limits and the locked testbench
  with the clone's copies. The record checks compared 20, 20 and 21 figures with the committed runs/signoff.csv, which
  the recorded runs wrote: the partitions' on commit 7601165 and the top's on commit ceb0e6e (record Release 1.3
  power), which have the same design, constraints and flow as c727b14 for those levels.
* ``make check-loops`` prints the same lines as in the release 1.2 run; the row ``loops`` of signoff/pending carries
  the figures.
* The bench's twelve runs took 56, 59 and 50 s, over the 40 s that the command notes as slowing gate-level simulation
  and mutants.
* The hand-off was gathered again (62 files, commit c727b14) and read back from the folder alone: 24 PASS, 0 FAIL.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane engine
     - VL arbiter
     - top
   * - power at the workload, TT (release 1.2)
     - 14.39 mW (37.00)
     - 9.34 mW (12.83)
     - 76.56 mW whole block (176.23)
   * - setup slack, func SS
     - +66.7 ps
     - +67.5 ps
     - +116.5 ps
   * - hold slack, func FF
     - +9.3 ps
     - +10.5 ps
     - +10.6 ps
   * - flat timing, func SS setup / FF hold
     -
     -
     - +56.2 / +9.3 ps
   * - clock gates
     - 699
     - 508
     - 238

The figures equal those of the recorded runs. The GDS of all three levels and the top's DEF are byte for byte those
of the recorded build.
