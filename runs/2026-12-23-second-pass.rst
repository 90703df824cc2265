Second full pass
================

Both levels were rebuilt from synthesis after the first pass's sign-off runs: the partition's
views now carry extracted wires and arcs to the forwarded clock pins, the divided-clock crossings
hold still across their own edges (RTL 11b150a), and the bench gained the checks that catch the
surviving mutants. The layouts of this record come from the flow of 88eb854 (partition) and
41cf721 (top ECO); the sign-off runs read them as named below.

The commits that this record names were not kept in the project's history. Their content is in
commits 35b196d (RTL) to 060412a, and a rebuild of 060412a on 2026-12-23 gave the same routed
slack at both levels (partition +12.8 / +2.1 ps, top +8.0 / +14.9 ps) and the same 36 routing
markers at the top.

Partition views
---------------

The layout tool's ``extract_parasitics`` does not annotate its own timer. Its log says so, and
the views of the first pass were therefore written without wires: the partition's
``max_clock_tree_path`` at SS was 274 to 346 ps, where the routed tree has 402 to 454 ps. The
top's tree balanced its registers to the smaller figure, which was the 162 ps of block-wide skew
in the first pass's flat timing. Every extraction in the flow is now written to a SPEF and read
back (``flow/extraction.tcl``).

The timing model has no arc into a pin in a clock network, so the top could not measure its
divided clocks and had carried a source latency on them, which the sign-off tool's ``sdc`` check
fails (``no_help``: a source latency on a generated clock replaces the measured one). This failed
CI's early check of the top. Two more models of the view session time ``ctl_clk_div2`` and
``ctl_clk_div4`` as data, one from the divider flops and one through the bypass muxes, and
``scripts/view_clock_arcs.py`` adds their arcs under ``when`` conditions on ``test_mode``. Both
timers honour the conditions. The top now measures 182 ps from the partition's ``clk_core`` pin to
``ctl_clk_div2`` at SS, and the early check of the top passes ``sdc`` (21 of 21).

=====================================  ===================  ===================
View at SS                             first pass           second pass
=====================================  ===================  ===================
``clk_core`` max_clock_tree_path       274-346 ps           402-454 ps
``clk_core`` to ``ctl_clk_div2``       no arc               182-217 ps (func)
=====================================  ===================  ===================

Zero-delay crossings
--------------------

The partition's gate-level, power and IR checks had failed on every netlist: in zero delay a
divided-clock flop changes in the same step as ``clk_core``, so a divided-domain register sampled
core values that its own edge had already moved. Three crossings did this, and each now changes
only on core edges where ``clk_div2`` does not rise: the divided reset (``release_next`` is a
register and a ``clk_div2`` register releases the tree), the queues' write position (a copy for
the read side, moved under ``div2_last``) and the completion lanes' taken flags (every take of a
``clk_div2`` cycle is chosen in its first core cycle). The lane change also lifted the workload
from 3.984 to 4.0 requests a core cycle (1,621 cycles, from 1,638). The partition's gate-level
check then passed all runs on both netlists, and power (13.0 mW at TT on the workload) and IR
(0.31% on VDD, 0.27% on VSS) ran for the first time.

The top's divider run had failed on ``cfg_out_valid``: the ring's output register is on a
``clk_cfg`` chain, and its scan data reached the partitions as ring bytes in test mode. The bench
now rests its ring checks in test mode, as it did its core checks.

Flow changes
------------

- The scan stitch removes the tie cell and buffers behind the RTL's tied scan outputs (the top's
  structure check had found four stray drivers). It now passes.
- Input ports that ``buffer_ports`` leaves bare get a BUFx8 by the pin. The partition's
  ``rst_cfg_n`` passes; the top's ``scan_in[3]`` buffer is taken out again by the placement
  repair's unbuffering (listed).
- The reset pins' input delays stand at the ideal clock edge, so that their one-period bounds count
  from the pin. Flat timing had added the 556 ps mean arrival of the reference pin.
- The partition's controller ports take 720 ps outside in place of 670, which leaves 50 ps for the
  top's port buffer and wire.
- Before the top's tree, its partition clock pins take a 30 ps slew. On the unbuffered 17 pF net the
  timer took the views' clock-to-output arcs at the net's slew (1.9 ns for 0.67 ns), and placement
  repair chased -1,004 ps.
- The top's ECO runs a second session in scan shift. Sign-off had read hold in shift missed by
  7.5 ps at FF on a chain hop in the steering loop. The shift session took it from -4.0 to +15.5 ps.

Stages
------

==========  ==========  =============  ============  ================  ========
Level       placement   clock tree     global route  final (setup /    router
            WNS, SS     WNS / hold     WNS           hold)             markers
==========  ==========  =============  ============  ================  ========
hlb_chan    +44.5 ps    +6.4 / +9.6    +1.7 ps       +2.8 / +15.0      0
hlb_top     -406.2 ps   -47.8 / +10.1  +0.4 ps       +18.9 / +15.5     86 (64
                                                                       after ECO)
==========  ==========  =============  ============  ================  ========

The partition's final figures come from the stage's own extraction, read back as a SPEF. The
top's come from the repair's working extraction, since the router's remaining shorts stop the
layout tool's extraction (RCX-0577).

Sign-off of the partition
-------------------------

``signoff run signoff/hlb_chan.toml --record`` on the layout of 88eb854 (RTL 11b150a), started
before the pending list and the bench were brought up to date:

::

    PASS  slack        42 of 42 items passed   setup +12.8 ps (func SS), hold +2.1 ps (shift FF)
    PASS  clocks       22 of 22 items passed
    PASS  sdc, constrained, exceptions, crossings, structure, equiv, rtl, lvs, drc, coverage
    FAIL  gatesim      18 of 19: nothing fails under the pending row hlb_chan:gatesim: remove the row
    FAIL  power         4 of 5:  nothing fails under the pending row hlb_chan:power
    FAIL  ir            2 of 3:  nothing fails under the pending row hlb_chan:ir
    OPEN  electrical    9 of 13: slew 516 ps at SS at the queue entries' clock-gate SE pins
    OPEN  mutants       20 of 30 caught (bench before the new checks)
    SIGNOFF FAIL hlb_chan: 21 passed; failed: gatesim, power, ir; open: mutants, electrical

The three failures are stale rows of the pending list, which were removed before the top's run.
With the final bench (checks for tag order, bank rotation, scores and held-record order),
``--only bench,mutants`` catches 27 of 30 mutants (control 16 of 20).

Sign-off of the top
-------------------

``signoff run signoff/hlb_top.toml --record`` on the layout of 41cf721, with the partition's views
and GDS from 88eb854, took 114 minutes, most of it in the timing audit, which the first pass's run
had not finished:

::

    PASS  slack        45 of 45 items passed   setup +8.0 ps, hold +14.9 ps (through the views)
    PASS  gatesim      22 of 22 items passed
    PASS  power         4 of 4 items passed    162.5 mW at TT on the workload
    PASS  mutants       28 of 30 caught, control 16 of 20
    PASS  structure, crossings, equiv, rtl, bench, coverage, macros, grid, constrained, exceptions
    FAIL  ir           drop/VSS 2.079 % (at most 1.5) at hold14313 (233.685, 146.34); VDD 1.173 %
    FAIL  clocks       slew/func/TT 135.51 ps (at most 60) at u_west_merge.out_rec[21]; 189 of 9827 pins
    FAIL  sdc          output_delay/func: the partitions' divided scan outputs read 222 to 233 ps late
    FAIL  lvs, drc     only stale pending rows: the two shorts and the M6 spacing markers are gone
    FAIL  levels       the partition's report says FAIL
    OPEN  routing      36 markers at the partitions' pins; electrical: scan_en slew, scan_in[3]
    SIGNOFF FAIL hlb_top: 21 passed

The new items (IR, clock slew, scan-output window) and the closed ones were brought into
``signoff/pending`` after the run.

Flat timing and clock trees
---------------------------

With the views balanced to the routed partitions, flat timing (``make flat-timing`` on the two
sign-off runs' netlists and parasitics) meets every hold check in functional, shift and scan
capture mode at SS and FF. Capture mode was timed for the first time; its worst hold is 4.3 ps at
FF, on a requester header input. One setup path misses at SS by 6.4 ps, from ``u_chan1``'s
completion record to ``rq1_cpl_rec[7]``, which the top reads as met through the view.

========================================  =============  ==============
Flat figure at SS                         first pass     second pass
========================================  =============  ==============
worst hold, func (FF)                     -34.6 ps       +13.2 ps
worst setup, func                         -307.6 ps      -6.4 ps
block-wide ``clk_core`` skew              162 ps         154 ps
``clk_core`` to ``clk_div2`` pairs        154 ps         -27.6 ps
``clk_div2`` to ``clk_core`` pairs        -162 ps        85.4 ps
========================================  =============  ==============

The block-wide skew at SS now comes from the register files' ``rclk``, which hang on the deepest
leaves of the top's tree (684 ps against a 650 ps insertion limit); at FF it is 94 ps.

RTL freeze
----------

The RTL stays frozen at 11b150a, the divided-crossing change that the sign-off gate-level runs
called for. Everything after it in this pass changed the bench, the flow or the constraints.

Not run
-------

- The routing fixes found on a copy of the first pass's top (an abstract with unmerged shapes and
  the pins' own metal in the pins, blockages on M2 to M6 over the partitions, single-cut rail
  stacks) left the router with 0 violations after routing, final and ECO on that copy. They are
  kept off this layout, since neither the sign-off routing check nor DRC, IR and timing have run
  on them.
- The repair of the test-control trees on routed parasitics, and a port buffer for ``scan_in[3]``
  that the placement repair keeps.
