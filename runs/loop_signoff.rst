Whole sign-off after the loop change
====================================

The lane engine changed for the loops on commits 95b8b51 and 6051452 (records Loop monitors and Causes of the loop misses).
We cloned commit c834daf into an empty folder with an empty build folder and ran ``make signoff`` there once, on this machine's 15 cores with the flow's pinned four threads a stage and the sign-off command's default core count.
The command built every level to GDS and views, ran the three whole sign-off runs with ``--record`` and then ``make checks``.
It started at 22:09:59 and exited 0 after 3,868 s, at 23:14:27.
The record it wrote, runs/signoff.csv, is committed as it came out of that run.

Verdicts
--------

.. code-block:: text

   lane_engine: SIGNOFF PASS lane_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (923 s)
   vl_arbiter: SIGNOFF PASS vl_arbiter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (622 s)
   wateree: SIGNOFF PASS wateree: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record (1230 s)
   checks: passed (852 s)
   make signoff exit 0 after 3868 s at 23:14:27

With ``--record`` the record check has nothing to compare and is not applicable, which is why each level counts one check fewer than a release run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane engine
     - VL arbiter
     - top
   * - setup slack, SS, func
     - +58.2 ps (+67.5)
     - +65.6 ps (+65.6)
     - +52.5 ps (+55.7)
   * - hold slack, FF, func
     - +10.1 ps (+10.6)
     - +10.0 ps (+10.0)
     - +16.9 ps (+16.6)
   * - power at the workload, TT
     - 36.97 mW (36.96)
     - 12.94 mW (12.94)
     - 176.4 mW (176.1)
   * - static drop, VDD / VSS
     - 0.40% / 0.41%
     - 0.78% / 0.74%
     - 1.10% / 1.52%
   * - cells after synthesis
     - 28,970 (28,474)
     - 20,870
     - 9,946
   * - coverage, lines / branches
     - 99.2% / 99.1% (99.6 / 99.5)
     - 100% / 100%
     - 99.8% / 99.6% (100 / 99.8)
   * - mutants, all / control
     - 29 of 30 / 16 of 20 (28 / 17)
     - 29 of 30 / 20 of 20
     - 26 of 30 / 19 of 20 (26 / 20)
   * - die area at the RTL freeze outline
     - 13,856.8 um2
     - 6,205.2 um2
     - 83,742.9 um2
   * - DRC, stock markers not judged
     - 0, 21,032
     - 0, 17,126
     - 0, 165,158

Figures in parentheses are those of Release 1.0 (commit e6ff2cd) where they differ.
The arbiter's RTL did not change, and its figures are the same.
``make checks``: SLVT share 0% in both partitions and 4.5% at the top's layout, scan flush of all chains, the four-state reset run, the clock figures, flat timing (func SS setup +35.9 ps, FF hold +10.7 ps; shift SS setup +818.7 ps) and the arbiter's reset value proof.

The lane engine's worst setup path is now inside a lane, from a head's cached header to its deficit after the packet (+58.2 ps).
Lines 297 and 298 of the lane (an exit whose list was empty before an append in the same cycle) were not reached by this run's bench. They need a head that leaves for a landing refill while its list is empty and an enqueue appends to it, and the traffic of this run did not give that. The bench with the later lane cases reaches them (CI at 23:27 on commit 41a194d: lines 99.61%, branches 99.53% at the lane engine, and 100% and 99.8% at the top).

Survivors of the mutant draws:

.. code-block:: text

   lane_engine: 19 (all, context decoder term), 95 and 98 (control, refill stall against E2 and E1), 101 (control, a waiting entry's reset), 103 (control, enqueue parity check)
   wateree: 0 (refill takeover of the buffer's copy), 7, 13, 21 (decoder and pointer sweep terms), 93 (control, a landed QP's deficit into the waiting entry)

In the same clone, ``make pictures`` (23:20:58 to 23:21:14) redrew every level's placed and routed pictures from the new databases, and ``make THREADS=2 handoff`` (to 23:22:45) gathered the hand-off folder again: 66 files, with a manifest naming c834daf with uncommitted changes, which were the record and the pictures that these steps had just written.

What was not run
----------------

* ``make check-loops`` is not part of ``make checks``; its run on the same RTL fails as listed (record Loop monitors).
* The protocol models were run on their own branch (record Protocol models), not in this clone.
* No release run (``--release``) was made on this commit.

Again on the final testbench
----------------------------

The lane cases added after that run (commits 83b530a, 9c64383) changed the testbench only.
We cloned commit 467fb17 into another empty folder with an empty build folder and ran ``make signoff`` once more, from 23:38:19.
It exited 0 after 2,933 s, at 00:27:12, and the record it wrote was equal to the committed one, so runs/signoff.csv is unchanged.

.. code-block:: text

   lane_engine: SIGNOFF PASS lane_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (619 s)
   vl_arbiter: SIGNOFF PASS vl_arbiter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (507 s)
   wateree: SIGNOFF PASS wateree: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record (837 s)
   checks: passed (778 s)
   make signoff exit 0 after 2933 s at 00:27:12

Every layout figure equals that of the run on c834daf, down to the last digit of the slacks, power, drop, wire length and DRC counts, and so do flat timing (func SS setup +35.9 ps, FF hold +10.7 ps, shift SS setup +818.7 ps) and the SLVT shares.
The function figures moved with the testbench:

.. list-table::
   :header-rows: 1

   * - figure
     - lane engine
     - VL arbiter
     - top
   * - coverage, lines / branches
     - 99.61% / 99.53%
     - 100% / 100%
     - 100% / 99.8%
   * - mutants, all / control
     - 30 of 30 / 18 of 20
     - 29 of 30 / 20 of 20
     - 26 of 30 / 19 of 20
   * - simulation of the twelve runs (limit 40 s)
     - 28.5 s
     - 25.4 s
     - 26.3 s

.. code-block:: text

   lane_engine survivors: 95 (control, refill stall against any E2), 103 (control, enqueue parity check)
   vl_arbiter survivor: 22 (reset value of the last granted engine, proved to reach no port)
   wateree survivors: 0 (refill takeover of the buffer's copy), 7, 13, 21 (decoder and pointer sweep terms), 93 (control, a landed QP's deficit)

``make check-ecc`` ran at 23:38 on commit 467fb17 and passed (``PASS ecc: errors run with the store backdoor on rtl``); its kills of mutants on scratch RTL copies were not repeated.

