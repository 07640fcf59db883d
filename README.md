# Wateree-VLS

Wateree-VLS is the queue-pair to virtual-lane transmit scheduler of an InfiniBand host channel adapter, one for each of its two 400 Gb/s ports.
Doorbells from the host queue manager add bytes to queue pairs, four lane engines serve the ready QPs of each data VL by deficit round-robin, and the VL arbiter picks among their candidates by the VL arbitration tables and the link's credits, issuing one 64-bit descriptor per packet to the packet builder.
It is built in ASAP7 at 850 MHz as a top level (`wateree`) with four `lane_engine` and one `vl_arbiter` hardened partitions and 27 SRAMs.

![Routed top with its five partitions, named macros and cell density](runs/wateree_routed.png)

## Targets and results

The figures come from `make signoff` on a clean clone of commit 86f69bd, which holds the lane engine's loop and return order changes and the final testbench: every level built from an empty build folder, the three whole sign-off runs with `--record` and the project's checks (02:36 to 03:29, 3,154 s, record `runs/return_signoff.rst`). Release 1.0 (commit e6ff2cd, `runs/release.rst`) predates both changes.

| target | limit | lane engine | VL arbiter | top |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks | PASS, 29 checks |
| setup slack at SS, func, 1.176 ns | >= 0 | +67.1 ps | +65.6 ps | +24.1 ps |
| hold slack at FF, func | >= 0 | +11.8 ps | +10.0 ps | +16.8 ps |
| flat timing across the levels, func SS setup / FF hold | >= 0 | | | +6.0 / +11.3 ps |
| descriptors a cycle, two or more lanes | >= 1.0 | | | 1.0000 |
| descriptors a cycle, one lane | >= 0.6666 | | | 0.8001 |
| dequeue loop / grant loop, most cycles | 5 / 6 | | | 5 / 5 in `workload`; **missed**: 17 / 17 in `one_lane` (`make check-loops`, 06:30 on 225eb5c) |
| grant loop after a return, most cycles | 6 | | | **missed**: 18 in `one_lane`, 25 in `starvation` (same run) |
| power at the workload's activity, TT | | 37.11 mW | 12.94 mW | 176.8 mW (whole block) |
| static IR drop, worst rail | 1.0%, 1.0%, 2.0% | 0.41% | 0.78% | 1.53% (VSS) |
| SLVT share of cells | <= 35% | 0.0% | 0.0% | 3.6% |
| outline at RTL freeze (goal on die area) | 13,857 / 6,205.3 / 83,743 um2 | 194.40 x 71.28 um | 151.20 x 41.04 um | 416.88 x 200.88 um |
| cells, synthesized (planned) | 1.5 x planned | 29,055 (44,000) | 20,870 (36,000) | 9,946 of its own (24,000) |
| DRC markers, LVS | 0, clean | 0, clean | 0, clean | 0, clean |
| line / branch coverage | >= 90% | 99.6% / 99.5% | 100% / 100% | 100% / 99.8% |
| mutants caught, all / control | >= 85% / 70% | 93.3% / 85% | 96.7% / 100% | 86.7% / 95% |

## Status

The design is **not signed off**: the specification's loop targets are missed, and signoff/pending holds them under the row `loops` until they are met. Every level's own sign-off run passes (SIGNOFF PASS on commit 86f69bd, lock check and goals included), and `make signoff` now also runs `make check-loops`, which fails in `one_lane` and `starvation`, so it exits 1. The other project checks pass. The top's setup slack (+24.1 ps) and flat setup slack (+6.0 ps, a west doorbell input) are the smallest margins; both fell when the top was laid out again on the new engine views (`runs/return_signoff.rst`). CI (`.ci/run` on a clean clone with an empty HOME) passed its 11 steps in 671 s on 15 cores at commit f437f2e, and `make check-ecc` passed on the same commit.

Still open or unchecked:
- The loops of the specification's section Loops and throughput, measured by `make check-loops` (06:30, commit 225eb5c, every loop counted to its end), which fails in `one_lane` and `starvation` only. Both miss where the store cannot keep up: every QP of a busy engine in one single-port context bank, grants with returns ending a visit on one engine in the same cycles, and a return on one engine in almost every cycle, which asks for more than its one refill a cycle. Scratch probes showed that a second bank access alone does not hold the bounds, and that a prefetch depth of 3 holds them after grants only for lanes of three QPs, at about 6,000 more cells than the outline takes. The requirements name the grant loop only; the specification also counts returns. `runs/loops.rst`, `runs/loops_cause.rst`.
- The return order change reads the requirements' requeue at the tail as taking effect at the arbiter's decision, for an append and a return that meet within two cycles (the review table, section Review of the return order change).
- Surviving mutants in the sign-off draws: lane engine 27 and 29 of the draw of all and 95, 103 and 108 of the control draw, top 0, 7, 13 and 21 of the draw of all and 93 of the control draw, so the top's draw of all is exactly at its bar of 26 of 30. Lane engine 27 and 108 change only the order that the top's ports leave free, and `make check-loops` catches them on scratch copies. The white-box `make check-ecc` kills the decoder and sweep mutants on copies of the RTL, which the sign-off command does not count. The arbiter's mutant 22 is proved to reach no port (`make prove-engine-reset`).
- The drop figures are estimates, since the analysis draws each partition's current at one point of its pins and the SRAMs have only Liberty power and typical timing views.
- The top's drc report holds 165,967 markers in rules that the kit's own cells and grids also break, which the sign-off command does not judge (`runs/wateree_drc_classes.rst`).
- The GDS files are not byte for byte reproducible, because the writer stamps the time.

The RTL was frozen at commit 1a89e39 (the specification's section RTL freeze). The lane engine has changed since, for the loops only, in two steps, each with a plan review entered in the review table, and the outlines are unchanged.

## Using it

The test command is `make ci` (what `.ci/run` calls): the sign-off command's function checks (lock, design, bench, coverage and mutants) at every level, the reference model's tests, the lane engine through global placement with its equivalence check, early sign-off of every level and the floor plan and scan targets.
`make signoff` builds every level from its sources to GDS and runs every whole sign-off with `--record` and every project check of `make checks`, the partitions' runs beside the top's layout, and ends with a summary that names each run and check with its result. A release run compares its figures with the committed record and so can't write it: `make signoff SIGNOFF_FLAGS=--release`. `make check-loops` measures both loops with white-box monitors and fails today, as listed above. `make check-ecc` runs the white-box store error sweep, which reaches into the store macro models and so stays outside the sign-off testbench. Both are part of `make checks`. `make model` runs the two protocol models, and `make handoff` gathers what chip integration takes into `build/handoff`: the views of all three levels (GDS, LEF, Liberty at SS, TT and FF, netlist, one SPEF per level), the top's SDC of both modes, the partitions' budgets, pin orders, flat timing by path class and a manifest (`runs/handoff.rst`).

The project needs the installed `signoff` command, which is its sign-off, and the team's synthesis, place-and-route, simulation and equivalence tools with OpenROAD, Yosys, sby, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts; `tools/README.rst` gives their versions and which one runs each step. `make model` needs Debian's `rumur`.

- `doc/specification.rst`: the specification, with its floorplan, clocking and verification plan
- `doc/interface.rst`: ports, formats, registers and resets
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: integration notes
- `runs/runs.rst`: the table of runs and a record of each run that decided something
- `signoff/pending`: every open sign-off item with its figure
