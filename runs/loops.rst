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
A run passes only with no loop over its bound, closed or cut, a ``BENCH PASS`` line and no other error.
A run that is stopped at the time limit, exits with any status other than 0 or 1, or lacks one of its loop lines fails as unread (section Loops counted to their end gives the lines and how they are cross-checked).
The table goes to ``build/checks/loops/summary.txt``, and the workload run's maxima are printed as ``FIGURE loop_dequeue_max_cycles``, ``FIGURE loop_grant_max_cycles`` and ``FIGURE loop_return_max_cycles``.

``make check-loops-negative`` runs the workload entry with a one-second limit, so the run is stopped before any loop line, and passes only when the check fails with ``FAIL loops test=workload,seed=1: unread, stopped at the time limit``.
``make check-loops-delay-negative`` runs the credits entry on a copy of the RTL in ``build/checks/loops/delay_rtl`` whose lane 0 of every engine can be picked for its refill only from the second cycle of its request, and passes only when the check fails the run as a miss.
Both are part of ``make checks-negative``.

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

Loops counted to their end
--------------------------

Up to commit 62db8d9 the monitors ended a wait at one cycle over its bound, so every miss read 6 or 7 cycles, while the trace in the record Causes of the loop misses shows a lane waiting 19 cycles for its refill.
From commit 8c3c46c on, each loop is counted to the first valid slot after its tag has flipped, however long that takes.
A loop that loses its next offer to a core reset, an engine error, the end of the run or a new outcome on its lane is cut.
It is counted by cause at the fewest cycles it can have taken, and a cut loop over its bound is a miss and an error line like a closed one.
The grant figure now covers only loops that start at a grant, and the grant loop from a return has its own figure with the same bound of 6 cycles.

Each run prints these lines for each kind (``dequeue``, ``grant``, ``return``):

.. code-block:: text

   FIGURE loop_return_max_cycles 25
   LOOP return started 9247 closed 9247 max 25 engine 0 lane 2 from 7324 to 7346 over 1278
   LOOP return cut end 0 longest none over 0
   LOOP return histogram 4:0 5:7955 6:14 7:5 8:0 9:2 ... 30:0 31+:0

``from`` is the cycle of the outcome that started the longest loop and ``to`` the cycle its next offer was seen, so the loop is ``to - from + 3`` cycles.
There is a cut line for each of ``reset``, ``error``, ``end`` and ``restart``.
``scripts/loop_check.py`` reads a run as unread when one of these lines is missing, repeated or not parsed, or when they disagree: the histogram against the closed count, the started count against the closed and cut ones, the count over the bound and the maximum against the histogram, the maximum against its cycles, the figure against the maximum, or more loops over the bound than the bench's error count.
A kind with no loop has ``none`` as its maximum, never 0.

``make check-loops THREADS=4`` at 06:30 on commit 225eb5c (the RTL of commit 1b83757, the bench of commit 151b792) took 19 s and exited with the listed miss.
This is ``build/checks/loops/summary.txt`` of that run:

.. code-block:: text

   run                                             dequeue max  where              grant max  where              return max  where              over d/g/r  cut d/g/r  longest cut  errors  loop lines  other lines  verdict
   test=workload,seed=1                            5            e0.l3 5306-5308    5          e0.l3 5306-5308    none                           0/0/0       0/0/0      -            0       0           0            pass
   test=one_lane,seed=2                            17           e1.l0 27610-27624  17         e1.l0 27610-27624  18          e2.l4 70606-70621  31/25/642   0/0/0      -            698     40          0            miss (loops over their bound: 698)
   test=starvation,seed=3                          5            e2.l0 7729-7731    5          e2.l0 7729-7731    25          e0.l2 7324-7346    0/0/1278    0/0/0      -            1278    40          0            miss (loops over their bound: 1278)
   test=credits,seed=4                             5            e0.l7 1344-1346    5          e0.l7 1344-1346    6           e2.l7 32697-32700  0/0/0       0/0/0      -            0       0           0            pass
   test=arbitration,seed=5                         5            e0.l0 7508-7510    5          e0.l0 7508-7510    none                           0/0/0       0/0/0      -            0       0           0            pass
   test=config,seed=6                              5            e0.l0 2245-2247    5          e0.l0 2245-2247    none                           0/0/0       0/0/0      -            0       0           0            pass
   test=errors,seed=7                              5            e0.l1 2959-2961    5          e0.l1 2959-2961    5           e0.l7 4923-4925    0/0/0       1/1/1      5            0       0           0            pass
   test=vl15,seed=8                                5            e0.l0 3775-3777    5          e0.l0 3775-3777    5           e0.l1 8136-8138    0/0/0       0/0/0      -            0       0           0            pass
   test=races,seed=9                               5            e0.l2 1025-1027    5          e0.l2 1025-1027    5           e1.l3 2440-2442    0/0/0       0/0/0      -            0       0           0            pass
   test=reset_core,seed=10                         5            e0.l0 13860-13862  5          e0.l0 13860-13862  none                           0/0/0       4/4/0      5            0       0           0            pass
   test=reset_apb,seed=11                          5            e0.l0 2091-2093    5          e0.l0 2091-2093    none                           0/0/0       0/0/0      -            0       0           0            pass
   test=reset_both,seed=12,verilator+rand+reset+2  5            e0.l0 3461-3463    5          e0.l0 3461-3463    none                           0/0/0       2/2/0      5            0       0           0            pass

   closed loops by cycles, empty buckets left out
   run                                             histogram
   test=workload,seed=1                            dequeue 5:18540 | grant 5:18540 | return none
   test=one_lane,seed=2                            dequeue 5:29783 6:6 7:11 8:1 9:4 10:4 11:2 13:1 16:1 17:1 | grant 5:29783 6:6 7:11 8:1 9:4 10:4 11:2 13:1 16:1 17:1 | return 5:35460 6:99 7:175 8:187 9:108 10:62 11:50 12:20 13:8 14:1 15:13 16:9 17:3 18:6
   test=starvation,seed=3                          dequeue 5:3027 | grant 5:3027 | return 5:7955 6:14 7:5 9:2 10:6 11:7 12:6 13:9 14:17 15:23 16:1084 17:57 18:44 19:6 20:7 21:1 24:1 25:3
   test=credits,seed=4                             dequeue 5:2690 | grant 5:2690 | return 5:16822 6:97
   test=arbitration,seed=5                         dequeue 5:66567 | grant 5:66567 | return none
   test=config,seed=6                              dequeue 5:38345 | grant 5:38345 | return none
   test=errors,seed=7                              dequeue 5:4442 | grant 5:4442 | return 5:263
   test=vl15,seed=8                                dequeue 5:3078 | grant 5:3078 | return 5:2712
   test=races,seed=9                               dequeue 5:5736 | grant 5:5736 | return 5:3571
   test=reset_core,seed=10                         dequeue 5:2752 | grant 5:2752 | return none
   test=reset_apb,seed=11                          dequeue 5:14747 | grant 5:14747 | return none
   test=reset_both,seed=12,verilator+rand+reset+2  dequeue 5:2043 | grant 5:2043 | return none

   cut loops
   run                                             kind     cut by  loops  longest  over
   test=errors,seed=7                              dequeue  error   1      5        0
   test=errors,seed=7                              grant    error   1      5        0
   test=errors,seed=7                              return   error   1      5        0
   test=reset_core,seed=10                         dequeue  reset   4      5        0
   test=reset_core,seed=10                         grant    reset   4      5        0
   test=reset_both,seed=12,verilator+rand+reset+2  dequeue  reset   2      5        0
   test=reset_both,seed=12,verilator+rand+reset+2  grant    reset   2      5        0

   FIGURE loop_dequeue_max_cycles 5
   FIGURE loop_grant_max_cycles 5
   FIGURE loop_return_max_cycles none
   FAIL loops test=one_lane,seed=2: miss, loops over their bound: 698
   FAIL loops test=starvation,seed=3: miss, loops over their bound: 1278

The loops over their bound are the same 31, 25 and 642 in one_lane and 1,278 in starvation as at 01:00 on commit 1b83757, now with their real lengths.
The dequeue and grant columns agree loop for loop, because the engine's ``cand_data``, ``grant_valid`` and ``grant_lane`` are the same nets as the arbiter's at the top, and both loops start on a grant with the same test for work behind it.

* In one_lane the longest loop after a grant is 17 cycles (engine 1 lane 0, grant in cycle 27,610), in the part with every QP of an engine in one bank. Returns reach 18 cycles (engine 2 lane 4, return in cycle 70,606) in the returned part of the burst.
* Starvation misses only after returns, and its first 40 error lines are all on engine 0. Of its 1,278 misses, 1,084 take 16 cycles, and the longest takes 25 (lane 2, return in cycle 7,324).
* Credits reaches 6 cycles after 97 returns and never 7.
* The cut loops are one of each kind at the engine error of errors and the dequeue and grant loops open at a core reset in reset_core and reset_both. The longest of them is known to take at least 5 cycles, within both bounds. No loop was open at the end of a run, and no outcome came on a lane whose loop was open.

The burst parts of the same one_lane run:

.. list-table::
   :header-rows: 1

   * - part
     - dequeue loop max
     - grant loop max after grants
     - after returns
     - longest run of cycles with an outcome on engine 2
     - cycles with a grant and a return together
   * - every lane granted
     - 5
     - 5
     - none
     - 2,266
     - 0
   * - lanes 4 to 7 returned
     - 16
     - 16
     - 18
     - 24
     - 566

Negative cases
~~~~~~~~~~~~~~

``make check-loops-delay-negative THREADS=4`` at 06:31 on commit 225eb5c passed.
On the delayed copy the credits run missed 8 grant loops after returns at 7 cycles, twice on lane 0 of every engine in the case of a return that meets an append (cycles 33,510 to 38,362), and ended ``BENCH FAIL 8 errors``.
The check printed ``FAIL loops test=credits,seed=4: miss, loops over their bound: 8``.
``make check-loops-negative`` at the same time passed, with the run read as unread at the time limit.

We also ran all twelve runs on the delayed copy at 06:31 (not a make target).
Workload still passed at 5 and 5, since a lane that asks alone has one cycle to spare in the dequeue loop (specification, section Loops and throughput).
Credits missed its 8, one_lane 42, 31 and 598 loops and starvation 1,269 (31, 25 and 642 and 1,278 on the RTL), and the other runs passed as on the RTL.

Scratch probes, not committed:

* Edited copies of the workload and one_lane logs of the run above, read by ``read_log``. An unparsed ``LOOP`` line, a histogram one loop short, a missing cut line, a repeated line, a figure other than the maximum, a maximum that disagrees with its cycles, a loop moved over the bound in the histogram alone, no ``BENCH`` line, and one_lane's log with ``BENCH PASS`` each read as unread. A loop cut at the end of the run over its bound read as a miss. The logs as run read as pass and miss.
* A copy of the RTL with the slot tag held at 0 (06:32). The workload run ended with 32 dequeue and 32 grant loops cut at the end of the run, the longest after 51,644 cycles, each an error line and a miss. This is the only probe of a cut loop over its bound. Cuts at a reset, an engine error or a new outcome were not driven over their bound.
* A copy of the RTL whose lane 0 is never picked for a refill (06:32). The monitors saw no loop over its bound, because the held head is offered again every 5 cycles while the lane's listed QPs are never served. The bench failed the run on its drain checks (``not drained after 6000 cycles``) and a multi-lane rate of 0.7985. The monitors measure how often a lane offers, not which QP it offers.

Verilator 5.046 with ``--lint-only`` and the define read the bench without a message on the monitors. The monitors were not run in Verilator, at gate level or under mutants.
The sign-off bench is built without the define, and no file outside the monitors' include changed, so its simulation time is as before.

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
