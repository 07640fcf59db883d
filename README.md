# Wateree-VLS

Wateree-VLS is the queue-pair to virtual-lane transmit scheduler of an InfiniBand host channel adapter, one for each of its two 400 Gb/s ports.
Doorbells from the host queue manager add bytes to queue pairs, four lane engines serve the ready QPs of each data VL by deficit round-robin, and the VL arbiter picks among their candidates by the VL arbitration tables and the link's credits, issuing one 64-bit descriptor per packet to the packet builder.
It is built in ASAP7 at 850 MHz as a top level (`wateree`) with four `lane_engine` and one `vl_arbiter` hardened partitions and 27 SRAMs.

![Routed top with its five partitions, named macros and cell density](runs/wateree_routed.png)

## Targets and results

The figures come from `make signoff` on a clean clone of commit 467fb17, which holds the lane engine's loop change and the final testbench: every level built from an empty build folder, the three whole sign-off runs with `--record` and the project's checks (23:38 to 00:27, 2,933 s, record `runs/loop_signoff.rst`). Release 1.0 (commit e6ff2cd, `runs/release.rst`) predates the change.

| target | limit | lane engine | VL arbiter | top |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks | PASS, 29 checks |
| setup slack at SS, func, 1.176 ns | >= 0 | +58.2 ps | +65.6 ps | +52.5 ps |
| hold slack at FF, func | >= 0 | +10.1 ps | +10.0 ps | +16.9 ps |
| flat timing across the levels, func SS setup / FF hold | >= 0 | | | +35.9 / +10.7 ps |
| descriptors a cycle, two or more lanes | >= 1.0 | | | 1.0000 |
| descriptors a cycle, one lane | >= 0.6666 | | | 0.8001 |
| dequeue loop / grant loop, most cycles | 5 / 6 | | | 5 / 5 in `workload`; missed in 5 runs (`make check-loops`, below) |
| power at the workload's activity, TT | | 36.97 mW | 12.94 mW | 176.4 mW (whole block) |
| static IR drop, worst rail | 1.0%, 1.0%, 2.0% | 0.41% | 0.78% | 1.52% (VSS) |
| SLVT share of cells | <= 35% | 0.0% | 0.0% | 4.5% |
| outline at RTL freeze (goal on die area) | 13,857 / 6,205.3 / 83,743 um2 | 194.40 x 71.28 um | 151.20 x 41.04 um | 416.88 x 200.88 um |
| cells, synthesized (planned) | 1.5 x planned | 28,970 (44,000) | 20,870 (36,000) | 9,946 of its own (24,000) |
| DRC markers, LVS | 0, clean | 0, clean | 0, clean | 0, clean |
| line / branch coverage | >= 90% | 99.6% / 99.5% | 100% / 100% | 100% / 99.8% |
| mutants caught, all / control | >= 85% / 70% | 100% / 90% | 96.7% / 100% | 86.7% / 95% |

## Status

Every level has SIGNOFF PASS on commit 467fb17, with nothing pending, and the project's own checks in `make checks` pass. CI (`.ci/run` on a clean clone with an empty HOME) passed its 11 steps in 600 s on 15 cores at commit 1e301e9 (00:28 to 00:38), with the final testbench: the lane engine's mutants then score 30 of 30 and 18 of 20, the arbiter's 29 of 30 and 20 of 20 and the top's 26 of 30 and 19 of 20.

Still open or unchecked:
- The loops of the specification's section Loops and throughput, measured by `make check-loops` (22:08, commit 656ac22). Loops that start at a grant hold in every run but `one_lane`, which misses them where the store cannot keep up: every QP of a busy engine in one single-port context bank, and grants with returns ending a visit on one engine in the same cycles, which ask for two refills a cycle. Loops that start at a return reach 7 cycles in five runs, because the requirements requeue a returned QP behind a QP whose refill may not have landed. The requirements name the grant loop only; the specification also counts returns. `runs/loops.rst`, `runs/loops_cause.rst`.
- Surviving mutants in the sign-off draws: lane engine 95 and 103 of the control draw, top 0, 7, 13 and 21 of the draw of all and 93 of the control draw, so the top's draw of all is exactly at its bar of 26 of 30. The white-box `make check-ecc` kills the decoder and sweep mutants on copies of the RTL, which the sign-off command does not count. The arbiter's mutant 22 is proved to reach no port (`make prove-engine-reset`).
- The drop figures are estimates, since the analysis draws each partition's current at one point of its pins and the SRAMs have only Liberty power and typical timing views.
- The top's drc report holds 165,158 markers in rules that the kit's own cells and grids also break, which the sign-off command does not judge (`runs/wateree_drc_classes.rst`).
- The GDS files are not byte for byte reproducible, because the writer stamps the time.

The RTL was frozen at commit 1a89e39 (the specification's section RTL freeze). The lane engine has changed since, for the loops only, with a plan review entered in the review table, and the outlines are unchanged.

## Using it

The test command is `make ci` (what `.ci/run` calls): the sign-off command's function checks (lock, design, bench, coverage and mutants) at every level, the reference model's tests, the lane engine through global placement with its equivalence check, early sign-off of every level and the floor plan and scan targets.
`make signoff` builds every level from its sources to GDS and runs every whole sign-off with `--record` and the project's own checks (`make checks`). A release run compares its figures with the committed record and so can't write it: `make signoff SIGNOFF_FLAGS=--release`. `make check-loops` measures both loops with white-box monitors and fails today, as listed above. `make check-ecc` runs the white-box store error sweep, which reaches into the store macro models and so stays outside the sign-off testbench. `make model` runs the two protocol models, and `make handoff` gathers what chip integration takes into `build/handoff`: the views of all three levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF), the top's SDC of both modes, the partitions' budgets, pin orders, flat timing by path class and a manifest (`runs/handoff.rst`).

The project needs the installed `signoff` command, which is its sign-off, and the team's synthesis, place-and-route, simulation and equivalence tools with OpenROAD, Yosys, sby, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts; `tools/README.rst` gives their versions and which one runs each step. `make model` needs Debian's `rumur`.

- `doc/specification.rst`: the specification, with its floorplan, clocking and verification plan
- `doc/interface.rst`: ports, formats, registers and resets
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: integration notes
- `runs/runs.rst`: the table of runs and a record of each run that decided something
- `signoff/pending`: every open sign-off item with its figure
