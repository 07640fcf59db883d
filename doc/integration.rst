Wateree-VLS integration notes
=============================

Wateree-VLS is the QP-to-VL transmit scheduler of one port of the host channel adapter, so the chip holds two copies.
Each copy is a hard block in ASAP7 for 850 MHz, 416.88 x 200.88 um, with its power on M8 and M9.
Its ports, formats, registers and resets are given in the Wateree-VLS interface, and its design in the Wateree-VLS specification.
These notes give what the chip needs to place, connect and time the block.

Views
-----

``make handoff`` builds the views of the top in ``build/wateree/views`` and those of each partition in ``build/lane_engine/views`` and ``build/vl_arbiter/views``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - the whole block, merged with the kit's cells, the macros and the partitions' own GDS
   * - LEF
     - abstract with outline, pins and the occupied layers (M1 to M7) as obstructions, and supply pins on M9
   * - Liberty
     - timing models at the kit's slow (SS, 0.63 V, 100 C), typical and fast corners, from the ``func`` constraints and without the ports' driving cell
   * - netlist
     - Verilog of the top, with the partitions as instances, and each partition's own
   * - SPEF
     - the top's parasitics, and each partition's at each corner
   * - SDC
     - ``wateree_func.sdc`` and ``wateree_shift.sdc``, as used for sign-off

The macros have a typical view only and are derated by 10% at every corner, so the block's Liberty figures that pass through them are estimates.
The kit has one set of extraction rules, so the top's parasitics are the same file under each corner's name.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - edge
     - ports
     - faces
   * - west, within the middle row (y from 73.44 to 127.44 um), M6
     - ``db_*``
     - host queue manager
   * - east, within the middle row, M6
     - ``desc_*``, ``cr_*``
     - packet builder, link layer
   * - south, under the west column (x up to 21.1 um)
     - ``apb_*`` (with ``apb_pclk`` and ``apb_presetn``), ``scan_*``, ``rst_n``
     - configuration bus, test controller, reset controller
   * - south, at x = 218.2 um (the centre of the gap between the south engines), M5
     - ``clk``
     - clock generator

Within each region the pin placer sets the order, so the hand-off LEF gives every pin's position.

Each ``clk`` port group is timed against budgets that give the outside its share of the cycle: 530 ps for ``db_*`` and 470 ps for ``desc_*``, both in and out, and 590 ps in for ``cr_*``.
``apb_*`` has 4.0 ns in and out, and in ``shift`` every port has 4.0 ns at 100 MHz.
The block's ports were timed with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load, and the chip's wiring to them must stay within those budgets.

Clocks and resets
-----------------

``clk`` runs at 850 MHz in ``func`` and 100 MHz in ``shift``, and ``apb_pclk`` at 100 MHz, asynchronous to ``clk``.
The block balances its own tree, so the chip delivers ``clk`` to the one pin at the south edge.

Both resets are asynchronous at the pins and synchronized inside, so the chip may drive them from any clean level source.
Each must be held for its minimum length, given in the Wateree-VLS interface, section Resets.

``rst_n`` must be asserted together with the flow-control initialization of the link, because the block restarts FCTBS of every data VL at 0.
A core reset while the link stays up leaves the block's credit state and the receiver's apart, so the link must be retrained after it.
After ``rst_n`` rises the block sweeps its tables for 256 cycles, and ``db_ready`` and ``desc_valid`` stay 0 until the sweep ends.
Credit updates on ``cr_*`` are taken from the first cycle after the reset, so the link layer may send its first updates at once.
Software should wait for ``STATUS`` bit 0 before it writes the attribute table.

Queue manager
-------------

The queue manager drives ``db_*`` under these rules of the Wateree-VLS interface, section Doorbell:

* The QP's attribute record is written before its first doorbell, or the doorbell is dropped and counted.
* One message of a QP is outstanding at a time, so the next doorbell of a QP waits for the descriptor with ``last`` = 1 of the one before.
* ``bytes`` is at most 8,388,607, a QP 0 doorbell at most 256, and ``header`` is the QP's header and CRC bytes per packet.

A doorbell that breaks a rule is dropped and counted, except a merged second message, which the block cannot detect and describes with the first.
``db_ready`` also falls while the doorbell at the head of the intake belongs to an engine whose queue places are full, so the queue manager must not assume a fixed rate.

Packet builder
--------------

The packet builder builds one packet for each descriptor, on the descriptor's VL, with ``length`` bytes of payload.
The ``blocks`` field is binding: the link's credits were charged with it, so the packet on the wire must come to exactly that many 64-byte blocks, headers and CRCs included.
The header bytes come from the doorbell, and the packet builder must build the same headers that the queue manager declared.
``sequence`` counts every descriptor since the core reset, so a gap shows a lost descriptor.

The link layer sends each FCCL update on ``cr_*``, which has no back-pressure.
VL15 packets take no credits.

Power
-----

The block's supply is a mesh on M8 and M9 over the whole die, with its pins on M9.
The M9 straps are 2.0 um wide and run north-south, on an 8.64 um pitch for each net with VSS 4.32 um east of VDD.
The chip feeds them from 16 um bumps in a checkerboard of 21.6 um (43.2 um between bumps of one net), each centred on an M9 strap of its own net, which is what the block's IR analysis assumed.
The analysis models each bump as source points every 3.6 um along the M9 strap under it, and holds the static drop to 3% of the supply in all, 2.0% in the top's mesh and 1.0% in each partition.
The chip's own drop down to the bumps comes on top of that.

The planning estimate of the block's power is 211 mW, from planning abstracts and the slow libraries at 10% input activity (run record Top power grid).
The sign-off power check gives 37.0 mW for one lane engine and 12.9 mW for the arbiter at the workload's activity (run record Partition sign-off runs).

At the workload's activity and the typical corner, the top's sign-off power check gives 176.1 mW for the whole block: 147.8 mW in the four lane engines, 12.9 mW in the arbiter, 10.8 mW in the attribute SRAMs and 4.5 mW in the top's own cells (whole sign-off run of the top at 11:46 on commit 06b2319).
The SRAM figures are those of their Liberty views, so the total is an estimate.

Scan
----

The block has full scan in eleven chains.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - chain
     - clock
     - ports
   * - ten core chains, 2,340 to 2,501 flops each
     - ``clk``
     - ``scan_in[9:0]``, ``scan_out[9:0]``
   * - APB chain, 88 flops
     - ``apb_pclk``
     - ``scan_apb_in``, ``scan_apb_out``

The test controller holds ``scan_mode`` at 1 for the whole test, and ``scan_en`` at 1 while shifting, at 100 MHz.
In ``func`` both are 0, and ``scan_out`` and ``scan_apb_out`` are gated by ``scan_mode``, so they stay constant and need no isolation at the chip.
The four reset synchronizer flops are outside the chains and follow the reset pins, so the tester holds ``rst_n`` and ``apb_presetn`` high during shift and capture, once the reset before the test has ended.
Every partition chain ends in a lockup latch, so skew between the partitions and the top needs no further care at the chip.

The chain lengths are those of the routed databases at commit 35a1c89 (run record Project checks on the routed databases).

Known limitations
-----------------

* A core reset with the link up needs a link retrain.
* The block cannot tell two messages of one QP apart, so the queue manager must keep one outstanding.
* With ready QPs of an active lane on only some of the engines, one lane gets less than 0.8 descriptor a cycle, and two lanes split across engine pairs less than 1.0.
* The SRAMs are the kit's abstract macros with a typical timing view only, so their timing is an estimate at every corner.
* The kit has one set of extraction rules, so the parasitics are the same at every corner.
* The static drop analysis draws each partition's current at one point of its pins, and the SRAMs' power comes from their Liberty views, so the drop figures are estimates.

Every level passed its last whole sign-off run (SIGNOFF PASS: the arbiter at 10:30 and the lane engine at 11:02 on commit 1769015, the top at 11:46 on commit 06b2319), and no sign-off item is pending.
