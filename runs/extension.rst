Extension bound
===============

This record settles how long an extension of a lane engine's visit may run, and how the change was taken
into the released layout. The review of the change is in the review table, section Review of the extension
bound.

Failing case
------------

Under bank pauses the lane engine of release 1.1 (commit f5096ec) sent three packets of one QP in a row at
weight 1, one of its visit and two of its extension, while the next QP of the lane was listed in the store
(run record Lane engine survivors after the return order change). An extension went on until a grant found
the next QP's context in the lane, so its length followed the refill delay, which the pause rules leave to
the traffic. The interface, section Scheduling, promised the next QP at most one extension packet.

Reading and RTL change
----------------------

Two readings were measured by ``make check-loops`` on scratch copies of the lane engine (review table,
section Review of the extension bound): an extension of at most one packet, which keeps the interface's
sentence, and one of at most two. We chose one packet. Commit a076aae makes the grant of an extension packet
end the visit whether or not the next QP's context has landed (``rtl/le_lane.sv``: the visit goes on only
while it is not extended, and the hold term no longer holds an extended head that is not alone). The
specification and the interface now say that an extension is one packet, charged as a new visit, and that a
QP queued in the engine whose context is not yet fetched waits for at most that one packet, for any traffic
and any bank pauses.

Testbench
---------

The scoreboard's DRR bound is now exactly one visit and one extension packet: the quantum's packets plus one
packet less a block, then one packet, counted from the first packet that finds another QP of the lane ready
(commit 34e398b). At weight 1 that is two packets in a row. The bank pause case in ``starvation`` puts three QPs
of weight 1 in every lane of engine 0, all in one bank, and asks each lane both to reach the bound and to
send at least once in 22 cycles. Its run on this commit (``tools/benchsim.sh``, ``+test=starvation +seed=3``):

.. code-block:: text

   NOTE cycle 34182 [starvation] DRR under bank pauses, engine 0 lanes 0 to 7, run with another QP ready / longest gap: 2/13 2/13 2/14 2/13 2/13 2/13 2/13 2/13, bounds 2 / 22
   BENCH PASS

``make check-drr-bound-negative`` runs the same case on a copy of the RTL whose extension may take a second
packet, and must fail on the bound:

.. code-block:: text

   ERROR cycle 32757 (38521644) [starvation] DRR bound: QP 985 (weight 1) sent 3 packets in a row on engine 0 VL 7 with another QP ready, 132 blocks before the last, at most 129 (bound 2 full packets)
   PASS drr_bound negative: the bad case fails as expected

Loops and throughput
--------------------

``make check-loops``, release 1.1 (run record Release 1.1) against this change (recorded run of 17:00 on
commit bde6e37). Loops over their bounds are dequeue / after a grant / after a return.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.1: longest d / g / r, over
     - one-packet extension: longest d / g / r, over
   * - ``one_lane``
     - 17 / 17 / 18, 31 / 25 / 642
     - 18 / 18 / 18, 271 / 225 / 639
   * - ``starvation``
     - 5 / 5 / 25, 0 / 0 / 1,278
     - 5 / 5 / 25, 0 / 0 / 1,278
   * - the ten other runs
     - within 5 / 5 / 6
     - within 5 / 5 / 6

With one packet an extension no longer waits for a late refill, so the slot waits for it instead, and
``one_lane`` counts more loops over the bound, each at most one cycle longer. The loops stay in the pending
list under ``loops``. The lane engine's sign-off bench measured the same throughput before and after: 1.0
descriptor a cycle with two or more lanes, 0.8001 with one lane and 0.8001 with two lanes split over engine
pairs (release 1.1 run and the lane engine's whole run of the recorded run above).

Layout
------

The change was taken in as a rebuild of the lane engine from its RTL inside its released floorplan, not as an
ECO on the routed release database: the scan enable change of the same release changes the constraints and
the repairs of every stage of every level, so each level is laid out again in any case, and an ECO netlist
would have been replaced by that rebuild. The outline, the pin places, the macro places and the power grid
come from the same floorplan scripts and are unchanged. ``make compare-release`` against a build of release
1.1 from its commit (``RELEASE_BUILD``), whose lane engine reports the same +57.2 ps of routed setup slack at
SS and +12.0 ps of hold at FF as release 1.1:

.. code-block:: text

   lane_engine:
   outline: same (DIEAREA ( 0 0 ) ( 194400 71280 ) ;)
   pins: 355 after, 0 changed
   supply pins: 2 before, 2 after, same
   macros: 6 fixed after, 0 changed
   grid: same (41260 and 41260 lines)
   cells: 33019 before, 32002 after, 3207 added, 4224 removed, 28794 of 28795 kept moved, 22855 resized
   PASS def compare: outline,pins,macros,grid unchanged

Synthesis gives 28,526 cells, against 29,055 at release 1.1. The cell counts above are of the routed DEF,
without fill, taps and decaps, and count the scan enable change's repairs as well as the RTL change. The
sign-off command's equivalence check of the routed netlist against the RTL passed at the lane engine's level
(6 of 6 items).

The lane engine's worst setup path at SS in the flow's final report:

.. list-table::
   :header-rows: 1

   * - build
     - slack
     - start
     - end
   * - release 1.1
     - +57.2 ps
     - ``g_lane[0].u_lane.wait_count[1]``
     - ``g_lane[0].u_lane.head_deficit_after[10]``
   * - this change
     - +52.9 ps
     - ``g_lane[2].u_lane.wait_count[0]``
     - ``g_lane[2].u_lane.head_deficit_after[13]``

Both are the deficit update behind a lane's wait count, which the change does not touch. At sign-off the lane
engine has +66.3 ps of setup at SS and +12.4 ps of hold at FF in ``func``, against +67.1 and +11.8 ps at
release 1.1.

The arbiter's RTL did not change. It was laid out again with the new repairs and keeps its outline, pins,
macro and grid. The top was laid out again on the new partition views. Its signal pins are placed from the
list of release 1.1's places (``scripts/pin_places.py``): the pin placer reads the partitions' pin shapes,
and with the new lane engine views it had moved 173 of the 257 signal pins. What moved in the top is in the
run record Release 1.2.
