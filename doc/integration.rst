Wateree-VLS integration notes
=============================

Wateree-VLS is the QP-to-VL transmit scheduler of one port of the host channel adapter, so the chip holds two copies,
one for each 400 Gb/s port. Each copy is a hard block in ASAP7 for 850 MHz, 416.88 x 200.88 um, with signals up to M7
and its supply on M8 and M9. Its ports, formats, registers and resets are given in the Wateree-VLS interface, and its
design in the Wateree-VLS specification. These notes give what the chip needs to place, connect and time the block.

Hand-off folder
---------------

``make handoff`` writes the views of every level and gathers them, with the figures below, into ``build/handoff``.
Its ``MANIFEST.txt`` lists every file with its size and checksum and the commit it was built from.
``make handoff-readback HANDOFF_DIR=...`` reads a folder back alone, from a fresh temporary folder with only the
kit beside it, and fails on any mismatch with the manifest, between the LEF and GDS pins or the pin orders, or between
its own timing and the folder's figures. It times both modes at SS and FF flat and with the partitions' Liberty views,
and sets the views' path classes beside flat timing's (run record Hand-off folder, sections Read-back from the folder
and Both modes and the views).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - folder
     - contents
   * - ``gds``
     - the whole block (``wateree.gds``), in which the four lane engines and the arbiter are references to the cells of
       their own GDS, also given (``lane_engine.gds``, ``vl_arbiter.gds``); ``hierarchy.txt`` is the check of this.
       Every file is written without time stamps, so the same databases always give the same bytes
   * - ``lef``
     - the block's abstract, with outline, pins and the occupied layers (M1 to M7) as obstructions and its supply
       pins on M1, M2, M6 and M8, and each partition's
   * - ``lib``
     - timing models of every level at the kit's SS (0.63 V, 100 C), TT and FF corners, written without the ports'
       driving cell
   * - ``netlist``, ``spef``
     - routed Verilog of every level, the top's with the partitions as instances, and one SPEF of each level
       (``wateree.spef``, ``lane_engine.spef``, ``vl_arbiter.spef``). The kit has one set of extraction rules, so the
       SS, TT and FF views all use this one extraction, and flat timing reads it at every corner.
   * - ``sdc``
     - the block's constraints of ``func`` and ``shift`` at SS and at FF (``wateree_func_ss.sdc`` and so on), as its
       own timing wrote them. The files of a mode differ only in the register that the port budgets count from,
       which the block picks among its own registers at each corner. Each ends with the 10% derate of every SRAM
       type that the session has loaded, so a flat session derates the partitions' SRAMs as well. Flat timing reads
       them too.
   * - ``budgets``
     - port budgets of the lane engine (one set for all four positions) and the arbiter, as SDC of both modes and as a
       table with their derivation and each partition's clock insertion
   * - ``pins``
     - every port of every level with its edge, layer, position and order along the edge, and the partition pins
       that face each other at the top, side by side
   * - ``timing``
     - flat timing of all levels with extracted parasitics, both modes at the slow and fast corners, with the worst
       path of each class, and the same classes read on the views (``classes.txt``)

The chip places and routes the block from ``lef/wateree.lef``, times it with ``lib/wateree_*.lib`` and merges
``gds/wateree.gds``. The partitions' files are given so that the block can be timed flat.

Outline and pins
----------------

The block is a rectangle with the long side east-west. Every signal pin is on its edge, in these groups (the order
inside each group is in ``pins/wateree_pins.csv``):

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - edge
     - ports
     - layer
     - span
     - faces
   * - west
     - ``db_*`` (66)
     - M6
     - y 98.45 to 112.14 um
     - host queue manager
   * - east
     - ``desc_*`` (66), then ``cr_*`` (17) to the north
     - M6
     - y 93.46 to 107.54 um
     - packet builder, link layer
   * - south
     - ``scan_*`` (24), ``rst_n``, ``apb_*`` with ``apb_pclk`` and ``apb_presetn`` (83)
     - M5
     - x 0.79 to 21.05 um
     - test controller, reset controller, configuration bus
   * - south
     - ``clk``
     - M5
     - x 218.18 um
     - clock generator

The top's ports are timed against budgets that leave the outside its share of the cycle. Each is driven by
``BUFx2_ASAP7_75t_R`` and loaded with 4 fF, and the chip's wiring must stay within these figures.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - clock
     - outside share in ``func``
   * - ``db_*``
     - ``clk``
     - 530 ps in and out
   * - ``desc_*``
     - ``clk``
     - 470 ps in and out
   * - ``cr_*``
     - ``clk``
     - 590 ps in
   * - ``apb_*``
     - ``apb_pclk``
     - 4.0 ns in and out
   * - ``scan_in``
     - ``clk``
     - 588 ps in (timed in ``shift`` at 4.0 ns)

In ``shift`` every port has 4.0 ns in and out at 100 MHz. ``scan_en`` is held at 0 in ``func`` and left free in
``shift``, where it has 4.0 ns against both clocks, so the ``shift`` constraints time its tree to every scan enable pin.

Clocks
------

``clk`` runs at 850 MHz in ``func`` and 100 MHz in ``shift``, and ``apb_pclk`` at 100 MHz, asynchronous to ``clk``.
The block balances its own tree, so the chip delivers ``clk`` to the one pin at the south edge, between the south
lane engines. The block's port budgets count from the mean clock arrival at its registers, so the chip's flops that
talk to the block must be clocked at that arrival, not at the pin. The insertion from the pin, as the top's views
give it at an ideal clock edge:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, pin to registers
     - ``apb_pclk``, pin to registers
   * - SS
     - 350.2 to 434.6 ps
     - 105.6 to 112.8 ps
   * - TT
     - 246.4 to 305.1 ps
     - 76.9 to 82.4 ps
   * - FF
     - 186.0 to 233.0 ps
     - 60.4 to 65.1 ps

On the final layout the top's own registers are clocked at 400.1 to 422.2 ps at SS (mean 409.5 ps) and 211.6 to
221.7 ps at FF, and the partitions' registers, taken at their clock pin's arrival plus their view's largest insertion,
at 403.4 to 410.2 ps and 218.1 to 230.8 ps (``make wateree-timing`` in the hand-off run, run record Hand-off folder).
The whole sign-off run of the top (11:46, commit 06b2319) reads 384 ps of latency and 22.5 ps of skew.

Resets
------

Both resets are asserted asynchronously at the pins and released through a two-stage synchronizer in their own
domain, so the chip may drive them from any clean level source.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - reset
     - minimum length
     - note
   * - ``rst_n``
     - 8 cycles of ``clk`` and 4 of ``apb_pclk``
     - asserted together with the link's flow-control initialization, because the block restarts FCTBS of every data
       VL at 0; a core reset while the link stays up needs a link retrain
   * - ``apb_presetn``
     - 4 cycles of ``apb_pclk`` and 4 of ``clk``
     - resets the APB slave and its half of the handshake only

While ``rst_n`` is 0, ``db_ready`` and ``desc_valid`` are 0 within gate delays of the pin, also at power-up.
After it rises the block sweeps its tables for 256 cycles, and both stay 0 until the sweep ends.
Credit updates on ``cr_*`` are taken from the first cycle after the reset, so the link layer may send its first
updates at once. Software should wait for ``STATUS`` bit 0 before it writes the attribute table.

Scan
----

The block has full scan in eleven chains, stitched through the partitions, with a lockup latch wherever a chain
enters or leaves a partition. The chain lengths are those of the routed databases at commit 35a1c89 (run record
Project checks on the routed databases).

.. list-table::
   :header-rows: 1
   :widths: 34 16 20 30

   * - chain
     - clock
     - lockup latches
     - ports
   * - ten core chains, 2,340 to 2,501 flops each, two through each partition
     - ``clk``
     - 2 a chain
     - ``scan_in[9:0]``, ``scan_out[9:0]``
   * - APB chain, 88 flops
     - ``apb_pclk``
     - none
     - ``scan_apb_in``, ``scan_apb_out``

The tester holds these ports in each mode:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - port
     - ``func``
     - test
   * - ``scan_mode``
     - 0
     - 1 for the whole test
   * - ``scan_en``
     - 0
     - 1 while shifting, 0 for capture
   * - ``rst_n``, ``apb_presetn``
     - as the system drives them
     - 1 during shift and capture, once the reset before the test has ended
   * - ``clk``, ``apb_pclk``
     - 850 and 100 MHz
     - both 100 MHz, still asynchronous to each other

The four reset synchronizer flops are outside the chains and follow the reset pins, which is why the resets are held.
``scan_out`` and ``scan_apb_out`` are gated by ``scan_mode``, so in ``func`` they stay constant and need no isolation.
Every partition chain ends in a lockup latch, so skew between the partitions and the top needs no further care.
``scan_en`` also opens every clock gate, so every chain shifts on every edge. The SRAMs' gates open too, and the macros
take random writes while shifting, as before release 1.3; the tables are swept at the next core reset.

Spare cells
-----------

From release 1.4 every level carries spare cells for metal-only fixes (specification, section Spare cells): 306 in each lane engine, 221 in the arbiter and 172 in the top's own area, named ``spare_cNN_KIND``.
They stand in the hand-off netlists and GDS as ordinary cells, with their inputs on a tie cell of their cluster and their outputs open.
The spare flops hang on ``clk`` (two of the top's on ``apb_pclk``) outside the scan chains.
The block's own databases keep the gates and ties with ``dont_touch``, which the hand-off netlists cannot carry, so chip-level tools must be told to keep every ``spare_c*`` instance: an optimization that removes cells without loads would take them away.

Power
-----

The block's supply is a mesh on M8 and M9 over the whole die. Its LEF and GDS mark the M8 and M9 straps as supply
pins, with the edge shapes on M1, M2 and M6 (M9 since release 1.2). The M9 straps are 2.0 um wide and run north-south, on an 8.64 um pitch for each net with VSS 4.32 um
east of VDD. The chip feeds them from 16 um bumps in a checkerboard of 21.6 um (43.2 um between bumps of one net),
each centred on an M9 strap of its own net, which is what the block's drop analysis assumed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - power at the workload's activity, TT
     - 76.56 mW: 57.58 mW in the four lane engines, 9.34 mW in the arbiter, 6.37 mW in the attribute SRAMs and
       3.27 mW in the top's own cells
   * - current per rail at that power
     - 109 mA into VDD and out of VSS at 0.70 V
   * - static drop in the top's mesh (share 2.0%)
     - VDD 0.45% (3.2 mV), VSS 0.77% (5.4 mV)
   * - static drop inside a lane engine (share 1.0%)
     - VDD 0.18%, VSS 0.16%
   * - static drop inside the arbiter (share 1.0%)
     - VDD 0.60%, VSS 0.57%

The figures come from the recorded whole sign-off runs of release 1.3, the partitions' on commit 7601165 and the
top's on commit ceb0e6e (run record Release 1.3 power). Every SRAM clock pin is behind a clock gate enabled by its
port's access, so the power follows the traffic: a workload that accesses the SRAMs more draws more. The current is that power over
the TT supply. The drop figures are estimates, because the top's analysis draws each partition's whole current at one
point of its pins and the SRAMs' power comes from their Liberty views. The chip's own drop down to the bumps comes on
top of the block's 3%.

Timing views
------------

Each view was written in a session of its own corner, from the functional constraints without the ports' driving
cell, so that the model does not count the driver into its arcs. ``scan_en`` is a constant in those constraints, so no
view, the block's own included, has an arc or a check on its ``scan_en`` pin. The chip cannot time the enable into the
block from ``lib/wateree_*.lib``, and must deliver it within the ``shift`` budget at the pin (4.0 ns of the 10 ns
period), from where the block's own ``shift`` timing covers it (run record Hand-off folder, section Both modes and the
views). Its hold tables are indexed by the input's
transition, so the chip must time the block with its real drivers. The arbiter's inputs need the budget's driver or
a slower edge: at an ideal edge their hold requirement lies up to 16.5 ps past the budget's 0 ps minimum (run record
Hand-off folder).

On every path across a partition edge the views agree with flat timing within 3 ps, and are never more than 0.2 ps
optimistic. The top's port paths read the same in both on the release 1.1 databases, since flat timing reads the SDC
that the block's own timing wrote, with the port budgets' reference register among the block's own (run record
Hand-off folder, section Read-back from the folder). Worst slack of the block in ``func``:

.. list-table::
   :header-rows: 1

   * - reading
     - setup at SS
     - hold at FF
   * - top's sign-off, partitions by their views (run of 00:26, commit 209ddab)
     - +45.4 ps
     - +11.6 ps
   * - flat timing, all levels with extracted parasitics and every SRAM type derated (same run)
     - +29.8 ps
     - +11.5 ps

The 27 SRAMs are the kit's abstract macros with a typical timing view only, derated by 10% at every corner. Every
figure on a path through an SRAM, the SRAMs' share of the power and the drop figures are therefore estimates.

Known limitations
-----------------

* A core reset with the link up needs a link retrain.
* The block cannot tell two messages of one QP apart, so the queue manager must keep one outstanding.
* With ready QPs of an active lane on only some of the engines, one lane gets less than 0.8 descriptor a cycle, and
  two lanes split across engine pairs less than 1.0.
* Two rules of the Wateree-VLS interface, section Scheduling, depart from strict DRR order, and the packet builder
  and the host must accept both. A QP whose visit ends before the next QP of its lane has been fetched is offered one
  further packet, so that QP can send one packet more in a round. A returned QP can be offered again ahead of a QP
  whose doorbell met the return in the engine.
* The SRAMs have a typical timing view only, so their timing is an estimate at every corner.
* ASAP7 has one set of extraction rules, so each level's parasitics are the same at every corner.
* The drop figures are estimates (see Power).

The block is not signed off. The specification's two loops are missed wherever the store of one engine cannot
keep up with its visits, and no bound is known for them. In the testbench the dequeue loop and the grant loop
reach 18 cycles after a grant, against 5 and 6, and 25 after a return (``make check-loops``, each loop counted to
its end). With every QP of an engine in one context bank, a grant in almost every cycle and returns and enqueues
in many, they reach 31 after a grant and 31 after a return at the lane engine's pins in runs of 20,000,000
cycles, and more in longer runs (33 and 32 in 100,000,000), so the packet builder and the arbiter must not rely on
a loop length in such traffic (``make check-loop-figures``, run record Repairs after release 1.4). A single lane
still gets its stated rate in the workload, whose loops stay at 5. The item stands in the pending list as
``loops``. Every level's own whole sign-off run passed (SIGNOFF PASS at every level on commit 209ddab).
