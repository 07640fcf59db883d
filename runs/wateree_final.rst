Top to GDS on the partitions' own views
=======================================

The top was taken from the routed stand-in layout through an ECO stage on the
routed database, fill, the final database and netlist, extraction, the GDS merge
and the hand-off views (``make wateree-views``), first on the stand-in
abstracts and then on the lane engine's and the arbiter's own views, which the
make rules pick up as soon as they exist. The figures below come from commit
52fd9a0's flow on the partition views of commit fa0959c.

Stages and views
----------------

.. list-table::
   :header-rows: 1

   * - target
     - writes
   * - ``wateree-eco``
     - ``5_eco.odb``: setup and hold repair at SS and FF on extracted parasitics, port buffers, touched nets rerouted
   * - ``wateree-fill``
     - ``5_fill.odb``: fill cells of all three threshold flavours
   * - ``wateree-final``
     - ``final/wateree.{odb,def,v,spef}`` and ``final/wateree.gds``
   * - ``wateree-timing``
     - ``reports/timing.txt``: func and shift at SS and FF, one session each
   * - ``wateree-views``
     - ``views/``: GDS, LEF, Liberty at SS, TT and FF (one session a corner, no port driving cell), netlist, SPEF, func and shift SDC
   * - ``wateree-flat-timing``
     - ``flat/summary.txt`` from ``scripts/flat_timing.tcl``
   * - ``handoff``
     - the views of all three levels

The kit has one set of extraction rules, so the three SPEF views of the top are
the same file.

Pin access on the partitions' abstracts
---------------------------------------

The partitions' abstracts obstruct M1 to M6 over the whole outline, their edge
pins included, and 0.023 um beyond it. Routed against them, the top's wires into
the candidate buses and the arbiter's side pins ran into the obstructions:

.. code-block:: text

   stage 4_route detailed: 7101 router violations
      1663 Short, 3056 Metal Spacing, 1734 Lef58EolKeepOut on M4 to M6 against u_le*, u_va

Openings over each pin alone did not help, since the top's wire then sits at
zero spacing from the obstruction. The top now routes against copies
(``flow/wateree/pin_access_lef.py``, ``build/wateree/partitions/``) whose M4 to
M6 obstructions within 1 um of the outline are the partition's own metal, read
from its GDS, and whose signal pins are extended over the metal that touches
them, which is the pin's own net. Further in, the obstructions are unchanged.

.. list-table::
   :header-rows: 1

   * - obstruction near the edge
     - router violations
   * - the partitions' abstracts as written
     - 1,115 (arbiter only), 7,101 (both)
   * - openings over each pin, half a pin width wider
     - 7,101
   * - partition metal grown by 48 nm on M4 and M5, M6 whole
     - 30 to 58
   * - partition metal grown by 48 to 100 nm on M4 to M6
     - 55 to 300
   * - partition metal as drawn on M4 to M6
     - 0

The router checks its spacing to the obstruction itself, so growing the metal
only took room from the pins. Because the layout is made with these copies,
``signoff/wateree.toml`` names them as the partitions' LEFs. The cut layers are
not traced, so a top via next to a partition via is left to the DRC deck.

Clock tree
----------

The attribute SRAMs' clock pins are taken off before the tree is built and each
is then driven by a buffer of its own from the net that feeds the nearest leaf
buffer. Hung directly on a leaf, they had raised that leaf's slew to 107 ps at
TT (limit 60) for 25 registers. The partitions' clock pins are balanced against
the insertion delay in their views. Arrivals at SS and FF on the final layout,
with the partitions' registers at pin arrival plus the view's largest insertion:

.. list-table::
   :header-rows: 1

   * - corner
     - top clk registers (ps)
     - engine pins
     - arbiter pin
     - partition registers
   * - SS
     - 389.2 to 406.9, mean 399.7
     - 134.8 to 138.2, view 242.8 to 277.4
     - 209.2, view 175.2 to 198.8
     - 408.0 to 415.6
   * - FF
     - 208.5 to 224.1, mean 215.2
     - 76.3 to 79.9, view 138.4 to 157.5
     - 116.5, view 95.4 to 108.4
     - 224.9 to 237.4

Timing
------

From the final layout with its extracted parasitics (``make wateree-timing``),
the partitions by their views:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - TNS
     - hold WNS (ps)
     - TNS
   * - func SS
     - +41.2
     - 0
     - +39.9
     - 0
   * - func FF
     - +314.0
     - 0
     - +16.8
     - 0
   * - shift SS
     - +862.8
     - 0
     - +39.9
     - 0
   * - shift FF
     - +1022.8
     - 0
     - +16.8
     - 0

The partitions wrote new GDS and views at 06:43 and 06:51 (commit 549baab).
The top was rebuilt on them at 07:10 with the same flow, and timed again:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - TNS
     - hold WNS (ps)
     - TNS
   * - func SS
     - +55.9
     - 0
     - +40.0
     - 0
   * - func FF
     - +320.9
     - 0
     - +16.7
     - 0
   * - shift SS
     - +887.6
     - 0
     - +40.0
     - 0
   * - shift FF
     - +1035.9
     - 0
     - +16.7
     - 0

Flat timing (``scripts/flat_timing.tcl`` through ``make wateree-flat-timing``,
with each partition instance's SPEF read by ``read_spef -path``) on that
rebuilt layout, with the partitions' netlists and SPEF views of 549baab:

.. code-block:: text

   PASS flat timing func slow setup: WNS 46.2 ps, TNS 0.0 ps (extracted parasitics)
   PASS flat timing func slow hold: WNS 32.7 ps, TNS 0.0 ps (extracted parasitics)
   PASS flat timing func fast setup: WNS 308.5 ps, TNS 0.0 ps (extracted parasitics)
   PASS flat timing func fast hold: WNS 10.9 ps, TNS 0.0 ps (extracted parasitics)
   PASS flat timing shift slow setup: WNS 887.6 ps, TNS 0.0 ps (extracted parasitics)
   PASS flat timing shift slow hold: WNS 32.7 ps, TNS 0.0 ps (extracted parasitics)
   PASS flat timing shift fast setup: WNS 1035.9 ps, TNS 0.0 ps (extracted parasitics)
   PASS flat timing shift fast hold: WNS 10.9 ps, TNS 0.0 ps (extracted parasitics)
   paths func slow setup across partition edges: 2208 of 52430 endpoints
      177.0 ps  top -> u_le2  scan_lockup_in_4/Q -> u_le2/u_intake.second[60]$_SDFFE_PP0P_/SI
   paths func slow hold across partition edges: 1222 of 52344 endpoints
      112.8 ps  u_va -> top  u_va/u_fifo.desc_data[35]$_DFFE_PP_/QN -> u_port_east.u_desc_skid.entry[0][35]$_SDFFE_PP0P_/D
   paths func fast hold across partition edges: 1204 of 52344 endpoints
       51.3 ps  u_va -> top  u_va/u_fifo.desc_data[35]$_DFFE_PP_/QN -> u_port_east.u_desc_skid.entry[0][35]$_SDFFE_PP0P_/D

The worst setup paths across an edge are scan inputs behind lockup latches, and
the worst slack of each run lies inside a partition, as in the partitions' own
runs. The sign-off's own slack (top by the partitions' Liberty views) was
48.2 ps of setup at func SS and 16.8 ps of hold at func FF.

Other fixes in this run
-----------------------

- The scan stitching left the netlist's constant driver of each scan output on
  a net of the port's old name, which the sign-off read as two drivers on the
  port. The driver is now swept back to the first net with other loads.
- Repair bypassed 17 to 22 of the placement's port buffers. The ECO stage puts
  a buffer on every switching port that meets logic.
- The DEF reader placed the three mirrored or turned engines at their DEF
  location without the shift by the outline (the SRAMs came out right). The
  merge sets every block instance from its DEF orientation and LEF size.
- Bump feed points above the end of the M9 straps (y = 199.72 um) are left out.

Sign-off
--------

The whole run of 06:25 on the layout built at 06:23 (partition views of
fa0959c) is summarized in ``runs/wateree_signoff.rst``: 26 checks passed, drc
and lvs among them, and mutants, gatesim and levels failed, none of them on the
layout.

Not checked here
----------------

No whole sign-off run has judged the rebuild of 07:10, whose merged GDS holds
the partitions' layouts of 549baab. The routing copies of the abstracts do not
trace the cut layers. The picture ``runs/wateree_routed.png`` is of the rebuild.
