Release 1.1
===========

Release 1.1 is commit f5096ec. We cloned it into an empty folder beside the locked limits, with an empty
build folder, and ran ``make signoff SIGNOFF_FLAGS=--release`` once, from 10:41:29 to 11:23:57, on this
machine's 15 cores. The build, the whole runs and the project checks all came from that one command.

Changes since release 1.0
-------------------------

Release 1.0 is commit e6ff2cd (record Release 1.0).

* Lane engine ports. No port was added or removed. The engine offers a head with nothing to replace it again,
  keeps a paused pick in R0, takes a refill from the write-back buffer without a bank read, refills above the
  watermark, and holds a returned head only when it is alone in its lane, with a one-packet extension
  (commits 95b8b51 and 6051452).
* Return order window. A return in cycle ``P`` now comes before the new QP of an enqueue taken in ``P - 4`` or
  later (commit 1b83757; the interface, section Scheduling). At the top's ports the order stays free.
* Top ports. Unchanged, and the top's RTL did not change.
* Layout. The lane engine was rebuilt from its RTL inside its frozen outline (29,055 cells after synthesis).
  The top was laid out again on the new engine views. Its setup repair after the clock tree now keeps placed
  cell sizes, and its routed hold repair pads only ends that miss the margin (record Top setup margins after
  the new lane engine views).
* Hand-off. There is one SPEF per level, since the kit has one set of extraction rules. The folder now holds
  60 files, against 66.
* Checks. ``make signoff`` now also runs ``make check-loops`` and ``make check-ecc``, and exits 1 while any
  check fails. The top's whole run starts once both partition runs have ended.

Verdicts
--------

.. code-block:: text

   lane_engine: SIGNOFF PASS lane_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (1346 s)
   vl_arbiter: SIGNOFF PASS vl_arbiter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (1076 s)
   wateree layout: built (115 s)
   wateree: SIGNOFF PASS wateree: 30 passed; not applicable: frozen, antenna, rebuilt, faults (1093 s)
   check-loops: failed (19 s), open in signoff/pending as loops
   check-ecc: passed (3 s)
   prove-engine-reset: passed (109 s)
   check-slvt: passed (6 s)
   check-scan: passed (388 s)
   check-xprop: passed (5 s)
   report-skew: passed (137 s)
   flat-timing: passed (397 s)
   signoff: failed in 2439 s
   make signoff exit 2 after 2548 s at 11:23:57

* Lock, goals and record passed at every level. The record checks compared 20, 20 and 21 figures with the
  committed runs/signoff.csv, which the recorded run on commit 5b40add wrote. That commit has the same design,
  constraints and flow.
* The loop row is the project's own key in signoff/pending, so the whole runs pass under the release bars.
  ``make check-loops`` fails on the two runs it failed before:

.. code-block:: text

   FAIL loops test=one_lane,seed=2: miss, loops over their bound: 698
   FAIL loops test=starvation,seed=3: miss, loops over their bound: 1278

* The command took 2,548 s, against 3,308 s for the last release run, which ran the levels one after another.
  The partitions' runs took 6 cores each, side by side with the top's layout and the checks of the RTL. The
  top's run followed with 12 cores.
* A first try ran the top's run beside the partitions' runs. It failed ``levels``, because no partition run
  had yet judged the GDS, and counted only the top's own power (15.6 mW). A second try with flat timing beside
  the three runs ran out of memory, and the top's run was killed. The script now avoids both.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane engine
     - VL arbiter
     - top
   * - setup slack, SS, func
     - +67.1 ps
     - +65.6 ps
     - +82.6 ps (+24.1 on 86f69bd)
   * - hold slack, FF, func
     - +11.8 ps
     - +10.0 ps
     - +13.1 ps (+16.8)
   * - flat timing, func SS setup / FF hold
     -
     -
     - +57.8 / +11.3 ps (+6.0 / +11.3)
   * - power at the workload, TT
     - 37.11 mW
     - 12.94 mW
     - 176.99 mW
   * - static drop, worst rail
     - 0.41%
     - 0.78%
     - 1.53%
   * - coverage, lines / branches
     - 99.6% / 99.5%
     - 100% / 100%
     - 100% / 99.8%
   * - mutants, all / control
     - 30 of 30 / 19 of 20 (28 / 17)
     - 29 of 30 / 20 of 20 (29 / 20)
     - 27 of 30 / 20 of 20 (26 / 19)
   * - bench simulation, twelve runs
     - 32.6 s
     - 32.4 s
     - 28.7 s

The figures in brackets come from the sign-off of 86f69bd (record Whole sign-off after the return order change). The survivors are now
lane engine 103, arbiter 22 (proved to reach no port) and top 7, 13 and 21 (records Lane engine survivors after the return order change and
Top mutants 0 and 93).

What was not run
----------------

* The hand-off folder was gathered from this build (``make THREADS=4 handoff``, 60 files, manifest naming f5096ec), but no integration tool has
  read it.
* Gate-level simulation of the new cases ran only as the command's own gatesim check.
* The commits after f5096ec change only documents and records.
