# Wateree-VLS

Wateree-VLS is the queue-pair to virtual-lane transmit scheduler of an InfiniBand host channel adapter, one for each of its two 400 Gb/s ports.
Doorbells from the host queue manager add bytes to queue pairs, four lane engines serve the ready QPs of each data VL by deficit round-robin, and the VL arbiter picks among their candidates by the VL arbitration tables and the link's credits, issuing one 64-bit descriptor per packet to the packet builder.
It is built in ASAP7 at 850 MHz as a top level (`wateree`) with four `lane_engine` and one `vl_arbiter` hardened partitions and 27 SRAMs.

![Routed top with its five partitions, named macros and cell density](runs/wateree_routed.png)

## Targets and results

Release 1.1 is commit f5096ec. The figures come from its release run: `make signoff SIGNOFF_FLAGS=--release` on a clean clone with an empty build folder, beside the locked limits (10:41 to 11:23, 2,548 s, `runs/release_1_1.rst`), whose record check matched the committed `runs/signoff.csv`. Release 1.0 is commit e6ff2cd (`runs/release.rst`). Since then the lane engine's loops and return order window changed (the interface, section Scheduling), the top was laid out again with its two smallest setup margins mended, and the hand-off holds one SPEF per level.

| target | limit | lane engine | VL arbiter | top |
|---|---|---|---|---|
| sign-off, release bars | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | PASS, 30 checks |
| setup slack at SS, func, 1.176 ns | >= 0 | +67.1 ps | +65.6 ps | +82.6 ps |
| hold slack at FF, func | >= 0 | +11.8 ps | +10.0 ps | +13.1 ps |
| flat timing across the levels, func SS setup / FF hold | >= 0 | | | +57.8 / +11.3 ps |
| descriptors a cycle, two or more lanes | >= 1.0 | | | 1.0000 |
| descriptors a cycle, one lane | >= 0.6666 | | | 0.8001 |
| dequeue loop / grant loop after a grant, most cycles | 5 / 6 | | | **missed**: 17 / 17 in `one_lane`; 5 / 5 in `workload` |
| grant loop after a return, most cycles | 6 | | | **missed**: 18 in `one_lane`, 25 in `starvation` |
| power at the workload's activity, TT | | 37.11 mW | 12.94 mW | 176.99 mW (whole block) |
| static IR drop, worst rail | 1.0%, 1.0%, 2.0% | 0.41% | 0.78% | 1.53% (VSS) |
| SLVT share of cells | <= 35% | 0.0% | 0.0% | 2.6% |
| outline at RTL freeze (goal on die area) | 13,857 / 6,205.3 / 83,743 um2 | 194.40 x 71.28 um | 151.20 x 41.04 um | 416.88 x 200.88 um |
| cells, synthesized (planned) | 1.5 x planned | 29,055 (44,000) | 20,870 (36,000) | 9,946 of its own (24,000) |
| DRC markers, LVS | 0, clean | 0, clean | 0, clean | 0, clean |
| line / branch coverage | >= 90% | 99.6% / 99.5% | 100% / 100% | 100% / 99.8% |
| mutants caught, all / control | >= 85% / 70% | 100% / 95% | 96.7% / 100% | 90% / 100% |

The loop figures come from `make check-loops` in the same run, which counts every loop to its end.

## Status

The design is **not signed off**: the specification's loop targets are missed, and signoff/pending holds them under the row `loops` until they are met. Every level's own whole run passes under the release bars, and every other project check passes, but `make signoff` exits 1 on `make check-loops`.

Still open or unchecked:
- The loops of the specification's section Loops and throughput fail in `one_lane` and `starvation` only. Both miss where the store cannot keep up: every QP of a busy engine in one single-port context bank, grants with returns ending a visit on one engine in the same cycles, and a return on one engine in almost every cycle, which asks for more than its one refill a cycle. Scratch probes showed that a second bank access alone does not hold the bounds, and that a prefetch depth of 3 holds them after grants only for lanes of three QPs, at about 6,000 more cells than the outline takes. The requirements name the grant loop only; the specification also counts returns. `runs/loops.rst`, `runs/loops_cause.rst`.
- The return order change reads the requirements' requeue at the tail as taking effect at the arbiter's decision, for an append and a return that meet within two cycles (the review table, section Review of the return order change).
- Surviving mutants: lane engine 103 (the enqueue parity check, which no top port can reach by reading of the RTL; a proof of that did not finish), arbiter 22 (proved to reach no port by `make prove-engine-reset`), top 7, 13 and 21 (store decoder and sweep, killed on copies of the RTL by the white-box `make check-ecc`, which the sign-off command does not count). `runs/survivors.rst`, `runs/survivors_top.rst`.
- Under bank pauses the lane engine sends three packets in a row at weight 1 (one of the visit and two of its extension), while the interface's section Scheduling says that a next QP that has reached the engine waits for at most one extension packet. Which reading holds was not settled (`runs/survivors.rst`).
- The 88 `scan_en` paths into the APB flops still fail in the flow's own timing reports. No mode of sign-off times them.
- The drop figures are estimates, since the analysis draws each partition's current at one point of its pins and the SRAMs have only Liberty power and typical timing views.
- The top's drc report holds about 165,000 markers in rules that the kit's own cells and grids also break, which the sign-off command does not judge (`runs/wateree_drc_classes.rst`).
- The hand-off's LEF and GDS mark the supply pins on M1, M2, M6 and M8, and none on the M9 straps where the bumps land. The read-back of the folder times `func` only and does not read its Liberty views (`runs/handoff.rst`).

The RTL was frozen at commit 1a89e39 (the specification's section RTL freeze). The lane engine has changed since, for the loops only, in three steps, each with a plan review in the review table, and the outlines are unchanged.

## Using it

The test command is `make ci` (what `.ci/run` calls): the sign-off command's function checks (lock, design, bench, coverage and mutants) at every level, the reference model's tests, the lane engine through global placement with its equivalence check, early sign-off of every level and the floor plan and scan targets.
`make signoff` builds every level from its sources to GDS and runs every whole sign-off with `--record` and every project check of `make checks`, the partitions' runs beside the top's layout, and ends with a summary that names each run and check with its result. A release run compares its figures with the committed record and so can't write it: `make signoff SIGNOFF_FLAGS=--release`. `make check-loops` measures both loops with white-box monitors and fails today, as listed above. `make check-ecc` runs the white-box store error sweep, which reaches into the store macro models and so stays outside the sign-off testbench. Both are part of `make checks`. `make model` runs the two protocol models, and `make handoff` gathers what chip integration takes into `build/handoff`: the views of all three levels (GDS, LEF, Liberty at SS, TT and FF, netlist, one SPEF per level), the top's SDC of both modes at SS and FF, the partitions' budgets, pin orders, flat timing by path class and a manifest, with every GDS written without time stamps. `make handoff-readback` reads that folder back alone, as chip integration would, and fails on any mismatch (`runs/handoff.rst`).

The project needs the installed `signoff` command, which is its sign-off, and the team's synthesis, place-and-route, simulation and equivalence tools with OpenROAD, Yosys, sby, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts; `tools/README.rst` gives their versions and which one runs each step. `make model` needs Debian's `rumur`.

- `doc/specification.rst`: the specification, with its floorplan, clocking and verification plan
- `doc/interface.rst`: ports, formats, registers and resets
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: integration notes
- `runs/runs.rst`: the table of runs and a record of each run that decided something
- `signoff/pending`: every open sign-off item with its figure
