Release 1.2
===========

Release 1.2 is commit fd6afa9. We cloned it into an empty folder beside the locked limits, with an empty
build folder, and ran ``make signoff SIGNOFF_FLAGS=--release`` once, from 20:02:05 to 21:27:43 (5,138 s), on this machine's 15
cores. The build, the whole runs and the project checks all came from that one command.

Changes since release 1.1
-------------------------

Release 1.1 is commit f5096ec (record Release 1.1).

* Ports. No port was added or removed at any level, and every signal pin of every level is where release 1.1
  put it: the partitions' pins come from their unchanged floorplans, and the top's from a list of release
  1.1's places (``scripts/pin_places.py``), since the pin placer had moved 173 of 257 with the new lane
  engine views.
* Lane engine RTL. An extension is one packet, charged as a new visit, so a QP queued in the engine whose
  context is not yet fetched waits for at most that packet under any traffic and bank pauses (record
  Extension bound). The testbench's DRR bound is exactly one visit and one extension packet.
* Constraints. ``scan_en`` is held at 0 in ``func`` only and left free in ``shift`` at the 4.0 ns budget at
  every level. At the top it also has the budget against ``apb_pclk``, and its paths into the other clock's
  flops are bounded by one shift period (record Scan enable timed in shift). The reset crossing is listed
  for ``shift`` too.
* Layout. The repairs run in ``func`` with a shift pass after each repair stage; ``scan_mode`` has one buffer
  at its gates; reroute rounds that repeat themselves route beside blockages. The partitions were rebuilt
  inside their released floorplans and the top laid out again on their views. The top's LEF and GDS mark the
  M9 straps as supply pins.
* Hand-off. Every GDS is written without time stamps, flat timing takes the top's own port reference and
  its per-corner SDC, and ``make handoff-readback`` reads the folder back alone.
* Checks. ``make signoff`` also runs ``make prove-enqueue-parity``, gathers the hand-off and reads it back.

Verdicts
--------

.. code-block:: text

   lane_engine: SIGNOFF PASS lane_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (2613 s)
   vl_arbiter: SIGNOFF PASS vl_arbiter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (2099 s)
   wateree layout: built (257 s)
   wateree: SIGNOFF PASS wateree: 30 passed; not applicable: frozen, antenna, rebuilt, faults (2235 s)
   check-loops: failed (63 s), open in signoff/pending as loops
   check-ecc: passed (7 s)
   prove-engine-reset: passed (245 s)
   prove-enqueue-parity: passed (130 s)
   check-slvt: passed (12 s)
   check-scan: passed (768 s)
   check-xprop: passed (11 s)
   report-skew: passed (292 s)
   flat-timing: passed (577 s)
   handoff: passed (233 s)
   handoff-readback: passed (148 s)
   signoff: failed in 4848 s
   make signoff exit 2 after 5,138 s at 21:27:43

* Lock, goals and record passed at every level. The record checks compared 20, 20 and 21 figures with the
  committed runs/signoff.csv, which the recorded runs wrote: the partitions' at 17:00 on commit bde6e37 and the
  top's at 19:19 on commit c81f55a, which have the same design, constraints and flow as fd6afa9 for those levels.
* ``make check-loops`` fails on the same two runs as at release 1.1, with the figures of the one-packet
  extension (record Extension bound); the row ``loops`` of signoff/pending carries them.
* The bench's twelve runs took 59, 57 and 59 s, over the 40 s that the command notes as slowing gate-level
  simulation and mutants (32.6 s at release 1.1). The partitions' runs shared the machine with the top's
  layout and checks, as at release 1.1; the bench was not timed alone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane engine
     - VL arbiter
     - top
   * - setup slack, SS, func
     - +66.3 ps (+67.1 at 1.1)
     - +54.6 ps (+65.6)
     - +89.4 ps (+82.6)
   * - hold slack, FF, func
     - +12.4 ps (+11.8)
     - +7.9 ps (+10.0)
     - +13.8 ps (+13.1)
   * - flat timing, func SS setup / FF hold
     -
     -
     - +44.7 / +11.3 ps (+57.8 / +11.3)
   * - power at the workload, TT
     - 37.00 mW
     - 12.83 mW
     - 176.23 mW
   * - static drop, worst rail
     - 0.41%
     - 0.78%
     - 1.52%
   * - coverage, lines / branches
     - 99.6% / 99.5%
     - 100% / 100%
     - 100% / 99.8%
   * - mutants, all / control
     - 30 of 30 / 19 of 20 (new draw)
     - 29 of 30 / 20 of 20
     - 27 of 30 / 20 of 20

The slack, power, coverage, mutant and drop figures are those of the recorded runs, which the release run's record
check matched for every recorded figure. The survivors are lane engine 104 (the enqueue parity check, proved
unreachable by ``make prove-enqueue-parity``), arbiter 22 (``make prove-engine-reset``) and top 7, 13 and 21
(``make check-ecc``).

Layout against release 1.1
--------------------------

``make compare-release RELEASE_BUILD=...`` on this build against a build of release 1.1 from its commit:

.. code-block:: text

   lane_engine: outline same; pins: 355 after, 0 changed; supply pins same; macros: 6 fixed, 0 changed; grid same
     cells: 33019 before, 32002 after, 3207 added, 4224 removed, 28794 of 28795 kept moved, 22855 resized
   vl_arbiter: outline same; pins: 1228 after, 0 changed; supply pins same; macros: 1 fixed, 0 changed; grid same
     cells: 25352 before, 25649 after, 1970 added, 1673 removed, 23626 of 23679 kept moved, 2908 resized
   wateree: outline same; pins: 258 after, 0 changed; supply pins: changed: VDD VSS; macros: 7 fixed, 0 changed
     grid: changed (49451 and 49451 lines)
     cells: 15267 before, 15837 after, 2868 added, 2298 removed, 12959 of 12969 kept moved, 5199 resized

(The tool prints one item a line; the lines above are joined.) In the top only the supply pins and grid changed
besides the cells: the M9 straps became supply pins, and 96 M9 straps run 89 nm further at each end. Every top
cell moved, since the top was placed again on the new partition views.

Hand-off
--------

The hand-off was gathered from this build (62 files, manifest naming fd6afa9) and ``make handoff-readback`` passed
on it with 24 PASS lines and no FAIL: every GDS without dated records, all partition references resolved, every LEF
pin at a GDS pin of its name (the top's 260 pins with 2,116 shapes, the M9 supply straps among them), the pin orders,
and flat timing of ``func`` at SS and FF equal to the folder's own figures. Its negative failed on the manifest, the
pin and the pin order on the recorded build's folder. The GDS of all three levels and the top's DEF are byte for
byte the same as those of the recorded build, a second whole build of the same design, flow and constraints
(manifest checksums ``5ff6c57ec1e5059b``, ``abf881acb49aa428`` and ``cfb53d7ddf972fe0``).

What was not run
----------------

* The bench was not timed alone on an idle machine.
* The read-back times ``func`` only and does not read the folder's Liberty views.
* The commits after fd6afa9 change only documents and records.
