Spare cells at release 1.4
==========================

Release 1.4 places spare cell clusters at every level (specification, section Spare cells) and rebuilds every
level inside the floorplan of release 1.3, with the RTL, ``design.json`` and the testbench of release 1.3. The
recorded runs are the whole sign-off runs with ``--record`` in the build of this machine: the lane engine's on
commit 335a71a, the arbiter's and the top's on commit 69673ea, which adds the arbiter's slew repair below. Their
figures are in ``runs/signoff.csv`` as of commit 2f115dd.

Spares by kind
--------------

Counts from the flow's own report after detailed placement (``spares:`` lines of the logs of stage 5_detail, and
of the top's placement).

.. list-table::
   :header-rows: 1

   * - cell
     - lane engine
     - VL arbiter
     - top
   * - ``INVx1_ASAP7_75t_R``
     - 36
     - 26
     - 20
   * - ``BUFx2_ASAP7_75t_R``
     - 36
     - 26
     - 20
   * - ``NAND2x1_ASAP7_75t_R``
     - 36
     - 26
     - 20
   * - ``NOR2x1_ASAP7_75t_R``
     - 36
     - 26
     - 20
   * - ``AOI21x1_ASAP7_75t_R``
     - 18
     - 13
     - 10
   * - ``OAI21x1_ASAP7_75t_R``
     - 18
     - 13
     - 10
   * - ``XOR2x1_ASAP7_75t_R``
     - 36
     - 26
     - 20
   * - ``AO22x1_ASAP7_75t_R``
     - 36
     - 26
     - 20
   * - ``SDFHx1_ASAP7_75t_R`` on ``clk`` (on ``apb_pclk``)
     - 18
     - 13
     - 10 (2)
   * - ``TIEHIx1_ASAP7_75t_R``
     - 18
     - 13
     - 10
   * - ``TIELOx1_ASAP7_75t_R`` (spare)
     - 18
     - 13
     - 10
   * - spares in all
     - 306
     - 221
     - 172
   * - cluster ties (``TIELOx1_ASAP7_75t_R``)
     - 18
     - 13
     - 10

.. code-block:: text

   lane_engine  spares: 18 clusters, 324 cells, grid 15 x 5, 57 bins with logic
                spares: reach 20.7 um from logic cells outside the keep-outs, 23.2 um from the 115 inside them, 25.3 um from row points
   vl_arbiter   spares: 13 clusters, 234 cells, grid 13 x 4, 52 bins with logic
                spares: reach 21.5 um from logic cells outside the keep-outs, 0.0 um from the 0 inside them, 21.4 um from row points
   wateree      spares: 2 flops on apb_pclk in cluster spare_c01, 26.7 um from the mean place of its 26 loads
                spares: 10 clusters, 182 cells, grid 22 x 7, 33 bins with logic
                spares: reach 46.3 um from logic cells outside the keep-outs, 82.6 um from the 2256 inside them, 125.8 um from row points

The layout pictures (``runs/LEVEL_routed.png``) mark each cluster with an S at its flop. Each partition was built
twice in this session with the same placement step: the second build wrote a byte-identical database after global
placement, so every later stage was skipped by its stamp. The top was built again on the arbiter's new views, so
its clusters stand where that build put them (the lines above). The release run built all three levels a third
time from a clean clone, with the same GDS.

The farthest-first choice is the second try. A first build took the seven or seventeen fullest bins of a coarse
grid: the lane engine's logic then lay up to 38.7 um from a cluster and the top's up to 84.9 um, since the fullest
bins crowd together. The plan review then asked for more XOR2, AO22 and buffers, scan flops and the ``apb_pclk``
flops, which the recorded build has.

The arbiter's scan enable
-------------------------

The first whole run of the arbiter with spares failed sign-off's electrical check:

.. code-block:: text

   fail slew/func/SS: 28 pins over; worst g_offer[0].u_offer.grant_lane[1]$_SDFF_PP0_/SE 0.3231 ns (at most 0.32)

The 28 pins are scan enables of two repeater nets of ``scan_en`` (``rebuffer10`` drives 24 of them). ``scan_en``
is a constant in ``func``, so no func repair sees the slew of its nets, and the shift passes before routing work
on placement estimates. The spares had moved the cells enough that the extracted slew passed the limit by 3 ps.
The arbiter's routed ECO now runs a slew repair in ``shift`` on global-route estimates with a 10% margin and
routes the nets that it changed again (5 nets). The electrical check then passed on a rebuilt copy and in the
recorded run. The lane engine and the top did not need it.

Figures against release 1.3
---------------------------

Release 1.3's figures are those of its release build; release 1.4's are the recorded runs.

.. list-table::
   :header-rows: 1

   * - figure
     - lane engine 1.3
     - lane engine 1.4
     - VL arbiter 1.3
     - VL arbiter 1.4
     - top 1.3
     - top 1.4
   * - sign-off (record mode)
     - PASS
     - PASS, 28 checks
     - PASS
     - PASS, 28 checks
     - PASS
     - PASS, 29 checks
   * - setup slack, func SS, ps
     - +66.7
     - +65.8
     - +67.5
     - +37.7
     - +116.5
     - +113.2
   * - hold slack, func FF, ps
     - +9.3
     - +11.0
     - +10.5
     - +7.0
     - +10.6
     - +11.6
   * - power at the workload, TT, mW
     - 14.394
     - 14.451
     - 9.341
     - 9.376
     - 76.555 whole block
     - 76.907 whole block
   * - spare cells' own power, mW (``make power-classes``)
     -
     - 0.019
     -
     - 0.013
     -
     - 0.011 own spares
   * - clock tree power, mW
     - 1.429
     - 1.462
     - 1.672
     - 1.675
     - 1.392
     - 1.473
   * - static IR drop, worst rail
     - 0.18%
     - 0.22%
     - 0.60%
     - 0.60%
     - 0.77%
     - 0.77%
   * - SLVT share, final layout
     - 0.0%
     - 0.0%
     - 0.0%
     - 0.0%
     - 1.5%
     - 1.1%
   * - line / branch coverage
     - 99.6 / 99.5%
     - 99.6 / 99.5%
     - 100 / 100%
     - 100 / 100%
     - 100 / 99.8%
     - 100 / 99.8%
   * - mutants caught, all / control
     - 100 / 95%
     - 100 / 95%
     - 93.3 / 100%
     - 93.3 / 100%
     - 86.7 / 100%
     - 86.7 / 100%
   * - cells placed (with spares)
     - 28,227
     - 28,638
     - 22,680
     - 22,962
     - 16,229
     - 16,692

Flat timing (``make flat-timing``) gives +29.8 ps of setup at SS and +11.0 ps of hold at FF, against +56.2 and
+9.3 ps at release 1.3; its worst setup path is the arbiter's own. ``make check-loops`` prints the same lines as at
release 1.3.

Where a figure moved:

* Power. Each level's rise is more than its spares' own power. In the lane engine the spares take 0.019 mW of
  the 0.057 mW, and the clock tree, rebuilt with 18 more sinks and a changed placement, 0.033 mW. In the arbiter
  the spares take 0.013 mW of 0.035 mW, and logic and flops the rest. The top's own cells rise by 0.089 mW, of
  which the spares take 0.011 mW and its clock tree 0.081 mW (300 buffers against 235). The spares' leakage is
  below 1 uW at every level, since the power check prices leakage at TT. The whole block rises by 0.35 mW (0.5%).
* The arbiter's setup. Its worst path is the credit compare of release 1.3 (``u_select.vl_charge_q`` to
  ``g_vl[1].u_credit.any_after_q``), in the flow's report after fill with a full adder's sum output driving five loads at a
  178 ps slew, which repair left. The placement around it moved with the clusters; no path of a spare is involved.
* The arbiter's hold falls from +10.5 to +7.0 ps, still above 0, and above the 4 to 6 ps that the sign-off command's notes
  give as the difference between a block alone and in flat timing; flat timing's hold is +11.0 ps.
* The lane engine's drop rises from 0.18% to 0.22% at a logic cell, well under its 1.0% share.

Item 0 of the release: ``make compare-release RELEASE_BUILD=`` the release 1.3 build passes at every level, with
outline, signal pins, macros and power grid unchanged.

.. code-block:: text

   lane_engine  cells: 28227 before, 28638 after, 2147 added, 1736 removed, 18651 of 26491 kept moved, 3036 resized
                PASS def compare: outline,pins,macros,grid unchanged
   vl_arbiter   cells: 22680 before, 22962 after, 2451 added, 2169 removed, 16695 of 20511 kept moved, 2694 resized
                PASS def compare: outline,pins,macros,grid unchanged
   wateree      cells: 16229 before, 16692 after, 3641 added, 3178 removed, 13043 of 13051 kept moved, 4761 resized
                PASS def compare: outline,pins,macros,grid unchanged

The other differences are the cells above: the spares, and the clock tree and repair buffers that the rebuilt
placement needed. Not checked: the spares were not used by any functional run (they drive nothing), and the scan
flush does not shift through them, since they are outside the chains.
