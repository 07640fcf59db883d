Runs
====

One row a run that decided something. Setup WNS and TNS are at the slow corner,
hold WNS at the fast one, in the functional mode, in ps; area is standard-cell
area in um2. Flow rows are the flow's own reports; sign-off rows are the sign-off
command's figures.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - DRC count
     - area
   * - first detailed route
     - lane engine
     - bb07378, pointer files on the 0.432 um grid
     - 9_1_route
     - +57.4
     - 0
     - +12.9
     - 0
     - 72 router violations
     - 8,041 (with macros)
   * - east pointer file pins on M5 tracks
     - lane engine
     - bb07378
     - 9_1_route
     - +73.3
     - 0
     - +6.4
     - 0
     - 350 router violations
     - 8,039 (with macros)
   * - east pointer file pins between tracks
     - lane engine
     - 2a02704
     - views
     - +71.2
     - 0
     - +10.5
     - 0
     - 0 router violations
     - 8,043 (with macros)
   * - first routed arbiter, constraints read after extraction
     - VL arbiter
     - 2a02704
     - views
     - +46.7
     - 0
     - +5.0
     - 0
     - 0 router violations
     - 3,895 (with macro)
   * - first whole sign-off
     - VL arbiter
     - 2a02704
     - SIGNOFF FAIL
     - +62.4
     - 0
     - +7.2
     - 0
     - 0 DRC, 0 router
     - 3,634
   * - port buffers, scan output net, reroute of violations
     - lane engine
     - fa0959c
     - views
     - +48.5
     - 0
     - +10.9
     - 0
     - 38, then 0 after two reroute rounds
     - 8,058 (with macros)
   * - port buffers, scan output net
     - VL arbiter
     - fa0959c
     - views
     - +43.6
     - 0
     - +10.4
     - 0
     - 0 router violations
     - 3,884 (with macro)
   * - top on the stand-in abstracts, ECO, fill, GDS merge, views
     - top
     - 80c21a7
     - views
     - +19.6
     - 0
     - +19.0
     - 0
     - 0 router violations
     - 2,277 (with taps)
   * - top on the partitions' own abstracts
     - top
     - 80c21a7
     - 4_route
     - -33.4 (global route, scan enable free)
     - -2,239
     - +1.0
     - 0
     - 1,115 router violations (arbiter view only), 7,101 with both
     - not recorded
   * - top on copies of the abstracts traced from the partitions' metal
     - top
     - 52fd9a0, partition views of fa0959c
     - views
     - +41.2
     - 0
     - +16.8
     - 1 (global route)
     - 0 router violations
     - 2,314 (with taps)
   * - whole sign-off (configuration before the other levels' macro models)
     - lane engine
     - fa0959c
     - SIGNOFF FAIL
     - +67.5
     - 0
     - +10.6
     - 0
     - 0 DRC, 0 router
     - 4,630
   * - sign-off of function, power and drop
     - lane engine
     - fa0959c
     - SIGNOFF FAIL (gatesim, mutants)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,630
   * - scan output buffer
     - VL arbiter
     - 549baab
     - views
     - +57.3
     - 0
     - +9.0
     - 0
     - 0 router violations
     - 3,887 (with macro)
   * - sign-off of structure, electrical, function, power and drop
     - VL arbiter
     - 549baab
     - SIGNOFF FAIL (gatesim, mutants)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - whole sign-off of the top, SIGNOFF FAIL on mutants, gatesim, levels
     - top
     - 52fd9a0, partition views of fa0959c
     - SIGNOFF FAIL
     - +48.2
     - 0
     - +16.8
     - 1 (global route)
     - 0 DRC, 0 router
     - 2,173
   * - top rebuilt on the partition views of 549baab
     - top
     - 9ac4d98, partition views of 549baab
     - views
     - +55.9
     - 0
     - +16.7
     - 3 gcell edges over the adjusted capacity, all with free tracks
     - 0 router violations
     - 2,332 (with taps)
   * - sign-off of timing, layout, decks and logic
     - VL arbiter
     - 549baab
     - SIGNOFF PARTIAL, 21 passed
     - +65.6
     - 0
     - +10.0
     - 0
     - 0 DRC, 0 router
     - 3,625
   * - clean rebuild from an empty build folder
     - lane engine
     - e4ebe44
     - views
     - +48.5
     - 0
     - +10.9
     - 0
     - 0 router violations
     - 8,058 (with macros)
   * - clean rebuild from an empty build folder
     - VL arbiter
     - e4ebe44
     - views
     - +57.3
     - 0
     - +9.0
     - 0
     - 0 router violations
     - 3,887 (with macro)
   * - clean rebuild from an empty build folder
     - top
     - e4ebe44, partition views of the same build
     - views
     - +55.9
     - 0
     - +16.7
     - 3 gcell edges over the adjusted capacity, all with free tracks
     - 0 router violations
     - 2,332 (with taps)
   * - whole sign-off, SIGNOFF PASS (27 checks)
     - lane engine
     - 15a25e3
     - SIGNOFF PASS
     - +67.5
     - 0
     - +10.6
     - 0
     - 0 DRC, 0 router
     - 4,630
   * - whole sign-off, SIGNOFF OPEN on mutants (23 of 30)
     - VL arbiter
     - 43e0c12
     - SIGNOFF OPEN
     - +65.6
     - 0
     - +10.0
     - 0
     - 0 DRC, 0 router
     - 3,625
   * - whole sign-off on the extended testbench, SIGNOFF PASS (27 checks)
     - VL arbiter
     - 1769015
     - SIGNOFF PASS
     - +65.6
     - 0
     - +10.0
     - 0
     - 0 DRC, 0 router
     - 3,625
   * - whole sign-off on the extended testbench, SIGNOFF PASS (27 checks)
     - lane engine
     - 1769015
     - SIGNOFF PASS
     - +67.5
     - 0
     - +10.6
     - 0
     - 0 DRC, 0 router
     - 4,630
   * - top mesh with 2.0 um M8 and M9 straps, drop only (VSS 1.99%)
     - top
     - working copy of 1769015
     - GDS
     - n/a
     - n/a
     - n/a
     - 3 gcell edges over the adjusted capacity, all with free tracks
     - 0 router violations
     - 2,332 (with taps)
   * - top mesh with a second M8 set, drop only (VSS 1.52%)
     - top
     - 080bf02
     - views
     - +43.4
     - 0
     - +16.7
     - 3 gcell edges over the adjusted capacity, all with free tracks
     - 0 router violations
     - 2,332 (with taps)
   * - whole sign-off on the new mesh, SIGNOFF PASS (29 checks)
     - top
     - 06b2319, partitions of 1769015
     - SIGNOFF PASS
     - +55.7
     - 0
     - +16.6
     - 3 gcell edges over the adjusted capacity, all with free tracks
     - 0 DRC, 0 router
     - 2,191
   * - hand-off folder, flat timing by path class against the views (record Hand-off folder)
     - all levels
     - 3ac7311, databases of a582f6e
     - hand-off
     - +33.8 (flat)
     - 0
     - +10.9 (flat)
     - n/a
     - n/a
     - n/a
   * - top drc before and after the mesh change, stock rules by cause (record Top DRC markers by class)
     - top
     - 4806e24, before: 080bf02's grid change reverted in a scratch build
     - drc only
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged; 112,641 stock markers before, 165,376 after, the growth all V7.M8.AUX.2
     - n/a
   * - release 1.0, whole runs under the release bars on a clean clone (record Release 1.0)
     - all levels
     - e6ff2cd
     - SIGNOFF PASS at every level, make checks passed
     - +67.5 / +65.6 / +55.7
     - 0
     - +10.6 / +10.0 / +16.6
     - n/a
     - 0 DRC at every level
     - n/a
   * - whole runs after the loop change, make signoff on a clean clone (record Whole sign-off after the loop change)
     - all levels
     - c834daf
     - SIGNOFF PASS at every level, make checks passed
     - +58.2 / +65.6 / +52.5
     - 0
     - +10.1 / +10.0 / +16.9
     - n/a
     - 0 DRC at every level
     - n/a
   * - whole runs on the final testbench, make signoff on a clean clone (record Whole sign-off after the loop change)
     - all levels
     - 467fb17
     - SIGNOFF PASS at every level, make checks passed
     - +58.2 / +65.6 / +52.5
     - 0
     - +10.1 / +10.0 / +16.9
     - n/a
     - 0 DRC at every level
     - n/a
   * - whole runs after the return order change, make signoff on a clean clone (record Whole sign-off after the return order change)
     - all levels
     - 86f69bd
     - SIGNOFF PASS at every level, make checks passed
     - +67.1 / +65.6 / +24.1
     - 0
     - +11.8 / +10.0 / +16.8
     - n/a
     - 0 DRC at every level
     - n/a
   * - release run after the return order change, make signoff with --release on a clean clone (record Whole sign-off after the return order change)
     - all levels
     - 002eeea
     - SIGNOFF PASS at every level with the record compared, make checks passed
     - +67.1 / +65.6 / +24.1
     - 0
     - +11.8 / +10.0 / +16.8
     - n/a
     - 0 DRC at every level
     - n/a
   * - top margins: clock stage repair without downsizing and routed hold repair to the margin, signoff run of the top alone (record Top setup margins after the new lane engine views)
     - top
     - b191b1a
     - all top checks passed but levels (no partition runs in that build) and record (setup and power figures moved)
     - +82.6 (was +24.1), flat +57.8 (was +6.0)
     - 0
     - +13.1 (was +16.8), flat +11.3
     - n/a
     - 0 DRC
     - 2,377 with taps (was 2,352)
   * - hand-off read back from the folder alone, flat timing under the top's own port reference, GDS without time stamps (record Hand-off folder, section Read-back from the folder)
     - all levels
     - f8e2e4c, databases of f5096ec
     - hand-off and read-back
     - +57.2 flat (ports +82.9, were +68.8)
     - 0
     - +11.3 flat (ports +14.9)
     - n/a
     - n/a
     - n/a
   * - one-packet extension and scan enable timed in shift: partitions rebuilt inside their released floorplans, make signoff with --record (record Extension bound, record Scan enable timed in shift)
     - lane engine, VL arbiter
     - bde6e37
     - SIGNOFF PASS at both levels, record written
     - +66.3 / +54.6
     - 0
     - +12.4 / +7.9
     - n/a
     - 0 DRC at both levels
     - n/a
   * - top laid out again on the new partition views, signal pins from release 1.1's list, scan_en bounds at the enable's ends, signoff run with --record (record Scan enable timed in shift)
     - top
     - c81f55a
     - SIGNOFF PASS, record written; flat timing, hand-off and read-back passed on cb017bc
     - +89.4, flat +44.7
     - 0
     - +13.8, flat +11.3
     - n/a
     - 0 DRC
     - 2,407 with taps
   * - release 1.2, make signoff with --release on a clean clone (record Release 1.2)
     - all levels
     - fd6afa9
     - SIGNOFF PASS at every level with the record compared; every project check passed but check-loops (pending); hand-off read back
     - +66.3 / +54.6 / +89.4, flat +44.7
     - 0
     - +12.4 / +7.9 / +13.8, flat +11.3
     - n/a
     - 0 DRC at every level
     - n/a
   * - clock gates on every SRAM clock pin and on register groups: partitions rebuilt inside their released floorplans, make signoff with --record (record Release 1.3 power)
     - lane engine, VL arbiter
     - 7601165
     - SIGNOFF PASS at both levels, record written; 14.39 and 9.34 mW
     - +66.7 / +67.5
     - 0
     - +9.3 / +10.5
     - n/a
     - 0 DRC at both levels
     - n/a
   * - top laid out again on the gated partitions' views, signoff run with --record, then the project checks (record Release 1.3 power)
     - top
     - ceb0e6e
     - SIGNOFF PASS, record written; 76.56 mW for the whole block; flat timing, final equivalence, scan, gating, hand-off and read-back passed
     - +116.5, flat +56.2
     - 0
     - +10.6, flat +9.3
     - n/a
     - 0 DRC
     - n/a
   * - release 1.3, make signoff with --release on a clean clone (record Release 1.3)
     - all levels
     - c727b14
     - SIGNOFF PASS at every level with the record compared; every project check passed but check-loops (pending); hand-off read back
     - +66.7 / +67.5 / +116.5, flat +56.2
     - 0
     - +9.3 / +10.5 / +10.6, flat +9.3
     - n/a
     - 0 DRC at every level
     - n/a
   * - make check-gating with a workload run at scan_en 1, and its negative with the FIFO write gate's SE tied low, the arbiter's mutant 8 (record Clock gates with scan enable high)
     - all levels, RTL
     - f4db410 with the change of that record
     - 13 runs passed; the copy with SE tied low fails the run at scan_en 1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - hand-off of release 1.3 read back in both modes, flat and on the partitions' views (record Hand-off folder, section Both modes and the views)
     - all levels
     - f4db410 with the change of that record, folder of c727b14
     - read-back passed, 31 PASS; views within 2.0 ps of flat in every class they hold
     - flat +56.2, views +106.8
     - 0
     - flat +9.3, views +14.9
     - n/a
     - n/a
     - n/a
   * - every level with spare clusters, first whole runs with --record (record Spare cells at release 1.4)
     - lane engine, VL arbiter
     - 335a71a
     - lane engine SIGNOFF PASS; arbiter SIGNOFF FAIL on electrical, 28 scan enable pins at 323 ps against 320 ps
     - +65.8 / +37.7
     - 0
     - +11.0 / +7.0
     - n/a
     - 0 DRC at both levels
     - 4,424 / 3,515
   * - arbiter with a shift slew repair in its routed ECO, then the top on its views, whole runs with --record, and the layout checks (record Spare cells at release 1.4)
     - VL arbiter, top
     - 69673ea
     - SIGNOFF PASS at both; scan, equivalence of the final netlists, flat timing, hand-off and read-back passed
     - +37.7 / +113.2, flat +29.8
     - 0
     - +7.0 / +11.6, flat +11.0
     - n/a
     - 0 DRC at both levels
     - 3,516 / 2,347
   * - metal-only ECO rehearsal on the recorded build's final databases, sign-off with --only frozen,logic,layout,decks,timing, and the bad cases (record Metal-only ECO rehearsal)
     - lane engine
     - 2f115dd
     - SIGNOFF PARTIAL, every check run passed; no cell added, removed, resized or moved, 12 nets routed again; the four bad cases refused
     - +65.8
     - 0
     - +11.0
     - n/a
     - 0 DRC
     - 4,424
   * - metal-only ECO rehearsal on the recorded build's final databases, sign-off with --only frozen,logic,layout,decks,timing, and the bad cases (record Metal-only ECO rehearsal)
     - top
     - 2f115dd
     - SIGNOFF PARTIAL, every check run passed; no cell added, removed, resized or moved, 11 nets routed again; the four bad cases refused
     - +113.3
     - 0
     - +11.5
     - n/a
     - 0 DRC
     - 2,347
   * - release 1.4, make signoff with --release on a clean clone (record Release 1.4)
     - all levels
     - 2f115dd
     - SIGNOFF PASS at every level with the record compared; every project check passed but check-loops (pending); hand-off read back; GDS and top DEF as the recorded build
     - +65.8 / +37.7 / +113.2, flat +29.8
     - 0
     - +11.0 / +7.0 / +11.6, flat +11.0
     - n/a
     - 0 DRC at every level
     - n/a
   * - the top's function groups with the white-box store error run as an extra bench at four shifts, --only lock,design,bench,coverage,mutants (record Release 1.4, section After the release)
     - top
     - a7537e1
     - SIGNOFF PARTIAL, every group passed; mutants 28 of 30 (own bench alone 86.7%), 20 of 20 in control; mutant 11 proved, 7 and 27 survive
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - the same with the context store read check added to the extra bench, which the command's flattened mutant builds can't bind (record Release 1.4, section After the release)
     - top
     - a7537e1 and the check
     - SIGNOFF PARTIAL, every group passed; mutants 27 of 30 with mutant 11 left undecided, 7, 11 and 27 survive
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - the top's whole run with the white-box extra bench, on the recorded 1.4 build, without --record (record Release 1.4, section After the release)
     - top
     - c69b690
     - SIGNOFF PASS, 30 checks, record compared; mutants 28 of 30 (own bench alone 86.7%)
     - +113.2
     - 0
     - +11.6
     - n/a
     - 0 DRC
     - n/a
   * - make signoff after the repairs of the held return, the APB result and the SRAM derates (record Repairs after release 1.4)
     - all
     - 7d70419
     - lane engine and arbiter SIGNOFF PASS; top SIGNOFF FAIL on crossings (the ready gate unlisted) and drc (one V5 spacing of 32 nm at a lane engine pin)
     - +80.2 / +37.7 (partitions)
     - 0
     - +11.1 / +7.0 (partitions)
     - n/a
     - 1 V5.S marker at the top
     - n/a
   * - top laid out again against pin-access LEFs with the partitions' V4 and V5 cuts grown by 33 nm (record Repairs after release 1.4)
     - top
     - d9b4199 before its final form
     - detailed route
     - n/a
     - n/a
     - n/a
     - 0
     - 449 router violations (cut shorts)
     - n/a
   * - the same with the cuts as drawn (record Repairs after release 1.4)
     - top
     - d9b4199
     - final, flow timing
     - +43.1
     - 0
     - +14.7
     - 0
     - 0 router violations; no V4 or V5 pair under 33 nm within 4 um of a partition edge
     - n/a
   * - make signoff with --record, the run that stands after the repairs (record Repairs after release 1.4)
     - all
     - 209ddab
     - SIGNOFF PASS at every level (28, 28, 29 checks); every project check passed but check-loops; flat timing +29.8 / +11.5
     - +80.2 / +37.7 / +45.4
     - 0
     - +11.1 / +7.0 / +11.6
     - n/a
     - 0 DRC
     - n/a
   * - CI, .ci/run on a fresh clone with an empty HOME (record Repairs after release 1.4)
     - all
     - 29aac19
     - 11 passed, 0 failed, 791 s; top mutants 28 of 30
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
