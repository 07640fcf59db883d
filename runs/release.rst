Release 1.0
===========

Release 1.0 is commit e6ff2cd. We cloned it into an empty folder with an empty build folder and ran
``make signoff`` there, on this machine's 15 cores with the flow's pinned four threads a stage.

Commands and durations
----------------------

.. list-table::
   :header-rows: 1

   * - step
     - command
     - time
     - result
   * - build of every level
     - ``make signoff SIGNOFF_FLAGS="--record --release"``, 18:49
     - 5 min 25 s
     - both partitions to their views side by side, then the top to its views
   * - whole runs, first try
     - the same command, after the build
     - 1 s each
     - SIGNOFF ERROR at every level: a release run compares its figures with the record, so it can't write it
   * - whole runs under the release bars
     - ``make signoff SIGNOFF_FLAGS=--release``, 19:02, same clone and commit
     - 1 h 37 min (5,841 s); runs 1,255, 1,718 and 1,815 s, checks 1,048 s
     - every build stage up to date, then the three release runs and ``make checks``
   * - hand-off folder
     - ``make THREADS=2 handoff``, 19:06, same clone
     - 4 min 17 s
     - 66 files, 624 MB, manifest naming e6ff2cd

The first command's build is the one the release runs read; its whole runs stopped at once, because
``--record`` and ``--release`` exclude each other. The second command found every stage up to date by
content, so it went straight to the sign-off runs. The committed record (runs/signoff.csv) was written by
the whole runs of the earlier build of the same design files, and every release run's ``record`` check
found its figures within 2% of it. The release runs used the sign-off command's default core count.

Verdicts
--------

.. code-block:: text

   lane_engine: SIGNOFF PASS lane_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (1255 s)
   vl_arbiter: SIGNOFF PASS vl_arbiter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (1718 s)
   wateree: SIGNOFF PASS wateree: 30 passed; not applicable: frozen, antenna, rebuilt, faults (1815 s)
   checks: passed (1048 s)
   make signoff exit 0 after 5841 s at 20:39:50

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane engine
     - VL arbiter
     - top
   * - setup slack, SS, func
     - +67.5 ps
     - +65.6 ps
     - +55.7 ps
   * - hold slack, FF, func
     - +10.6 ps
     - +10.0 ps
     - +16.6 ps
   * - power at the workload, TT
     - 36.96 mW
     - 12.94 mW
     - 176.1 mW
   * - static drop, VDD / VSS
     - 0.40% / 0.41%
     - 0.78% / 0.74%
     - 1.10% / 1.52%
   * - die area (goal at the RTL freeze outline)
     - 13,856.8 um2 (13,857)
     - 6,205.2 um2 (6,205.3)
     - 83,742.9 um2 (83,743)
   * - wire length
     - 337,993 um
     - 180,714 um
     - 203,305 um
   * - coverage, lines / branches
     - 99.6% / 99.5%
     - 100% / 100%
     - 100% / 99.8%
   * - mutants, all / control
     - 28 of 30 / 17 of 20
     - 29 of 30 / 20 of 20
     - 26 of 30 / 20 of 20

Items of the lane engine's run that bear on what stays open:

.. code-block:: text

   mutants pass all | 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   mutants pass control | 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   coverage pass lines | 99.607 % (at least 90), 507 of 509 covered; not rtl/le_event_pulse.sv:28, rtl/le_event_pulse.sv:29
   ir pass drop/VSS | 0.40857 % (at most 1), 2.86 mV at u_ptr_store.g_file[0].u_file.u_ram (107.86, 54.24)

The hand-off folder's views against flat timing, by path class, equal those of the record Hand-off folder
(the same databases): every class that crosses a partition edge agrees within 3 ps, and the top's port paths
read 9.6 ps less setup slack in flat timing at SS.

``make checks`` passed every item: the SLVT share, the scan flush of all 15 chains, the four-state reset run,
the clock figures, flat timing (func SS setup +39.3 ps, FF hold +10.9 ps; shift SS setup +883.2 ps) and the
arbiter's reset value proof.

What was not run
----------------

* ``make check-loops`` is not part of ``make checks`` and fails on the RTL (record Loop monitors).
* ``make check-ecc`` was run on the branch that added it (record Mutant closure), not on this clone.
* No integration tool has read the hand-off folder, and the SPEF files hold one extraction under three corner names.
