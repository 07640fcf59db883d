# Wateree-VLS

Wateree-VLS is the queue-pair to virtual-lane transmit scheduler of an InfiniBand host channel adapter, one for each of its two 400 Gb/s ports.
Doorbells from the host queue manager add bytes to queue pairs, four lane engines serve the ready QPs of each data VL by deficit round-robin, and the VL arbiter picks among their candidates by the VL arbitration tables and the link's credits, issuing one 64-bit descriptor per packet to the packet builder.
It is built in ASAP7 at 850 MHz as a top level (`wateree`) with four `lane_engine` and one `vl_arbiter` hardened partitions and 27 SRAMs.

![Routed top with its five partitions](runs/wateree_routed.png)

## Targets and results

Figures from the whole sign-off runs of the top (06:25, commit 52fd9a0) and the lane engine (06:02, commit fa0959c), the arbiter's `--only` runs on commit 549baab, the testbench's workload run and the project's checks (`runs/project_checks.rst`).

| target | limit | lane engine | VL arbiter | top |
|---|---|---|---|---|
| clock, setup slack at SS, func | 1.176 ns, >= 0 | +67.5 ps | +65.6 ps | +48.2 ps |
| hold slack at FF, func | >= 0 | +10.6 ps | +10.0 ps | +16.8 ps |
| flat timing across the levels, func SS setup / FF hold | >= 0 | | | +46.2 / +10.9 ps |
| descriptors a cycle, two or more lanes | >= 1.0 | | | 1.0000 |
| descriptors a cycle, one lane | >= 0.6666 | | | 0.8001 |
| SLVT share of cells | <= 35% | 0.0% | 0.0% | 3.1% |
| static IR drop, worst rail | 1.0%, 1.0%, 2.0% | | | 1.62% (estimate) |
| utilization at placement | 56% start | 56.3% | 57.3% | |
| channels between partitions | <= 8 um | | | 4.32 and 6.48 um |
| die | about 2:1 | 194.40 x 71.28 um | 151.20 x 41.04 um | 416.88 x 200.88 um |
| cells, synthesized (planned) | 1.5 x planned | 28,474 (44,000) | 20,870 (36,000) | 9,946 of its own (24,000) |
| DRC markers, LVS | 0, clean | 0, clean | 0, clean | 0, clean |
| mutants caught, all / control | >= 85% / 70% | 83.3% | 56.7% / 65% | 66.7% / 95% |

## Status

The design is **not signed off**. No level has SIGNOFF PASS yet: gate-level simulation and the mutant scores are open at every level, and every open item stands in `signoff/pending` with its figure. Timing, routing, DRC, LVS, drop, crossings, equivalence and coverage pass at every level in their last runs. The RTL is not yet frozen.

## Using it

The test command is `make ci` (what `.ci/run` calls): the sign-off command's function checks at every level, the reference model's tests, the lane engine through global placement with its equivalence check, early sign-off of every level and the floorplan and scan targets.
`make signoff` builds every level from its sources to GDS and runs every whole sign-off and the project's own checks (`make checks`). `make model` runs the two protocol models, and `make handoff` writes the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) of all three levels.

The project needs the installed `signoff` command, which is its sign-off, and the team's synthesis, place-and-route, simulation and equivalence tools with OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts; `tools/README.rst` gives their versions and which one runs each step. `make model` needs Debian's `rumur`.

- `doc/specification.rst`: the specification, with its floorplan, clocking and verification plan
- `doc/interface.rst`: ports, formats, registers and resets
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: integration notes
- `runs/runs.rst`: the table of runs and a record of each run that decided something
- `signoff/pending`: every open sign-off item with its figure
