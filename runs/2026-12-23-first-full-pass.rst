First full pass
===============

Both levels went from the placed trial netlist through clock trees, global and detailed routing,
a repair on extracted wires and GDS, and the sign-off tool ran in full on the partition. The
layouts of this record were built from commit 707009e (flow) with the RTL of dbc7a2c; the top's
hold ECO and its figures are from 985aea1 and later, as named below.

The commits that this record names were not kept in the project's history, so these layouts can no
longer be rebuilt from it. The second pass (its own record) replaced them.

Clock trees
-----------

The tree builder hung the partition's divider flops on a leaf of the core tree, so the divided
clocks started only after the whole core tree. The divider flops now take their own BUFx12f on
the ``clk_core`` pin's net, and the cells from the flops through the bypass muxes are SLVT.

============================  =======================  =======================
Clock tree stage, SS          builder's own placement  divider tap
============================  =======================  =======================
``clk_core`` sinks            346-370 ps               330-416 ps
``clk_div2`` sinks            476-605 ps               366-453 ps
``clk_div4`` sinks            not read                 288-348 ps
============================  =======================  =======================

At the top the register files' clock pins leave the net while the tree is built and go onto the
nearest leaf. The builder balanced the partitions' pins against the top's registers by the
views' internal latency (about 290 ps at SS); the trunk to the partition pins is 57 to 76 ps at
SS in the routed top.

A partition's timing view has no arc from ``clk_core`` to its forwarded clock pins, so the top
saw the controller ports' launch with no partition latency and inserted 12,000 hold buffers on
them. The top's constraints now give the divided clocks at the partition pins the trunk plus the
partition's path as a source latency per corner (``scripts/forwarded_latency.tcl``).

Routing
-------

The partition routed without a violation once its pins kept out of the M5 supply columns; 206
violations had stood at pins beside the straps. The top's pins needed the same rule beside the
M7 supply columns, and its abstract of the partition had to keep the real shapes within 2 um of
the edges: with every layer closed over the whole partition, each pin access shorted into the
obstruction (18,000 violations).

Timing-driven placement of the top pulled the reorder buffers' registers round ``u_chan1`` and
left -756 ps after repair. Placed for wire length alone and at a target density of 0.6, the top
met +42 ps after its clock tree. The router then left 426 violations, most where the steering
logic crowds the M7 supply stacks over ``u_chan1`` (140 to 160 um, 200 to 220 um); the final
stage's rerouting brought them to 86.

=========  ==========  ==========  =========  ===============  ===============
Level      placement   clock tree  global     final (own       router
           WNS, SS     WNS / hold  route WNS  extraction)      violations
=========  ==========  ==========  =========  ===============  ===============
hlb_chan   +32.2 ps    -0.7 / +5.8 +14.7 ps   +21.7 / +15.0    0
hlb_top    -211.5 ps   +42.4/+10.1 -26.6 ps   +24.0 / +15.0    86
=========  ==========  ==========  =========  ===============  ===============

The final stage loads both corners. With both loaded, the divided clocks inside the partitions'
views take the slow corner's latency at the fast one too, and the stage read hold met at the
partitions' divided scan inputs where one corner at a time reads -58 ps (FF) and -84 ps (SS). The
top therefore gets a hold ECO on its routed database, one corner a session (``flow/eco_stage.tcl``).

After the ECO at FF the top's slack group passes in the sign-off tool at every mode and corner
(45 of 45 items, with the partitions timed by their views). The repaired layout could no longer be
extracted by the layout tool (RCX-0577, shorts among the router's last markers), so the SS
session of the ECO was not run; sign-off's own extraction timed it.

Sign-off of the partition
-------------------------

The first full run, on the layout before the reset and pin fixes, found four things that the
source checks could not: the raw resets reached every clear through the consensus term of the
synthesized test bypass mux (crossings), four record bits that are 0 by design and sixteen status
bits that the score does not read (structure), a setup miss of 29 ps at ``top_cpl*_ready`` and one
shift-mode hold miss of 0.3 ps at a port (slack), and a timing audit that ran out of its hour.
The mux is now one AO22 cell, the pins are listed with their reasons, the ready input takes 400 ps
outside, the routed repair keeps 15 ps of hold in hand and the runs get more patience.

The second run (``signoff run signoff/hlb_chan.toml --record``), on the layout of this record::

  PASS  structure    7 of 7 items passed
  PASS  crossings    6 of 6 items passed
  PASS  slack        42 of 42 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  equiv        5 of 5 items passed
  PASS  rtl          5 of 5 items passed
  FAIL  electrical   10 of 13 items passed
        fail slew/func/SS: 13 pins over; worst rebuffer412/A 0.3262 ns (at most 0.32)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_cfg_n
  FAIL  gatesim      0 of 18 items passed
  ERROR power        the workload fails on the final netlist: ctl_rst_n 1111 30 core cycles
                     after the dividers started, expected release at 32
  OPEN  mutants      19 of 30 caught (2 others proved equivalent), listed
  SIGNOFF FAIL hlb_chan (not signed off): 21 passed; failed: gatesim, power, ir, electrical;
  open: mutants

The failed items were listed in ``signoff/pending`` after this run. Setup slack was +27.6 ps and
hold slack +2.7 ps over both modes and corners, 85,602 endpoints timed; the timing audit (sdc,
exceptions, constrained, clocks) passed in 77 minutes under the doubled patience. The figures are
in ``runs/signoff.csv``, which the run wrote (``--record``).

The slew misses sit behind one INVx1 of the ``test_mode`` tree, which the flow does not repair
because case analysis holds the net constant in both modes. ``rst_cfg_n`` lost its port buffer
where the bypass mux became dont_touch. Both are flow fixes for the next pass.

Gate-level simulation in the sign-off tool
------------------------------------------

The sign-off tool simulates the netlists in zero delay from random starts. Two things differ from
the RTL there. From a random start a register whose clear net starts low sees no edge, and the
divided domains see no clock until the dividers run, so their state outlives the first reset;
the bench now runs one reset cycle unjudged before each test, which cleared the "outputs active in
core reset" failures. The second is a race of the flop-generated clocks: the ``clk_div2`` register
behind ``ctl_rst_n`` samples ``release_next`` after the core edge that rises with ``clk_div2`` has
moved it, so ``ctl_rst_n`` rises two core cycles early. In silicon the balanced trees and the
crossing's hold keep the RTL's order. Cell delays on every other flop (``[sim] delay_ps``) made
the simulator's build take over an hour and 17 GB and were dropped. The power and IR checks need
the workload on the final netlist and fail with it. The change that removes the race is in the
RTL (``release_next`` one core edge earlier, so that no functional core to divided crossing
changes on a divided edge) and is the first candidate after the freeze.

Sign-off of the top
-------------------

The top's full run (``signoff run signoff/hlb_top.toml --record``) was still running at this
record; the checks it had finished::

  PASS  placement, size, design, grid, bench, equiv, macros, coverage, rtl, parasitics, corners
  PASS  slack        45 of 45 items passed (partitions by their views)
  FAIL  structure    unread_input: 32 header bits; drivers: scan_out[0:3]
  FAIL  crossings    reset/rst_core_n: the raw resets reach the partitions' reset pins
  FAIL  gatesim      17 of 18 items passed; final/test=divider: cfg_out_valid 1, expected 0
  FAIL  electrical   port_buffers: rst_cfg_n, scan_in[3]
  FAIL  lvs          2 shorts, both among the router's last markers
  FAIL  routing      4 of 12 items passed (41 markers)
  ERROR power, ir    macro.report named the partition's report folder, not its report.json
  OPEN  mutants      21 of 30 caught (control 15 of 20), listed
  FAIL  drc          rule/M6.S.1: 4 markers at the partitions' north edges (y 185.7 um)

The header bits ([4:0], [39] and [47:46] of each requester) are ignored by the interface
specification, and the partitions synchronize the raw resets at their own pins; both are now
listed in the top's configuration with their reasons, and the report is named by file, for the
next run. The fighting drivers are the RTL's tie-low buffers on the scan outputs, which the scan
stitch left on a net of the port's name; the stitch must remove them.

Flat timing and clock trees
---------------------------

Flat timing (``make flat-timing``, both netlists with the sign-off runs' parasitics, one corner
and mode a session) times 30 clock pairs (``runs/clock_pairs.csv``) and finds what the views
hide:

=====================  ==========  ================================================================
Check                  Worst       Where
=====================  ==========  ================================================================
setup, func, SS        -307.6 ps   the raw core reset's one-period bound into u_chan0's synchronizer
setup, func, SS        -36.8 ps    ctl1_clk_div2 to clk_div2 at latency_q (controller completions)
hold, func, FF         -34.6 ps    top's request registers into u_chan3's lane capture
hold, func, SS         -23.6 ps    rq0_cpl_rec[14]
setup, FF; shift, SS   met         174.2 ps and more
=====================  ==========  ================================================================

The clock-tree report (``make clock-trees``) passes every limit in the partition alone (SS:
``clk_core`` 393-419 ps, ``clk_div2`` 399-426 ps, skew 26 and 27 ps, worst crossing pair
28 ps; ``clk_div4`` against the core reset release -119 ps of 120). Flat at SS the insertion
delays pass (``clk_core`` 546 ps, ``clk_div2`` 553 ps) but the block-wide ``clk_core`` skew is
162 ps and the crossing pairs reach 154 and -162 ps against 120: the top's tree balanced its own
registers to the views' internal latency, about 290 ps, while the routed partitions' core sinks
sit at 393 to 419 ps. The top alone could not be reported: four stray scan-output buffers have
no parasitics. All of these are listed in ``signoff/pending``.

Own checks
----------

========================================  ===============================================
Check                                     Result on the final layouts
========================================  ===============================================
Equivalence, both levels (``make         EQUIVALENT, exit 0; a changed gate fails (exit 1)
equivalence``)
Scan shift, 36 top chains through the     pass, 0 wrong bits (two and four states)
partitions
Divider phases, after reset, after a      pass; the eight dividers and the phase counter
random scan load, after both              start in phase
Four-state reset                          pass; no control output unknown after reset
Floorplan, outline, channels, pins, M7    pass; top utilization 39.0% open
SLVT share                                4.7% / 11.6% / 6.0% (partition, top, block)
Summed IR drop                            fails: no IR figure (hlb_chan:ir)
========================================  ===============================================

Seven bad inputs fail the gate-level runs as they should (cut chain, scan enable held low,
divider a core cycle late, reset register without reset), and the equivalence target fails on a
netlist with one gate changed.

Not run or not finished at this record: the top's timing audit (sdc, exceptions, constrained,
clocks). After 30 minutes it had timed 277 of the top's 3,100 ports in the first of its four
sessions, where the partition's 1,200 ports took 77 minutes in all, so the top's full verdict
waits for a run of several hours. Also not run: the capture-mode hold check at 100 MHz, and a
partition view whose internal latency matches its routed tree.

Next steps
----------

- Balance the top's tree to the partitions' routed core latency, and give the partition's
  completion inputs the top's port buffer and wire out of the 670 ps budget.
- Remove the tie-low buffers of the scan outputs in the stitch, buffer ``rst_cfg_n`` beside the
  dont_touch bypass mux, and repair the ``test_mode`` tree's slew with the case analysis lifted.
- Move ``release_next`` one core edge earlier, so that zero-delay simulation and silicon agree on
  ``ctl_rst_n``; then the gate-level, power and IR checks can run.
- Clear the top's last routing markers in the band over ``u_chan1``.
