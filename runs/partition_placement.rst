Partition outlines and placed timing
====================================

The lane engine and the VL arbiter were taken through synthesis, the floor plan,
scan, global placement, timing repair, detailed placement and a first clock tree
(``make lane_engine-clock vl_arbiter-clock``). Timing is at the slow corner with
the scan flops in, 5% OCV, 10% on the macros, 35 ps of setup and 8 ps of hold
uncertainty, and wires estimated from placement.

Outlines from the first synthesis
---------------------------------

The first synthesis gave 30,597 lane engine cells (7,405 um2 with its macros) and
27,325 arbiter cells. In the first-cut outlines (164.16 x 66.96 um and
125.28 x 36.72 um) the engine would have stood at 67% and the arbiter at 88%
before scan and repair. We widened the engine and made the arbiter wider and
taller, keeping every width an odd or even multiple of 4.32 um as the pin plan
needs and every height an odd multiple of 2.16 um. The arbiter then shrank with
its RTL, and its height went down twice.

.. list-table::
   :header-rows: 1

   * - partition
     - first cut (um)
     - outline (um)
     - cells after global placement (um2)
     - macros (um2)
     - utilization
   * - lane engine
     - 164.16 x 66.96
     - 194.40 x 71.28
     - 4,433
     - 3,371
     - 56.3%
   * - VL arbiter
     - 125.28 x 36.72
     - 151.20 x 41.04
     - 3,322
     - 234
     - 57.3%

The project's floor plan check first failed the M6 straps of both partitions
(``33 off the pattern, first VDD strap at 67.896``): the grid's offsets had been
written to the strap edge and the first strap was VSS. Offsets to the centre line
and ``-starts_with POWER`` put VDD on 1.08 + 4.32k um and VSS on 3.24 + 4.32k um,
and the check passes on both.

Placed timing
-------------

.. list-table::
   :header-rows: 1

   * - partition
     - stage
     - func WNS / TNS (ps)
     - func hold WNS (ps)
     - shift WNS (ps)
   * - lane engine
     - detailed placement, ideal clock
     - +65.7 / 0
     - -8.1
     - +847.3
   * - lane engine
     - clock tree
     - +40.7 / 0
     - +13.2
     - +796.7
   * - VL arbiter
     - detailed placement, ideal clock
     - +57.5 / 0
     - -7.5
     - +858.9
   * - VL arbiter
     - clock tree
     - +35.6 / 0
     - +5.5
     - +794.8

The worst lane engine path runs from ``g_lane[5].u_lane.head_rem_after[1]`` to
``g_lane[5].u_lane.head_deficit[12]`` through 23 cells. The worst arbiter path
runs from ``u_select.granted_vl_q[2]`` to ``g_vl[2].u_credit.any_after_q``, the
bypass that re-checks the VL granted last cycle, through 23 cells. Hold before
the tree is negative by design, since every partition input has a minimum delay
of 0, and it is repaired once the tree is built: the arbiter took 1,978 hold
buffers for its 1,100 inputs, the lane engine 100.

The figures come from commit 571eed2 (``make NAME-timing STAGE=5_detail`` and
``STAGE=6_clock``). The macros have a typical view only, so paths through them
are estimates. Nothing here is extracted or routed.
