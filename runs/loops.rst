Loop monitors
=============

The testbench watches both loops of the specification's section Loops and throughput at the partition pins, in every run.
A dequeue is a grant on an engine's ``grant_valid`` and ``grant_lane``, and its loop is held to 5 cycles.
A grant or return on the arbiter's ``leN_grant_*`` or ``leN_ret_*`` outputs starts the other loop, which is held to 6 cycles.
Each loop ends at the lane's next valid slot after its tag has flipped, on ``cand_data`` at the engine and on ``leN_cand`` at the arbiter, plus the 3 cycles that the arbiter needs to register and judge it, as the loop table counts.
A loop is measured only where the engine-lane has more ready work behind the offer: the offer is not the QP's last packet, the QP holds more bytes from an enqueue at least 64 cycles old, or another QP of the engine-lane has held bytes for 64 cycles.
A return always leaves work behind, so it always starts a grant loop, but it is no dequeue.
An engine that reports a dropped enqueue or an uncorrectable error is not judged until the core reset.

The one_lane run ends with a burst on engine 2.
Every lane holds three QPs at weight 1 with 65- or 66-block packets, so every grant ends a visit and asks for a refill, and the other engines are idle.
For 2,000 cycles every lane is granted, and for 1,500 more lanes 4 to 7 are short of credits and returned.

Results
-------

Our own Verilator build of the bench at commit f241ecd (the sign-off command's build line with its own output folder), seeds as in the design files:

.. list-table::
   :header-rows: 1

   * - run
     - dequeue loop max (bound 5)
     - grant loop max (bound 6)
     - dequeues, grants, returns measured
     - verdict
   * - workload
     - 5
     - 5
     - 18,722, 18,722, 0
     - pass
   * - one_lane
     - 6
     - 7
     - 28,690, 28,690, 32,913
     - fail, 14,750 errors
   * - starvation
     - 5
     - 7
     - 1,922, 1,922, 8,937
     - fail, 1,256 errors
   * - credits
     - 5
     - 7
     - 1,962, 1,962, 11,946
     - fail, 1 error
   * - arbitration
     - 5
     - 5
     - 101,375, 101,375, 0
     - pass
   * - config
     - 5
     - 5
     - 38,184, 38,184, 0
     - pass
   * - errors
     - 5
     - 6
     - 3,277, 3,277, 261
     - pass
   * - vl15
     - 5
     - 6
     - 3,011, 3,011, 2,903
     - pass
   * - races
     - 5
     - 6
     - 4,651, 4,651, 2,343
     - pass
   * - reset_core
     - 5
     - 5
     - 2,865, 2,865, 0
     - pass
   * - reset_apb
     - 5
     - 5
     - 14,757, 14,757, 0
     - pass
   * - reset_both
     - 5
     - 5
     - 1,964, 1,964, 0
     - pass

The figures of all runs but one_lane, starvation, credits and workload come from the build at the commit before the burst and the QP numbers in the messages, which changed no loop.

The burst gave these figures (one_lane run):

.. list-table::
   :header-rows: 1

   * - part
     - dequeue loop max
     - grant loop max
     - longest run of cycles with an outcome on engine 2
     - cycles with a grant and a return together
   * - every lane granted
     - 6
     - 7
     - 29
     - 0
   * - lanes 4 to 7 returned
     - 6
     - 7
     - 34
     - 3

Both bounds are missed on the RTL
---------------------------------

The misses come with credits available and the packet builder always ready, after grants, where the specification states both loops without exception:

.. code-block:: text

   ERROR cycle 2870 (3375708) [one_lane] dequeue loop of engine 1 lane 2: next offer not on cand_data 6 cycles after the grant of QP 259, bound 5
   ERROR cycle 24932 (29320620) [one_lane] grant loop of engine 0 lane 1: next candidate not at the arbiter 7 cycles after the  grant of QP 217, bound 6
   ERROR cycle 24933 (29321796) [one_lane] dequeue loop of engine 0 lane 3: next offer not on cand_data 6 cycles after the grant of QP 473, bound 5
   NOTE cycle 70563 [one_lane] burst on engine 2, every lane granted: dequeue loop at most 6 cycles, grant loop at most 7, up to 29 cycles in a row with an outcome on one engine, 0 cycles with a grant and a return together

* Cycle 2870 is the case of two QPs rotating in one engine and lane, with new messages posted as each drains.
* Cycles 24823 to 24933 are the case of three QPs in every lane of engine 0 with all contexts in one bank, where every grant ends a visit.
* The burst has its contexts spread over the banks, and still misses both bounds.

A scratch build (not committed) printed the engine's write-back watermark and refill issue for engine 0 in the cycles before each miss of cycles 24823 to 24933.
In most of those cycles the write-back buffer was at its watermark of 4 entries, and no refill was issued, as the specification's section Write-back buffer and banks prescribes.
Every visit that ends writes its context back, so grants on several lanes in a row fill the buffer faster than a bank read by the refills lets it drain, and the pause then delays the next refill past the loop.
The burst on engine 2 was not traced this way.

After returns the grant loop reaches 7 as well, in starvation (every QP of engine 0 in one bank, every VL short of credits) and in credits (engine 1 lane 7, QP 1002, cycle 32390).
The specification includes returns in the grant loop, while the requirements name only the grant.

The RTL is unchanged, and the failing checks stay in the testbench.
The sign-off command's run ``--only design,bench`` at the arbiter on commit 3e81387 (17:34) fails two ways.
Its item ``bench/inside`` counts 68 places where the bench reaches inside the design, which are the monitors' references to the partition pins, so the monitors cannot stand in the sign-off bench as written.
Its runs one_lane, starvation and credits fail on the loop misses above, and the other nine pass, with the same loop maxima.
It gave 29.5 s of simulation against 38.2 s before the monitors (15:47, commit a582f6e), on a machine shared with other runs, so the added time is not known from these two figures.

Still unchecked: the simulator (Poppy), gate-level runs, coverage and mutants, the bench at the lane engine and the top, and a deliberately wrong bound, since the checks already fail on the RTL.
