# Scup-HLB

Scup-HLB is the HBM3E pseudo-channel load balancer for one half stack (16 pseudo-channels) in ASAP7
at 1.05 GHz. Four requesters present up to four requests a core cycle; the top level (`hlb_top`)
hashes each address to one of 64 adaptive windows, steers the request to the least-loaded eligible
pseudo-channel and returns each requester's completions in its own order through a reorder buffer
of eight 128x64 register files. Four identical hardened partitions (`hlb_chan`) queue the requests
per bank group and drive the sixteen controller ports. The specification is `doc/plan.rst`, the
ports and registers are in `doc/interface.rst`.

![Placed top level: four partitions on the south edge, the SRAM column between u_chan1 and u_chan2, the band above](runs/hlb_top_placed.png)

This is the trial netlist at full size: both levels are synthesized, floorplanned and placed.
Nothing is routed and nothing is signed off yet.

## Targets and results

Figures are from the runs of 2026-12-22 recorded in `runs/` (table `runs/runs.csv`); the commit
named is the one whose files made the figure.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_core 952 ps, setup at SS | met after routing | placed, ideal clocks: hlb_chan +28.0 ps, hlb_top +0.9 ps; top after global route -64.6 ps | placement and global route, e2a4b91 |
| requests per core cycle | 4.0 | 3.998 in the sign-off tool's workload run, 4.000 standalone | bench, ee44bc3 |
| partition size | about 67,000 placed instances | 66,359 at `BG_QUEUE_DEPTH` = 5 | placement, e2a4b91 |
| top's own logic | about 30,000 instances | 41,915 synthesized cells | first synthesis, 9705058 |
| starting utilization | 68% partition, 62% top | 68.4% partition, 39.1% top (open) | floorplan check, e2a4b91 |
| outline | 2:1 | 457.920 x 228.960 um | floorplan check, e2a4b91 |
| plain channels | at most 12 um | 6.912 um | floorplan check, e2a4b91 |
| M7 reserved for the chip network | one third | 33.2% in 4 um stripes | floorplan check, e2a4b91 |
| horizontal cuts | under 60% of derated tracks | 66.3%, 66.0%, 37.8%, 61.1%, 50.6% (open) | cut count, e2a4b91 |
| global route overflow | none | 3,472 gcell-edge tracks, 0.1% of the die (open) | global route, e2a4b91 |
| mutants caught | 26 of 30, 14 of 20 in control | top: 21 of 30 (open), 15 of 20 in control | mutants, 8a22b5b |
| SLVT share | at most 32% of cells | 4.3% partition, 2.7% top (placed) | placement, e2a4b91 |
| hold at SS and FF, insertion delay, skew, IR drop | see the plan | not run: no clock tree, routing or extraction yet | |

## What is closed and what is open

Closed in this state: the specification, the review table, every RTL unit at full size, the
reference model and top-level testbench (nine runs pass in the sign-off tool's bench check),
the unit testbenches of the steering loop (depth 3) and the command side, the two protocol models,
constraints for both modes at both levels, synthesis, floorplans, scan insertion and placement of
both levels.

Open, each listed in `signoff/pending` with its figure: the top's utilization, the horizontal cut
count, the throughput goal at 3.998 and the mutants that the runs do not catch yet
(`runs/2026-12-22-first-mutants.rst`). Also open and not yet measured: the remaining global-route
overflow, detailed routing with the SRAM pins' access, and every check that needs a clock tree,
routing or extraction. Known weaknesses are listed in the plan.

## Building and testing

Needed tools: the sign-off command `signoff`, which is the project's sign-off and judges every
level; OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME`; Verilator; Python 3; and the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also says
which tool runs each step. `build/` is made on first use.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the unit testbenches and the floorplan check's bad inputs, the sign-off tool's source
checks (lock, design, testbench, mutants) on both levels, the flow through placement at both
levels, the sign-off tool's early check on each placed level, the floorplan and scan check and the
top's cut count. Other targets: `make synth`, `make place`, `make count`, `make sizes` (floorplan
sizes from the committed counts), `make model` (the Murphi models, outside CI).
