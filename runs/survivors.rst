Lane engine survivors after the return order change
===================================================

The lane engine's draw on commit 62db8d9, whose RTL and testbench equal those of 86f69bd, left five survivors.
We ran ``signoff run signoff/lane_engine.toml --only mutants -j 4`` at 06:19 and got the same five as the whole sign-off run:

.. code-block:: text

   survivor 27 (all): rtl/le_lane.sv:191: g_lane[2].u_lane.lone_return stuck at 0 in 'grant || lone_return'
   survivor 29 (all): rtl/lane_engine.sv:317: '!r0_issue' stuck at 0, in the logic of r0_hold
   survivor 95 (control): rtl/lane_engine.sv:337: 'e2_qp == r0_qp' stuck at 1, in the logic of r0_stall
   survivor 103 (control): rtl/lane_engine.sv:119: '(^head_data[8*n +: 8]) != head_data[64+n]' stuck at 0
   survivor 108 (control): rtl/le_lane.sv:183: 'lone_history != '0' stuck at 0, in the logic of g_lane[1].u_lane.lone_return

Cause
-----

Four of them change only when a lane's next candidate is offered, which the top's ports see only as timing.
The testbench had no case in which the interface fixes that timing as an outcome at the ports.

* 27 and 108 change the order of a returned lone QP and a QP appended just before the return.
  The interface leaves that order free at the top, but fixes it at the engine's pins: an enqueue taken in ``P - 4`` or later is offered after the repeated offer of a return in ``P``.
  Seen from the top, every enqueue of that window waits for the same later return, so its first descriptor comes in the same cycle whatever its offset.
* 95 makes every refill wait while any enqueue is in E2. The earlier stream case reached E2 in only about half the cycles, and a lane whose refill is late keeps sending from its held head, so its rate never fell.
* 29 lets a pick that cannot pop leave R0. That matters only while refills pause and other lanes ask, and a late refill again shows only as a held head.

Both late-refill mutants therefore show as a head that sends more packets in a row than DRR allows while other QPs of its lane wait, which the scoreboard already checks.

Fix
---

* Commit e88b0d9 adds the return order window to ``credits`` (tb/wateree_tb_order.svh). On each lane of engine 0 a lone QP with a 64-block packet is returned again and again on credits of 16 blocks, and a second QP with 4-block packets is posted at twelve consecutive offsets. The second QP's first descriptor must come in one cycle for at least four consecutive offsets, as derived in the specification's verification plan.
* Commit ebe71ce adds two cases to ``starvation`` (tb/wateree_tb_stream.svh since the merge), both under the DRR bound of the scoreboard: a doorbell a cycle to 23 QPs listed behind a QP that keeps its visit, each doorbell overflowing its QP so that it is dropped in E2, while lane 1 needs a refill at every visit; and three QPs in every lane of engine 0 in one context bank at one packet a visit.

The cases on the RTL and on scratch copies of the RTL (not committed, the mutant applied in every lane and every engine):

.. list-table::
   :header-rows: 1

   * - copy
     - second QP's first descriptor (cycles)
     - packets in a row, stream
     - packets in a row, bank pauses
     - run
   * - RTL
     - 41 45 45 45 45 46 50 50 50 50 51 55
     - 1
     - 3
     - pass
   * - 27
     - 43 43 43 44 45 46 49 49 49 50 51 52
     -
     -
     - ``credits`` fails
   * - 108
     - 41 42 43 45 45 46 47 48 50 50 51 52
     -
     -
     - ``credits`` fails
   * - 95
     -
     - 5 (stream taken in 903 cycles, against 1,124)
     - 3
     - ``starvation`` fails
   * - 29
     -
     - 1
     - 7
     - ``starvation`` fails

Results
-------

On commit ebe71ce, ``signoff run signoff/lane_engine.toml --only design,bench -j 4`` passed all twelve runs, with 31.9 s of simulation.
The top's bench (``signoff/wateree.toml``) passed with 25.4 s and the arbiter's (``signoff/vl_arbiter.toml``) with 27.0 s.
``--only coverage,mutants`` from 10:04 gave:

.. list-table::
   :header-rows: 1

   * - figure
     - 62db8d9
     - ebe71ce
   * - mutants, all
     - 28 of 30
     - 30 of 30
   * - mutants, control
     - 17 of 20
     - 19 of 20
   * - coverage, lines / branches
     - 99.62% / 99.53%
     - 99.62% / 99.53%

27 and 108 are caught in ``credits``, 29 and 95 in ``starvation``.

Open
----

* 103 survives. The top builds the byte parity from the payload it assembles, and nothing between the lookup and the engine changes that payload, so no port of the top can give an engine a bad enqueue. The check guards only the bus between the partitions. A PDR proof of this on the top with every unit but the lookup and its queues cut out had not finished after more than an hour. Since release 1.2, ``make prove-enqueue-parity`` proves it by k-induction on the enqueue path alone, with every stored word's parity as the invariant (the specification, section Verification, and run record Release 1.2); the mutant is 104 in the draw since the extension change.
* The cases run on engine 0 only, where the sign-off command draws its mutants. The other engines are not covered by them.
* The DRR bound of the scoreboard allows the quantum's packets and two more in a row. Under bank pauses the RTL sends three packets in a row at weight 1 (one packet a visit and two of an extension), although the next QP is listed in the store. The interface, section Scheduling, says that the next QP waits for at most one extension packet once it has reached the engine, so either that sentence means the lane's entries or the RTL exceeds it. Settled in release 1.2: an extension is one packet, and the scoreboard's bound is exactly one visit and one extension packet (run record Extension bound).
* The bench time before the change was not measured again on this machine, so the 31.9 s is compared only with the 40 s limit.
