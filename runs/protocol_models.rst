Protocol models
===============

We ran ``make model`` at commit fb7f00f (model files of commit 2e0ba67) on two threads, with
rumur 2025.02.02 and its C compiled with ``-O2 -mcx16``. The whole run took 5 min 39 s of wall
time. Every model finished inside its five-minute limit, the plain rules found no error, and every
rejected rule failed on the check that it was kept for.

.. list-table::
   :header-rows: 1

   * - model and rule
     - result
     - states
     - time
   * - message model, the specification's rules
     - no error, every cover point hit
     - 1,973,440
     - 40 s
   * - message model, six rejected rules
     - each fails on its check
     - 339 to 2,020,480
     - 0 to 66 s
   * - pipeline model, collisions (3 QPs, one lane, one bank)
     - no error, every cover point hit
     - 1,448,523
     - 113 s
   * - pipeline model, other lanes (2 QPs and the other lanes' reads and returns)
     - no error
     - 221,668
     - 27 s
   * - pipeline model, nine rejected rules
     - each fails on its check
     - 159 to 105,479
     - 0 to 9 s

Some lines of the log:

.. code-block:: text

   PASS messages_v0: 1973440 states, 7784000 rules fired in 40 s
   PASS messages_v6: fails as expected, liveness property "every QP drains" violated:, 2020480 states, 7871360 rules fired in 66 s
   PASS pipeline_v0: 1448523 states, 6957981 rules fired in 113 s
   PASS pipeline_others_v4: fails as expected, Assertion failed: ...: enqueue waits without bound, 105479 states, 842602 rules fired in 9 s
   PASS pipeline_v7: fails as expected, Assertion failed: ...: bytes conserved, 1920 states, 2715 rules fired in 0 s

The collisions configuration took 113 s here and up to 160 s on a loaded machine, so it has less
than a factor of two on its limit. Neither model found a fault in the specification's rules. The
counterexamples of the rejected rules map to testbench runs as the specification lists.

After the loop change
---------------------

Both models were brought to the lane engine of commits 95b8b51 and 6051452: the head hold with its extended visit (a returned head held only when alone), the pick stage with a paused pick held in R0, a refill that takes its copy from the write-back buffer without a bank read and leaves a hole that the drain passes, and refills above the watermark while the drain writes.
Three rejected rules were added: a refill above the watermark on the drain's bank (write-back buffer overflow), an enqueue that also waits for a paused pick of its own QP (enqueue waits without bound), and a pick of the lane popped in that cycle (picked lane still requests with the same head).
The first rejected rule now first fails on a second copy of a QP in the write-back buffer, a cycle before its old failure, because of the pick stage.

``make model`` at 23:10 to 23:21 on commit b585c4f, on two threads beside sign-off runs, passed all 21 of its runs in 11 min 20 s:

.. code-block:: text

   PASS messages_v0: 2990400 states, 12246080 rules fired in 64 s
   PASS messages_v6: fails as expected, liveness property "every QP drains" violated:, 3037440 states, 12333440 rules fired in 111 s
   PASS pipeline_v0: 1709589 states, 8767623 rules fired in 144 s
   PASS pipeline_others_v0: 716788 states, 8834942 rules fired in 161 s
   PASS pipeline_v1: fails as expected, Assertion failed: ...: write-back buffer holds at most one copy of a QP, 217 states, 218 rules fired in 0 s
   PASS pipeline_others_v10: fails as expected, Assertion failed: ...: write-back buffer overflow, 11380 states, 46801 rules fired in 1 s
   PASS pipeline_v11: fails as expected, Assertion failed: ...: enqueue waits without bound, 1960 states, 3967 rules fired in 1 s
   PASS pipeline_v12: fails as expected, Assertion failed: ...: picked lane still requests with the same head, 764 states, 1284 rules fired in 0 s

Neither model found a fault in the changed rules.
They leave out the timing of a replacement (a free input of the message model, so neither the length of an extended visit nor the wait behind it is bounded there), the bank test of the watermark rule against another bank, the write-back buffer's input stage and prefetch depths other than 2.
The counterexamples of the three new rejected rules have no testbench case yet.

After the return order change
-----------------------------

Both models were brought to the return rule of commit 1b83757: a returned head with nothing to replace it is also held when its lane was alone in either of the two cycles before, which the pipeline model keeps in two registers as the lane does.
The pipeline model gained a check that a held return which finds its lane no longer alone comes within two cycles of an append, and rejected rule 13, a history of three cycles, which fails on that check.
The message model lets a return hold its QP ahead of a QP appended since the lane's last outcome, as a free choice, which allows every order the RTL allows and more.

``make model`` at 01:48 to 02:00 on commit 524b38c, at a load of 14 to 16, passed all 22 of its runs in 12 min 15 s:

.. code-block:: text

   PASS messages_v0: 3333120 states, 13586720 rules fired in 75 s
   PASS messages_v6: fails as expected, liveness property "every QP drains" violated:, 3380160 states, 13674080 rules fired in 112 s
   PASS pipeline_v0: 2037036 states, 10694514 rules fired in 171 s
   PASS pipeline_others_v0: 768900 states, 9430890 rules fired in 178 s
   PASS pipeline_v13: fails as expected, Assertion failed: ...: held return overtakes only a recent append, 28950 states, 74144 rules fired in 1 s

The write-back depth of 5 and the enqueue wait bound of 7 are still the least that hold: at 02:03 the other-lanes configuration failed with a depth of 4 (write-back buffer overflow, 10,530 states) and a bound of 6 (enqueue waits without bound, 68,739 states).
Neither model found a fault in the new rule.
While a lane is alone the pipeline model clears the history in its stored state, since it then decides no hold; that was reasoned, not proved by the tool, and it keeps the other-lanes run at 178 s against 224 s without it.
The order check looks at the newest append only, and the message model with two QPs cannot show a return held ahead of two appended QPs.
The counterexamples of rejected rules 10 to 13 have no testbench case.
