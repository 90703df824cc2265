# Scup-HLB

Scup-HLB is the HBM3E pseudo-channel load balancer for one half stack (16 pseudo-channels) in ASAP7
at 1.05 GHz. Four requesters present up to four requests a core cycle; the top level (`hlb_top`)
hashes each address to one of 64 adaptive windows, steers the request to the least-loaded eligible
pseudo-channel and returns each requester's completions in its own order through a reorder buffer
of eight 128x64 register files. Four identical hardened partitions (`hlb_chan`) queue the requests
per bank group and drive the sixteen controller ports. The specification is `doc/plan.rst`, the
ports and registers are in `doc/interface.rst`.

![Routed top level: four partitions on the south edge, the SRAM column between u_chan1 and u_chan2, the band above, M7 supply straps and the chip network's stripes](runs/hlb_top_routed.png)

This is the closure pass: both levels are placed, clock-tree synthesized, routed, repaired on
extracted wires and streamed to GDS. The partition has been through the sign-off tool in full on
this layout, and the top through the items that the pass changed. The misses that remain are
listed in `signoff/pending`, and the pass is described in `runs/2026-12-23-closure-pass.rst` (the
earlier passes in `runs/2026-12-23-second-pass.rst` and `runs/2026-12-23-first-full-pass.rst`).

## Targets and results

Figures are from the runs of 2026-12-23 recorded in `runs/` (table `runs/runs.csv`). The layouts
are those of commit 9c5fd2a (RTL frozen at 35b196d). The top's figures that this pass did not
judge again (DRC, LVS, power, gate-level runs, mutants, levels) are from the second pass. A clean
checkout of ef9ee1f ran `.ci/run` in 45 minutes and passed.

| target | specification | measured | run |
|---|---|---|---|
| clk_core 952 ps, setup and hold at SS and FF, both modes | met | hlb_chan: 42 of 42 slack items pass (setup +16.3 ps, hold +2.7 ps); hlb_top: 45 of 45 through the partition's views (setup +15.1 ps, hold +14.7 ps); flat: every hold met in func, shift and scan capture, setup -21.3 ps at SS from the input rq2_cpl_ready (open) | sign-off (both levels), flat timing on the own extraction |
| requests per core cycle | 4.0 | 4.0 (1,621 cycles) | bench in the sign-off runs |
| partition size | about 67,000 placed instances | 60,739 placed, 86,270 cells after the tree, repair and routing | floorplan check on the final DEF |
| whole block | about 300,000 placed instances | 403,824 cells without fill and taps | SLVT script on the final DEFs |
| starting utilization | 68% partition, 62% top | 69.5% partition, 39.0% top (open) | floorplan check |
| outline | 2:1 | 457.920 x 228.960 um | floorplan check on the final DEF |
| plain channels | at most 12 um | 6.912 to 6.948 um, no cell in a channel | floorplan check on the final DEF |
| M7 reserved for the chip network | one third | 33.2% in 4 um stripes, no wire of the top in them | floorplan check on the final DEF |
| horizontal cuts | under 60% of derated tracks | 64.4%, 65.3%, 68.7% at three cuts (open) | cut count of the placed top |
| routing, DRC, LVS | clean | hlb_chan clean; hlb_top routing clean (closure pass), DRC and LVS clean on the second pass's layout | sign-off (both levels) |
| SLVT share | at most 32% of cells | 3.1% partition, 13.0% top, 4.8% block | SLVT script on the final DEFs |
| insertion delay, skew | 650 / 765 ps, 60 / 120 ps, 120 ps at crossings | partition skew 16-30 ps; top clk_core insertion 510.7 ps at SS; block-wide clk_core skew 89.7 ps at SS, 61.6 ps at FF; partition crossing clk_core to clk_div4 -120.9 ps at SS (open) | clock-tree report on the own extraction |
| IR drop | 5% per level, 3% summed | hlb_chan 0.27% VDD, 0.29% VSS; hlb_top 1.17% VDD, 1.36% VSS on the top's grid of this pass (branch layout 7ac4b3d); summed from the second pass 1.49% and 2.35% | sign-off (both levels), IR sum |
| power | reported | 12.97 mW a partition; 162.5 mW the top with its partitions (second pass), at TT on the workload | sign-off (both levels) |
| coverage of the RTL | 90% of lines and branches | 99.6% of lines, 98.7% of branches | coverage script, CI run of ef9ee1f |
| mutants caught | 26 of 30, 14 of 20 in control | hlb_chan 27 of 30, control 16 of 20; hlb_top 28 of 30 | sign-off mutants runs of the final bench |
| equivalence of the last netlists | proved | both levels EQUIVALENT (exit 0) | equivalence target |

## What is closed and what is open

Closed in this state: the specification, every RTL unit, the bench and unit benches, clock trees,
routing, repair, GDS and timing views of both levels, flat timing in all three modes, the
equivalence proofs, the gate-level runs (scan shift through all 36 chains, divider phases after
reset and after scan, four-state reset), coverage and the target scripts. The partition's full
sign-off run on this layout says SIGNOFF PASS. At the top, this pass cleared the routing markers at
the partitions' pins, the VSS drop in the SRAM column, the clock-pin slew, the scan-output window,
the test-control slew and the `scan_in[3]` port buffer, each judged by the sign-off tool's item.

Open, each listed in `signoff/pending` with its figure: the top's full sign-off run on this layout
(its levels item), one flat setup path at SS, the partition's clk_core to clk_div4 crossing skew in
the own clock-tree report, and the top's utilization and cut count. Known weaknesses are listed in
the plan.

## RTL freeze

The RTL is frozen at commit 35b196d. The first full pass ran on an earlier RTL, which changed once
for a reason from the sign-off runs: its gate-level check failed on every netlist in zero delay
because three core-to-divided crossings moved on the edge where the divided clock rises (the
divided reset, the queues' write position and the completion lanes' taken flags). They now hold
still across those edges, and the check passes all nine runs on the synthesized partition. From
here an RTL change needs a reason from a report, a review row or a failing test.

## Building and testing

Needed tools: the sign-off command `signoff`, which is the project's sign-off and judges every
level; OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME`; Verilator; Python 3; and the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also says
which tool runs each step. `build/` is made on first use.

The test command, which CI runs through `.ci/run`:

    make -j2 ci

Two jobs let the source checks run beside the layout stages. It runs the unit testbenches and the check scripts' bad inputs, the RTL coverage, the sign-off
tool's source checks (lock, design, testbench, mutants) on both levels, the flow at full size
through detailed routing, the final repair and GDS at both levels, the sign-off tool's early
check on each placed level, the floorplan, scan and cut checks, the sign-off tool's routing and
slack checks on both routed levels, the equivalence proofs and the gate-level runs. A router
violation or a negative slack that `signoff/pending` does not list fails it.

`make signoff` runs the full sign-off of the partition and then of the top (one at a time), the
equivalence proofs, flat timing with the clock-pair table (`runs/clock_pairs.csv`), the clock-tree
report, the gate-level runs and the target scripts. Other targets: `make synth`, `make place`,
`make route`, `make gds`, `make images`, `make count`, `make sizes` (floorplan sizes from the
committed counts), `make coverage`, `make model` (the Murphi models, outside CI).

Where a check of our own stands in for what the sign-off tool does not measure, it is named in the
table above. The sign-off tool itself is not wrapped or re-checked.

## Hand-off views

`make handoff` writes what the chip reads of each level from its final routed database
(`build/hlb_chan/6_final.odb`, `build/hlb_top/7_eco.odb`) into `build/handoff/LEVEL/`: the GDS,
the LEF abstract, Liberty at SS, TT and FF, the final netlist, SPEF at each corner, and the
constraints of functional, shift and scan-capture mode with their port references written out.
It then reads every view back (the top with the partition's hand-off views) and fails on a
missing or unreadable view, and its bad-input cases run after it (`make handoff-bad`). `make
signoff` runs it after the gate-level runs. The views are not committed. The pins, clocks,
budgets, resets, scan chains, supplies and the views' corners are described in the integration
notes.
