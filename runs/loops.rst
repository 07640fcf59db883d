Loop monitors
=============

The testbench has white-box monitors for both loops of the specification's section Loops and throughput, which watch the partition pins inside the top.
A dequeue is a grant on an engine's ``grant_valid`` and ``grant_lane``, and its loop is held to 5 cycles.
A grant or return on the arbiter's ``leN_grant_*`` or ``leN_ret_*`` outputs starts the other loop, which is held to 6 cycles.
Each loop ends at the lane's next valid slot after its tag has flipped, on ``cand_data`` at the engine and on ``leN_cand`` at the arbiter, plus the 3 cycles that the arbiter needs to register and judge it, as the loop table counts.
A loop is measured only where the engine-lane has more ready work behind the offer: the offer is not the QP's last packet, the QP holds more bytes from an enqueue at least 64 cycles old, or another QP of the engine-lane has held bytes for 64 cycles.
A return always leaves work behind, so it always starts a grant loop, but it is no dequeue.
An engine that reports a dropped enqueue or an uncorrectable error is not judged until the core reset.

The one_lane run ends with a burst on engine 2.
Every lane holds three QPs at weight 1 with 65- or 66-block packets, so every grant ends a visit and asks for a refill, and the other engines are idle.
For 2,000 cycles every lane is granted, and for 1,500 more lanes 4 to 7 are short of credits and returned.

How the check runs
------------------

The sign-off bench must not reach inside the design, so the monitors are compiled only when ``LOOP_MONITORS`` is defined (``tb/wateree_tb_loops.svh``).
The sign-off command builds the bench without it.
The burst is in its own include (``tb/wateree_tb_burst.svh``), touches only the top's ports and runs in both builds, so the sign-off bench keeps the contended case, although without the loop figures.

``make check-loops`` is our own check and is not part of ``make checks``.
It runs every entry of the bench list in ``design.json`` in the simulator with the define (``tools/loopsim.sh``, 300 s per run), and ``scripts/loop_check.py`` reads each log.
A run passes only with both loop maxima within their bounds, the count of loops measured, a ``BENCH PASS`` line and no other error.
A run that is stopped at the time limit, exits with any status other than 0 or 1, or lacks one of its loop lines fails as unread.
The table goes to ``build/checks/loops/summary.txt``, and the workload run's maxima are printed as ``FIGURE loop_dequeue_max_cycles`` and ``FIGURE loop_grant_max_cycles``.

``make check-loops-negative`` runs the workload entry with a one-second limit, so the run is stopped before any loop line, and passes only when the check fails with ``FAIL loops test=workload,seed=1: unread, stopped at the time limit``.
A scratch run (not committed) fed the script a log with ``BENCH PASS`` and no loop lines, which failed the same way, and a log within both bounds, which passed.

Results
-------

``make check-loops THREADS=2`` at 17:54 on commit 2bdeca8 took 24 s and exited with the listed miss:

.. list-table::
   :header-rows: 1

   * - run
     - dequeue loop max (bound 5)
     - grant loop max (bound 6)
     - dequeues, grants, returns measured
     - verdict
   * - workload
     - 6
     - 7
     - 18,472, 18,472, 0
     - miss, 45 errors
   * - one_lane
     - 6
     - 7
     - 28,495, 28,495, 32,886
     - miss, 14,728 errors
   * - starvation
     - 5
     - 7
     - 1,990, 1,990, 8,892
     - miss, 1,255 errors
   * - credits
     - 5
     - 7
     - 1,859, 1,859, 12,349
     - miss, 1 error
   * - arbitration
     - 5
     - 5
     - 101,188, 101,188, 0
     - pass
   * - config
     - 5
     - 5
     - 38,375, 38,375, 0
     - pass
   * - errors
     - 5
     - 6
     - 3,335, 3,335, 261
     - pass
   * - vl15
     - 5
     - 6
     - 3,078, 3,078, 2,706
     - pass
   * - races
     - 5
     - 7
     - 4,625, 4,625, 3,269
     - miss, 2 errors
   * - reset_core
     - 5
     - 5
     - 2,754, 2,754, 0
     - pass
   * - reset_apb
     - 5
     - 5
     - 14,747, 14,747, 0
     - pass
   * - reset_both
     - 5
     - 5
     - 2,045, 2,045, 0
     - pass

Every error line that these runs printed is a loop miss (a run prints its first 40), and the check printed:

.. code-block:: text

   FIGURE loop_dequeue_max_cycles 6
   FIGURE loop_grant_max_cycles 7
   FAIL loops test=workload,seed=1: miss, loop over its bound
   FAIL loops test=one_lane,seed=2: miss, loop over its bound
   FAIL loops test=starvation,seed=3: miss, loop over its bound
   FAIL loops test=credits,seed=4: miss, loop over its bound
   FAIL loops test=races,seed=9: miss, loop over its bound

The random stream of the simulator differs from Verilator's, so the traffic differs as well.
Our Verilator build of the same monitors at commit f241ecd missed the loops in one_lane, starvation and credits only, with the same maxima there, while workload (18,722 dequeues) and races stayed within 5 and 6.
Workload in the simulator misses both loops on engine 3 lane 1 with QP 135 from cycle 15330 on, and races misses the grant loop after returns on lane 4 of engines 0 and 3 (cycles 11426 and 11435).
These two cases were not traced further.
A scratch Verilator build with the define at commit 7af482e (not committed) repeated workload (5 and 5, 18,722 dequeues) and races (5 and 6, 4,651 dequeues) with ``BENCH PASS``, as at commit f241ecd, so the split left the monitors as they were.

The burst gave these figures in the same one_lane run, with the Verilator build's in parentheses:

.. list-table::
   :header-rows: 1

   * - part
     - dequeue loop max
     - grant loop max
     - longest run of cycles with an outcome on engine 2
     - cycles with a grant and a return together
   * - every lane granted
     - 6 (6)
     - 7 (7)
     - 26 (29)
     - 0 (0)
   * - lanes 4 to 7 returned
     - 6 (6)
     - 7 (7)
     - 24 (34)
     - 3 (3)

Both bounds are missed on the RTL
---------------------------------

The misses come with credits available and the packet builder always ready, after grants, where the specification states both loops without exception.
These lines are from the Verilator build at commit f241ecd:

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

After returns the grant loop reaches 7 as well, in starvation (every QP of engine 0 in one bank, every VL short of credits), in credits (engine 1 lane 7, QP 1002) and in races.
The specification includes returns in the grant loop, while the requirements name only the grant.

These figures are from the RTL frozen at commit 1a89e39.

After the loop change
---------------------

The lane engine was then changed at the causes that the RTL could mend (record Causes of the loop misses, section Changes to the RTL).
``make check-loops THREADS=2`` at 22:08 on the sources of commit 656ac22, whose monitors also print the most cycles of the grant loops that a return started, took about 25 s and exited with the listed miss:

.. list-table::
   :header-rows: 1

   * - run
     - dequeue loop max (bound 5)
     - grant loop max (bound 6)
     - of it after returns
     - errors
     - verdict
   * - workload
     - 5
     - 5
     - none
     - 0
     - pass
   * - one_lane
     - 6
     - 7
     - 7
     - 7,103
     - miss
   * - starvation
     - 5
     - 7
     - 7
     - 1,275
     - miss
   * - credits
     - 5
     - 7
     - 7
     - 1
     - miss
   * - errors
     - 5
     - 7
     - 7
     - 1
     - miss
   * - races
     - 5
     - 7
     - 7
     - 1
     - miss
   * - arbitration, config, vl15, reset_core, reset_apb, reset_both
     - 5
     - 5
     - 5 or none
     - 0
     - pass

.. code-block:: text

   FIGURE loop_dequeue_max_cycles 5
   FIGURE loop_grant_max_cycles 5
   FAIL loops test=one_lane,seed=2: miss, loop over its bound
   FAIL loops test=starvation,seed=3: miss, loop over its bound
   FAIL loops test=credits,seed=4: miss, loop over its bound
   FAIL loops test=errors,seed=7: miss, loop over its bound
   FAIL loops test=races,seed=9: miss, loop over its bound

Every printed error of starvation, credits, errors and races is a grant loop after a return.
In one_lane the first 40 printed errors are 20 after grants, in the part with three QPs in every lane of one engine and one bank (cycles 24,623 to 33,840), and 20 after returns (cycles 38,041 to 39,305), after which printing stops. The run of commit 95b8b51 below also missed after grants in the returned part of the burst (from cycle 70,377).
At commit 95b8b51, where a returned head was held as well, only one_lane missed (53 errors), and every other run kept 5 and 5, but that order broke the requirements' requeue of a returned QP at its lane's tail.
``make check-loops`` therefore still fails, and stays a listed miss.

After the return order change
-----------------------------

The monitors now also count the loops over their bound by kind (commit 62414f2).
On the lane engine of commit 6051452 they split the misses as follows:

.. list-table::
   :header-rows: 1

   * - run
     - dequeue loops over 5
     - grant loops over 6 after grants
     - after returns
   * - one_lane
     - 31
     - 25
     - 7,047
   * - starvation
     - 0
     - 0
     - 1,275
   * - credits, errors, races
     - 0
     - 0
     - 1 each

The three single misses had one shape (record Causes of the loop misses, section Returns that meet an append).
Commit 1b83757 orders such a return ahead of the append.
``make check-loops THREADS=2`` at 01:00 on commit 1b83757 took about 16 s and exited with the listed miss:

.. list-table::
   :header-rows: 1

   * - run
     - dequeue loop max (bound 5)
     - grant loop max (bound 6)
     - of it after returns
     - dequeue, grant and return loops over their bound
     - verdict
   * - workload
     - 5
     - 5
     - none
     - 0, 0, 0
     - pass
   * - one_lane
     - 6
     - 7
     - 7
     - 31, 25, 642
     - miss
   * - starvation
     - 5
     - 7
     - 7
     - 0, 0, 1,278
     - miss
   * - credits
     - 5
     - 6
     - 6
     - 0, 0, 0
     - pass
   * - errors, races, vl15
     - 5
     - 5
     - 5
     - 0, 0, 0
     - pass
   * - arbitration, config, reset_core, reset_apb, reset_both
     - 5
     - 5
     - none
     - 0, 0, 0
     - pass

.. code-block:: text

   FIGURE loop_dequeue_max_cycles 5
   FIGURE loop_grant_max_cycles 5
   FAIL loops test=one_lane,seed=2: miss, loop over its bound
   FAIL loops test=starvation,seed=3: miss, loop over its bound

What still misses is store-bound traffic: one_lane's parts with every QP of an engine in one bank (after grants, cycles 24,623 to 33,840), its burst with grants and returns on engine 2 in the same cycles (after grants, cycles 70,369 to 71,748), and the runs of returns on one engine in one bank in one_lane and starvation.
``make check-loops`` therefore still fails, and stays a listed miss.

Sign-off bench
--------------

Before the split, the sign-off command's run ``--only design,bench`` at the arbiter on commit 3e81387 (17:34) failed its item ``bench/inside`` on 68 references to the partition pins, and its runs one_lane, starvation and credits on the loop misses.

On commit 59ff46d, with the monitors left out of the sign-off build, both runs pass every item, with ``bench/inside`` at 0 places and all twelve runs at ``BENCH PASS``:

.. list-table::
   :header-rows: 1

   * - run
     - design
     - bench
     - simulation (limit 40 s)
   * - arbiter, 17:47
     - 14 of 14
     - 15 of 15
     - 31.1 s
   * - top, 17:50
     - 14 of 14
     - 16 of 16
     - 31.0 s

The bench took 30.4 s in the top's whole sign-off run of 11:46, before the burst, and 38.2 s at the arbiter at 15:47 (commit a582f6e).
The machine was shared with other runs each time, so the time that the burst adds is not known from these figures.

Still unchecked: the monitors at gate level, under coverage and mutants, and against a deliberately wrong bound, since the check already fails on the RTL.
The burst's own result in the sign-off build is the bench's drain and descriptor checks, which passed in both runs above.
