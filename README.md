# Scup-HLB

Scup-HLB is the HBM3E pseudo-channel load balancer for one half stack (16 pseudo-channels) in ASAP7
at 1.05 GHz. Four requesters present up to four requests a core cycle; the top level (`hlb_top`)
hashes each address to one of 64 adaptive windows, steers the request to the least-loaded eligible
pseudo-channel and returns each requester's completions in its own order through a reorder buffer
of eight 128x64 register files. Four identical hardened partitions (`hlb_chan`) queue the requests
per bank group and drive the sixteen controller ports. The specification is `doc/plan.rst`, the
ports and registers are in `doc/interface.rst`.

![Routed top level: four partitions on the south edge, the SRAM column between u_chan1 and u_chan2, the band above, M7 supply straps and the chip network's stripes](runs/hlb_top_routed.png)

## Release 1.1

Release 1.1 is release 1.0 with one functional ECO on the partition, made on release 1.0's routed
database. The completion record's latency field and the latency that each channel's moving average
takes are now min(255, L) for a command outstanding L `clk_div2` cycles, however long; release 1.0
reported L modulo 65,536 for a command held past 65,535 cycles. The design plan (Latency ECO) gives
the logic and its derivation, the design review its five findings, the run record "Release 1.1:
latency ECO" the ECO's figures, and the run record "Release 1.1" the release run. Release 1.1 is
commit f58de1f. From a clean checkout of it and an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` ran once in full on 2026-12-25, after the recorded runs of both ECO
configurations (commit 6ce5887). The ECO came out byte for byte as in the recorded runs.

What changes for the chip:

- The latency field, and through the moving average the scores, for commands held past 65,535
  `clk_div2` cycles. Nothing else that the ports or registers show changes.
- Each partition has 1,881 cells more and 366 fewer: an age flag of two flops for each of its 128
  timestamp entries, a flag read beside each table's issue-time read, and new moving-average
  cones. Its pins, pin order, outline and the place of every other cell are unchanged, and the new
  flops hang on existing leaf nets of the clock tree. Setup +8.9 ps and hold +5.1 ps at sign-off
  (+8.4 and +3.8 before), 13.27 mW at TT (13.03), IR drop unchanged.
- The partition's `clk_div2` scan chains are 4,625, 4,601 and 4,604 flops long (4,524, 4,524 and
  4,522), and the first two now invert between input and output (integration notes, Test).
- The top's database is release 1.0's, unchanged, and signs off with the ECO'd partition's views
  at the same slack (+12.9 ps setup, +15.5 ps hold). The block takes 162.4 mW at TT (161.4).

| level | release run (`--release`), 2026-12-25 | recorded run (`--record`), 2026-12-24 | what fails |
|---|---|---|---|
| `hlb_chan` (`hlb_chan-eco`) | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 28 checks passed | nothing |
| `hlb_top` (`hlb_top-eco`) | SIGNOFF FAIL, 28 passed; frozen and goals failed | SIGNOFF FAIL, 28 passed; frozen failed, goals open; a whole run without the bars on 2026-12-25 after the frozen row was listed: SIGNOFF OPEN, 29 passed, frozen and goals open | the outline goal (listed, as in release 1.0); the frozen check stops on a start equal to the final layout (listed as a fault of the tool, `make eco-top-unchanged` stands in and passes) |

The partition of release 1.1 is signed off under the release bars. The top is not, as in release
1.0, whose release run failed on the outline goal alone; release 1.1's adds only the frozen row
that the tool cannot judge. Every own step passed on the ECO'd block in the release run: the
equivalence proofs against the patched RTL, the gate-level runs with scan shift through all 36
chains, the hand-off views of both levels, flat timing (worst setup +7.5 ps at SS, worst hold
+6.4 ps at FF), the clock-tree report, the target scripts with the top's listed utilization open,
and the comparison of the top with release 1.0's. `make signoff` exited 2 on the top's release
verdict alone.

## Release 1.0

Release 1.0 is commit 1af78f9. From a clean checkout of it, built from an empty build folder,
`make signoff SIGNOFF_FLAGS=--release` ran once in full on 2026-12-24: the sign-off tool under its
release bars on the partition and then the top, the equivalence proofs, the gate-level runs, the
hand-off views with their read-back, flat timing with the clock-pair table, the clock-tree report
and the target scripts. The run is recorded in the run record "Release 1.0"
(`runs/2026-12-24-release.rst`).

| level | release run (`--release`) | without the release bars | what fails |
|---|---|---|---|
| `hlb_chan` | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS (integration pass, same GDS) | nothing |
| `hlb_top` | SIGNOFF FAIL, 29 checks passed, goals failed | SIGNOFF OPEN, 27 passed, goals open (full run with `--record` on the same layouts, 2026-12-24) | the outline goal, 104,845 um2 against 100,000 |

The partition is signed off. The top is not: it passes every check of the sign-off tool but its
outline goal, which is listed in `signoff/pending` and which the release bars do not let stand
open. Every own step of `make signoff` passed: the equivalence proofs of both levels, the gate-level
runs, the hand-off views and their read-back at SS, TT and FF, flat timing in func, shift and scan
capture at SS and FF, the clock-tree report, and the target scripts, where only the top's
utilization (39.0% against 62%) stands open as listed. `make signoff` therefore exited 2 on the
top's release verdict alone.

What the chip receives, from `make handoff` on the final routed databases
(`build/hlb_chan/6_final.odb` and `build/hlb_top/7_eco.odb`), is listed under Hand-off views below.

## Targets and results

Figures are from the recorded sign-off runs of release 1.1 of 2026-12-24 (the ECO configurations,
with the own steps on the ECO'd block), which the release run of 2026-12-25 gave again, except
where the run column names another run. Release
1.0's figures are in its run record. The run table is `runs/runs.csv`. The RTL is frozen
at 35b196d.

| target | specification | measured | run |
|---|---|---|---|
| clk_core 952 ps, setup and hold at SS and FF, func and shift | met | hlb_chan: 42 of 42 slack items, setup +8.9 ps, hold +5.1 ps; hlb_top: 45 of 45 through the partition's views, setup +12.9 ps, hold +15.5 ps; flat: every clock pair in func, shift and scan capture, worst setup +7.5 ps at SS, worst hold +6.4 ps at FF | sign-off (both levels); flat timing on the sign-off parasitics |
| requests per core cycle | 4.0 | 4.0 (1,621 cycles of the workload run) | sign-off bench |
| partition size | about 67,000 placed instances | 75,236 cells after the tree, repair, routing and the ECO (73,721 in release 1.0) | partition's sign-off |
| whole block | about 300,000 placed instances | 370,027 cells without fill and taps | SLVT script on the final DEFs |
| starting utilization | 68% partition, 62% top | 69.5% partition; 39.0% top (open), 62.4% and 63.6% reached by floorplan attempts that did not route | floorplan check on the final DEFs |
| outline | 2:1; goals 17,700 and 100,000 um2 | 2:1 at the top (the partition 1.82:1); 17,658 um2 partition (met), 104,845 um2 top (open) | sign-off goals item |
| plain channels | at most 12 um | 6.912 to 6.948 um, no cell in a channel | floorplan check on the final DEF |
| M7 reserved for the chip network | one third | 33.2% in 38 stripes of 4 um, no wire or shape of the block in them | floorplan check on the final DEF |
| routing, DRC, LVS | clean | both levels: no router violation, no DRC marker judged, LVS clean | sign-off (both levels) |
| SLVT share | at most 32% of cells | 3.5% partition, 13.5% top, 5.4% block | SLVT script on the final DEFs |
| insertion delay and skew | 650 / 765 ps, 60 / 120 ps, 120 ps at crossings | flat at SS: clk_core insertion 567.9 ps, skew 70.7 ps block-wide and 26.8 ps in a partition; clk_div2 548.2 ps and 65.9 ps; clk_div4 541.8 ps and 54.4 ps; every crossing register pair within -35.2 to +30.0 ps; at FF block-wide core skew 63.3 ps | clock-tree report on the sign-off parasitics |
| IR drop | 1.5% per level, 3% summed per rail | hlb_chan 0.324% VDD, 0.247% VSS; hlb_top 1.120% VDD, 1.430% VSS; summed 1.445% VDD and 1.677% VSS | sign-off (both levels); IR sum |
| power at TT on the workload | reported | 13.27 mW a partition; 162.4 mW the block | sign-off power (both levels) |
| coverage of the RTL | 90% of lines and branches | hlb_chan 99.6% and 98.3%; hlb_top 99.6% and 98.9% (patched RTL) | sign-off coverage |
| mutants caught | 26 of 30 and 14 of 20 in control (85% and 70% at a release) | hlb_chan 27 of 30, control 17 of 20 with its own bench; hlb_top 30 of 30, control 19 of 20 (patched RTL) | sign-off mutants |
| equivalence of the final netlists | proved | proved at both levels against the patched RTL, the top with the partitions and register files compared at their pins; the ECO'd partition also against its resynthesized netlist | equivalence proofs |
| gate-level runs | pass | sign-off's twelve runs on both netlists of both levels; scan shift through all 36 chains; divider phases after reset and after scan; four-state run after reset | sign-off gatesim; gate-level runs |
| hand-off views | built and read back | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, func, shift and capture constraints of both levels read back; nine broken copies fail | hand-off views |

## What stays open

Each open item stands in `signoff/pending` with its figure.

- Release 1.1's top configuration fails the sign-off tool's frozen check, which stops on a start
  equal to the final layout, the whole of what release 1.1 keeps of the top. It is listed as a
  fault of the tool, and `make eco-top-unchanged` (the top's DEF, netlist and database equal to
  release 1.0's) stands in. It was tried again on 2026-12-25 and stopped the same way.

- The top's outline is 104,845 um2 against the goal of 100,000 um2, and its utilization 39.0% of
  its rows against 62%. The band between the partitions and the north edge is 30 um tall because
  of the wiring that crosses it, not because of its cells. Three different attempts at the 100,000
  um2 outline, after five trials of the first, missed: a band supply grid without stacks to M7
  with placement by timing and routability (15,725 global-route tracks over), demand cut at its
  source (derived: 8 of 809 wires at a cut can go without changing the specification), and the
  top's logic in a widened centre column. The best, the column at 62.4% of the rows in a 94,060
  um2 outline, overflowed 2,800 tracks before the tree and 3,224 after it, read -204 ps at global
  route, and its detailed route did not converge. A fourth run, which gave the top the M6 of half
  of each partition, halved the band's overflow to 7,954 tracks but read -307 ps. The cause is the
  top's own cell area after repair (about 80% of the rows at 62%) and its steering path, which
  fills the rows under the requester pins. The run records "Top floorplan at 62%" and "Top
  floorplan at 62%, second record" give the attempts, and the design plan (Floorplan) the
  derivations. The attempts stand as patches in `flow/attempts`, and `make floorplan-attempt-NAME`
  rebuilds one in a copy of the tree through the top's global route. Release 1.0's floorplan stays
  the design.
- Four mutants survive the benches, with their reasons in the run record "Surviving mutants after
  the corners run". Three move only the cycle of a clock-domain crossing within what the interface
  specification allows, and one shows the tag error count from before a core reset in the window
  where the specification allows either that count or 0. A unit bench holds the design and that
  mutant to the 16 `clk_cfg` cycles that the specification gives for the new count to show
  (latest cycle 9 in 300 resets, run of 2026-12-25). A fifth survivor (the
  partition's reset bypass) is proved equivalent by the project's own formal proof, run in the unit
  benches after the release commit. The sign-off tool's proof did not decide it.

Known weaknesses are listed in the design plan (Known weaknesses) and, for the chip, in the
integration notes.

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
slack checks on both routed levels, the equivalence proofs and the gate-level runs. It then
applies the ECO patches in `eco/` to a copy of the tree and runs the patched copy's benches
(`make eco-benches`: the partition bench with its `latency_wrap` test, the model's self-test and
the top bench's `latency_wrap` run). A router violation or a negative slack that `signoff/pending`
does not list fails it. The ECO's layout stage and the sign-off of release 1.1 do not run in CI;
`make signoff` runs them.

The layout of both levels and then the top's routed checks make the longest chain. The other steps
run beside it in two more chains, in the order the Makefile's CI section gives. Every step's thread
count is fixed there (a layout stage 8, the benches and proofs 4, a sign-off run 3, 4 or 7), so that
the three chains never take more than the machine's 15 cores and a run repeats exactly. With `-k`
a failed step stops the rest of its chain, while the other chains run on, and the run fails.

`make signoff` signs off release 1.1. It builds release 1.0, applies the ECO (`make eco`: the
patched copy in `build/eco/src`, its synthesis, the ECO stage on the routed partition, the views and
the GDS), runs the full sign-off of the partition's and then the top's ECO configuration (one at a
time), then, in the patched copy, flat timing with the clock-pair table, the clock-tree report and
the target scripts, and copies release 1.1's clock-pair and chain tables to `runs/release-1.1/`.
The equivalence proofs, the gate-level runs and the hand-off views of the ECO'd block run beside
the sign-off runs. `make signoff-base` runs the same steps on release 1.0's layouts with their own
configurations (`runs/clock_pairs.csv`). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release`
applies the release bars, which compare every figure with that record. Other targets: `make synth`, `make place`,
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
signoff` runs it beside the sign-off runs. The views are not committed. The pins, clocks,
budgets, resets, scan chains, supplies and the views' corners are described in the integration
notes.
