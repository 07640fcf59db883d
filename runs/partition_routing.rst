Partition routing and hand-off views
====================================

Both partitions now run from the clock tree to GDS and hand-off views in make
(``make lane_engine-views vl_arbiter-views``). From the tree on, one session
holds the slow and the fast corner, and the constraints are read with
``clock_tree_built`` set, so port budgets count from the routed tree:

.. list-table::
   :header-rows: 1

   * - stage
     - what it does
   * - ``7_repair``
     - a buffer on every bare input, repair of slew, setup (20 ps margin) and
       hold (10 ps margin, 30 ps more at the stores' clock pins) at both corners
   * - ``8_groute``
     - global route, which stops the flow on overflow, then repair on the
       routed estimates and an incremental route
   * - ``9_1_route``
     - detailed route
   * - ``9_2_eco``
     - ``flow/NAME/eco.tcl`` on extracted wires, then nets named in router
       violations rerouted from new guides, up to four rounds
   * - ``9_3_fill``
     - fillers, the final database, DEF, netlist and SDC, only from a clean route
   * - ``final``, ``views``
     - GDS streamed by KLayout with the platform's layer map, SPEF, Liberty at
       SS, TT and FF (one corner a session, from the constraints without
       ``set_driving_cell``), LEF abstract

The whole flow from the floor plan takes about 1.5 minutes a partition on four
threads (detailed route 6 s for the arbiter and 24 s for the lane engine).

Pointer file pins in the lane engine
------------------------------------

The first detailed route of the lane engine left 72 violations, all at the pin
edges of the two pointer files (``fakeregfile_128x64``), 64 of them at the east
file:

.. code-block:: text

   [WARNING DRT-9910] 72 violations are left after 4 rounds; this layout does not close.
   violation type: Short  srcs: net:_08958_ net:VDD  bbox = (111.9560, 55.7760) - (111.9920, 55.8000) on Layer M4
   violation type: Short  srcs: net:net1849 net:net7010 ... on Layer M5

Their pins are 24 nm squares on the edge, the file's own M4 supply rails start
24 nm inside them, and several pins of one write-data net stand along the same
edge. A second router seed left 88. A soft placement blockage 3.24 um wide at
each pin edge brought it to 59. Moving the east file 0.108 um east, so that its
pin centres fall on M5 tracks, made it 350. Moving it 0.108 um west, so that
they lie midway between two tracks as the west file's do, gave 0.

With the port buffers of the next section the same floor plan routed to 38
violations (15 after a second route), again at pins beside the rails. The ECO
stage now destroys the wires of every net that a violation names and routes
them again from new guides: 38, then 3, then 0 in two rounds.

Reference pin read on ideal wires
---------------------------------

The first routed arbiter read a fast-corner hold of -18.9 ps and a slow one of
-26.2 ps, all on input ports. The port budgets take their reference pin from
``at_mean_arrival``, and the flow had read the constraints before any
parasitics were loaded, so the register nearest the mean arrival was picked on
ideal wires. Routed, that register (``g_offer[0].u_offer.grant_q[5]``) is
clocked at 165 ps while the capturing flops see 195 to 198 ps. The flow now
estimates or extracts the wires before it reads the constraints, and extracts
with ``-for_timing``, without which the timer never saw the extracted wires.
The same arbiter then read +10.1 ps of hold at the fast corner.

First sign-off of the arbiter
-----------------------------

The first whole sign-off of the arbiter (05:20, from the databases of commit
2a02704) passed timing, routing, DRC and LVS and failed two items that the
flow owns:

.. code-block:: text

   fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1]
   fail port_buffers: 30 ports meet logic with no buffer or pad between: cfg_valid, cr_valid, cr_vl[0], cr_vl[1], cr_vl[2] and 25 more

Synthesis drives each unused scan output from a tie cell through a port
buffer. The chain stitch took the port off that net but left the buffer and
the net, which keeps the port's name, so the written netlist had two drivers
on ``scan_out[0]``. The stitch now removes a net that drives nothing, with the
cells that only drive it. Repair had removed the input buffers of synthesis on
30 ports; ``7_repair`` now puts a ``BUFx2`` on every input whose net has
anything but one buffer, under ``dont_touch`` (25 in the lane engine, 33 in
the arbiter).

The fixed arbiter still had ``scan_out[1]`` straight behind its lockup latch
(``fail port_buffers: 1 ports meet logic with no buffer or pad between:
scan_out[1]``), so outputs that no flop, inverter or buffer drives now get a
port buffer as well. ``--only structure,electrical`` then passed electrical.

Sign-off state
--------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off, func)
     - lane engine
     - VL arbiter
   * - cells placed (synthesized)
     - 28,474 synthesized
     - 25,402 placed (20,870 synthesized)
   * - cell area, utilization
     - 4,630 um2
     - 3,634 um2, 62.8%
   * - setup WNS SS / TT / FF
     - +67.5 ps at the worst corner
     - +62.4 / +177.1 / +201.7 ps
   * - hold WNS SS / TT / FF
     - +10.6 ps at the worst corner
     - +24.1 / +15.2 / +7.2 ps
   * - router violations, DRC, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - power
     - 36.96 mW
     - 12.94 mW

The arbiter's figures are from its whole run of 05:20 on commit 2a02704; its
layout has since gained 34 port buffers and lost the scan output's old net, and
the flow reads +57.3 ps of setup and +9.0 ps of fast hold on it. The lane
engine's are from its whole run of 06:02 on commit fa0959c. The sign-off
excerpts are in the partition sign-off notes beside this record.

Left open:

- Gate simulation fails in all 24 items for both partitions, on the
  synthesized and the final netlist alike, from random and all-ones start
  states: an RTL assertion of the other partition fires (``va_vl_credit.sv:162``
  and ``lane_engine.sv:336``). Since the synthesized netlist fails the same way,
  the layout is not the cause.
- Mutant scores are under the bars: 83.3% (lane engine, bar 85%), 56.7% and
  65% of the control mutants (arbiter, bars 85% and 70%).
- No whole sign-off of the arbiter has run on its current database. The second
  one was stopped because a whole run of the top was going, and the top's run
  ended too late for another before the deadline. Its record row is missing
  for that reason. On the current database, ``--only timing,layout,decks,logic``
  passed all 21 checks (setup +65.6 ps, hold +10.0 ps), and function, power and
  drop ran apart (see the open items above).
- Flow timing is within 16 ps of sign-off on setup (the flow is pessimistic)
  and 2 ps on hold.
