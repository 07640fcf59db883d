Whole sign-off after the return order change
============================================

The lane engine changed on commit 1b83757 (a return ordered ahead of an append of the two cycles before it), and the testbench gained the case of a return that meets an append (commit 151b792).
We cloned commit 86f69bd, whose design, testbench, constraints and flow equal those of b14b571, into an empty folder beside the locked limits, with an empty build folder, and ran ``make signoff`` once, on this machine's 15 cores with the flow's pinned four threads a stage.
It started at 02:36:42 and exited 0 after 3,154 s, at 03:29:16, and runs/signoff.csv is committed as that run wrote it.

.. code-block:: text

   lane_engine: SIGNOFF PASS lane_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (547 s)
   vl_arbiter: SIGNOFF PASS vl_arbiter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (588 s)
   wateree: SIGNOFF PASS wateree: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record (846 s)
   checks: passed (978 s)

A first run from a clone of b14b571 in a folder without the locked limits (01:39:03 to 02:27:37, 2,914 s, exit 0) passed the same way with the lock check not applicable, one check fewer at each level, and wrote an identical record.
The goals of every level, the outlines set at RTL freeze, passed in both.

Figures
-------

Figures of the run on 467fb17 (record Whole sign-off after the loop change) are in parentheses where they differ.

.. list-table::
   :header-rows: 1

   * - figure
     - lane engine
     - VL arbiter
     - top
   * - setup slack, SS, func
     - +67.1 ps (+58.2)
     - +65.6 ps
     - +24.1 ps (+52.5)
   * - hold slack, FF, func
     - +11.8 ps (+10.1)
     - +10.0 ps
     - +16.8 ps (+16.9)
   * - power at the workload, TT
     - 37.11 mW (36.97)
     - 12.94 mW
     - 176.8 mW (176.4)
   * - static drop, VDD / VSS
     - 0.40% / 0.41%
     - 0.78% / 0.74%
     - 1.11% / 1.53%
   * - cells after synthesis
     - 29,055 (28,970)
     - 20,870
     - 9,946
   * - wire length
     - 349,676 um (333,076)
     - 180,714 um
     - 200,327 um (206,543)
   * - coverage, lines / branches
     - 99.62% / 99.53%
     - 100% / 100%
     - 100% / 99.80%
   * - mutants, all / control
     - 28 of 30 / 17 of 20 (30 / 18)
     - 29 of 30 / 20 of 20
     - 26 of 30 / 19 of 20
   * - simulation of the twelve runs (limit 40 s)
     - 25.4 s
     - 24.3 s
     - 33.8 s
   * - DRC, stock markers not judged
     - 0, 21,389
     - 0, 17,126
     - 0, 165,967

``make checks``: SLVT share 0% in both partitions and 3.6% at the top's layout, scan flush of all chains, the four-state reset run, the clock figures, the arbiter's reset value proof, and flat timing:

.. code-block:: text

   PASS flat timing func slow setup: WNS 6.0 ps, TNS 0.0 ps (extracted parasitics)
   PASS flat timing func fast hold: WNS 11.3 ps, TNS 0.0 ps (extracted parasitics)
   PASS flat timing shift slow setup: WNS 829.7 ps, TNS 0.0 ps (extracted parasitics)

The top's RTL did not change, but its layout was redone on the new engine views, and two of its margins fell.
The flow's report gives its worst setup path, from a state register of the register block (``u_regs.state[0]``) to the address of an attribute SRAM with two hold buffers (130 ps) on it, +16.3 ps. The sign-off command's +24.1 ps belongs to another path, the doorbell's malformed check from ``db_data[38]`` into the intake skid, and it gives the SRAM path +40.4 ps (run record Top setup margins after the new lane engine views, which corrects an earlier reading of this record).
The worst flat path, read in a session of its own on the same netlists and SPEF, runs from ``db_data[38]`` to the doorbell skid buffer, with the input delay counted from the latest partition register clock (431.9 ps) and two hold buffers on the port; it meets setup by 6.0 ps against +35.9 ps before.
Both pass, with the 35 ps setup uncertainty already taken, but they are the smallest margins of the block.

Survivors of the mutant draws:

.. code-block:: text

   lane_engine: 27 (all, a held return in lane 2 stuck off), 29 (all, the R0 hold stuck off), 95 (control, refill stall against any E2),
                103 (control, enqueue parity check), 108 (control, the return order history of lane 1 stuck off)
   vl_arbiter: 22 (reset value of the last granted engine, proved to reach no port)
   wateree: 0 (refill takeover of the buffer's copy), 7, 13, 21 (decoder and pointer sweep terms), 93 (control, a landed QP's deficit)

Mutants 27, 29 and 108 are new in the lane engine's draw, which changed with the RTL.
Each changes only when a lane's next candidate is offered, within what the interface allows at the top's ports: 27 and 108 give the order that the interface leaves free there, and 29 delays refills under bank pauses.
The sign-off bench sees no loop timing, because it may not reach the partition pins.
``make check-loops`` with the case of commit 151b792 fails on scratch copies of 27 and 108 in lane 2 (16 loop misses each, record in the specification's verification plan); 29 was tried on all lanes in a scratch copy and only moved one_lane's counts (40, 31 and 10,695 loops over their bounds against 31, 25 and 642), since that run already fails.

In the same clone, ``make pictures`` redrew the lane engine's and the top's pictures from the new databases.

Other checks
------------

* ``make check-loops`` is not part of ``make checks``; its run on the same RTL fails in one_lane and starvation (record Loop monitors).
* ``make check-ecc`` ran at 03:55 on commit f437f2e, with the same RTL and testbench, and passed (``PASS ecc: errors run with the store backdoor on rtl``). ``make handoff`` ran in the same clone afterwards (record Hand-off folder).

Release run
-----------

We cloned commit 002eeea, which adds only documents and this record's figures to 86f69bd, into another empty folder beside the locked limits and ran ``make signoff SIGNOFF_FLAGS=--release`` once, from 03:55:17.
It exited 0 after 3,308 s, at 04:50:25, and its record check compared every figure with the committed runs/signoff.csv:

.. code-block:: text

   lane_engine: SIGNOFF PASS lane_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (723 s)
   vl_arbiter: SIGNOFF PASS vl_arbiter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (616 s)
   wateree: SIGNOFF PASS wateree: 30 passed; not applicable: frozen, antenna, rebuilt, faults (890 s)
   checks: passed (873 s)

The record check passed 20 of 20 items at each partition and 21 of 21 at the top.

