# Scup-HLB

Scup-HLB is the HBM3E pseudo-channel load balancer for one half stack (16 pseudo-channels) in ASAP7
at 1.05 GHz. Four requesters present up to four requests a core cycle; the top level (`hlb_top`)
hashes each address to one of 64 adaptive windows, steers the request to the least-loaded eligible
pseudo-channel and returns each requester's completions in its own order through a reorder buffer
of eight 128x64 register files. Four identical hardened partitions (`hlb_chan`) queue the requests
per bank group and drive the sixteen controller ports. The specification is `doc/plan.rst`, the
ports and registers are in `doc/interface.rst`.

![Routed top level: four partitions on the south edge, the SRAM column between u_chan1 and u_chan2, the band above, M7 supply straps and the chip network's stripes](runs/hlb_top_routed.png)

This is the integration pass of the closure work. Both levels are placed, clock-tree synthesized,
routed, repaired on extracted wires and streamed to GDS. The partition has been through the
sign-off tool in full on this layout and says SIGNOFF PASS. The top has been through every check of
the sign-off tool but the clock, constraint and exception audits on the layout before its last
tree change, and through the routing, slack, IR drop and electrical checks on this one. The top is
not signed off: its outline and utilization miss the specification's floorplan targets, and its
full sign-off has not been run on this layout. The misses are listed in `signoff/pending`. The work of this pass is described in `runs/2026-12-23-integration-pass.rst`,
the full sign-off of the previous layouts in `runs/2026-12-23-baseline-signoff.rst`, and the
floorplan attempts at 62% in `runs/2026-12-23-floorplan-62.rst`.

## Targets and results

Figures are from the runs of 2026-12-23 recorded in `runs/` (table `runs/runs.csv`), on the
layouts of commit 139c158 unless the run column names another. The RTL is frozen at 35b196d.

| target | specification | measured | run |
|---|---|---|---|
| clk_core 952 ps, setup and hold at SS and FF, both modes | met | hlb_chan: 42 of 42 slack items (setup +8.4 ps, hold +3.8 ps); hlb_top: 45 of 45 slack items through the partition's views; flat: every pair timed in func, shift and scan capture, worst setup +7.5 ps at SS, worst hold +5.5 ps at FF | sign-off (both levels), flat timing on the sign-off parasitics |
| requests per core cycle | 4.0 | 4.0 (1,621 cycles) | bench in the sign-off runs |
| partition size | about 67,000 placed instances | 73,721 cells after the tree, repair and routing (83,943 before the chains were reordered along the tree) | partition's full sign-off |
| whole block | about 300,000 placed instances | 363,967 cells without fill and taps | SLVT script on the final DEFs |
| starting utilization | 68% partition, 62% top | 69.5% partition, 39.0% top (open); 63.6% reached by a floorplan attempt that did not route | floorplan check; floorplan attempts |
| outline | 2:1; goals 17,700 and 100,000 um2 | 2:1 at both levels; 17,658 um2 partition, 104,845 um2 top (open) | sign-off goals item |
| plain channels | at most 12 um | 6.912 to 6.948 um, no cell in a channel | floorplan check on the final DEF |
| M7 reserved for the chip network | one third | 33.2% in 4 um stripes, no wire of the top in them | floorplan check on the final DEF |
| routing, DRC, LVS | clean | hlb_chan clean; hlb_top routing clean, DRC and LVS clean on the layout before the last tree change | sign-off (both levels) |
| SLVT share | at most 32% of cells | 3.4% partition, 13.5% top, 5.4% block | SLVT script on the final DEFs |
| insertion delay, skew | 650 / 765 ps, 60 / 120 ps, 120 ps at crossings | flat at SS: clk_core insertion 567.9 ps, skew 70.7 ps block-wide and 26.8 ps in a partition; clk_div2 548.2 ps and 65.9 ps; clk_div4 541.8 ps and 54.4 ps; every crossing register pair within -35.2 to +30.0 ps; at FF block-wide core skew 63.3 ps | clock-tree report on the sign-off parasitics |
| IR drop | 1.5% per level, 3% summed per rail | hlb_chan 0.324% VDD, 0.247% VSS; hlb_top 1.120% VDD, 1.430% VSS; summed 1.445% and 1.677% | sign-off (both levels), IR sum |
| power | reported | 13.03 mW a partition at TT on the workload | partition's full sign-off |
| coverage of the RTL | 90% of lines and branches | 99.6% of lines, 98.2% of branches | sign-off coverage items |
| mutants caught | 26 of 30, 14 of 20 in control | hlb_chan 27 of 30, control 19 of 20; hlb_top 29 of 30, control 18 of 20 | sign-off mutants items with the new runs |
| equivalence of the last netlists | proved | both levels EQUIVALENT (exit 0) | equivalence target |

## What is closed and what is open

Closed in this pass: the partition's clk_core to clk_div4 crossing (now -24.1 ps against 120), the
flat setup path into `u_rob2.cpl_valid` (flat timing now takes the top's port references among the
top's own registers), the top registers' lead on the partitions' sinks, the hold cells on scan
hops (the partition's chains follow the clock tree: 11,231 scan hold cells down to 371), the
repair margins (set from the measured extraction difference), the cut count (kept as figures), and
six of thirteen mutant survivors (better tests). The top's full sign-off of the previous layouts
found nothing but the outline and a stale record figure.

Open, each listed in `signoff/pending` with its figure: the top's outline (104,845 um2 against
100,000) and utilization (39.0% against 62%), which five floorplan attempts did not reach. The top's full sign-off on this layout and a `make signoff` from a clean checkout
have not been run. Known weaknesses are listed in the plan.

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

    make -k -j5 ci

It runs the unit testbenches and the check scripts' bad inputs, the RTL coverage, the sign-off
tool's source checks (lock, design, testbench, mutants) on both levels, the flow at full size
through detailed routing, the final repair and GDS at both levels, the sign-off tool's early
check on each placed level, the floorplan, scan and cut checks, the sign-off tool's routing and
slack checks on both routed levels, the equivalence proofs and the gate-level runs. A router
violation or a negative slack that `signoff/pending` does not list fails it.

The layout of both levels and then the top's routed checks make the longest chain. The other steps
run beside it in two more chains, in the order the Makefile's CI section gives. Every step's thread
count is fixed there (a layout stage 8, the benches and proofs 4, a sign-off run 3, 4 or 7), so that
the three chains never take more than the machine's 15 cores and a run repeats exactly. With `-k`
a failed step stops the rest of its chain, while the other chains run on, and the run fails.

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
