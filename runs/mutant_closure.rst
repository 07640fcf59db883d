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

The ``errors`` run now ends with a store error sweep (``tb/wateree_tb_ecc.svh``).
A backdoor (``tb/wateree_tb_backdoor.sv``) is bound into the two store macro models and flips or reads
stored words. Each copy finds its engine, bank or file in its own instance name, since the hierarchy
above the macros is flattened in the mutant and netlist builds, where a hierarchical path from the
testbench would not compile.

* After a core reset every context word must be zero and every pointer entry must hold one word per
  index parity. Pointer 0 written by normal operation behind a QP of each parity must give those words.
* The test lanes (VL 1, 2, 5, 6 and 3 on every engine, four QPs each, all in one context bank per
  engine) are filled while ``SCHED_EN`` is 0, so their order and every visit follow from the DRR rule.
  The head has a short offer with more bytes posted under it, the waiting entry gets a second doorbell
  at weight 64, and the two QPs in the store have their words and links flipped. Lane 3 has four QPs of
  one packet a visit, so write-backs are refilled while still buffered.
* Rounds 1 and 2 flip every one of the 64 context bits and every one of the 16 pointer bits, rounds 3
  and 4 flip pairs (12 context words and one pointer entry per engine). Each descriptor of the test QPs
  is checked against the lane model, and ``CNT_ECC_CORRECTED``, ``CNT_ECC_FATAL`` and ``STATUS``
  against the flips, with a doorbell to a QP whose word stays uncorrectable.

Results
-------

The ``errors`` run (seed 7) passes in Verilator with the sweep, built outside the sign-off command from
the sources of commit 2bfe124 and run at 17:40. The sweep's rounds gave:

.. code-block:: text

   NOTE cycle 28043 [errors] ECC round 1: 48 single and 0 uncorrectable errors, 976 packets followed
   NOTE cycle 29727 [errors] ECC round 2: 48 single and 0 uncorrectable errors, 1952 packets followed
   NOTE cycle 31011 [errors] ECC round 3: 12 single and 16 uncorrectable errors, 2444 packets followed
   NOTE cycle 32168 [errors] ECC round 4: 0 single and 0 uncorrectable errors, 2444 packets followed
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``errors`` cycles
     - 17,822
     - 32,644
   * - ``errors`` simulation time
     - 1.13 s (sign-off bench run of 11:02)
     - 1.72 s (run of 17:40, another build)

The same run passes in the simulator (four states, seed 7), with the same four rounds and 32,661 cycles.

Not done by the deadline:

* the sign-off command's bench, coverage and mutant runs with the sweep, so the scores after and the
  bench time under the sign-off command are not known, and the survivors above stand,
* a scratch run with a wrong expectation or a forced bad value, so no check of the sweep has yet been
  seen to fail.

Control mutant 105 cannot be reached from the top's pins, since the top always drives good enqueue
parity.
