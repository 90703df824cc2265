# Scup-HLB

Scup-HLB is the HBM3E pseudo-channel load balancer for one half stack (16 pseudo-channels) in ASAP7
at 1.05 GHz. Four requesters present up to four requests a core cycle; the top level (`hlb_top`)
hashes each address to one of 64 adaptive windows, steers the request to the least-loaded eligible
pseudo-channel and returns each requester's completions in its own order through a reorder buffer
of eight 128x64 register files. Four identical hardened partitions (`hlb_chan`) queue the requests
per bank group and drive the sixteen controller ports. The specification is `doc/plan.rst`, the
ports and registers are in `doc/interface.rst`.

![Routed top level: four partitions on the south edge, the SRAM column between u_chan1 and u_chan2, the band above, M7 supply straps and the chip network's stripes](runs/hlb_top_routed.png)

## Release 1.2

Release 1.2 lays both levels out again from release 1.1's RTL with two defects mended, and signs
them off with constraints that check what release 1.1's left out. The latency ECO of release 1.1 is
now part of the RTL, model and partition bench, and release 1.1's ECO rules (`tools/eco.mk`,
`flow/eco_copy.mk`, `flow/hlb_chan/function_eco.tcl`, `flow/eco_edits.tcl`, the `scripts/eco_*`
scripts, `signoff/*_eco*.toml`, `designs/*_eco.json` and the patches in `eco/`) stay in the tree
outside the build and CI. They run at release 1.1's commit f58de1f, as do the floorplan attempts
in `flow/attempts` (`make floorplan-attempt-NAME`). The run record "Release 1.2" gives the runs.

What changes for the chip:

- A completion that names a free tag is dropped and counted also when the partition issues that
  tag on the `clk_div2` edge that captures the completion (interface specification, Where requests
  meet). Release 1.1 took it as the new command's completion, gave its status and info to that
  request with a latency from the tag's previous issue, and miscounted the bank's occupancy.
- A ring read of a window mask with B2 12 or more `clk_cfg` edges after B1 at the top node returns
  that window's mask. Release 1.1 returned the previously read window's mask in about one read in
  a hundred at 12 to 15 edges.
- The shift and capture constraints of both levels, and the hand-off views' constraints, reference
  the five `clk_cfg` chains' scan ports (top bits 3, 11, 19, 27 and 35) to `clk_cfg` with the
  tester's 3.0 ns, so their hold is checked, and the ring handshakes' exceptions name registers
  only.
- The register file's typical view is derated by 1.55 late and 0.67 early, the kit's own spread
  from TT to SS and FF with on-chip variation on top, so every figure that includes a register-file
  path is an estimate.
- New layouts of both levels: pins, outlines and floorplans as before, new placement, clock trees
  and routing. The scan chains are 4,612, 4,612 and 4,610 flops long on each partition's `clk_div2`
  and 3,191, 3,191 and 3,189 on the top's `clk_core`, whose outputs now invert (integration
  notes, Test mode and scan).

| level | recorded run (`--record`), 2026-12-25 | what is open |
|---|---|---|
| `hlb_chan` | SIGNOFF PASS, 27 checks passed | nothing |
| `hlb_top` | SIGNOFF OPEN, 28 checks passed, goals open | the outline goal, 104,845 um2 against 100,000 (listed, as in release 1.0 and 1.1) |

The partition is signed off. The top passes every check of the sign-off tool but its listed
outline goal. Every own step passed on the same layouts: the equivalence proofs of both levels
against the RTL, the gate-level runs with scan shift through all 36 chains, the hand-off views of
both levels, flat timing in func, shift and scan capture with the `clk_cfg` chains' scan ports
timed for hold (worst setup +20.3 ps at SS, worst hold +2.1 ps at FF), the clock-tree report and
the target scripts with the top's listed utilization open. `make signoff` from a clean checkout
of commit 8a87590 ran in one invocation in 125 minutes, exited 0 and gave the same figures (run
record "Full sign-off in one make from a clean checkout"). The release run (`make signoff
SIGNOFF_FLAGS=--release`) has not been run on release 1.2; under its bars the top's listed outline
goal fails it.

## Earlier releases

Release 1.1 (commit f58de1f) is release 1.0 with the latency ECO made on release 1.0's routed
partition (run records "Release 1.1: latency ECO" and "Release 1.1"). Its partition signed off
under the release bars (SIGNOFF PASS); its top failed only the outline goal and the sign-off tool's
frozen check, which stops on a start equal to the final layout. Release 1.0 (commit 1af78f9, run
record "Release 1.0") signed off its partition (SIGNOFF PASS) and failed its top on the outline
goal alone.

## Targets and results

Figures are from the recorded sign-off runs of release 1.2 of 2026-12-25 and the own steps on the
same layouts (run record "Release 1.2"), except where the run column names another run. Earlier
releases' figures are in their run records. The run table is `runs/runs.csv`. Every figure that
includes a register-file path rests on the register file's typical view, derated as the
integration notes give, and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| clk_core 952 ps, setup and hold at SS and FF, func and shift | met | hlb_chan: 42 of 42 slack items, setup +17.0 ps, hold +8.8 ps; hlb_top: 45 of 45 through the partition's views, setup +19.5 ps, hold +16.1 ps; flat: every clock pair in func, shift and scan capture, the `clk_cfg` chains' scan ports with their hold checked, worst setup +20.3 ps at SS, worst hold +2.1 ps at FF (estimates where a register-file path is among them) | sign-off (both levels); flat timing on the sign-off parasitics |
| requests per core cycle | 4.0 | 4.0 (1,621 cycles of the workload run) | sign-off bench |
| partition size | about 67,000 placed instances | 73,282 cells after the tree, repair and routing | partition's sign-off |
| whole block | about 300,000 placed instances | 362,015 cells without fill and taps | SLVT script on the final DEFs |
| starting utilization | 68% partition, 62% top | 70.4% partition; 39.2% top (open), 62.4% and 63.6% reached by floorplan attempts that did not route | floorplan check on the final DEFs |
| outline | 2:1; goals 17,700 and 100,000 um2 | 2:1 at the top (the partition 1.82:1); 17,658 um2 partition (met), 104,845 um2 top (open) | sign-off goals item |
| plain channels | at most 12 um | 6.912 to 6.948 um, no cell in a channel | floorplan check on the final DEF |
| M7 reserved for the chip network | one third | 33.2% in 38 stripes of 4 um, no wire or shape of the block in them | floorplan check on the final DEF |
| routing, DRC, LVS | clean | both levels: no router violation, no DRC marker judged, LVS clean | sign-off (both levels) |
| SLVT share | at most 32% of cells | 3.0% partition, 17.7% top, 5.8% block | SLVT script on the final DEFs |
| insertion delay and skew | 650 / 765 ps, 60 / 120 ps, 120 ps at crossings | flat at SS: clk_core insertion 527.0 ps, skew 62.6 ps block-wide and 20.0 ps in a partition; clk_div2 523.8 ps and 48.2 ps; clk_div4 501.3 ps and 42.1 ps; every crossing register pair within -30.4 to +29.7 ps; at FF block-wide core skew 51.5 ps | clock-tree report on the sign-off parasitics |
| IR drop | 1.5% per level, 3% summed per rail | hlb_chan 0.328% VDD, 0.329% VSS; hlb_top 1.455% VDD, 1.402% VSS; summed 1.783% VDD and 1.731% VSS | sign-off (both levels); IR sum |
| power at TT on the workload | reported | 13.18 mW a partition; 162.1 mW the block | sign-off power (both levels) |
| coverage of the RTL | 90% of lines and branches | hlb_chan 99.6% and 98.3%; hlb_top 99.6% and 99.0% | sign-off coverage |
| mutants caught | 26 of 30 and 14 of 20 in control (85% and 70% at a release) | hlb_chan 27 of 30, control 19 of 20 (17 with its own bench); hlb_top 30 of 30, control 19 of 20 | sign-off mutants |
| equivalence of the final netlists | proved | proved at both levels against the RTL, the top with the partitions and register files compared at their pins | equivalence proofs |
| gate-level runs | pass | sign-off's twelve runs on both netlists of both levels; scan shift through all 36 chains; divider phases after reset and after scan; four-state run after reset | sign-off gatesim; gate-level runs |
| hand-off views | built and read back | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, func, shift and capture constraints of both levels read back; nine broken copies fail | hand-off views |

## What stays open

Each open item stands in `signoff/pending` with its figure.

- The top's outline is 104,845 um2 against the goal of 100,000 um2, and its utilization 39.2% of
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
  derivations. The attempts stand as patches in `flow/attempts`, and at commit f58de1f `make
  floorplan-attempt-NAME` rebuilds one in a copy of the tree through the top's global route.
  Release 1.0's floorplan stays the design.
- Four mutants survive the benches, with their reasons in the run record "Surviving mutants after
  the corners run". Three move only the cycle of a clock-domain crossing within what the interface
  specification allows, and one shows the tag error count from before a core reset in the window
  where the specification allows either that count or 0. A unit bench holds the design and that
  mutant to the 16 `clk_cfg` cycles that the specification gives for the new count to show
  (latest cycle 9 in 300 resets, run of 2026-12-25). A fifth survivor (the
  partition's reset bypass) is proved equivalent by the project's own formal proof, run in the unit
  benches. The sign-off tool's proof did not decide it.

Known weaknesses are listed in the design plan (Known weaknesses) and, for the chip, in the
integration notes.

## RTL freeze

The RTL is frozen at commit 35b196d. The first full pass ran on an earlier RTL, which changed once
for a reason from the sign-off runs: its gate-level check failed on every netlist in zero delay
because three core-to-divided crossings moved on the edge where the divided clock rises (the
divided reset, the queues' write position and the completion lanes' taken flags). They now hold
still across those edges, and the check passes all nine runs on the synthesized partition. From
here an RTL change needs a reason from a report, a review row or a failing test. Since the freeze
the RTL has changed three times, each with a test that fails before the change: the latency age
flag of release 1.1 (`latency_wrap`), and in release 1.2 the completion judged against its tag
before the capture edge (`cpl_issue_edge`) and the window table's read port after a borrow
(`mask_read`).

## Building and testing

Needed tools: the sign-off command `signoff`, which is the project's sign-off and judges every
level; OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME`; Verilator; Python 3; and the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also says
which tool runs each step. `build/` is made on first use.

The test command, which CI runs through `.ci/run`:

    make -k -j5 ci

It runs the unit testbenches and the check scripts' bad inputs, the RTL coverage, the sign-off
tool's source checks (lock, design, testbench, coverage, mutants) on both levels, the flow at full
size through detailed routing, the final repair and GDS at both levels, the sign-off tool's early
check on each placed level, the floorplan, scan and cut checks, the sign-off tool's routing and
slack checks on both routed levels, the equivalence proofs and the gate-level runs, and then the
model's self-test and the top bench's runs that its patches add (`make top-benches`:
`latency_wrap` and `mask_read`). The top bench is the specification's own, so these runs are
patches in `tests/top/patches` that `tests/top/run.sh` applies to a copy of it. A router violation
or a negative slack that `signoff/pending` does not list fails it. The full sign-off does not run
in CI; `make signoff` runs it.

The layout of both levels and then the top's routed checks make the longest chain. The other steps
run beside it in two more chains, in the order the Makefile's CI section gives. Every step's thread
count is fixed there (a layout stage 8, the benches and proofs 4, a sign-off run 3, 4 or 7), so that
the three chains never take more than the machine's 15 cores and a run repeats exactly. With `-k`
a failed step stops the rest of its chain, while the other chains run on, and the run fails.

`make signoff` builds both levels and runs the full sign-off of the partition and then the top
(one at a time), then flat timing with the clock-pair table (`runs/clock_pairs.csv`), the
clock-tree report and the target scripts. The equivalence proofs, the gate-level runs with the
chain table (`runs/scan_chains.csv`) and the hand-off views run beside the sign-off runs.
The two chains read the same stage stamps, the hashes of each stage's inputs that decide whether
it redoes; every make writes a stamp under a name of its own and renames it over the old one, and
the unit benches run six makes at once on each kind of stamp (`tests/stamps/run.sh`). `make
signoff` fails when any step fails. A listed open item leaves a level SIGNOFF OPEN, which passes,
but under the release bars no open item stands, so `make signoff SIGNOFF_FLAGS=--release` fails on
the top's verdict while its outline goal is open.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the
release bars, which compare every figure with that record. Other targets: `make synth`, `make place`,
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
