Scan enable timed in shift
==========================

Until release 1.1 every level's constraints held ``scan_en`` constant in both modes (0 in ``func``, 1 in
``shift``), so no mode of sign-off timed its tree to the scan enable pins. The flow's own timing of the top
left ``scan_en`` free in ``func``, so its clock stage and global route reported failing paths from
``scan_en`` into the APB flops, timed against the bound between ``clk`` and ``apb_pclk``: in a build of
release 1.1 from its commit, -13.6 ps (TNS -150.2 ps) after the clock tree and -16.9 ps (TNS -219.2 ps) at
global route.

Constraints
-----------

Commits a797dbf, 3c41e6e and c81f55a. Every level holds ``scan_en`` at 0 in ``func`` only. In ``shift`` it is free and
takes the shift budget, 4.0 ns of input delay in the 10 ns period, so ``shift`` times the shift paths, the
capture paths at the tester's clock and the enable tree to every scan enable pin. At the top the one
``scan_en`` pin serves flops of both clocks, so it also has the 4.0 ns budget against ``apb_pclk``. A path
from one clock's delay into the other clock's flops is a crossing and is bounded by one shift period without
clock latency (``set_max_delay -ignore_clock_latency``), since the 1,176 ps bound of the other crossings can't
be met from a 4.0 ns input delay. Each bound ends at the enable's own ends, split by the clock of their flops:
88 APB scan enable pins for the bound from ``clk``'s delay, and 2,753 core scan enable pins and the five
partition pins for the one from ``apb_pclk``'s delay. A first version cut those paths, and the sign-off command's
crossing checks failed on it (``constrained`` on the 88 APB and 2,753 core pins, ``exceptions`` on cuts that
matched no path). Bounds through the port matched no path in sign-off's ``exceptions`` either, and a bound
through the port's net crashed sign-off's timer (signal 11 in its exception matching); the router's timer
applied both. Hold between the two clocks is not checked, as for every crossing of the block. The crossing
search of ``shift`` now takes ``scan_en`` as 0 and reaches the reset synchronizers, so the top's sign-off
configuration lists the reset crossing for both modes.

In flat timing the partitions' ``scan_en`` pins are hierarchical, with the partitions' flops behind them, so
the flat sessions set the bound from ``apb_pclk`` again through those pins (commit cb017bc); without it the
flat shift setup at FF was -3,757.0 ps, from the 1,176 ps crossing bound on the partitions' enable paths.

Flow
----

Commits 6cece83 and 70c05a1. The repairs of every stage run in ``func``, where ``scan_en`` is 0, so they no
longer chase it. After each repair stage a shift pass reads the ``shift`` constraints, takes the ``func`` case
off ``scan_en``, estimates the wires again (an estimate under the ``func`` case leaves the enable's nets out),
repairs the enable's slew at placement and the shift paths' hold after the clock tree, at global route and
in the routed ECO, and reads the ``func`` constraints back. The top keeps the repeaters of its placement's
shift pass from the later ``func`` repairs.

With the scan chains placed again, the eleven scan output gates of the top spread out, and the port's own
wire of ``scan_mode``, which is constant in both modes and has no port buffer, reached 343 ps of slew at SS
against 320 at ten of them (the sign-off command's ``electrical`` check, run alone on a first build). Commit
e2bc243 gives ``scan_mode`` one buffer at the mean place of the gates.

The top's flow reports in its layout of 19:15 on commit c81f55a (``build/signoff/wateree_layout.log``), whose
views the top's recorded sign-off run read:

.. code-block:: text

   stage 3_cts shift: hold 25.4 SS, 10.2 FF
   stage 3_cts: worst slack max 94.6, tns max 0.0, worst slack min 10.2
   stage 4_route global: worst slack max 39.9, tns max 0.0, worst slack min 5.4
   stage 4_route detailed: 0 router violations

No failing end is left in the clock stage or the global route report, against the 23 and 52 ``scan_en``
paths of release 1.1.

The enable tree in shift
------------------------

Each level's final timing of ``shift`` now reports the worst setup and hold of the paths from ``scan_en`` and
the ends they reach, and fails where no path leaves ``scan_en``, as it did on a scratch copy of the lane
engine's constraints that held ``scan_en`` at 1. Extracted wires of the final databases of the recorded run,
``make lane_engine-final-timing vl_arbiter-final-timing`` for the partitions and the top's own timing (the lines
``enable shift`` of ``build/wateree/reports/timing.txt``) for the top:

.. list-table::
   :header-rows: 1

   * - level
     - ends
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - lane engine
     - 4,473
     - +5,165.1 ps
     - +85.3 ps
     - +5,540.1 ps
     - +33.9 ps
   * - VL arbiter
     - 4,129
     - +5,017.8 ps
     - +66.9 ps
     - +5,513.1 ps
     - +22.6 ps
   * - top
     - 2,841 (5,687 setup ends, counted once for each clock's delay)
     - +4,882.0 ps
     - +217.0 ps
     - +5,449.6 ps
     - +104.1 ps

In sign-off
-----------

Every level's whole run passed with ``scan_en`` free in ``shift`` (lane engine and arbiter at 17:00 on commit
bde6e37, top at 19:19 on commit c81f55a). Its ``shift`` reports give the worst paths of every kind, not of the
enable alone; where a path from ``scan_en`` is among the five worst of its group, it is named:

.. list-table::
   :header-rows: 1

   * - level
     - shift setup, SS / FF
     - shift hold, SS / FF
     - path from ``scan_en`` among the worst setup paths at SS
   * - lane engine
     - +840.5 / +911.2 ps
     - +35.6 / +12.4 ps
     - +5,181.5 ps to ``u_writeback.held_link_from[4][7]``
   * - VL arbiter
     - +846.6 / +915.7 ps
     - +28.3 / +7.9 ps
     - +5,024.4 ps to ``g_vl[0].u_credit.available[8]``
   * - top
     - +802.7 / +995.5 ps
     - +41.6 / +14.4 ps
     - none among the five

``make check-scan`` passed in the same runs (928 s at the top's layout checks). The sign-off command's own
figures for the enable tree alone were not read, so the table above the sign-off runs is the flow's timing of
the same databases with the same constraints.
