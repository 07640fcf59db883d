Mutant closure at the lane engine and the top
=============================================

Lane engine and top
-------------------

We took the survivors from mutant runs of the current testbench (commit a582f6e), each with
``signoff run ... --only mutants -j 3``: the lane engine's draw at 15:36 and the top's at 15:47.
Both draws are fixed by their seed, so they match the whole runs of 11:02 and 11:46.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - level
     - mutant
     - change
   * - lane engine
     - 18 (all)
     - the correction term of one context bit inverted (code bit 29, deficit bit 6), so every corrected single error flips that bit
   * - lane engine
     - 22 (all)
     - bit 6 of the weight that an enqueue writes into lane 6's waiting entry stuck at 0
   * - lane engine
     - 31 (all)
     - bit 0 of the deficit after a short packet that gained a quantum, lane 2, stuck at 0
   * - lane engine
     - 97 (control)
     - a refill stalls on every enqueue in E2, whatever its QP
   * - lane engine
     - 103 (control)
     - lane 1's waiting weight held at its reset value
   * - lane engine
     - 105 (control)
     - the enqueue bus's byte parity check never fails
   * - top
     - 0 (all)
     - engine 2's refill never takes the copy held in the write-back buffer
   * - top
     - 7 (all)
     - engine 2's context decoder corrects nothing
   * - top
     - 13 (all)
     - engine 1's pointer decoder corrects the wrong bit (syndrome bit 1 inverted)
   * - top
     - 21 (all)
     - the sweep of engine 0's pointer file 0 writes the wrong index parity where word bit 2 is 1

Scores before: the lane engine's draws caught 27 of 30 and 17 of 20, the top's 26 of 30 and 20 of 20.

Cases added
-----------

The ``errors`` run of the sign-off testbench now ends with lane cases held with ``SCHED_EN`` at 0
(``tb/wateree_tb_ecc.svh``), which work through the ports only. The test lanes (VL 1, 2, 5, 6 and 3 on
every engine, four QPs each, all in one context bank per engine) are filled while scheduling is off,
so their order and every visit follow from the DRR rule, and each descriptor of the test QPs is
checked against that lane model.

* The head has a short offer with more bytes posted under it (aimed at lane engine 31).
* The waiting entry gets a second doorbell at weight 64 (aimed at lane engine 22 and 103).
* Lane 3 has four QPs of one packet a visit, so write-backs are refilled while still buffered
  (aimed at top 0).
* The ECC errors of the sign-off testbench are the ones injected through ``ERR_INJECT`` earlier in
  the run.

Everything that flips or reads a stored word is compiled only with ``ECC_BACKDOOR`` and runs as the
project's white-box check ``make check-ecc``, since the sign-off command fails a testbench that
reaches inside the design. The check builds the testbench with the backdoor
(``tb/wateree_tb_backdoor.sv``), which is bound into the two store macro models and finds its engine,
bank or file in its own instance name. It runs ``errors`` (seed 7) in the simulator and fails on a
nonzero exit, an error line or a missing ``BENCH PASS``.

* After a core reset every context word must be zero and every pointer entry must hold one word per
  index parity. Pointer 0 written by normal operation behind a QP of each parity must give those words.
* Rounds 1 and 2 flip every one of the 64 context bits and every one of the 16 pointer bits in the
  held lanes, rounds 3 and 4 flip pairs (12 context words and one pointer entry per engine).
  ``CNT_ECC_CORRECTED``, ``CNT_ECC_FATAL`` and ``STATUS`` are checked against the flips, with a
  doorbell to a QP whose word stays uncorrectable.

Results
-------

The sign-off command's design and bench checks pass on commit 3dc0824 (``signoff run
signoff/vl_arbiter.toml --only design,bench -j 3``, run of 17:57). The design check finds 0 places
where the testbench reaches inside the design.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``errors`` cycles
     - 17,822
     - 28,460
   * - ``errors`` simulation time
     - 1.13 s (sign-off bench run of 11:02)
     - 1.65 s (run of 17:57)
   * - bench time, twelve runs
     - 30.4 s (the top's whole sign-off run of 11:46)
     - 29.1 s (run of 17:57), limit 40 s

The lane engine's mutant run of 18:00 on commit 3dc0824 (``--only mutants -j 3``, 479 s) caught
28 of 30 of the draw of all and 17 of 20 of the control draw, against 27 of 30 and 17 of 20 before.
Mutant 22 is now caught by the lane cases, which shows their packet check failing:

.. code-block:: text

   ERROR cycle 27184 (31968972) [errors] ECC sweep: engine 0 VL 6 gave QP 848 256 bytes 5 blocks last 0, expected QP 832 4096 bytes 64 blocks last 0

Mutants 18 and 31 (all) and 97, 103 and 105 (control) survive. We repeated
the ``errors`` run of mutants 31 and 103 by hand: every one of the 976 descriptors of the held lanes
matched the lane model, so the short offer and the second doorbell at weight 64 do not reach them, and
we have not found why. The top's mutant run of 18:23 on the same commit (887 s) still caught 26 of 30 and
20 of 20, with the same survivors 0, 7, 13 and 21, so the refill case misses top 0 as well.

``make check-ecc`` was run on the RTL and on four scratch copies of it, each with the change of one
survivor in the engine the draw names (made outside the repository, pointed at with
``ECC_RTL_DIR``), between 18:00 and 18:05 on commit d7a0094. The same copies were also run through
``errors`` of the sign-off testbench, without the backdoor, in the simulator.

.. list-table::
   :header-rows: 1

   * - RTL
     - change
     - ``make check-ecc``
     - ``errors`` without backdoor
   * - as committed
     - none
     - pass, rounds 1 to 4, 32,661 cycles
     - pass
   * - lane engine 18
     - engine 0, correction term of code bit 29 inverted
     - fail, 48 descriptor errors from round 1
     - pass
   * - top 7
     - engine 2, context decoder corrects nothing
     - fail, 572 errors from round 1
     - pass
   * - top 13
     - engine 1, pointer decoder's syndrome bit 1 inverted in the term of data bit 3
     - fail, 71 errors (an RTL assertion of ``le_lane.sv``, descriptors of drained QPs)
     - pass
   * - top 21
     - engine 0, pointer file 0's sweep with word bit 2 at 0 in the index parity
     - fail, 8 swept pointer entries wrong
     - pass

So the white-box check kills all four of the store survivors it aims at, and the sign-off testbench
kills none of them. A first set of copies changed the decoder in every engine at once, and the
injections through ``ERR_INJECT`` already caught top 7 and 13 there, so a fault in one engine is
what the sweep is needed for.

Not done by the deadline:

* the coverage runs with the new cases,
* a diagnosis of why the refill case misses top 0,
* a diagnosis of why the lane cases miss lane engine 31 and 103.

Control mutant 105 cannot be reached from the top's pins, since the top always drives good enqueue
parity.
