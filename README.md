# Wateree-VLS

Wateree-VLS is the queue-pair to virtual-lane transmit scheduler of an InfiniBand host channel adapter, one for each of its two 400 Gb/s ports.
Doorbells from the host queue manager add bytes to queue pairs, four lane engines serve the ready QPs of each data VL by deficit round-robin, and the VL arbiter picks among their candidates by the VL arbitration tables and the link's credits, issuing one 64-bit descriptor per packet to the packet builder.
It is built in ASAP7 at 850 MHz as a top level (`wateree`) with four `lane_engine` and one `vl_arbiter` hardened partitions and 27 SRAMs.

![Routed top with its five partitions](runs/wateree_routed.png)

## Targets and results

Figures from the whole sign-off runs of the arbiter (10:30) and the lane engine (11:02), both on commit 1769015, of the top (11:46, commit 06b2319, with the same partitions), the testbench's workload run, and the project's checks (`make checks` at 12:22 on the same databases). The records are in `runs/whole_signoff.rst` and `runs/signoff.csv`.

| target | limit | lane engine | VL arbiter | top |
|---|---|---|---|---|
| setup slack at SS, func, 1.176 ns | >= 0 | +67.5 ps | +65.6 ps | +55.7 ps |
| hold slack at FF, func | >= 0 | +10.6 ps | +10.0 ps | +16.6 ps |
| flat timing across the levels, func SS setup / FF hold | >= 0 | | | +39.3 / +10.9 ps |
| descriptors a cycle, two or more lanes | >= 1.0 | | | 1.0000 |
| descriptors a cycle, one lane | >= 0.6666 | | | 0.8001 |
| power at the workload's activity, TT | | 36.96 mW | 12.94 mW | 176.1 mW (whole block) |
| static IR drop, worst rail | 1.0%, 1.0%, 2.0% | 0.41% | 0.78% | 1.52% (VSS) |
| SLVT share of cells | <= 35% | 0.0% | 0.0% | 3.7% |
| port clock skew at SS | <= 58.8 ps | 7.7 ps | 6.9 ps | 5.1 ps |
| outline | about 2:1 | 194.40 x 71.28 um | 151.20 x 41.04 um | 416.88 x 200.88 um |
| cells, synthesized (planned) | 1.5 x planned | 28,474 (44,000) | 20,870 (36,000) | 9,946 of its own (24,000) |
| DRC markers, LVS | 0, clean | 0, clean | 0, clean | 0, clean |
| line / branch coverage | >= 90% | 99.6% / 99.5% | 100% / 99.2% | 99.7% / 99.4% |
| mutants caught, all / control | >= 85% / 70% | 90% / 85% | 96.7% / 100% | 86.7% / 100% |

## Status

Every level has SIGNOFF PASS in its last whole sign-off run, and the project's own checks pass: the scan flush of all 15 chains, the four-state reset run, flat timing across the levels, the SLVT share and the clock figures at the port registers. `signoff/pending` is empty.

Still open or unchecked:
- `make signoff` has not been run end to end as one command. Its steps were run one at a time on this commit's sources: every level rebuilt from an empty build folder, then the three whole runs and `make checks`.
- The drop figures are estimates, since the analysis draws each partition's current at one point of its pins and the SRAMs have only Liberty power and typical timing views.
- Both loops of the specification's section Loops and throughput are missed on the RTL (dequeue 6 cycles against 5, grant 7 against 6), so our own `make check-loops` fails (`runs/loops.rst`). The sign-off bench does not measure them.
- The GDS files are not byte for byte reproducible, because the writer stamps the time.
- CI (`.ci/run` on a clean checkout with an empty HOME) passed its 11 steps in 22 minutes on 15 cores at commit 08f4e91, against an aim of 20.

The RTL is frozen at commit 1a89e39 (the specification's section RTL freeze), and every later change has been to the testbench, the top's power mesh, the project's checks and the records.

## Using it

The test command is `make ci` (what `.ci/run` calls): the sign-off command's function checks (lock, design, bench, coverage and mutants) at every level, the reference model's tests, the lane engine through global placement with its equivalence check, early sign-off of every level and the floor plan and scan targets.
`make signoff` builds every level from its sources to GDS and runs every whole sign-off and the project's own checks (`make checks`). `make check-ecc` runs the white-box store error sweep, which reaches into the store macro models and so stays outside the sign-off testbench. `make model` runs the two protocol models, and `make handoff` gathers what chip integration takes into `build/handoff`: the views of all three levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF), the top's SDC of both modes, the partitions' budgets, pin orders, flat timing by path class and a manifest (`runs/handoff.rst`).

The project needs the installed `signoff` command, which is its sign-off, and the team's synthesis, place-and-route, simulation and equivalence tools with OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts; `tools/README.rst` gives their versions and which one runs each step. `make model` needs Debian's `rumur`.

- `doc/specification.rst`: the specification, with its floorplan, clocking and verification plan
- `doc/interface.rst`: ports, formats, registers and resets
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: integration notes
- `runs/runs.rst`: the table of runs and a record of each run that decided something
- `signoff/pending`: every open sign-off item with its figure
