# Wateree-VLS

Wateree-VLS is the queue-pair to virtual-lane transmit scheduler of an InfiniBand host channel adapter, one for each of its two 400 Gb/s ports.
Doorbells from the host queue manager add bytes to queue pairs, four lane engines serve the ready QPs of each data VL by deficit round-robin, and the VL arbiter picks among their candidates by the VL arbitration tables and the link's credits, issuing one 64-bit descriptor per packet to the packet builder.
It is built in ASAP7 at 850 MHz as a top level (`wateree`) with four `lane_engine` and one `vl_arbiter` hardened partitions and 27 SRAMs.

![Routed top with its five partitions, named macros and cell density](runs/wateree_routed.png)

## Targets and results

The figures below are of main at commit 209ddab: release 1.4 (commit 2f115dd, `runs/release_1_4.rst`) with four repairs and the lane engine and top laid out again inside their released floorplans. A return held because its lane was alone now stays an extension of one packet when a QP of the lane is enqueued from four cycles before to two after it (edab303); a core reset after the APB acknowledge has crossed leaves the access its own result, and one before it still gives an error (dbe95f9, ad7ce87; an access takes one APB cycle more); every SRAM type is derated by 10% in the top's, flat and hand-off timing (765094c); and the loop figures are given as the worst seen, with no bound claimed (8f6e0b0). The top is routed against partition abstracts that carry their V4 and V5 cuts near the outline (d9b4199). The figures come from `make signoff` of 00:26 to 01:15 on 209ddab, recorded in `runs/signoff.csv` (`runs/repairs_1_4.rst`); no release run (`--release` on a clean clone) was made of this design. Release 1.3 is commit c727b14, release 1.2 fd6afa9, release 1.1 f5096ec and release 1.0 e6ff2cd, each with its record in `runs/`.

| target | limit | lane engine | VL arbiter | top |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks | PASS, 29 checks |
| setup slack at SS, func, 1.176 ns | >= 0 | +80.2 ps | +37.7 ps | +45.4 ps |
| hold slack at FF, func | >= 0 | +11.1 ps | +7.0 ps | +11.6 ps |
| flat timing across the levels, every SRAM derated, func SS setup / FF hold | >= 0 | | | +29.8 / +11.5 ps |
| shift, setup at SS / hold at FF | >= 0 | +838.2 / +11.1 ps | +848.2 / +7.0 ps | +844.0 / +11.6 ps |
| descriptors a cycle, two or more lanes | >= 1.0 | | | 1.0000 |
| descriptors a cycle, one lane | >= 0.6666 | | | 0.8001 |
| extension after a visit, packets | 1 (interface) | | | 1 |
| dequeue loop / grant loop after a grant, most cycles | 5 / 6 | | | **missed**: 18 / 18 in `one_lane`; 31 after a grant at the engine's pins in one-bank traffic, no bound known |
| grant loop after a return, most cycles | 6 | | | **missed**: 18 in `one_lane`, 25 in `starvation`; 31 at the engine's pins in one-bank traffic, no bound known |
| clock gates (SRAM pins + inferred) | | 8 + 691 | 2 + 506 | 2 + 215 |
| spare cells (clusters), reach from logic | >= 1% of synthesized cells | 306 (18), 24.9 um | 221 (13), 21.5 um | 172 (10), 41.1 um outside the channels |
| power at the workload's activity, TT | whole block <= 125 mW | 14.47 mW | 9.13 mW | 76.75 mW whole block |
| static IR drop, worst rail | 1.0%, 1.0%, 2.0% | 0.21% | 0.57% | 0.77% |
| SLVT share of cells | <= 35% | 0.0% | 0.0% | 1.1% |
| outline at RTL freeze (goal on die area) | 13,857 / 6,205.3 / 83,743 um2 | 194.40 x 71.28 um | 151.20 x 41.04 um | 416.88 x 200.88 um |
| cells, synthesized (planned) | 1.5 x planned | 25,502 (44,000) | 17,612 (36,000) | 9,395 of its own (24,000) |
| DRC markers, LVS | 0, clean | 0, clean | 0, clean | 0, clean |
| line / branch coverage | >= 90% | 99.6% / 99.5% | 100% / 100% | 99.7% / 99.6% |
| mutants caught, all / control | >= 85% / 70% | 100% / 95% | 93.3% / 100% | 93.3% (own bench 86.7%) / 95% |

The loop figures come from `make check-loops` (the testbench) and `make check-loop-figures` (seeds 1 to 3 of 20,000,000 cycles at the lane engine's pins) in the same run, the spare counts and reach from the flow's placement logs, and the clock gates from the synthesis logs.

## Status

The design is **not signed off**: the specification's loop targets are missed, and signoff/pending holds them under the row `loops` until they are met. Every level's own whole run passes, and every other project check passes, but `make check-loops` fails. `scripts/signoff_all.sh` therefore ends with exit 1, and `make signoff`, whose recipe runs that script, exits 2 (the run of 00:26 on 209ddab ended with `make: *** [signoff/signoff.mk:45: signoff] Error 1`).

Still open or unchecked:
- The loops of the specification's section Loops and throughput are missed wherever the store cannot keep up, and no bound is known for them. In the testbench they fail in `one_lane` and `starvation` only (271, 225 and 640 loops over their bounds in `one_lane`, 1,278 in `starvation`; `runs/loops.rst`, `runs/loops_cause.rst`). At the lane engine's pins with every QP in one context bank and a grant in almost every cycle, `make check-loop-figures` measures 31 cycles after a grant and 31 after a return in runs of 20,000,000 cycles, 33 and 32 in runs of 100,000,000, and the maxima grow with the run's length; a hand argument bounds a refill's wait to some hundreds of cycles and was not proved. The check fails when the pending row states less than it measures (`runs/repairs_1_4.rst`).
- The extension and the return order depart from strict DRR order as the interface, section Scheduling, states; the packet builder and the host must accept both (integration notes, section Known limitations).
- Surviving mutants: lane engine control 105 (the enqueue parity check, proved to be unreachable from the top's ports by `make prove-enqueue-parity`), arbiter 8 (the descriptor FIFO's write gate with its test enable tied low, which no functional run shows, killed by the run of `make check-gating` with `scan_en` at 1) and 22 (proved to reach no port by `make prove-engine-reset`), top 7 and 27 (a FIFO gate held open, killed by `make check-gating`), top control 97 (the lane's window start `hold && ret` inverted, which the top's benches do not see and the lane engine's hold bench fails in all three runs on a scratch copy), and, at a release, top 13 and 21. The top's sign-off configuration names the white-box store error run as an extra bench, at four shifts of its flips so that single errors reach every context and pointer bit of every engine (`tests/ecc/store_flip_shift.sv`), and the APB bench under a core reset; the lane engine's names its hold bench. The command counts extra benches in coverage and mutants except at a release: there the store error run catches 13 and 21. Top 7 (the correction of engine 2's context bit 42, bit 4 of a weight) survives it: the bit is flipped and corrected in the shift-3 run, and no check at the ports sees the wrong weight. `make check-ecc` runs the same four shifts with a check of every context store read against the last context written bound into each engine's store, which fails a copy of the RTL without bit 42's correction in engine 2 at shift 3 (`make check-ecc-negative`); the command's mutant builds flatten the design, so that check can't be bound there. The sign-off command counts none of the other own checks. `runs/survivors.rst`, `runs/survivors_top.rst`, `runs/gating_scan.rst`, `runs/release_1_4.rst`, `runs/repairs_1_4.rst`.
- The sign-off command's proof that the top's mutant 11 (`u_va.u_config.at_credit` stuck at 1) is equivalent varies from run to run (proved equivalent in the run of 00:26, undecided in ten of sixteen function-group runs after release 1.4), so a release run, which counts the own bench alone (26 of 30 with it proved, 25 without), can fail on it (`runs/release_1_4.rst`, section After the release).
- No release run was made of the repaired design, and the sign-off drc check judged 177 of the top's 882 windows. The top's setup slack fell from +113.2 ps at release 1.4 to +45.4 ps with its new route.
- The metal-only ECO rehearsals (`runs/eco_metal.rst`) ran on the release 1.4 layouts at commit e0c2827, and their changed RTL in `tests/eco` is a copy of that commit's files, outside the build and CI: on the present layouts the top's copy of `top_regs.sv` would also undo the APB repair.
- The bench's twelve runs took 41 to 60 s in the recorded runs of 1.3, 1.4 and after, over the 40 s that the sign-off command notes as slowing gate-level simulation and mutants; the new APB extra bench adds 7 to 10 s to each run that counts it. The bench was not timed alone.
- The locked testbench cannot see a clock gate held open or shut by its test enable: `make check-gating` covers the SRAM gates in the RTL only, with `scan_en` at 0 in every run and at 1 in one more run of `workload`, and the inferred gates rest on the equivalence proofs (`make equiv-final`) and the gate-level runs. Glitches on gated clocks are not seen, since the activity comes from runs without cell delays.
- The partitions' timing views cannot time `scan_en` into the partitions. They are written in `func`, where `scan_en` is a constant, so their `scan_en` pin has no arc or check, and on the views the top times the enable only up to the five partition pins. The partitions' own runs time it from their ports, and flat timing sets the top's bound through the partition pins (25,325 ends inside the partitions, +3,610.3 ps at SS in `shift`, in the read-back of the 1.3 folder). The block's own view (`wateree_*.lib`) has no check on `scan_en` either, so the chip cannot time the enable into the block from it.
- The drop figures are estimates, since the analysis draws each partition's current at one point of its pins and the SRAMs have only Liberty power and typical timing views.
- The top's drc report holds about 165,000 markers in rules that the kit's own cells and grids also break, which the sign-off command does not judge (`runs/wateree_drc_classes.rst`).
- The read-back of the hand-off folder times both modes at SS and FF, flat and with the partitions' Liberty views, but not the TT views or the block's own view (`runs/handoff.rst`).
- The metal-only ECO stage patches whole fan-in cones down to registers, ports and macro pins, so a change inside a wide cone (a load mux on many bits, an enable behind an inferred clock gate) needs far more spares than the gates that changed, and fails. It finds changed registers by 4,096 random patterns, so a change seen only on rare values would be caught by sign-off's `equiv` and `rtl`, not by the stage. It repairs no timing, and its reach limit (40 um outside a patch cell's connections) leaves the top's channel logic, up to 82.6 um from a cluster, to a base-layer change.
- A spare flop that a fix takes into use stays outside the scan chains unless the fix also stitches it in, which the stage does not do; the rehearsals left their new flop unscanned. The lane engine's rehearsal makes `err_ctx_fatal` a gate output for the rehearsal only.
- The frozen check with `base_layers` does not compare other nets' wires; the rehearsals' records compare sign-off's `nets_rerouted` with the patch's nets instead (`runs/eco_metal.rst`).

The RTL was frozen at commit 1a89e39 (the specification's section RTL freeze). The lane engine has changed since, for the loops, the extension bound and the held return, in five steps, the top for the APB result under a core reset, and every level for the clock gates of release 1.3, each change with a plan review in the review table, and the outlines are unchanged.

## Using it

The test command is `make ci` (what `.ci/run` calls): the sign-off command's function checks (lock, design, bench, coverage and mutants) at every level, the reference model's tests, the lane engine through global placement with its equivalence check, early sign-off of every level and the floor plan and scan targets.
`make signoff` builds every level from its sources to GDS and runs every whole sign-off with `--record` and every project check of `make checks`, the partitions' runs beside the top's layout, and ends with a summary that names each run and check with its result. A release run compares its figures with the committed record and so can't write it: `make signoff SIGNOFF_FLAGS=--release`. `make check-loops` measures both loops with white-box monitors and fails today, as listed above. `make check-gating` runs the bench with checks bound into the SRAM wrappers, which hold each of the 36 macro clock pins to exactly the cycles with an access on its port over the twelve runs, and to every cycle in one more run of `workload` with `scan_en` at 1. `make equiv-final` proves every level's final netlist, with its clock gates, equal to its RTL. `make check-ecc` runs the white-box store error sweep at four shifts of its flips, which reaches into the store macro models and so stays outside the sign-off testbench, with a check of every context store read. `make check-hold` runs the lane engine's hold bench (a new QP around a held return and a visit-ending grant, at prefetch depths 2 and 4), `make check-apb-reset` the APB bench with the core reset falling on each side of the acknowledge, and `make check-loop-figures` the lane engine's one-bank loop traffic against the pending row's figures. All six are part of `make checks`, and each has a `-negative` target that sees it fail on a bad copy. `make model` runs the two protocol models, and `make handoff` gathers what chip integration takes into `build/handoff`: the views of all three levels (GDS, LEF, Liberty at SS, TT and FF, netlist, one SPEF per level), the top's SDC of both modes at SS and FF, the partitions' budgets, pin orders, flat timing by path class and a manifest, with every GDS written without time stamps. `make handoff-readback` reads that folder back alone, as chip integration would, times it flat and with the partitions' views in both modes, and fails on any mismatch with the folder's own files and figures (`runs/handoff.rst`). `make compare-release RELEASE_BUILD=DIR` compares every level's DEF with a build of an earlier release. `make LEVEL-eco-metal ECO_RTL=DIR` makes a metal-only ECO of a level's final database on its spare cells, from changed RTL files in DIR, into `build/LEVEL/eco_metal` with a sign-off configuration of its own that includes the level's locked limits and a frozen table; `make LEVEL-eco-metal-signoff` judges it and `make LEVEL-eco-metal-negative` runs its bad cases (`runs/eco_metal.rst`).

The project needs the installed `signoff` command, which is its sign-off, and the team's synthesis, place-and-route, simulation and equivalence tools with OpenROAD, Yosys, sby, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts; `tools/README.rst` gives their versions and which one runs each step. `make model` needs Debian's `rumur`.

- `doc/specification.rst`: the specification, with its floorplan, clocking and verification plan
- `doc/interface.rst`: ports, formats, registers and resets
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: integration notes
- `runs/runs.rst`: the table of runs and a record of each run that decided something
- `signoff/pending`: every open sign-off item with its figure
