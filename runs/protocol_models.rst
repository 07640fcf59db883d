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
