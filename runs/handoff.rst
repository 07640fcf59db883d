Hand-off folder
===============

``make THREADS=2 handoff`` gathered ``build/handoff`` from copies of the final databases of every level, rebuilt
from an empty build folder on commit a582f6e. The views of both partitions were written again with the view script
of commit 49e6010, and their Liberty files came out equal byte for byte to the earlier ones, so the top was not
rebuilt. The folder holds 66 files and 653 MB, listed in its ``MANIFEST.txt`` with size and checksum. A second run
from an empty hand-off folder and flat timing folder, at commit 3ac7311, took 4 minutes 16 seconds on 2 threads and
gave the same figures, and its manifest names that commit.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - folder
     - contents
   * - ``gds``
     - the merged top (164 MB), each partition's own GDS, and ``hierarchy.txt``
   * - ``lef``, ``lib``, ``netlist``, ``spef``
     - every level's abstract, Liberty at SS, TT and FF, routed netlist and parasitics at each corner
   * - ``sdc``
     - the top's constraints of ``func`` and ``shift``, as its timing sessions wrote them (at SS and FF since commit
       7c6c58a, section Read-back from the folder)
   * - ``budgets``
     - each partition's port budgets as a self-contained SDC of both modes, and ``budgets.rst``
   * - ``pins``
     - the pin order of every level, and ``wateree_facing.csv`` with each partition pin pair joined at the top
   * - ``timing``
     - flat timing of both modes at the slow and fast corners, the views' sessions, and ``classes.txt``

Arbiter view hold
-----------------

The arbiter's view sessions had printed negative hold (-16.5 ps at SS, -12.2 at TT, -11.2 at FF), where the lane
engine's printed +32.7, +20.6 and +10.9. The worst path at SS runs from the input ``le1_cand[222]`` through one hold
buffer to an offer slot register:

.. code-block:: text

   Startpoint: le1_cand[222] (input port clocked by clk)
   Endpoint: g_offer[1].u_offer.slot[6][30]$_DFF_P_
     174.5   clock network delay of the budget's register, input external delay 0.0
     179.5 v hold4777/A (BUFx2_ASAP7_75t_R)          slew 16.7
     206.9 v g_offer[1].u_offer.slot[6][30]$_DFF_P_/D
     223.4   data required time (register clock 206.5, uncertainty 8.0, hold 8.9)
     -16.5   slack (VIOLATED)

All 28 failing endpoints start at input ports. The view sessions read the constraints without
``set_driving_cell``, so that the model does not count the port's driver into its arcs, and the inputs then switch
with an ideal edge at the 0 ps minimum delay. With the budget's ``BUFx2_ASAP7_75t_R`` on every input, as sign-off
times the arbiter, the same session reads +31.9 ps.

The Liberty view itself does not mislead: its hold tables are indexed by the input's transition (183.0 ps at an ideal
fall, 176.2 ps at 20 ps, for this pin), so a top that times it with real drivers gets the right figure. What misled
was the session's printed figure, and the hand-off SDC written in the same session (``views/vl_arbiter.sdc``),
which lacked the drivers. An integrator timing the arbiter alone against that SDC would have read hold failing by
16.5 ps. The view script now reads the full functional constraints again once the model is written, and prints and
writes the SDC under them, with the bare figure beside.

.. list-table::
   :header-rows: 1

   * - arbiter view session
     - SS
     - TT
     - FF
   * - hold, constraints without drivers (before)
     - -16.5 ps
     - -12.2 ps
     - -11.2 ps
   * - hold, with the budget's drivers (after)
     - +31.9 ps
     - +19.2 ps
     - +9.1 ps
   * - setup, with the budget's drivers
     - +57.3 ps
     - +144.6 ps
     - +173.1 ps

The lane engine's hold is the same either way (+32.7, +20.6, +10.9 ps). The arbiter's inputs still need the budget's
driver or one slower: at an ideal edge their hold requirement is up to 16.5 ps past the budget's 0 ps minimum.

Views against flat timing
-------------------------

Each class is the worst path over the worst path of every endpoint, taken once over all endpoints and once each
through the partitions' inputs, their outputs, the top's ports and between the two clocks. The views sessions hold
the final top with the partitions' Liberty views; the flat sessions hold the routed netlists of all levels with each
level's extracted parasitics. Both ran in the router's timer. ``func``, in ps:

.. list-table::
   :header-rows: 1

   * - class
     - setup SS, views
     - setup SS, flat
     - hold FF, views
     - hold FF, flat
     - hold SS, views
     - hold SS, flat
   * - engine to arbiter
     - 649.3
     - 652.3
     - 63.0
     - 63.6
     - 138.5
     - 139.7
   * - arbiter to engine
     - 632.8
     - 634.5
     - 53.7
     - 53.7
     - 133.8
     - 133.8
   * - top to partition
     - 175.5
     - 175.6
     - 68.3
     - 68.3
     - 165.5
     - 165.5
   * - partition to top
     - 202.7
     - 203.1
     - 48.7
     - 49.5
     - 106.6
     - 106.4
   * - port paths
     - 43.4
     - 33.8
     - 17.2
     - 17.2
     - 45.8
     - 45.8
   * - APB crossing (bound of 1,176 ps, no hold check)
     - 883.2
     - 883.2
     -
     -
     -
     -
   * - inside the top
     - 100.1
     - 100.1
     - 16.7
     - 16.7
     - 40.0
     - 40.0
   * - inside a partition
     -
     - 48.5
     -
     - 10.9
     -
     - 32.7

Setup at FF is 300 ps or more in every class. In ``shift`` the classes read the same hold and at least 883 ps of setup.
The views agree with flat timing within 3 ps on every path across a partition edge, and no view is optimistic there
by more than 0.2 ps (partition to top, hold at SS).

The port paths differ by 9.6 ps at SS and 12.4 ps at FF in setup. The path (``db_valid`` to the intake's skid
register) is the same; the budget's register is not. The top's port budgets count from the register nearest the
mean clock arrival of every register that the session sees, and the flat session also sees the partitions' registers.
Its reference arrives at 419.4 ps, against 409.8 ps (``u_apb.u_ready_sync.sync_out``) on the views, so the 530 ps
input budget ends 9.6 ps later. The figure of record for the ports is the top's sign-off on the views (+55.7 ps at
SS). The project's flat check in the standalone timer read +39.3 ps on the same databases, and again at 16:42 on the
copies used here; we did not trace why the two timers differ by 5.5 ps there. Run with the path classes, the
standalone timer printed its slack lines and then aborted on an assertion inside its path search (exit 134), so the
class figures rest on the router's timer alone. The project's flat check does not ask for the classes and is not
affected.

GDS hierarchy
-------------

``scripts/gds_hierarchy.py`` read the merged top with KLayout:

.. code-block:: text

   note: lane_engine at (21.600, 127.440) um, rotation 0, not mirrored
   note: lane_engine at (21.600, 73.440) um, rotation 0, mirrored
   note: lane_engine at (414.720, 127.440) um, rotation 180, mirrored
   note: lane_engine at (414.720, 73.440) um, rotation 180, not mirrored
   PASS gds lane_engine: 4 references in wateree to the one cell lane_engine
   PASS gds lane_engine: the cell holds the 692838 instances and 469489 shapes of build/lane_engine/final/lane_engine.gds
   note: vl_arbiter at (142.560, 79.920) um, rotation 0, not mirrored
   PASS gds vl_arbiter: 1 references in wateree to the one cell vl_arbiter
   PASS gds vl_arbiter: the cell holds the 393915 instances and 280148 shapes of build/vl_arbiter/final/vl_arbiter.gds

Given five engines expected and the engine's GDS as the arbiter's, it printed
``FAIL gds lane_engine: 4 references in wateree, 5 expected`` and
``FAIL gds vl_arbiter: cell missing in build/lane_engine/final/lane_engine.gds``, and exited 1.

Pins and budgets
----------------

``scripts/pin_order.tcl`` found 258 top ports (66 west, 83 east, 109 south), 355 engine ports (all south) and 1,228
arbiter ports. At the top, 1,056 partition pin pairs are joined: 256 candidate bits from each engine and 8 grant and
return lines to each. 577 pairs are a bare wire and the rest pass through the top's buffers. Every pair faces
exactly (no x offset) across 6.9 to 7.5 um.

The budget sessions found the reference registers ``g_lane[5].u_lane.head_mtu[0]`` (engine, 274.3 ps after the clock
pin at SS) and ``u_low.entry_weight[45][3]`` (arbiter, 198.0 ps), and the constraints agree with both sign-off
configurations.

After the return order change
-----------------------------

``make THREADS=2 handoff`` in the clone of commit 86f69bd, after its ``make signoff`` (record Whole sign-off after the return order change), gathered the folder again in 102 s and exited 0, with its GDS checks passing:

.. code-block:: text

   PASS gds vl_arbiter: 1 references in wateree to the one cell vl_arbiter
   handoff: 66 files in build/handoff, commit 86f69bd2b43d2ce59c6424e3e67b6d2ef6cc8bf8 with uncommitted changes

The uncommitted changes were the record and pictures that the sign-off run and ``make pictures`` had just written.

Release 1.1
-----------

``make THREADS=4 handoff`` in the clone of commit f5096ec, after its release run (record Release 1.1), gathered the folder again and exited 0. It now holds one SPEF per level (``lane_engine.spef``, ``vl_arbiter.spef``, ``wateree.spef``), which the SS, TT and FF views all use, so it has 60 files against 66:

.. code-block:: text

   handoff: 60 files in build/handoff, commit f5096ec6cd78b3fb78de617b4490d763fcbca05f

Read-back from the folder
-------------------------

Nothing had read the folder as chip integration would, and two builds of one commit gave GDS files that differed in
their time stamps (338 bytes of ``vl_arbiter.gds`` between two streams of its DEF). Flat timing also read the top's
SDC afresh over the flattened design, so the top's port budgets counted from the register nearest the mean clock
arrival of every level, a lane engine register, where the top's own timing counts from a register of its own.

We changed three things, all on the release 1.1 databases (commit f5096ec) copied into a build folder of their own:

* Each partition's stream is written again without time stamps and under its own library name
  (``flow/common/gds_stable.py``), and the top's merge writes none. ``strmcmp`` found the content equal to the
  release's for all three files.
* The top's timing writes its SDC at SS and at FF, each with the reference register that its session picked among
  the top's own registers (partitions by their views). Flat timing and the hand-off read those files.
* ``make handoff-readback HANDOFF_DIR=...`` reads the folder alone from a new temporary folder, with only the kit's
  cells, SRAM views and layer map beside it. It checks the manifest, the GDS dates, library names and units, the
  partitions as references that hold their own GDS, every LEF pin shape against a GDS pin shape of that name and
  layer, and the pin order tables against the LEF. It then runs flat timing of ``func`` at SS and FF from the
  folder's netlists, SPEF and SDC and compares every slack, port path and class line with the folder's own.

Two builds
~~~~~~~~~~

Both partitions' GDS were streamed from their final DEF and written again, and the top was merged from its final DEF
with them (13 s and 26 s). The three files and the top's GDS stamp were then deleted and the same targets run again.
All three files were identical byte for byte, with every library and structure date zero:

.. code-block:: text

   0b0bd0aef01abdc668f41a8333811465834e32abae3f1fbb582f98d58a875441  lane_engine.gds
   8e028fb5253de5e1a6f1a70e62df3b2723b2bfd046ec6b963cbc07001fc4af70  vl_arbiter.gds
   1ef4b98ac00725d84873364d70e3de1d9612a9f430d459bf94ff509928297f2d  wateree.gds

Only the GDS steps were rebuilt. The top's pin access LEFs were written again because their stamp reads the
partitions' GDS bytes, and came out equal, so no layout stage ran.

Port reference
~~~~~~~~~~~~~~

The budgets' reference register moved from a lane engine register to one of the top's east stage registers:

.. list-table::
   :header-rows: 1

   * - corner
     - before
     - after
     - mean of the top's registers
   * - SS
     - ``u_le3/g_lane[6].u_lane.lone_history[1]``, 433.0 ps
     - ``g_east[3].u_stage_mid.entry[1][18]``, 418.8 ps
     - 418.7 ps
   * - FF
     - ``u_le3/u_writeback.held_context[7][11]``, 234.4 ps
     - ``g_east[2].u_stage_mid.entry[0][18]``, 222.0 ps
     - 222.1 ps

The worst ``clk`` port paths of flat timing in ``func``, in ps, each from a session of the router's timer with the
new port path lines (before: the committed SDC read in the flat session, after: ``make wateree-flat-timing``):

.. list-table::
   :header-rows: 1

   * - path
     - SS before
     - SS after
     - FF before
     - FF after
   * - setup from inputs (``db_data[32]``)
     - 68.8
     - 82.9
     - 333.4
     - 345.8
   * - setup to outputs (``desc_valid``)
     - 150.4
     - 148.3
     - 405.1
     - 399.8
   * - hold from inputs
     - 49.8
     - 39.3
     - 25.4
     - 15.2
   * - hold to outputs
     - 146.3
     - 160.5
     - 60.3
     - 72.7

The late reference had been kind to hold from the inputs by about 10 ps and to setup to the outputs by 2 to 5 ps.
The worst setup path to the outputs starts at the core reset synchronizer, and we did not trace why it moves by less
than the reference. Flat port paths now equal the views' in every class of
``classes.txt`` (setup +82.9 and +345.8 ps, hold +39.3 and +14.9 ps), where they had differed by up to 14.1 ps. No
other class changed, and the worst slack of flat timing is the same (setup +57.2 ps at SS, hold +11.3 ps at FF). The
standalone timer's ``make flat-timing`` on the new SDC read setup +57.8 ps and hold +11.3 ps, port setup from the
inputs +83.2 and +345.9 ps, and still differs from the router's timer on some port paths (setup to ``desc_valid``
+182.5 against +148.3 ps at SS), which we did not trace. ``make flat-timing-negative`` still fails on its bad input.

Read-back runs
~~~~~~~~~~~~~~

``make THREADS=4 handoff`` gathered the folder again at commit f8e2e4c (62 files, with four SDC files), and
``make handoff-readback`` passed on it in 37 s:

.. code-block:: text

   PASS readback manifest: 62 files, commit f8e2e4c4f6687c9f47bdb79b5ab4f8e43f058a49
   PASS readback gds wateree: 308 cells, every reference resolved (no layout in the kit: fakeram_256x128, ...)
   PASS readback gds lane_engine: the cell in wateree.gds holds the 695970 instances and 473189 shapes of lane_engine.gds
   PASS readback pins vl_arbiter: 1230 LEF pins with 1897 shapes at the GDS pins of vl_arbiter.gds
   PASS readback pin order vl_arbiter: 1228 pins in the LEF's order (west 88, east 83, south 529, north 528)
   PASS readback flat func slow: 29 lines equal to the folder's, 8 of port paths and 18 of classes
   PASS readback flat func fast: 29 lines equal to the folder's, 8 of port paths and 18 of classes

The same target passed from a fresh clone of that commit with no build folder, on a copy of the folder. On the
release 1.1 folder as it was gathered, it fails on 305, 185 and 169 dated records, on the library name ``LIB`` and
on the missing SDC of SS. ``make handoff-readback-negative`` moves ``cand_data[0]`` of the lane engine's LEF one M5
track east in a linked copy, and the read-back failed as it must:

.. code-block:: text

   FAIL readback manifest: 62 files, commit f8e2e4c...; lef/lane_engine.lef differs from its entry
   FAIL readback pins lane_engine: 3 mismatches, cand_data[0] M5 (193.5 0 193.524 0.4) not a GDS pin; ...
   FAIL readback pin order lane_engine: 2 mismatches, cand_data[0] at (193.416, 0.200) in the table, no LEF shape there; ...

Two things the read-back met are worth knowing. The stream names each pin shape by its net, so the two scan outputs
of each partition (net ``scan_out_0_net`` on port ``scan_out[0]``) are named by their labels instead, which carry
the port name. The partitions' layout reaches 23 nm (lane engine) and 33 nm (arbiter) past their LEF outline, where
rails and edge wires end, and the read-back prints this as a note.

Not checked
-----------

* The folder's Liberty views are not read back. The read-back times the partitions flat, and the views are compared
  with flat timing only in ``classes.txt`` at gather time.
* The top's LEF and GDS carried supply pins on M1, M2, M6 and M8 only. Since release 1.2 the M9 straps that the bumps
  land on are supply pins too (run record Release 1.2).
* The read-back times ``func`` only. The manifest names the commit of the checkout that gathered it, not the older
  commit of the databases.
* The two-build comparison rebuilt the GDS steps from one set of DEFs. Since release 1.2 two whole builds from the
  sources, the recorded run's and the release run's from a clean clone, gave the same bytes for all three GDS and the
  same top DEF (run record Release 1.2).
  Release 1.3 repeated that: the recorded build and the release run's gave the same GDS for all three levels and the
  same top DEF (run record Release 1.3).

Release 1.3
-----------

The release run of commit c727b14 gathered the folder again (62 files, 194 s) and read it back from the folder alone
in 94 s: 24 PASS, 0 FAIL, flat timing in ``func`` equal to the folder's at both corners (run record Release 1.3). The
views now hold the clock gates: 699 in each lane engine, 508 in the arbiter and 238 in the top.

Both modes and the views
------------------------

The read-back timed ``func`` only and left the folder's Liberty views unread (section Not checked above). It now reads the
folder in both modes and times the top with the partitions' views from the folder too:

* Flat timing of ``func`` and ``shift`` at the slow and fast corners, each session's slack, port path and class lines
  compared with the folder's ``flat_MODE_CORNER.txt`` and ``flat.txt``.
* The top's netlist and SPEF with ``lib/lane_engine_CORNER.lib`` and ``lib/vl_arbiter_CORNER.lib`` and the folder's
  SDC, both modes at SS and FF (``scripts/views_timing.tcl``), each session's class lines compared with the folder's
  ``views.txt``, which the gather wrote from the top's final database.
* The worst slack of each class on the views beside flat timing, with the largest difference of each class over both
  modes, both checks and both corners (``scripts/class_table.py --largest``). A class with paths on one side only
  fails, except the paths inside a partition, which the views do not hold.
* In ``shift``, where ``scan_en`` ends on the views and where it ends in flat timing.

We read a copy of the release 1.3 run's folder (commit c727b14, run record Release 1.3), taken with that run's own
flat timing logs into this working tree's build folder. ``make THREADS=4 handoff-readback HANDOFF_DIR=build/handoff``
passed at 05:33 in 2 minutes 39 seconds, one session at a time: 31 PASS and 0 FAIL, against 24 PASS and 94 s in the
release run. Most of it goes to the four flat sessions; a views session took 4 to 5 s when run alone.

.. code-block:: text

   PASS readback flat shift slow: 30 lines equal to the folder's, 8 of port paths and 18 of classes
   PASS readback flat shift fast: 30 lines equal to the folder's, 8 of port paths and 18 of classes
   PASS readback views func SS: 18 class lines equal to the folder's
   PASS readback views shift FF: 18 class lines equal to the folder's
   note: readback scan_en shift slow: on the views 5 ends at the 5 partition pins (worst 4833.6 ps), 0 inside the
         partitions; flat 25325 ends, worst 3610.3 ps
   PASS readback views against flat: every class that the views hold has paths on both sides

Worst slack in ps, read back from the folder, beside the release run's ``make flat-timing`` in the standalone timer
(its logs, copied with the folder):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - flat setup / hold
     - views setup / hold
     - ``make flat-timing`` setup / hold
   * - ``func`` SS
     - +56.2 / +23.3
     - +106.8 / +35.7
     - +56.2 / +23.2
   * - ``func`` FF
     - +364.8 / +9.3
     - +364.8 / +14.9
     - +367.0 / +9.3
   * - ``shift`` SS
     - +836.2 / +23.3
     - +836.2 / +35.7
     - +836.2 / +23.2
   * - ``shift`` FF
     - +1,009.3 / +9.3
     - +1,009.3 / +14.9
     - +1,009.2 / +9.3

The views read more slack where the worst flat path lies inside a partition (setup at SS, hold at both corners),
which the views leave to the partitions' own runs. Every class, over both modes, both checks and both corners:

.. list-table::
   :header-rows: 1

   * - class
     - rows
     - largest flat - views
     - views optimistic by at most
   * - engine to arbiter
     - 8
     - +1.4 ps (``func`` setup SS)
     - never
   * - arbiter to engine
     - 8
     - +1.2 ps (``func`` setup SS)
     - 0.2 ps (``func`` hold)
   * - top to partition
     - 8
     - +0.5 ps (``func`` hold SS)
     - never
   * - partition to top
     - 8
     - +2.0 ps (``func`` setup SS)
     - 0.2 ps (``func`` hold SS)
   * - port paths, inside the top
     - 8 each
     - 0.0 ps
     - never
   * - APB crossing (setup only)
     - 4
     - 0.0 ps
     - never
   * - inside a partition
     - 0
     - not held by the views
     -
   * - partition to partition
     - 0
     - no path on either side
     -

Every largest difference is in ``func``; in ``shift`` none exceeds 1.4 ps. The figures equal those of the gather's
``classes.txt``, since both sides read back equal to the folder's.

Scan enable
~~~~~~~~~~~

The views cannot time ``scan_en`` into the partitions. Every view is written under the functional constraints, where
``scan_en`` is a constant, so its ``scan_en`` pin has no arc or check; we found none in any of the nine Liberty files
of the folder, the top's own included. On the views the enable ends at the five partition pins, where the ``shift``
constraints bound it by one shift period (+4,833.6 ps at SS, +5,423.1 ps at FF), and no path goes on. Flat timing
reaches 25,325 ends inside the partitions (4 x 5,172 and 4,637), at +3,610.3 ps at SS and +4,805.8 ps at FF. The
release run's ``make flat-timing`` listed the worst of them at +3,609.8 ps (``u_le2/lr_context[31]``). The flat
timing script of this change, run in the standalone timer on the folder's files in ``shift`` at SS (462 s on 2
threads), printed ``25325 ends, worst 3609.8 ps``. The partitions' own runs time their trees from their ports, so
what the views leave out is covered by those runs and by flat timing, and the README keeps the item open with this
reason. The block's own view has the same gap for chip integration
(integration notes, section Timing views).

Negative
~~~~~~~~

``make handoff-readback-negative`` now changes two files of a linked copy: the lane engine's LEF as before, and the
arbiter's SS Liberty, replaced by its FF one. In 3 minutes 10 seconds at 05:36, the manifest, the pins and the pin
order failed on the LEF, the manifest and both views sessions at SS on the Liberty, and the four flat sessions and
both views sessions at FF still agreed:

.. code-block:: text

   FAIL readback manifest: 62 files, commit c727b14...; lef/lane_engine.lef differs from its entry,
        lib/vl_arbiter_ss.lib differs from its entry
   FAIL readback views func SS: classes differ from the folder's (< folder, > read back):
   < class views func SS setup arbiter to engine: 514.7 ps over 32 paths, u_va/le0_grant_valid -> u_le0/grant_valid
   > class views func SS setup arbiter to engine: 747.4 ps over 32 paths, u_va/le0_grant_valid -> u_le0/grant_valid
   PASS readback views func FF: 18 class lines equal to the folder's
   FAIL readback views shift SS: classes differ from the folder's (< folder, > read back):
   PASS handoff_readback negative: the bad case fails as expected

Left unchecked
~~~~~~~~~~~~~~

* The TT views and the block's own views (``lib/wateree_*.lib``) are still not timed by the read-back.
* The class figures rest on the router's timer. The standalone timer's ``make flat-timing`` prints no classes, so it
  is compared here by its slack lines only, read from the release run's logs, and differs by up to 2.2 ps (setup at
  FF).
* The folder was gathered by the release run, whose flat timing did not yet print the line of ``scan_en`` ends, so
  that line is read back from the new sessions alone and is not compared with the folder.
* Hold of ``scan_en`` between the two clocks is not checked, as for every crossing of the block.
