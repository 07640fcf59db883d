Top DRC markers by class
========================

The sign-off drc check of the top runs the platform's KLayout deck on 177 of
the die's 882 windows (a fifth, drawn by the default seed) and judges only the
rules that stock blocks do not break. The whole run of the top at 11:46 on
commit 06b2319 passed it with 0 judged markers and 165,376 markers in 16 stock
rules, against 9 rules in each partition's own run (21,153 and 17,126 markers).
An integrator will see the 16 rules in the marker database, so we traced each
of them to the shapes that make it.

.. code-block:: text

   drc       ran 258 rules (165376 markers in 16 rules that stock blocks break too, not judged)
   note: the deck ran on 177 of the die's 882 windows; --seed draws others

Runs
----

* After (current top): the drc folder of the whole run of 11:46. Its GDS has the
  same SHA-256 (8bf8a803...) as the top of the present main build, and the
  partitions' GDS files equal those of their own whole runs, whose drc folders
  give the partition columns. A repeat ``--only drc -j 4`` on a copy of the same
  GDS was stopped after 56 windows to free the cores for the run below.
* Before: commit c135b77 with ``git revert 080bf02`` in a scratch working copy
  (M8 and M9 straps 1.6 um, one M8 set), rebuilt from placement to GDS with
  ``make THREADS=4 wateree-final`` on the partitions of the main build, then
  ``signoff run signoff/wateree.toml --only drc -j 4``. The revert is not part
  of the flow.

The before run passed with 0 judged markers and the same figure as the last
whole run on the old mesh (09:30, commit 5f7e644):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2925 s
           note: the deck ran on 177 of the die's 882 windows; --seed draws others
           note: 112641 markers lie in 16 rules that stock blocks break too, and are not judged

The die and the seed are the same, so both runs draw the same windows. The
script's own locator, which places a window by its vias, puts 176 of the before
run's windows apart (two land on one place), and the rules that the mesh cannot
touch (LIG.LISD.S.7, GATE.S.1, V0.S.1, V1.S.4, LIG.SDT.S.8) have equal counts
in both runs. The count grew by 52,735, and V7.M8.AUX.2 alone grew by 52,755.

Causes
------

Every one of the 16 rules comes from one of three sources: the deck's
via-width rule applied to supply via arrays, the kit's own cell layouts, and
the router's spacing on M4 and M5. None comes from the merge, the pin-access
edits or fill of our own. The tables below give the counts.

Via arrays in supply straps (V7.M8.AUX.2, V6.M7.AUX.2, V5.M6.AUX.2,
V4.M5.AUX.2, V2.M3.AUX.2). The deck asks a via to have exactly the width of the
metal above it, and tests that on the metal's vertical edges. A via cut inside
a supply strap wider than the cut never meets it, and on a horizontal layer (M6,
M8) only a via at the very end of a wire can. Every V7 cut of the mesh is
therefore a marker. The partitions show the same cause on their own stock grid:
in the marker lists of their whole runs, all 5,422 and 4,602 of their
V4.M5.AUX.2 markers lie on their 0.12 um M5 straps, and 670 and 580 of their
V5.M6.AUX.2 markers on their horizontal 0.288 um M6 straps, the rest on signal
vias along horizontal M6 wires (read against the special nets of their DEF).

* V7.M8.AUX.2 is the V7 array under each M8 strap, 7 cuts across the 0.544 um
  M7 landing and one row every 78 nm along the strap. The mesh change took the
  array from 21 to 26 rows (1.6 to 2.0 um) and copied it with every M8 strap,
  so the cuts went from 180,516 to 440,552 (1,228 arrays of 147 cuts to 2,424
  arrays, 2,416 of them with 182). That is the whole growth of the count. The
  markers split evenly between the drawn and the copied M8 set, and their share
  in the bump footprints (27%) is the footprints' share of the die, so the feed
  points add nothing.
* V6.M7.AUX.2 is the V6 array of 4 by 7 cuts in each M7 landing over a
  partition's M6 strap. The landings did not change, and the count moved by
  0.3% (13,620 to 13,584) with the new route.
* V8 has no such rule in the deck, and no M8 or M9 width rule marks the 2.0 um
  straps: the deck's widest legal M8 and M9 is 2.0 um, and no M8.W.5 or
  M9.W.5 marker appears in either run, even among those the check leaves out.

Kit cells (M1.S.2, LIG.S.4-5, LIG.LISD.S.7, V0.S.1, GATE.S.1, V1.S.4,
LIG.SDT.S.8). Outside the partitions every front-end marker lies in a kit cell
of the top, or in the partitions' own cells within the 1 um band (the rows
named none in the table of cells below).

* M1.S.2 and LIG.S.4-5 are in the scan flops (SDFHx1 to SDFHx3), as in both
  partitions.
* LIG.LISD.S.7 and V0.S.1 are inside TIELOx1 and TIEHIx1, whose own layout
  draws LIG 14 nm from LISD (15 nm is asked) and two V0 cuts 26.6 nm apart
  corner to corner (27 nm is asked). The top has 36 TIELOx1 and 3 TIEHIx1,
  which drive the constant inputs of the partitions' pins. The arbiter uses
  64 TIEHIx1 of the same layout, but all of them sit in windows that its run
  did not draw, so its count shows none.
* LIG.SDT.S.8, V1.S.4 and two V0.S.1 markers are in the four DFFASRHQNx1 of
  the reset synchronizers in the west column; that cell's own LIG lies 3 nm from
  its SDT (14 nm is asked). The partitions have no such cell.
* GATE.S.1 lies across a FILLERxp5 between two TIELOx1 cells in the outermost
  row of a row channel (74.52 and 126.09 um), where no row lies beyond the
  cells' edge. The tie cell's gates reach 0.5 nm further past that edge than
  the filler's (5.5 against 5.0 nm), so in that sliver the deck sees 88 nm
  between gates. Where another row follows, its gates cover the sliver.

Router spacing (M4.S.3, M4.S.4, M4.S.5, M5.S.5). Parallel runs and tips on
adjacent tracks, which both partitions break at a similar density.

The density tables show no concentration at the partition edges. In the after
run no rule has more markers per um2 in the 1 um band on either side of an
outline than inside the partitions. In the before run only V7.M8.AUX.2, whose
arrays follow the straps and not the outlines, and M4.S.3 (7 markers in the
band) do. So the pin-access edits of the partitions' abstracts make no class of
their own. Inside the partitions the merged top has only the
partitions' own rules and the V6 and V7 cuts of the mesh above them.

What was changed
----------------

Nothing in the flow. Each class that the top's own shapes make (the V6 and V7
arrays) has the same cause as a class of the partitions' stock grid, and the
rest are the kit's cells. Fewer V7 cuts would lower the count without removing
the class, and would raise the drop that the second M8 set was added to lower,
so the arrays stay as they are. The layout is unchanged, so the drop, the
slack, LVS and the routing checks of the whole run of 11:46 stand (VDD 1.10%,
VSS 1.52%, setup +55.7 ps, hold +16.6 ps), and were not run again.

Open and unchecked
------------------

* The check draws a fifth of the windows, so rules that are rare (GATE.S.1,
  V1.S.4, LIG.SDT.S.8) may appear or vanish with the draw. The arbiter's tie
  cells were not drawn in its run.
* GATE.S.1 could be avoided by keeping tie cells out of a row with no row
  above it, or off a FILLERxp5. That would change placement and was not tried.
* The counts of V5.M6.AUX.2, M4.S.5 and M5.S.5 differ by a few per cent between
  the two runs, since the top was routed again for the before run.
* The cause of the four V1.S.4 markers in DFFASRHQNx1 was not traced further
  than the cell.
* The script stops when a line of violations.txt has no marker in the lyrdb
  files. It did so on its first runs, on the deck's blank category name for
  M1.S.2, until the rule was read from the category's description.
* The partitions' drc was not run again: their GDS files equal those that their
  whole runs checked, by SHA-256.

Tables
------

The tables below are the output of ``scripts/drc_classes.py`` (generated, not
edited), run as:

.. code-block:: text

   $PYTHON_EXE scripts/drc_classes.py --run before BEFORE/drc BEFORE/wateree.def \
     --run after build/signoff/wateree/drc build/wateree/final/wateree.def \
     --partition-run lane_engine build/signoff/lane_engine/drc \
     --partition-run vl_arbiter build/signoff/vl_arbiter/drc \
     --bumps signoff/wateree_bumps.toml --lef CELL_AND_MACRO_LEFS...

A region is taken at a marker's centre: inside a partition more than 1 um from
its outline, the edge band 1 um either side of an outline, the west column west
of the partitions, and the channels elsewhere. The strap and bump columns are
not exclusive. A marker that the check leaves out of its count (where a
window's clip cuts a shape) is left out here too, and counted in the first list.
The line "different windows" compares the locator's places, which differ by the
one window noted above.

Windows and markers
~~~~~~~~~~~~~~~~~~~

* before: 112,641 markers in 16 rules, 177 windows checked (176 placed apart), M8 straps 31 drawn and 0 copied; 28,334 markers of the lyrdb files left out of the count (V7.M8.AUX.2 6,791, V4.M5.AUX.2 5,377, V5.M6.AUX.2 4,637, V6.M7.AUX.2 2,592, V2.M3.AUX.2 2,354, GATE.S.1 1,543, M1.S.2 1,487, LIG.S.4-5 1,376, M4.S.5 833, M4.S.3 423, M5.S.5 315, M4.S.2 202, GCUT.AUX.1 172, M4.W.5 76, LIG.LISD.S.7 42, V1.M2.EN.2 34, M3.A.1 24, M3.W.1 19, V0.S.1 12, M2.A.1 8, M4.S.4 7, M5.W.5 6, LIG.SDT.S.8 2, V1.S.4 2).
* after: 165,376 markers in 16 rules, 177 windows checked (177 placed apart), M8 straps 31 drawn and 30 copied; 39,056 markers of the lyrdb files left out of the count (V7.M8.AUX.2 17,428, V4.M5.AUX.2 5,388, V5.M6.AUX.2 4,668, V6.M7.AUX.2 2,592, V2.M3.AUX.2 2,369, GATE.S.1 1,565, M1.S.2 1,478, LIG.S.4-5 1,370, M4.S.5 843, M4.S.3 421, M5.S.5 305, M4.S.2 202, GCUT.AUX.1 172, M4.W.5 96, LIG.LISD.S.7 42, V1.M2.EN.2 32, M3.A.1 29, M3.W.1 21, V0.S.1 12, M2.A.1 8, M5.W.5 8, M4.S.4 3, LIG.SDT.S.8 2, V1.S.4 2).
* The runs checked different windows of the die.

Markers by rule
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - rule
     - layer
     - before
     - after
     - lane_engine
     - vl_arbiter
   * - V7.M8.AUX.2
     - V7
     - 36,079
     - 88,834
     - 0
     - 0
   * - V4.M5.AUX.2
     - V4
     - 19,465
     - 19,497
     - 5,422
     - 4,602
   * - V5.M6.AUX.2
     - V5
     - 18,330
     - 18,390
     - 7,785
     - 4,808
   * - V6.M7.AUX.2
     - V6
     - 13,620
     - 13,584
     - 0
     - 0
   * - V2.M3.AUX.2
     - V2
     - 8,571
     - 8,587
     - 2,676
     - 2,295
   * - M1.S.2
     - M1
     - 6,120
     - 6,056
     - 1,496
     - 2,093
   * - LIG.S.4-5
     - LIG
     - 5,785
     - 5,729
     - 1,443
     - 1,842
   * - M4.S.5
     - M4
     - 3,465
     - 3,539
     - 1,749
     - 1,194
   * - M5.S.5
     - M5
     - 897
     - 851
     - 532
     - 270
   * - LIG.LISD.S.7
     - LIG
     - 116
     - 116
     - 0
     - 0
   * - GATE.S.1
     - GATE
     - 66
     - 66
     - 0
     - 0
   * - M4.S.3
     - M4
     - 56
     - 59
     - 29
     - 11
   * - M4.S.4
     - M4
     - 34
     - 31
     - 21
     - 11
   * - V0.S.1
     - V0
     - 31
     - 31
     - 0
     - 0
   * - V1.S.4
     - V1
     - 4
     - 4
     - 0
     - 0
   * - LIG.SDT.S.8
     - LIG
     - 2
     - 2
     - 0
     - 0
   * - all
     - 
     - 112,641
     - 165,376
     - 21,153
     - 17,126

Areas, before
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - rule
     - inside a partition
     - partition edge
     - channels
     - west column
     - on M8, first set
     - on M8, second set
     - on M9
     - bump footprint
   * - V7.M8.AUX.2
     - 15,700
     - 3,010
     - 13,974
     - 3,395
     - 36,079
     - 0
     - 13,403
     - 9,100
   * - V4.M5.AUX.2
     - 11,211
     - 876
     - 5,786
     - 1,592
     - 4,154
     - 0
     - 0
     - 5,365
   * - V5.M6.AUX.2
     - 12,277
     - 893
     - 3,365
     - 1,795
     - 4,432
     - 0
     - 6,475
     - 4,900
   * - V6.M7.AUX.2
     - 9,218
     - 499
     - 3,259
     - 644
     - 6,828
     - 0
     - 4,988
     - 3,804
   * - V2.M3.AUX.2
     - 4,815
     - 410
     - 2,893
     - 453
     - 1,778
     - 0
     - 0
     - 2,446
   * - M1.S.2
     - 3,152
     - 463
     - 2,505
     - 0
     - 1,667
     - 0
     - 2,178
     - 1,532
   * - LIG.S.4-5
     - 2,917
     - 401
     - 2,467
     - 0
     - 1,543
     - 0
     - 2,091
     - 1,403
   * - M4.S.5
     - 2,460
     - 164
     - 703
     - 138
     - 748
     - 0
     - 1,200
     - 900
   * - M5.S.5
     - 643
     - 50
     - 67
     - 137
     - 210
     - 0
     - 372
     - 246
   * - LIG.LISD.S.7
     - 0
     - 0
     - 108
     - 8
     - 116
     - 0
     - 38
     - 68
   * - GATE.S.1
     - 0
     - 0
     - 66
     - 0
     - 66
     - 0
     - 33
     - 55
   * - M4.S.3
     - 32
     - 7
     - 14
     - 3
     - 7
     - 0
     - 0
     - 16
   * - M4.S.4
     - 24
     - 3
     - 4
     - 3
     - 5
     - 0
     - 0
     - 14
   * - V0.S.1
     - 0
     - 0
     - 27
     - 4
     - 31
     - 0
     - 10
     - 17
   * - V1.S.4
     - 0
     - 0
     - 0
     - 4
     - 4
     - 0
     - 0
     - 0
   * - LIG.SDT.S.8
     - 0
     - 0
     - 0
     - 2
     - 2
     - 0
     - 0
     - 0

Markers per 100 um2 of the windows checked, before
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - rule
     - inside a partition
     - partition edge
     - channels
     - west column
   * - area checked, um2
     - 6,981
     - 1,180
     - 7,012
     - 1,537
   * - V7.M8.AUX.2
     - 224.90
     - 255.00
     - 199.29
     - 220.84
   * - V4.M5.AUX.2
     - 160.60
     - 74.21
     - 82.52
     - 103.56
   * - V5.M6.AUX.2
     - 175.87
     - 75.65
     - 47.99
     - 116.76
   * - V6.M7.AUX.2
     - 132.05
     - 42.27
     - 46.48
     - 41.89
   * - V2.M3.AUX.2
     - 68.97
     - 34.73
     - 41.26
     - 29.47
   * - M1.S.2
     - 45.15
     - 39.22
     - 35.72
     - 0.00
   * - LIG.S.4-5
     - 41.79
     - 33.97
     - 35.18
     - 0.00
   * - M4.S.5
     - 35.24
     - 13.89
     - 10.03
     - 8.98
   * - M5.S.5
     - 9.21
     - 4.24
     - 0.96
     - 8.91
   * - LIG.LISD.S.7
     - 0.00
     - 0.00
     - 1.54
     - 0.52
   * - GATE.S.1
     - 0.00
     - 0.00
     - 0.94
     - 0.00
   * - M4.S.3
     - 0.46
     - 0.59
     - 0.20
     - 0.20
   * - M4.S.4
     - 0.34
     - 0.25
     - 0.06
     - 0.20
   * - V0.S.1
     - 0.00
     - 0.00
     - 0.39
     - 0.26
   * - V1.S.4
     - 0.00
     - 0.00
     - 0.00
     - 0.26
   * - LIG.SDT.S.8
     - 0.00
     - 0.00
     - 0.00
     - 0.13

Areas, after
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - rule
     - inside a partition
     - partition edge
     - channels
     - west column
     - on M8, first set
     - on M8, second set
     - on M9
     - bump footprint
   * - V7.M8.AUX.2
     - 38,775
     - 4,322
     - 37,722
     - 8,015
     - 44,388
     - 44,446
     - 41,486
     - 23,625
   * - V4.M5.AUX.2
     - 11,195
     - 872
     - 5,838
     - 1,592
     - 5,738
     - 5,757
     - 0
     - 5,409
   * - V5.M6.AUX.2
     - 12,242
     - 878
     - 3,375
     - 1,895
     - 5,679
     - 5,680
     - 7,970
     - 4,844
   * - V6.M7.AUX.2
     - 9,169
     - 512
     - 3,259
     - 644
     - 6,820
     - 1,691
     - 6,504
     - 3,796
   * - V2.M3.AUX.2
     - 4,807
     - 408
     - 2,919
     - 453
     - 2,485
     - 2,550
     - 0
     - 2,468
   * - M1.S.2
     - 3,097
     - 454
     - 2,505
     - 0
     - 2,164
     - 1,954
     - 2,814
     - 1,542
   * - LIG.S.4-5
     - 2,867
     - 398
     - 2,464
     - 0
     - 2,017
     - 1,877
     - 2,627
     - 1,415
   * - M4.S.5
     - 2,466
     - 161
     - 718
     - 194
     - 975
     - 1,292
     - 1,540
     - 896
   * - M5.S.5
     - 645
     - 53
     - 48
     - 105
     - 256
     - 295
     - 424
     - 232
   * - LIG.LISD.S.7
     - 0
     - 0
     - 108
     - 8
     - 116
     - 0
     - 48
     - 68
   * - GATE.S.1
     - 0
     - 0
     - 66
     - 0
     - 66
     - 0
     - 55
     - 55
   * - M4.S.3
     - 32
     - 5
     - 16
     - 6
     - 14
     - 27
     - 0
     - 19
   * - M4.S.4
     - 24
     - 3
     - 4
     - 0
     - 12
     - 13
     - 0
     - 15
   * - V0.S.1
     - 0
     - 0
     - 27
     - 4
     - 31
     - 0
     - 12
     - 17
   * - V1.S.4
     - 0
     - 0
     - 0
     - 4
     - 4
     - 0
     - 0
     - 0
   * - LIG.SDT.S.8
     - 0
     - 0
     - 0
     - 2
     - 2
     - 0
     - 0
     - 0

Markers per 100 um2 of the windows checked, after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - rule
     - inside a partition
     - partition edge
     - channels
     - west column
   * - area checked, um2
     - 7,024
     - 1,204
     - 7,034
     - 1,544
   * - V7.M8.AUX.2
     - 552.07
     - 359.02
     - 536.31
     - 518.95
   * - V4.M5.AUX.2
     - 159.39
     - 72.44
     - 83.00
     - 103.08
   * - V5.M6.AUX.2
     - 174.30
     - 72.93
     - 47.98
     - 122.70
   * - V6.M7.AUX.2
     - 130.55
     - 42.53
     - 46.33
     - 41.70
   * - V2.M3.AUX.2
     - 68.44
     - 33.89
     - 41.50
     - 29.33
   * - M1.S.2
     - 44.09
     - 37.71
     - 35.61
     - 0.00
   * - LIG.S.4-5
     - 40.82
     - 33.06
     - 35.03
     - 0.00
   * - M4.S.5
     - 35.11
     - 13.37
     - 10.21
     - 12.56
   * - M5.S.5
     - 9.18
     - 4.40
     - 0.68
     - 6.80
   * - LIG.LISD.S.7
     - 0.00
     - 0.00
     - 1.54
     - 0.52
   * - GATE.S.1
     - 0.00
     - 0.00
     - 0.94
     - 0.00
   * - M4.S.3
     - 0.46
     - 0.42
     - 0.23
     - 0.39
   * - M4.S.4
     - 0.34
     - 0.25
     - 0.06
     - 0.00
   * - V0.S.1
     - 0.00
     - 0.00
     - 0.38
     - 0.26
   * - V1.S.4
     - 0.00
     - 0.00
     - 0.00
     - 0.26
   * - LIG.SDT.S.8
     - 0.00
     - 0.00
     - 0.00
     - 0.13

Cells under front-end markers outside the partitions, before
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - rule
     - cell
     - markers
   * - M1.S.2
     - SDFHx1_ASAP7_75t_R
     - 2,379
   * - M1.S.2
     - none
     - 463
   * - M1.S.2
     - SDFHx2_ASAP7_75t_R
     - 110
   * - M1.S.2
     - SDFHx3_ASAP7_75t_R
     - 16
   * - LIG.S.4-5
     - SDFHx1_ASAP7_75t_R
     - 2,404
   * - LIG.S.4-5
     - none
     - 401
   * - LIG.S.4-5
     - SDFHx2_ASAP7_75t_R
     - 55
   * - LIG.S.4-5
     - SDFHx3_ASAP7_75t_R
     - 8
   * - LIG.LISD.S.7
     - TIELOx1_ASAP7_75t_R
     - 108
   * - LIG.LISD.S.7
     - TIEHIx1_ASAP7_75t_R
     - 8
   * - GATE.S.1
     - FILLERxp5_ASAP7_75t_R
     - 66
   * - V0.S.1
     - TIELOx1_ASAP7_75t_R
     - 27
   * - V0.S.1
     - DFFASRHQNx1_ASAP7_75t_R
     - 2
   * - V0.S.1
     - TIEHIx1_ASAP7_75t_R
     - 2
   * - V1.S.4
     - DFFASRHQNx1_ASAP7_75t_R
     - 4
   * - LIG.SDT.S.8
     - DFFASRHQNx1_ASAP7_75t_R
     - 2

Cells under front-end markers outside the partitions, after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - rule
     - cell
     - markers
   * - M1.S.2
     - SDFHx1_ASAP7_75t_R
     - 2,379
   * - M1.S.2
     - none
     - 454
   * - M1.S.2
     - SDFHx2_ASAP7_75t_R
     - 110
   * - M1.S.2
     - SDFHx3_ASAP7_75t_R
     - 16
   * - LIG.S.4-5
     - SDFHx1_ASAP7_75t_R
     - 2,401
   * - LIG.S.4-5
     - none
     - 398
   * - LIG.S.4-5
     - SDFHx2_ASAP7_75t_R
     - 55
   * - LIG.S.4-5
     - SDFHx3_ASAP7_75t_R
     - 8
   * - LIG.LISD.S.7
     - TIELOx1_ASAP7_75t_R
     - 108
   * - LIG.LISD.S.7
     - TIEHIx1_ASAP7_75t_R
     - 8
   * - GATE.S.1
     - FILLERxp5_ASAP7_75t_R
     - 66
   * - V0.S.1
     - TIELOx1_ASAP7_75t_R
     - 27
   * - V0.S.1
     - DFFASRHQNx1_ASAP7_75t_R
     - 2
   * - V0.S.1
     - TIEHIx1_ASAP7_75t_R
     - 2
   * - V1.S.4
     - DFFASRHQNx1_ASAP7_75t_R
     - 4
   * - LIG.SDT.S.8
     - DFFASRHQNx1_ASAP7_75t_R
     - 2

