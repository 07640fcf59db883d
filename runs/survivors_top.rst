Top mutants 0 and 93
====================

The top's mutant draw of 06:25 on commit 62db8d9 (``signoff run signoff/wateree.toml --only mutants
-j 4``, 744 s) caught 26 of 30 of the draw of all and 19 of 20 of the control draw. Mutant 0 of the
draw of all and mutant 93 of the control draw survived besides the store mutants 7, 13 and 21. We
traced both in the sign-off command's own mutated netlist, built with the testbench as the command
builds it and run with ``+signoff_mutant=N``, and in scratch copies of the RTL outside the repository.
Two cases at the end of ``starvation``, in ``tb/wateree_tb_refill.svh``, now catch both.

Mutant 93, a landing that keeps the old deficit
-----------------------------------------------

The draw lists ``rotate_in_wait`` stuck at 1 as the condition of ``if (rotate_in_wait)`` at
``rtl/le_lane.sv:416``, in the logic of ``u_le0.g_lane[4].u_lane.wait_deficit``. In the mutated
netlist the stuck bit sits only in the enable of the landing branch of that register
(``rotate_in_wait ? 0 : land_to_wait``). A QP that lands in the waiting entry of lane 4 of engine 0
therefore keeps the deficit that the entry last held, while the rotation branch and the other fields
work. Only a rotation inside the prefetch writes the entry's deficit, so it stays 0 from reset until a
lane of two QPs rotates a returned QP through it. The landing case that was already in ``starvation``
lands a new QP, whose own deficit is 0, with no rotation before it, so it cannot tell the two apart.
This is also why an earlier scratch copy that loaded the head's deficit at every landing failed that
case while the command's mutant passed it.

The new case takes the credits of VL 4 away and posts two QPs to lane 4 of every engine at weights 4
and 2, whose offers are returned, so they rotate through the waiting entry with 256 and 128 blocks.
A third QP at weight 1 is then queued and lands in that entry. Once credits come, each QP must send
the deficit it holds and then one quantum a visit, so its runs on the lane are counted.

.. code-block:: text

   ERROR cycle 19694 (23160732) [starvation] engine 0 lane 4, QP 561 at weight 4 after a rotation: runs of 32 68 packets, expected 64 and 36
   ERROR cycle 19694 (23160732) [starvation] engine 0 lane 4, QP 571 at weight 1 after a rotation: runs of 24 packets, expected 16 and 8

A scratch copy of the RTL without the landing load of ``wait_deficit`` fails the same way in all
four engines.

Mutant 0, a taken copy written to its bank
------------------------------------------

The draw lists ``u_le2.wb_refill_hit`` stuck at 0 in ``r0_issue && wb_refill_hit``, the take signal of
engine 2's write-back buffer. The refill still reads the buffer's copy, but the copy stays valid and
drains into its bank later. The buffer drains in order, and the QP stays cached in its lane from the
take to its next write-back, so the stale write is always overwritten before its word is read. Two
effects can reach a port.

* A refill that meets two copies of its QP ORs them. That needs the taken copy to outlast the QP's
  next write-back and refill. In a lane of three or more QPs at least four write-backs of the lane
  come between a QP's two refills, while the drain writes in every cycle at the watermark of 4 held
  entries, and bank reads can hold it only below that. We looked for the case with a scratch copy of
  the RTL that ignores the take in every engine and reports double look-up matches, over the twelve
  runs and 144 traffic mixes on engine 2 (one to eight lanes of three to six QPs, returns, weights,
  and streams of overflowing doorbells). No refill met two copies. Two copies were held together
  twice, each at the end of a QP's last message with no refill after it.
* ``ERR_INJECT`` puts its error into the next word written. With the mutant that can be a taken
  copy, whose word is then overwritten unread, so the error is never counted.

The new case uses the second effect. Lane 2 of engine 2 has three QPs at weight 1 with 66-block
packets, so every grant moves a QP to the tail and its refill often takes its copy from the buffer.
Doorbells of 8,388,607 bytes stream to listed QPs of lane 6, whose table entry is set to weight 0.
Each reads the bank and is dropped for overflow without a write, so these reads hold the drain. With
``SCHED_EN`` at 0 a single context error is armed for engine 2, the stream ends and one more QP of
lane 6 is posted. Whatever the buffer then holds is a copy of a listed QP, or that QP's new context,
so exactly one corrected error must be counted once every QP has drained. A scratch trace at the
cycle of arming shows the difference (probe of the copy above, seed 3).

.. code-block:: text

   RTL     cycle 2250, 1 entry held, first drain after arming: QP 289, listed
   mutant  cycle 2250, 3 entries held, first drain after arming: QP 293, taken by its refill

.. code-block:: text

   ERROR cycle 22270 (26189010) [starvation] injection after refills from the write-back buffer: CNT_ECC_CORRECTED 0 after one single error

The case passed on the RTL and failed on the scratch copy at each of 24 seeds, and on the command's
netlist ``starvation`` passed unmutated and failed with mutant 0 and with mutant 93 at each of 12
seeds.

Mutants 7, 13 and 21
--------------------

These stay as the Verification section describes them. The stores only hold encoded words, the
sweep's zeros, and words written with code bit 0 or bits 0 and 1 flipped by ``ERR_INJECT``. A single
flip of bit 0 gives the syndrome of that bit, and a double flip is reported and never corrected.
Mutant 7 removes the correction of context bit 42 alone, and mutant 13 (syndrome bit 1 inverted in the
term of pointer bit 3) corrects bit 3 under the syndrome of data bit 1 (5) instead of its own (7), so
neither differs at the syndromes the ports can make. Mutant 21 changes the parity that the sweep
writes into pointer entries, which are never read before an append writes their link. No port case
can catch them, and ``make check-ecc`` kills them on scratch copies (run record Mutant closure).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before, commit 62db8d9
     - after, commit 8874d91
   * - top mutants, draw of all
     - 26 of 30 (06:25)
     - 27 of 30 (08:30)
   * - top mutants, control draw
     - 19 of 20
     - 20 of 20
   * - top line / branch coverage
     - 100% / 99.8% (08:23)
     - 100% / 99.8%
   * - bench time, twelve runs
     - 33.4 s (08:23)
     - 33.6 s
   * - ``starvation``
     - 23,196 cycles, 1.7 s
     - 28,298 cycles, 2.1 s

The before figures of coverage and bench time come from a run of ``--only design,bench,coverage
-j 4`` on a checkout of 62db8d9, the after figures from ``--only design,bench,coverage,mutants -j 4``
at 08:30 (802 s for the mutants). Bench time moves with the machine's load by a few seconds, and the
after run had the mutants beside it, so only the ``starvation`` cycles compare exactly. A bench and
coverage run of e6d84b7 at 08:27 took 31.1 s. The two cases were first run on commit e6d84b7, before
it was rebased onto the main line with the same testbench and RTL: the top's mutants at 07:49 (27 of
30, 20 of 20), the lane engine's draw at 08:01 (28 of 30, 17 of 20, survivors 27, 29, 95, 103 and
108 as before) and the arbiter's at 08:06 (29 of 30, 20 of 20, survivor 22 as before).

``make check-loops`` limited to ``starvation`` (08:46 on commit 4586863, simulator with the loop
monitors, 28,418 cycles) counts the same 1,278 returns over their bound as before, at most 25 cycles,
and its 1,278 errors are those loop misses alone, so the new cases add none. Gate-level simulation
and ``make check-loops`` over the other runs were not run with the new cases.
