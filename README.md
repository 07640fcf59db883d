# Wateree-VLS

Wateree-VLS is the queue-pair to virtual-lane transmit scheduler of an InfiniBand host channel adapter, one for each of its two 400 Gb/s ports.
Doorbells from the host queue manager add bytes to queue pairs, four lane engines serve the ready QPs of each data VL by deficit round-robin, and the VL arbiter picks among their candidates by the VL arbitration tables and the link's credits, issuing one 64-bit descriptor per packet to the packet builder.
It is built in ASAP7 at 850 MHz as a top level (`wateree`) with four `lane_engine` and one `vl_arbiter` hardened partitions and 27 SRAMs.

![Routed top with its five partitions, named macros and cell density](runs/wateree_routed.png)

## Targets and results

Release 1.4 is commit 2f115dd. Its figures come from the whole sign-off runs recorded in `runs/signoff.csv` (lane engine on commit 335a71a, arbiter and top on 69673ea, the same design as 2f115dd; `runs/spares_1_4.rst`) and were repeated by its release run, `make signoff SIGNOFF_FLAGS=--release` on a clean clone with an empty build folder beside the locked limits and testbench (07:57 to 09:22, 5,080 s, `runs/release_1_4.rst`), whose lock and record checks passed at every level. The floor plan check of CI, which `make signoff` does not run, was taught about the spare flops after it, in b802154, and the top's sign-off configuration gained the white-box store error run as an extra bench in a7537e1, which a release run does not count (`runs/release_1_4.rst`). Since release 1.3 (c727b14, `runs/release_1_3.rst`): every level carries spare cell clusters from its base layers (18, 13 and 10 clusters of 17 spares, 306, 221 and 172 spares, with 97 scan flops in the whole block), placed after global placement outside the channels and pin strips; the arbiter's routed ECO repairs the scan enable's slew in `shift`; and `make LEVEL-eco-metal` makes a metal-only change on those spares, rehearsed on the lane engine and the top (`runs/eco_metal.rst`). RTL, `design.json` and testbench are as at 1.3, and every level was rebuilt inside its released floorplan with outline, signal pins, macros and power grid unchanged. Release 1.3 is commit c727b14, release 1.2 commit fd6afa9 (`runs/release_1_2.rst`), release 1.1 commit f5096ec (`runs/release_1_1.rst`) and release 1.0 commit e6ff2cd (`runs/release.rst`).

| target | limit | lane engine | VL arbiter | top |
|---|---|---|---|---|
| sign-off, release bars | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | PASS, 30 checks |
| setup slack at SS, func, 1.176 ns | >= 0 | +65.8 ps | +37.7 ps | +113.2 ps |
| hold slack at FF, func | >= 0 | +11.0 ps | +7.0 ps | +11.6 ps |
| flat timing across the levels, func SS setup / FF hold | >= 0 | | | +29.8 / +11.0 ps |
| scan enable tree in shift, worst setup at SS / hold at FF | >= 0 | +4,733.7 / +40.4 ps | +4,871.6 / +33.5 ps | +4,696.2 / +56.6 ps |
| descriptors a cycle, two or more lanes | >= 1.0 | | | 1.0000 |
| descriptors a cycle, one lane | >= 0.6666 | | | 0.8001 |
| extension after a visit, packets | 1 (interface) | | | 1, reached under bank pauses |
| dequeue loop / grant loop after a grant, most cycles | 5 / 6 | | | **missed**: 18 / 18 in `one_lane`; 5 / 5 in `workload` |
| grant loop after a return, most cycles | 6 | | | **missed**: 18 in `one_lane`, 25 in `starvation` |
| clock gates (SRAM pins + inferred) | | 8 + 691 | 2 + 506 | 2 + 236 |
| spare cells (clusters), reach from logic | >= 1% of synthesized cells | 306 (18), 20.7 um | 221 (13), 21.5 um | 172 (10), 46.3 um outside the channels |
| power at the workload's activity, TT (release 1.3) | whole block <= 125 mW | 14.45 mW (14.39), spares 0.02 | 9.38 mW (9.34), spares 0.01 | 9.73 mW own, 76.91 mW whole block (9.64, 76.56) |
| static IR drop, worst rail | 1.0%, 1.0%, 2.0% | 0.22% | 0.60% | 0.77% |
| SLVT share of cells | <= 35% | 0.0% | 0.0% | 1.1% |
| outline at RTL freeze (goal on die area) | 13,857 / 6,205.3 / 83,743 um2 | 194.40 x 71.28 um | 151.20 x 41.04 um | 416.88 x 200.88 um |
| cells, synthesized (planned) | 1.5 x planned | 25,195 (44,000) | 17,612 (36,000) | 9,476 of its own (24,000) |
| DRC markers, LVS | 0, clean | 0, clean | 0, clean | 0, clean |
| line / branch coverage | >= 90% | 99.6% / 99.5% | 100% / 100% | 100% / 99.8% |
| mutants caught, all / control | >= 85% / 70% | 100% / 95% | 93.3% / 100% | 86.7% / 100% |

The loop figures come from `make check-loops` in the same run, which counts every loop to its end, and the enable tree's from each level's final timing of `shift` (`runs/scan_shift.rst`).

## Status

The design is **not signed off**: the specification's loop targets are missed, and signoff/pending holds them under the row `loops` until they are met. Every level's own whole run passes under the release bars, and every other project check passes, but `make check-loops` fails. `scripts/signoff_all.sh` therefore ends with exit 1, and `make signoff`, whose recipe runs that script, exits 2, which is make's status for a failed recipe (the release runs of 1.3 and 1.4 ended with `make: *** [signoff/signoff.mk:45: signoff] Error 1` and exit 2).

Still open or unchecked:
- The loops of the specification's section Loops and throughput fail in `one_lane` and `starvation` only, where the store cannot keep up: every QP of a busy engine in one single-port context bank, grants with returns ending a visit on one engine in the same cycles, and a return on one engine in almost every cycle. With the one-packet extension `one_lane` has 271, 225 and 639 loops over their bounds, against 31, 25 and 642 (`runs/extension.rst`, `runs/loops.rst`, `runs/loops_cause.rst`).
- The extension and the return order depart from strict DRR order as the interface, section Scheduling, states; the packet builder and the host must accept both (integration notes, section Known limitations).
- Surviving mutants: lane engine 104 (the enqueue parity check, proved to be unreachable from the top's ports by `make prove-enqueue-parity`), arbiter 8 (the descriptor FIFO's write gate with its test enable tied low, which no functional run shows, killed by the run of `make check-gating` with `scan_en` at 1) and 22 (proved to reach no port by `make prove-engine-reset`), top 7 and 27 (a FIFO gate held open, killed by `make check-gating`), and, at a release, top 13 and 21. The top's sign-off configuration names the white-box store error run as an extra bench, at four shifts of its flips so that single errors reach every context and pointer bit of every engine (`tests/ecc/store_flip_shift.sv`). The command counts it in coverage and mutants except at a release, and there it catches 13 and 21 (28 of 30 in the top's whole run of 14:20 on c69b690, SIGNOFF PASS with the record compared). Top 7 (the correction of engine 2's context bit 42, bit 4 of a weight) survives it: the bit is flipped and corrected in the shift-3 run, and no check at the ports sees the wrong weight. `make check-ecc` runs the same four shifts with a check of every context store read against the last context written bound into each engine's store, which fails a copy of the RTL without bit 42's correction in engine 2 at shift 3 (`make check-ecc-negative`); the command's mutant builds flatten the design, so that check can't be bound there. The sign-off command counts none of the other own checks. `runs/survivors.rst`, `runs/survivors_top.rst`, `runs/power_1_3.rst`, `runs/gating_scan.rst`, `runs/release_1_4.rst`.
- The bench's twelve runs took 43 to 60 s in the recorded and release runs of 1.3 and 1.4, over the 40 s that the sign-off command notes as slowing gate-level simulation and mutants (32.6 s at release 1.1); the bench was not timed alone.
- The locked testbench cannot see a clock gate held open or shut by its test enable: `make check-gating` covers the SRAM gates in the RTL only, with `scan_en` at 0 in every run and at 1 in one more run of `workload`, and the inferred gates rest on the equivalence proofs (`make equiv-final`) and the gate-level runs. Glitches on gated clocks are not seen, since the activity comes from runs without cell delays.
- The partitions' timing views cannot time `scan_en` into the partitions. They are written in `func`, where `scan_en` is a constant, so their `scan_en` pin has no arc or check, and on the views the top times the enable only up to the five partition pins. The partitions' own runs time it from their ports, and flat timing sets the top's bound through the partition pins (25,325 ends inside the partitions, +3,610.3 ps at SS in `shift`, in the read-back of the 1.3 folder). The block's own view (`wateree_*.lib`) has no check on `scan_en` either, so the chip cannot time the enable into the block from it.
- The drop figures are estimates, since the analysis draws each partition's current at one point of its pins and the SRAMs have only Liberty power and typical timing views.
- The top's drc report holds about 165,000 markers in rules that the kit's own cells and grids also break, which the sign-off command does not judge (`runs/wateree_drc_classes.rst`).
- The read-back of the hand-off folder times both modes at SS and FF, flat and with the partitions' Liberty views, but not the TT views or the block's own view (`runs/handoff.rst`).
- The metal-only ECO stage patches whole fan-in cones down to registers, ports and macro pins, so a change inside a wide cone (a load mux on many bits, an enable behind an inferred clock gate) needs far more spares than the gates that changed, and fails. It finds changed registers by 4,096 random patterns, so a change seen only on rare values would be caught by sign-off's `equiv` and `rtl`, not by the stage. It repairs no timing, and its reach limit (40 um outside a patch cell's connections) leaves the top's channel logic, up to 82.6 um from a cluster, to a base-layer change.
- A spare flop that a fix takes into use stays outside the scan chains unless the fix also stitches it in, which the stage does not do; the rehearsals left their new flop unscanned. The lane engine's rehearsal makes `err_ctx_fatal` a gate output for the rehearsal only.
- The sign-off command's proof that the top's mutant 11 (`u_va.u_config.at_credit` stuck at 1) is equivalent varies from run to run: it was proved in every whole run and in five runs of the function groups, set aside without proof in one (by the command's rule for changes only to a RAM's idle pins, unused reads, word order or scan mode), and left undecided in ten such runs on this machine, among them CI on fcd3347, which then failed with 25 of 30 caught. With the extra bench CI no longer rests on it (27 of 30 with it undecided), but a release run, which counts the own bench alone, still does (26 of 30 with it proved, 25 without). `runs/release_1_4.rst`, section After the release.
- The frozen check with `base_layers` does not compare other nets' wires; the rehearsals' records compare sign-off's `nets_rerouted` with the patch's nets instead (`runs/eco_metal.rst`).

The RTL was frozen at commit 1a89e39 (the specification's section RTL freeze). The lane engine has changed since, for the loops and for the extension bound, in four steps, and every level for the clock gates of release 1.3, each change with a plan review in the review table, and the outlines are unchanged. Release 1.4 changed layout only.

## Using it

The test command is `make ci` (what `.ci/run` calls): the sign-off command's function checks (lock, design, bench, coverage and mutants) at every level, the reference model's tests, the lane engine through global placement with its equivalence check, early sign-off of every level and the floor plan and scan targets.
`make signoff` builds every level from its sources to GDS and runs every whole sign-off with `--record` and every project check of `make checks`, the partitions' runs beside the top's layout, and ends with a summary that names each run and check with its result. A release run compares its figures with the committed record and so can't write it: `make signoff SIGNOFF_FLAGS=--release`. `make check-loops` measures both loops with white-box monitors and fails today, as listed above. `make check-gating` runs the bench with checks bound into the SRAM wrappers, which hold each of the 36 macro clock pins to exactly the cycles with an access on its port over the twelve runs, and to every cycle in one more run of `workload` with `scan_en` at 1. `make equiv-final` proves every level's final netlist, with its clock gates, equal to its RTL. `make check-ecc` runs the white-box store error sweep at four shifts of its flips, which reaches into the store macro models and so stays outside the sign-off testbench, with a check of every context store read. All three are part of `make checks`. `make model` runs the two protocol models, and `make handoff` gathers what chip integration takes into `build/handoff`: the views of all three levels (GDS, LEF, Liberty at SS, TT and FF, netlist, one SPEF per level), the top's SDC of both modes at SS and FF, the partitions' budgets, pin orders, flat timing by path class and a manifest, with every GDS written without time stamps. `make handoff-readback` reads that folder back alone, as chip integration would, times it flat and with the partitions' views in both modes, and fails on any mismatch with the folder's own files and figures (`runs/handoff.rst`). `make compare-release RELEASE_BUILD=DIR` compares every level's DEF with a build of an earlier release. `make LEVEL-eco-metal ECO_RTL=DIR` makes a metal-only ECO of a level's final database on its spare cells, from changed RTL files in DIR, into `build/LEVEL/eco_metal` with a sign-off configuration of its own that includes the level's locked limits and a frozen table; `make LEVEL-eco-metal-signoff` judges it and `make LEVEL-eco-metal-negative` runs its bad cases (`runs/eco_metal.rst`).

The project needs the installed `signoff` command, which is its sign-off, and the team's synthesis, place-and-route, simulation and equivalence tools with OpenROAD, Yosys, sby, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts; `tools/README.rst` gives their versions and which one runs each step. `make model` needs Debian's `rumur`.

- `doc/specification.rst`: the specification, with its floorplan, clocking and verification plan
- `doc/interface.rst`: ports, formats, registers and resets
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: integration notes
- `runs/runs.rst`: the table of runs and a record of each run that decided something
- `signoff/pending`: every open sign-off item with its figure
