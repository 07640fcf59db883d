Repairs after release 1.4
=========================

Four faults against the requirements were found after release 1.4 (commit 2f115dd): the lane engine's order
after a held return, the APB result under a core reset, the SRAM derates of flat timing and the hand-off, and the
loop figures of the pending list. This record gives each fault's test before and after its repair, the layout
runs of the changed levels and the whole sign-off runs of the repaired design.

Held return
-----------

The fault: a return held because its lane was alone started a whole visit, so a QP enqueued from two cycles
before the return to two after it waited for up to 16,320 blocks. The first repair (2045a8b) made every held
return an extension. With it the testbench's ``races`` run (seed 9) failed on every lane of every engine: its
case of a returned 230-byte packet frozen with ``SCHED_EN`` at 0, with the lane's other QP enqueued long after
the return, expects the returned QP's whole next visit, as DRR gives a QP queued after the visit ended. The
repair that stands (edab303) makes the held offer an extension only for an append from the cycle that the
return is registered to four cycles after it, and holds only a return, not an extension's grant, for a recent
append. The interface's return rule says so.

``make check-hold`` (``tests/lanes/le_hold_tb.sv``, the lane engine at its pins, QP 6 alone on lane 6 and QP 14
enqueued at every offset), packets of QP 6 between the return or grant and QP 14's first offer:

.. list-table::
   :header-rows: 1

   * - run
     - return case, enqueue offset
     - grant case, enqueue offset
   * - outcomes 3 cycles after each offer (G = P + 5)
     - P - 6 to P + 2: 0; P + 3 to G + 3: 37 (the whole next visit)
     - G - 8 to G - 6: 0; G - 5 to G - 3: 1; G - 2 to G + 3: 38
   * - repeated offer granted 40 cycles after it shows (G = P + 42)
     - P - 6 to P + 2: 0; P + 3 to G + 3: 37
     - as above
   * - outcomes 5 cycles after each offer, twentieth offer returned (G = P + 7)
     - P - 6 to P + 2: 0; P + 3 to G + 3: 18
     - as above

All three runs pass at prefetch depths 2 and 4 (71, 182 and 77 checks). On the lane of e0c2827 the first run
fails at P - 2 to P + 2 with 37 packets of QP 6 before QP 14, the fault as it was found; on that of 2045a8b the
late run fails from P + 3 on with 0 packets where the rule gives 37. ``make check-hold-negative`` sees the bench
fail on three copies of the RTL: the old window with the grant's hold, the grant's hold alone (one second
extension packet at P + 1 and P + 2), and a window one cycle long (P + 3 at the late run). The lane engine's
sign-off configuration runs the three runs at depth 2 as an extra bench.

APB result under a core reset
-----------------------------

The fault: the core reset set the error flag two core edges after ``rst_n`` fell and the reset state cleared the
read data, while the APB side could still take both on the edge after its synchronized acknowledge. The first
repair (dbe95f9) took both flags off the reset. With it the testbench's ``reset_core`` run (seed 10) failed at
its offset 20: an acknowledge raised 7.1 ns before the core saw its reset crossed after ``rst_n`` fell, and the
access ended with its own result more than three APB cycles after the fall, where the interface gives an error
to an access whose acknowledge had not crossed. The repair that stands (ad7ce87) gates ready with the core reset synchronizer's
output, so it falls at the pin's edge, and the APB side takes the acknowledge one cycle after its synchronizer
gives it; the ready synchronizer has then seen any reset that fell before the acknowledge crossed. An access
takes one APB cycle more.

``make check-apb-reset`` (``tests/apb/apb_reset_tb.sv``, the top at its ports, ``clk`` at 1.176 ns and
``apb_pclk`` at 10 ns, ``rst_n`` held 40 ns): 252 cases of reads of ``ID``, ``SL2VL_LO`` and a low table entry
and writes of ``SL2VL_LO``, with the reset falling at 0.5 ns steps from the request to 10 ns after the
synchronized acknowledge, 1,418 checks and 131 probe checks, pass on ad7ce87. On the registers before dbe95f9 all
84 cases after the acknowledge fail (the read of ``ID``: ``pslverr`` 1 and data 0); on ad7ce87 without the
ready gate, 14 resets 0.5 to 2 ns before the acknowledge crossed end with their own result
(``make check-apb-reset-negative``). The top's sign-off configuration runs the bench, without its probe, as an
extra bench.

SRAM derates
------------

The fault: the top's SDC derated only the attribute SRAMs, and the SDC that the top's timing writes, which flat
timing and the hand-off read, carries the derates of the lib cells loaded in that session alone. The repair
(765094c) derates each of the four SRAM types that a session has loaded and appends the same lines to every SDC
that the top's timing writes. Flat timing now writes its constraints back out and fails on an SRAM type without
0.90 early and 1.10 late; ``make flat-timing-derate-negative`` cuts the appended lines and sees it fail on
``fakeram_256x64``, ``fakeregfile_128x64`` and ``fakeregfile_64x64``.

On the routed layout of 765094c (before the other repairs), the derate moved the worst path from the context
banks' outputs from +99.0 to +88.1 ps at SS and the pointer files' from +130.6 to +119.7 ps; the worst flat path,
which starts at no SRAM, stayed at +29.8 ps. On the repaired layout (flat timing of 22:30 on ad7ce87): func SS
setup +29.8 ps, FF hold +11.5 ps, shift SS setup +841.7 ps; worst from the outputs of ``fakeram_256x128`` +143.5,
``fakeram_256x64`` +100.6, ``fakeregfile_128x64`` +115.1 and ``fakeregfile_64x64`` +770.7 ps.

Loop figures
------------

The fault: the pending row gave 18 cycles after a grant and 25 after a return as the most that the design takes,
and traffic at the lane engine's pins with every QP in one bank exceeded both. ``make check-loop-figures``
(``tests/loops/le_loop_traffic_tb.sv``, 48 QPs in one context bank, six a lane, the oldest offer granted 3
cycles after it shows in almost every cycle, returns of other offers, enqueues of up to 8,000 bytes) counts
both loops as the specification's table does, at the pins plus 3:

.. list-table::
   :header-rows: 1

   * - RTL, depth
     - run
     - after a grant
     - after a return
   * - ad7ce87, 2
     - seeds 1 to 3, 20,000,000 cycles each
     - 31
     - 31
   * - ad7ce87, 2
     - seeds 4 to 6, 100,000,000 cycles each
     - 33
     - 32
   * - ad7ce87, 4
     - seeds 1 to 3, 20,000,000 cycles each
     - 33
     - 30
   * - 2045a8b, 2
     - seeds 1 to 3, 20,000,000 cycles each
     - 32
     - 29
   * - e0c2827 (lane before the repair), 2
     - seeds 1 to 3, 20,000,000 cycles each
     - 32
     - 31

The maxima grow by about a cycle for every three to five times the run's length, so they are no bound. In seed
1 of ad7ce87 at depth 2, 1.5% of the loops after a grant and 14.4% of those after a return were over 6. The
refill round-robin over eight lanes and the pause rules of the write-back buffer bound a refill's wait to some
hundreds of cycles by a hand argument that does not cover repeated starvation pauses within one pick, and which
was not proved. The pending row now gives the worst seen in the 20,000,000-cycle runs and says that no bound is
known, and the check fails when the row's figures are below those measured: with 18 and 25 it fails
(``make check-loop-figures-negative``). The testbench's loop figures (``make check-loops`` on ad7ce87) are as
before: 18, 18 and 18 in ``one_lane`` (271, 225 and 640 loops over their bounds) and 25 after a return in
``starvation`` (1,278 over).

Layout and sign-off
-------------------

The lane engine and the top were laid out again from their sources at their released floorplans on ad7ce87;
the arbiter, whose sources did not change, was rebuilt on this machine from the same sources.

The first ``make signoff`` (23:11 to 00:02 on 7d70419) passed the lane engine (+80.2 / +11.1 ps) and the arbiter
(+37.7 / +7.0 ps), and failed the top on two checks. Its crossings check found the ready gate of ad7ce87 as an
unlisted crossing from ``u_reset.u_core_sync.rst_sync_n`` to the APB side's ready synchronizer, which the
top's configuration now lists as a reset crossing. Its drc check found one V5 spacing of 32 nm against 33 at
(32.76, 73.39): the top had dropped a via from M6 onto a lane engine pin on M5 inside the engine's outline, 32 nm
from the engine's own via on that pin's net. The partition abstracts have no cut layers, and the pin-access
copies that the top is routed against traced only M4 to M6. They now carry the partitions' V4 and V5 cuts within
1 um of the outline as obstructions (d9b4199). Grown by the 33 nm spacing these shut the top's vias out of some
pins (449 cut shorts after the router's repair); as drawn, the router kept its cut spacing from them and
finished with 0 violations. In the GDS of that top, no V4 or V5 pair within 4 um of a partition's outline is
closer than 33 nm (a KLayout space check run by hand on the merged GDS, which finds 518 V5 pairs under 40 nm).

The run that stands is ``make signoff`` of 00:26 to 01:15 (2,937 s) on 209ddab, recorded in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - lane engine
     - VL arbiter
     - top
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - setup at SS / hold at FF, func
     - +80.2 / +11.1 ps
     - +37.7 / +7.0 ps
     - +45.4 / +11.6 ps
   * - flat timing, func SS setup / FF hold
     -
     -
     - +29.8 / +11.5 ps
   * - power at the workload's activity, TT
     - 14.47 mW
     - 9.13 mW
     - 76.75 mW whole block
   * - static IR drop
     - 0.21%
     - 0.57%
     - 0.77%
   * - cells, synthesized
     - 25,502
     - 17,612
     - 9,395 of its own
   * - lines / branches covered
     - 99.6% / 99.5%
     - 100% / 100%
     - 99.7% / 99.6%
   * - mutants caught, all / control
     - 100% / 95.0%
     - 93.3% / 100%
     - 93.3% (own bench 86.7%) / 95.0%

Every project check passed but ``check-loops``, which stays open as ``loops``: the new ``check-hold``,
``check-apb-reset`` and ``check-loop-figures`` among them, and flat timing, the hand-off and its read-back.
The testbench measured 1.0 descriptor a cycle with two or more lanes and 0.8001 with one lane. The top's
setup slack fell from +113.2 ps at release 1.4 to +45.4 ps with the new route; its flat figure stays at +29.8 ps,
on a path inside the arbiter. The top's survivors are 7 and 27, as at release 1.4, and control mutant 97, which
inverts ``hold && ret`` in the lane's window start: the top's benches do not see it, and the hold bench fails
on a scratch copy with it in all three runs (13, 50 and 14 misses). The SRAM paths at SS in flat timing: from
``fakeram_256x128`` +108.8 ps, ``fakeram_256x64`` +100.6, ``fakeregfile_128x64`` +115.1 and
``fakeregfile_64x64`` +770.7 ps.

What was not redone: no release run (``--release`` on a clean clone) was made of this design; the metal-only ECO
rehearsals of record Metal-only ECO rehearsal ran on the release 1.4 layouts at e0c2827, and their changed RTL in
``tests/eco`` is a copy of that commit's files (the top's ``top_regs.sv`` without the repair), so on the present
layouts they would also undo it; the sign-off drc check judged 177 of the top's 882 windows.

CI (``.ci/run`` on a fresh clone of 29aac19 with an empty HOME, 01:16 to 01:36): 11 steps passed, 0 failed, in
791 s; the top's function groups caught 28 of 30 mutants (survivors 7 and 27, control survivor 97).
