Metal-only ECO rehearsal
========================

We rehearsed the metal-only ECO stage (``make LEVEL-eco-metal``) on the lane engine and on
the top, each with a small change that needs a new register and a few gates. Both runs started
from the final databases of the recorded build of release 1.4 (record Spare cells at release
1.4; 18 clusters in the lane engine, 10 in the top's own area), and ran on commit 2f115dd, the
release commit, beside its release run. The VL arbiter's target was not run.

The changes
-----------

The changed RTL files stand in ``tests/eco/``; ``rtl/`` is untouched.

.. list-table::
   :header-rows: 1

   * - level
     - file
     - change
   * - lane engine
     - ``tests/eco/lane_engine/lane_engine.sv``
     - a single and a double context error asked in one cycle (``inject_q[0]`` and
       ``inject_q[1]``) set the new register ``inject_clash`` for a cycle, which is OR-ed into
       ``err_ctx_fatal`` behind its pulse register
   * - top
     - ``tests/eco/wateree/top_regs.sv``
     - the new register ``u_regs.ctx_fatal_held`` holds engine 0's ``err_ctx_fatal`` until
       reset and is OR-ed into ``ptr_fatal_q[0]``, the status register's pointer fatal bit
       of engine 0

Patches
-------

Each change was synthesized as usual (for ``files.synth``) and again in the spare kinds alone.
The patch step compared 5,323 points of the lane engine and 4,683 of the top (register next
states, output ports, macro and partition input pins) with the released synthesis by simulating
4,096 random patterns of the leaves, and found one changed point and one new register at each
level.

.. list-table::
   :header-rows: 1

   * - level
     - changed point
     - patch
     - on spares
     - taken from the layout
   * - lane engine
     - output ``err_ctx_fatal``
     - 6 gates, 1 flip-flop
     - cluster 00: BUFx2, NAND2x1, 2 NOR2x1, INVx1, and the scan flop for the patch's DFFHQNx1
     - the reset's complement, from the reset tree, in place of one INVx1
   * - top
     - ``u_regs.ptr_fatal_q[0]`` (D)
     - 5 gates, 1 flip-flop
     - cluster 05: AOI21x1, OAI21x1, INVx1, NAND2x1, and the scan flop for the patch's DFFHQNx1
     - the core reset's complement, in place of one INVx1

The lane engine's output now leaves through spare cluster 00's buffer, and the inverter that
drove it before is left without a load. The spares lie at most 3.3 um (lane engine) and 11.2 um
(top, the new flop) outside the box of their connections, inside the stated reach of 40 um
(``ECO_REACH``). The patch's flops are plain flops, and the stage puts each on a spare scan flop
whose scan input and scan enable stay on the cluster tie, so the new registers are not scanned.

Sign-off
--------

``make LEVEL-eco-metal-signoff`` runs ``signoff run build/LEVEL/eco_metal/signoff.toml --only
frozen,logic,layout,decks,timing -j 4``. The configuration is written by
``scripts/eco_signoff.py`` from the level's own, with the ECO's files, a design file whose RTL
list holds the changed file, and a ``[frozen]`` table on the released DEF with ``keep =
["base_layers", "pins", "pin_order", "outline"]``.

.. code-block:: text

   lane engine   PASS  frozen       4 of 4 items passed, 125 s
                 PASS  equiv        6 of 6 items passed, 818 s
                 PASS  slack        36 of 36 items passed, 1134 s
                 PASS  rtl          7 of 7 items passed, 1293 s
                 PASS  drc          3 of 3 items passed, 1994 s
                 SIGNOFF PARTIAL lane_engine-eco_metal (not signed off): 22 passed; not applicable: antenna; ...
   top           PASS  frozen       4 of 4 items passed, 178 s
                 PASS  equiv        6 of 6 items passed, 211 s
                 PASS  slack        42 of 42 items passed, 662 s
                 PASS  rtl          6 of 6 items passed, 766 s
                 PASS  drc          3 of 3 items passed, 3432 s
                 SIGNOFF PARTIAL wateree-eco_metal (not signed off): 22 passed; not applicable: antenna; ...

No check failed. PARTIAL only says that ``--only`` left the function and project groups out. The
function group is left out because the rehearsal changes the function on purpose and the locked
testbench does not know the new behaviour.

.. list-table::
   :header-rows: 1

   * - figure
     - lane engine
     - top
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets routed again (sign-off's ``nets_rerouted``)
     - 12
     - 11
   * - nets whose pins changed (the stage's count)
     - 11
     - 11
   * - setup, func SS, before / after (ps)
     - +65.8 / +65.8
     - +113.2 / +113.3
   * - hold, func FF, before / after (ps)
     - +11.0 / +11.0
     - +11.6 / +11.5
   * - timed endpoints, before / after
     - 26,164 / 26,166
     - 18,537 / 18,539

The "before" figures are the recorded whole runs of the same databases (``runs/signoff.csv``), the
"after" figures the ECO's own run. The patch paths are not the worst at either level. The lane
engine's twelfth net is one that the router moved to make way for a patch net, so the router
held every other wire of the lane engine but one, and every other wire of the top. The stage's
own extracted timing in its layout session read a slow setup of +7.6 ps in the lane engine both
before and after the patch, against sign-off's +65.8 ps; that session does not read the level's
constraints as sign-off does, and we did not find which path it reports.

Layers
------

``scripts/eco_layers.py`` compares the signal wiring of the released and the ECO DEF layer by
layer (``build/LEVEL/eco_metal/layers.txt``). Vias count with the layer that their path starts
on. The special nets (supply grid) did not change at either level.

.. list-table::
   :header-rows: 1

   * - layer
     - lane engine, nets changed
     - top, nets changed
   * - M1
     - 11
     - 11
   * - M2
     - 12
     - 11
   * - M3
     - 12
     - 9
   * - M4
     - 8
     - 9
   * - M5
     - 4
     - 6
   * - M6
     - 3
     - 5
   * - M7
     - (not routed)
     - 3

Only metal and via layers changed; the base layers are those of the release, as the frozen check
says.

Bad cases
---------

``make LEVEL-eco-metal-negative`` passed at both levels on the recorded build (lane engine 08:46,
top 08:58): every one of its four bad cases failed as it must.

- The patch step given the released netlist as the netlist in spare kinds: ``FAIL eco patch:
  err_ctx_fatal differs between the two netlists of the changed RTL`` (top:
  ``u_regs.ptr_fatal_q[0]``).
- The mapping with a reach of -1 um: ``eco_metal: FAIL no free DFFHQNx1_ASAP7_75t_R within -1 um
  of the connections of patch cell inject_clash`` (top: ``u_regs.ctx_fatal_held``).
- A copy of the ECO DEF with ``spare_c00_tielo0`` moved by one site, ``--only frozen``:
  ``fail base_layers: 2 changes: spare_c00_tielo0 (TIELOx1_ASAP7_75t_R gone from 16.794 7.56
  R0), spare_c00_tielo0 (TIELOx1_ASAP7_75t_R new at 16.848 7.56 R0)`` (the top's alike).
- A layout from the patch with one gate's kind swapped (lane engine NAND2x1 to NOR2x1, top
  AOI21x1 to OAI21x1), ``--only rtl``: lane engine ``fail outputs: 1 of 263 outputs differ
  from the RTL: err_ctx_fatal``; top ``fail registers: 2 of 2845 registers' next states differ
  from the RTL: u_regs.core_rdata[4], u_regs.ptr_fatal_q``.

Found on the way
----------------

- The first base for development, with spares added by hand to a release 1.3 database, had a
  spare flop on a gated clock leaf. The stage now uses a spare flop only where its clock reaches
  the clock port through buffers alone, and says which spares it passes over.
- On that base the patch took the reset from the lane engine's port buffer, and the new flop
  missed hold by 21.7 ps at FF. Leaves are now taken from the nearest copy of the signal through
  buffers and inverters, and a patch inverter of a leaf whose complement the layout has takes
  that complement; the reset then arrives through its own tree and hold is met.
- The flow keeps the spares' tie nets dont_touch in the database, and the first run on the
  spare databases stopped with ODB-0372 at the first disconnected pin. The stage lifts
  dont_touch on the nets and spares it edits and sets it again after routing.
- At the top, the first reach measured the distance to the mean of a cell's connections, and an
  inverter between an engine pin and its cluster failed at 43.8 um from it. The reach now bounds
  how far a spare lies outside the box of the connections.
- Synthesis in the spare kinds alone failed on the top's reset synchronizers (MAP-004, no flop
  with a clear); such registers are now left usable there, since the patch only reads them.

Timings
-------

.. list-table::
   :header-rows: 1

   * - run
     - lane engine
     - top
   * - ``make LEVEL-eco-metal`` from an empty ``eco_metal`` folder (both syntheses, patch, layout, GDS, parasitics)
     - 68 s
     - about 65 s
   * - ``make LEVEL-eco-metal-signoff``
     - about 2,000 s
     - about 3,440 s
   * - ``make LEVEL-eco-metal-negative``
     - about 560 s
     - about 300 s

Both sign-off runs shared the machine with the release run, and the top's drc took 3,432 s of
its time. A real fix would go from a failing test to a signed-off metal-only GDS in about two
hours: the RTL change and a test for it, the stage (a minute or two), the ``--only`` run (half an
hour for a partition, an hour for the top on a shared machine), the function group with the
changed testbench, and for a partition its views again with the top's checks, flat timing and
hand-off on them.

Not checked
-----------

- The function group (bench, gate simulation, coverage, mutants) was not run: the rehearsal
  changes the function on purpose, and the testbench does not know the new behaviour.
- The spare flops sit on no scan chain and the stage does not stitch the one it uses, so the
  new registers are not scanned, and the project's scan flush was not run on the ECO databases.
- The lane engine's ``err_ctx_fatal`` is no longer driven straight from a register, against the
  rule that every partition port is registered; the port budget held. Flat timing across the
  levels, the hand-off views and the partition LEF of the ECO were not made.
- The stage repairs no timing. A hold or setup miss on a patch path is left to the sign-off run.
- The patch step compares functions by random patterns. A change that shows only on rare leaf
  values (a wide equality, say) would read as unchanged and be left out of the patch; the
  sign-off's equivalence and RTL checks, not the patch step, would find that.
- The whole ``make signoff`` does not include these targets.
