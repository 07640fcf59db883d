Project checks on the routed databases
======================================

The sign-off command leaves five checks to the project: the scan flush, the
four-state reset run, flat timing across the levels, the SLVT share and the clock
figures at the port registers. They are make targets in ``scripts/checks.mk``
(``make checks``, and ``make checks-negative`` for the bad cases). We ran them
between 05:32 and 06:00 with the scripts of commit da12304 (flat timing with the
next commit's report of every endpoint) on each level's final database. The
flows rebuilt the top twice in that time, so the checks read these databases:

.. list-table::
   :header-rows: 1

   * - check
     - lane engine
     - VL arbiter
     - top
   * - scan flush, flat timing
     - final of 05:29
     - final of 05:19
     - final of 05:48
   * - clock figures, SLVT share
     - final of 05:29
     - final of 05:19
     - final of 05:38
   * - four-state run, SLVT share
     - synthesized at 04:56
     - synthesized at 04:34
     - synthesized at 04:34

Scan flush
----------

``make check-scan`` traces every chain in the stitched netlist, from its scan
input through the SI and QN pins, buffers, inverters and lockup latches to its
scan output, and then shifts a single 1 and a 0011 pattern through it in
Verilator, with cell models written from the kit's Liberty. Every chain came out
after exactly its traced length, with the traced polarity.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops per chain
     - lockup latches per chain
     - result
   * - lane engine
     - 2
     - 2,224 and 2,225
     - 1
     - pass
   * - VL arbiter
     - 2
     - 2,064 and 2,065
     - 1
     - pass
   * - top, ``clk``
     - 10
     - 2,340 to 2,501
     - 2
     - pass
   * - top, ``apb_pclk``
     - 1
     - 88
     - 0
     - pass

The top is simulated with the partitions' routed netlists in place of their
abstracts, 169,529 cells in all, and the three levels took five minutes. The
SRAMs are left out of the simulation, since no chain passes through them and
shift mode reads none of their outputs.

Four-state reset
----------------

``make check-xprop`` runs a small bench of its own (``scripts/xprop_tb.sv``) in
the simulator from an unknown state, on the top RTL and then on the synthesized
netlists of all three levels. Both resets are held for 40 ns, the minimum of
the interface specification (8 ``clk`` and 4 ``apb_pclk`` cycles), then the
design runs 400 idle cycles, four register accesses, three doorbells and a
credit update. The design's own assertions are held off until the resets end.

No control output was unknown after reset in either run: ``db_ready``,
``desc_valid``, ``apb_pready``, ``apb_pslverr``, each engine's ``enq_ready`` and
candidate valid bits, and the arbiter's grant, return and descriptor valid
outputs, in 999 ``clk`` and 118 ``apb_pclk`` samples. ``db_ready`` and
``desc_valid`` were 0 in every sample during reset, and all 8 transfers
completed. The ID register read back 0x5741_0100.

SLVT share
----------

.. list-table::
   :header-rows: 1

   * - level
     - synthesized
     - routed
   * - lane engine
     - 0.0% of 28,474 cells
     - 0.0% of 32,112 cells
   * - VL arbiter
     - 0.0% of 20,870 cells
     - 0.0% of 25,402 cells
   * - top
     - 0.0% of 9,946 cells
     - 3.1% of 15,644 cells (479 SLVT)

The limit is 35% at every level. Tap and fill cells, SRAMs and partitions are
not counted.

Flat timing
-----------

``make flat-timing`` read the routed netlists of all three levels and each
level's extracted SPEF of the corner (``read_spef -path`` for each partition
instance), and the top's SDC of each mode, with the clock trees propagated, 5%
OCV and one timing view for the SRAMs at both corners. Every loaded net was
annotated.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - TNS
   * - func
     - slow
     - 50.8
     - 30.8
     - 0
   * - func
     - fast
     - 331.7
     - 10.8
     - 0
   * - shift
     - slow
     - 858.2
     - 30.8
     - 0
   * - shift
     - fast
     - 1,019.9
     - 10.8
     - 0

Of the 52,430 setup endpoints in ``func``, 2,071 have their worst path across a
partition edge, and the worst of these has 211.7 ps of slack at the slow corner
(``u_le2/scan_lockup_0`` into a scan input of the top's dispatch queue). Of the
52,344 hold endpoints, 1,225 cross an edge. The worst crossing hold paths have
59.6 ps at the fast corner, from ``u_le0``'s parity event register into the top's
counter, and 60.9 ps from the arbiter's return register into ``u_le3``. The worst
paths of the design lie inside the levels. The same run on the top of 05:38
gave 17.4 ps of setup and the same hold figures.

An earlier run at 04:50, on the top routed before its latest clock tree and the
partitions after their first clock tree, all with parasitics estimated from
placement (``make flat-timing-estimate``), missed hold by up to 175 ps on paths
from the top's registers into the engines (``u_regs.err_inject`` into
``u_le1/inject_q``), with 1,730 of the worst 2,000 hold endpoints crossing a
partition edge. The top's clock then reached the partition pins at 470 to
520 ps, and the engines add 340 to 365 ps of their own, so their registers were
clocked about 330 ps after the top's. That points at the top's tree being
balanced against the stand-in abstracts' insertion delay. The later tops, with
their rebuilt trees, clear these paths.

Clock figures at the port registers
-----------------------------------

``make report-skew`` gives the clock arrival at every register on a data port's
path (clocks, resets and scan ports left out), with each level's extracted SPEF
of the corner. The specification sets no limit of its own here, so these are
figures for the records.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - port registers
     - slow latency (ps)
     - slow skew (ps)
     - fast latency (ps)
     - fast skew (ps)
   * - lane engine
     - ``clk``
     - 429
     - 285 to 298
     - 12.3
     - 156 to 168
     - 11.9
   * - VL arbiter
     - ``clk``
     - 1,239
     - 299 to 310
     - 11.2
     - 152 to 160
     - 7.5
   * - top
     - ``clk``
     - 240
     - 379 to 411
     - 31.8
     - 200 to 217
     - 17.4
   * - top
     - ``apb_pclk``
     - 81
     - 130 to 133
     - 3.0
     - 70 to 73
     - 2.9

The top's ``clk`` reaches the partitions' clock pins at 129 to 134 ps (slow) and
68 to 74 ps (fast). Added to the partitions' own figures, their port registers
are clocked at about 415 to 440 ps at the slow corner, against 379 to 411 ps for
the top's. With parasitics estimated from placement the lane engine read 348 to
365 ps at the slow corner, about 60 ps above its extracted figure.

Bad cases
---------

Each check fails on a bad input in ``tests/cases/``, and
``make checks-negative`` passes only when all five do:

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - seen
   * - ``check-scan-negative``
     - ``scan_broken``: one chain open after its second flop, one flop with its scan enable tied low
     - the open chain fails the trace, and the tied flop fails the flush (24 of 64 bits wrong)
   * - ``check-xprop-negative``
     - ``xprop_unreset``: a stand-in top whose ``db_ready`` comes from a flop without reset
     - ``db_ready`` unknown in 535 of 871 samples
   * - ``check-slvt-negative``
     - ``slvt_heavy``: four SLVT cells of ten
     - 40.0% against 35%
   * - ``flat-timing-negative``
     - ``flat_missing_spef``: small netlists of all three levels without the lane engine's SPEF
     - fails on the missing SPEF before timing
   * - ``report-skew-negative``
     - the ``scan_broken`` netlist, which has no clock tree
     - fails at both corners

Open
----

- The top's database changed twice during these runs, so the clock figures and
  the SLVT share read an earlier top than the scan flush and flat timing. All
  checks should be run again on one frozen set of final databases.
- The clock figures at the top are read without the partitions' timing views,
  since the timer crashed on the stand-in views' bus pins.
- The SRAMs have one timing view, used at both corners.
