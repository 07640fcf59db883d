Causes of the loop misses
=========================

The loop monitors miss both bounds on the RTL in the one_lane, starvation and credits runs (run record Loop monitors).
We traced the lane engine cycle by cycle in a scratch build of the bench, with prints of every lane's head, waiting entries, refills in flight, list and request, the refill pick and issue, the pause terms, the enqueue stages, the write-back count and the drain.
The RTL was not changed.
In the excerpts each line is one cycle: ``G`` and ``R`` are the registered grants and returns one-hot by lane, ``hv`` the head valid bits, ``lv`` the list valid bits, ``r0`` the picked lane, ``wb`` the write-back pause, ``iss`` a refill issued, ``lr`` the landing register and ``drain`` valid and go.
A grant registered in the engine in cycle ``t`` must find its next head loaded in ``t`` (slot valid in ``t + 1``), or the dequeue loop is 6.

Two QPs in one engine-lane
--------------------------

Engine 1 lane 2 holds QP 259 alone in its head, and QP 260 is enqueued when its previous bytes have gone.
The enqueue reads its bank (E0 in 2864), appends QP 260 at E2, and the list is valid from 2867.
The lane is then no longer alone, so the grant of 2869, which ends QP 259's visit, moves it to the list tail instead of rotating it in the head.
The refill of QP 260 was picked in 2867 and popped in 2868, so it lands in 2870 and the slot is empty for one cycle.

.. code-block:: text

   c2864 G04 hv00000100 lv00000000 rq00000000 | pick 0/0 r0 0/2 iss0 | e0 act1 iss1 q260
   c2867 G00 hv00000100 lv00000100 rq00000100 | pick 1/2 r0 0/2 iss0 | e1 0 e2 0 | lr 0/2 | wb 1
   c2868 G00 hv00000100 lv00000100 rq00000100 | pick 0/0 r0 1/2 iss1 | lr 0/2
   c2869 G04 hv00000100 lv00000000 inf00000100 | lr 0/2
   c2870 G00 hv00000000 lv00000100 inf00000100 | lr 1/2
   c2871 G00 hv00000100

No stage waited on a pause, a bank or the round-robin.
The next QP entered the list only two cycles before the outcome, and the refill needs the list head three cycles ahead (pick, R0, R1).
Every one of the six misses near cycle 2870 had this shape.
The architecture can hold the bound here, because the granted QP still has bytes and could be offered again at once.
The smallest change is to treat a lane as alone for the rotation when its only other QP is still in flight (no waiting entry, no landing this cycle), so the head rotates and the refill lands in the waiting entry.
This is a few gates in the rotation term of the lane, but it gives the granted QP one more visit ahead of a QP that has just been queued, which the DRR order of the Wateree-VLS interface, section Scheduling, would have to allow.
The pipeline model, the bench's DRR reference and the lane's rotation and landing assertions would need to be run again.

Three QPs a lane, every context in one bank
-------------------------------------------

Every QP of engine 0 maps to bank 1 (QP bits [1:0] = 01), four or five lanes are active, and every grant ends a visit.
The write-back count stays between 3 and 5, so refills pause in every other cycle, and in each cycle that a refill issues it reads bank 1 and the drain waits.
Refills and drains therefore alternate, and four lanes share one refill every two cycles.

.. code-block:: text

   c24859 G00 hv00000101 rq00001011 | pick 1/3 r0 1/1 qp209 b1 pause wb1 iss0 | wb 5 drain 0/0 b1
   c24860 G00 hv00000101 rq00001011 | pick 1/0 r0 1/3 qp465 b1 pause wb1 iss0 | wb 4 drain 1/1 b1
   c24861 G04 hv00000101 rq00001011 | pick 1/1 r0 1/0 qp81  b1 pause wb0 iss1 | wb 3 drain 1/0 b1
   c24862 G00 hv00000101 rq00001110 | pick 1/2 r0 1/1 qp209 b1 pause wb1 iss0 | wb 4 drain 1/1 b1
   c24863 G01 hv00000101 rq00001110 | pick 1/3 r0 1/2 qp345 b1 pause wb0 iss1 | wb 3 drain 1/0 b1

A picked lane that meets the pause is not popped, and the round-robin moves past it, so a lane waits up to 19 cycles for its refill (lane 1 from its grant in 24850 to its head in 24869).
Each visit that ends costs one read of the bank (its refill) and one write (its drain).
Four lanes at one dequeue every 5 cycles need 4/5 x 2 = 1.6 bank cycles a cycle from a single-port bank that gives 1.
One bank carries at most 0.5 dequeue a cycle, which is 2.5 lanes at the 5-cycle loop, so the bound is not attainable by the architecture when three or more lanes of one engine keep every QP in one bank and end every visit.
The RTL still wastes bank cycles, because a refill reads its bank even when it takes the QP from the write-back buffer.
Skipping that read (the bank read enable gated by the buffer hit, a few cells and no new hazard, since the buffer copy is the newest) frees the drain's cycle whenever the QP is still in the buffer, but it cannot reach 1.6 cycles a cycle.
Only a second context port or banks by lane would meet the bound here, at the cost of macros the floorplan does not hold.

Burst on engine 2, contexts over the banks
------------------------------------------

A second scratch run printed engine 2 from cycle 66,000, and its first misses come near cycle 68312, with lanes 0 to 4 listed and contexts in banks 1, 2 and 3.
A grant comes almost every cycle and ends a visit, so almost every cycle brings one write into the buffer.
The drain goes in every cycle of the pause, because no refill reads a bank then, but it only matches the writes, and the count stays at 4 or 5.
Refills pause from 68311 to 68317, and every head but one is empty by 68317.

.. code-block:: text

   c68311 G08 hv00001111 rq00010101 | pick 1/0 r0 1/4 qp545 b1 pause wb1 iss0 | wb 5 drain 1/1 b2
   c68313 G02 hv00001110 rq00011101 | pick 1/3 r0 1/2 qp297 b1 pause wb1 iss0 | wb 5 drain 1/1 b1
   c68315 G04 hv00001110 rq00011111 | pick 1/0 r0 1/4 qp545 b1 pause wb1 iss0 | wb 4 drain 1/1 b2
   c68317 G00 hv00000010 rq00011111 | pick 1/2 r0 1/1 qp167 b3 pause wb1 iss0 | wb 4 drain 1/1 b3
   c68318 G02 hv00000010 rq00011111 | pick 1/3 r0 1/2 qp297 b1 pause wb0 iss1 | wb 3 drain 1/1 b0
   c68321 G00 hv00000100 rq00001111 | pick 1/1 r0 1/0 qp33  b1 pause wb0 iss1 | wb 1 drain 1/1 b2

Here the banks are not the limit.
One dequeue a cycle needs one refill read and one drain write, 2 bank cycles a cycle against 4 banks, and the drain is blocked only by a read of its own bank.
The watermark is the limit, because it stops every refill, also those whose bank differs from the drain's, while the writes keep the count at the watermark.
The bound is attainable here by the architecture.
The smallest change is to let a refill issue above the watermark when its bank differs from the bank of the entry at the drain's head, so that the drain still goes in that cycle, with a second, higher mark at which every refill stops.
That is a 2-bit compare in the pause term and no new hazard, since the drain and the read use different banks.
The buffer's depth then has to be derived again from the higher mark, because a grant and a return together write two entries a cycle while the drain takes one, and the depth assertion and the pipeline model must be run again with it.
The per-engine count of empty-head cycles in the whole one_lane run gives engine 2 1,233 grants with 3 empty cycles and 1,068 with 7 or more, against at most 100 on the other engines.
The part of the burst with returns (lanes 4 to 7) was not traced.

Returns in starvation and credits
---------------------------------

In the starvation run every QP of engine 0 is in bank 0 and every VL is short of credits, so the arbiter returns one lane a cycle.
Each return writes a context back, the count rises to 6, and refills pause from 7063 to 7070 while the drain writes one entry a cycle.
All heads are empty from 7069 until the first refill lands in 7073.

.. code-block:: text

   c7063 R04 hv00000111 rq00000011 | r0 1/0 qp8  b0 pause wb1 iss0 | wb 5 drain 1/1 b0
   c7066 R01 hv00000111 rq00001111 | r0 1/3 qp52 b0 pause wb1 iss0 | wb 5 drain 1/1 b0
   c7069 R00 hv00000000 rq00001111 | r0 1/2 qp44 b0 pause wb1 iss0 | wb 5 drain 1/1 b0
   c7071 R00 hv00000000 rq00001111 | r0 1/0 qp8  b0 pause wb0 iss1 | wb 3 drain 1/0 b0
   c7074 R00 hv00000001            | r0 1/3 qp52 b0 pause wb0 iss1 | lr 1/1 | wb 3

This is the bank arithmetic of the one-bank case, with returns in place of grants, so it is not attainable in one bank either.
The single miss in the credits run (engine 1 lane 7, QP 1002, cycle 32390) was not traced.

Summary
-------

.. list-table::
   :header-rows: 1

   * - class
     - cause
     - attainable
     - proposed change
   * - two QPs in one lane (one_lane, near cycle 2870)
     - the second QP is appended two cycles before the outcome, so the exiting QP leaves the head and the refill lands a cycle late
     - yes, by the RTL
     - rotate in the head while the only other QP is still in flight, if the DRR order allows it
   * - three QPs a lane in one bank (one_lane, cycles 24823 to 24933)
     - refill reads and drain writes share one single-port bank, the watermark pauses refills every other cycle
     - no, 1.6 bank cycles a cycle needed
     - skip the bank read on a buffer hit, which only narrows the miss
   * - burst on engine 2 over the banks (one_lane, near cycle 68312)
     - one write a cycle holds the buffer at the watermark, and the pause stops refills to every bank
     - yes, 2 bank cycles a cycle over 4 banks
     - refill above the watermark when its bank differs from the drain's, up to a higher mark, with the depth derived again
   * - returns in one bank (starvation)
     - returns fill the buffer, refills pause for 8 cycles
     - no, as in one bank
     - as above
   * - return in credits (cycle 32390)
     - not traced
     - open
     - none until traced

Not run: the pipeline model on any change, gate-level runs, the simulator (Poppy), and traces of the burst part with returns and of the credits miss.
The scratch build and its logs are outside the repository, and no figure here is a sign-off result.

Changes to the RTL
------------------

The lane engine was changed at each cause that it could mend, one step at a time, with ``make check-loops`` (about 25 s) after each step and a scratch trace of the first remaining miss.
The traces printed every lane's head, waiting count, list, refills in flight and request, the pick and R0, the pause terms and the drain, as above.

.. list-table::
   :header-rows: 1

   * - step
     - change
     - runs that missed, and their errors
   * - RTL at the freeze
     - none
     - workload 45, one_lane 14,728, starvation 1,255, credits 1, races 2
   * - 1
     - a refill that hits the write-back buffer reads no bank, and above the watermark a refill issues when the drain writes in the same cycle (buffer hit, or another bank than the drain's)
     - workload 45, one_lane 17,000, starvation 1,263, credits 1, races 1
   * - 2
     - a head whose visit ends on a grant or a return, with no waiting entry and no landing, stays at the head while its lane's other QPs are all in flight
     - workload 54, one_lane 16,669, starvation 1,274, credits 1, errors 1, races 1; the workload's first miss moved to a QP queued a cycle before the head's visit ended, still in the list
   * - 3
     - the same with the list not empty, as an extension that ends at the first grant that finds a replacement
     - one_lane 64
   * - 4
     - a picked lane that cannot pop stays in R0 (commit 95b8b51)
     - one_lane 53
   * - 5
     - a returned head held only when alone in its lane, for the requirements' requeue at the tail (commit 6051452)
     - one_lane 7,103, starvation 1,275, credits 1, errors 1, races 1, all after returns but 20 of one_lane's
   * - 6
     - a return is ordered ahead of an append of the two cycles before it, so a QP that was alone keeps its offer (commit 1b83757)
     - one_lane 698, starvation 1,278; one_lane's 56 after grants are unchanged

Step 1 alone changed little, because the workload's misses were of the first kind (engine 3 lane 1, QP 130 queued again at cycle 15325 while QP 135 rotated alone, its visit ending at 15328 with the refill landing at 15329).
Step 3 removed every miss after grants outside one_lane.
The trace of step 3's remaining burst miss (engine 2 lane 0, cycle 68328) showed the lane picked at 68319, its pop paused at 68320 because the refill's bank was the drain's, and the round-robin back at the lane only at 68327. Step 4 removed it.

What remains after grants is the part of one_lane with three QPs in every lane of one engine, all in one bank (cycles 24,623 to 33,840), where one dequeue a cycle needs a read and a write of one single-port bank each cycle, and the part of its burst where lanes 4 to 7 are returned, where a grant and a return end a visit on one engine in most cycles and the engine issues one refill a cycle.
The trace of engine 2 at cycle 70,360 shows a refill issued in nearly every cycle with a grant and a return in each, so the refill pipeline itself is full.
After returns, a returned QP goes behind the lane's next QP, whose refill may land a cycle or two after the return, and the grant loop from the return then reads 7.

The lane engine with step 4 was placed and routed from a clean build folder (branch build of 21:51): 28,916 cells after synthesis against 28,480 on the frozen RTL, 8 more registers, and 60.8 ps of setup slack at SS after fill against 48.5 ps, both with no router violations.
The scratch trace build and its logs are outside the repository.

Returns that meet an append
---------------------------

The single misses of credits, errors and races after step 5 had one shape.
A QP was alone in its lane and returned again and again, because its VL was short of credits.
An enqueue appended a second QP to the lane one or two cycles before a return was registered, so the lane was no longer alone, the returned QP moved behind the new one, and the slot waited for the new QP's refill, which takes pick, R0, R1 and landing from the cycle the list is valid.
In errors, engine 0 lane 7:

.. code-block:: text

   c5014 enqueue of QP 949 taken on the engine's pins
   c5017 E2 appends QP 949 to lane 7
   c5018 list valid, lane 7 picked
   c5019 return of QP 944 registered, QP 944 to the tail; R0 issues QP 949 from the write-back buffer
   c5021 QP 949 lands
   c5022 QP 949 at the head: grant loop of 7 cycles from the return's decision

Races (engine 3 lane 4, QP 635 appended at 11461, return at 11463) and credits (engine 3 lane 7, QP 1007 appended at 32696, return at 32697) were the same.
Step 6 keeps the returned QP at the head in these cycles, as if the return had come first, and all three runs then pass.

Probes of the remaining misses
------------------------------

Scratch copies of the RTL, not committed, tested the causes named above with ``make check-loops THREADS=4``.
The figures are dequeue loops, grant loops after grants and grant loops after returns over their bounds.

.. list-table::
   :header-rows: 1

   * - scratch change
     - one_lane
     - starvation
     - reading
   * - none (step 5)
     - 31, 25, 7,047
     - 0, 0, 1,275
     -
   * - context banks with a read and a write in one cycle, no pause for the drain's bank (step 5)
     - 19, 13, 585
     - 0, 0, 1,036
     - the banks are only part of the cause
   * - the same on step 6
     - 19, 13, 579
     - 0, 0, 1,659
     - returns on one engine still wait for the refill round-robin
   * - ``PREFETCH_DEPTH`` 3 (step 5)
     - 0, 0, 9
     - 0, 0, 1,260
     - every miss after grants goes, because one_lane's lanes hold three QPs, which then all rotate in the entries
   * - ``PREFETCH_DEPTH`` 4 (step 5)
     - 0, 0, 9
     - 0, 0, 895
     -
   * - drain held back until 2, 3 or 4 entries wait, unless an enqueue waits on the buffer (step 6)
     - 28, 22, 607; 41, 30, 634; 46, 37, 10,498
     - about 1,275 each
     - keeping copies for refills to take does not help
   * - watermark 6, 8 or 12 with the depth derived again (step 5)
     - 697, 11,618 and 751 errors in all
     - 1,287, 1,291 and 1,306 errors
     - no trend; run before the monitors split their counts

The trace of starvation on the scratch with two-access banks (engine 0, cycles 7,090 to 7,118) shows a return on one of five lanes in every cycle and a refill issued in almost every cycle.
Lane 4, returned at 7,096 and asking from 7,097, was passed over by the round-robin for lanes 1, 2 and 3 and popped at 7,101, so its next head came at 7,104, a cycle late; from 7,110 the enqueue wait stopped every refill to the end of the trace at 7,118.
One refill a cycle is the engine's whole supply, and a return on every cycle asks for all of it, so any wait misses the loop.
A depth of 3 holds the bound after grants in this bench only because its lanes have three QPs; with more QPs in a lane and one bank, the bank again limits it.
The trial synthesis of the section Sizes gave 34,658 cells at depth 3 against 28,504 at depth 2 (commit 571eed2), which the engine's outline at 56% does not hold.

