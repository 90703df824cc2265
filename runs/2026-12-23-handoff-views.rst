Hand-off views and divider phases
=================================

These runs took the closure-pass layouts (commit 9c5fd2a, RTL frozen at 35b196d) from a copy of
the complete build of bc92759 through the new hand-off target, the extended gate-level divider run
and flat timing on the layouts' own extraction. No layout stage ran again.

Hand-off views
--------------

``make handoff`` wrote both levels' views in 15 sessions of four threads (one a corner and one a
mode a level) and read them back in six more. It took 2 to 6 minutes, depending on the machine's
load. The views add up to about 1.4 GB, most of it the two GDS files and the six SPEF files.

::

    handoff hlb_top SS: 12 views present
    handoff hlb_top SS: LEF macro hlb_top, 3116 signal pins, 457.920 x 228.960 um
    handoff hlb_top SS: Liberty cell hlb_top, 3116 signal pins, 6036 arc sets, pins as in the LEF
    handoff hlb_top SS: netlist links against the LEFs, 408480 instances, ports as in the LEF
    handoff hlb_top SS: parasitics read, every driven net annotated (40 and 0 drivers without a load or on a tie cell)
    handoff hlb_top SS: hlb_top_func.sdc reads, 12 clocks
    handoff hlb_top SS: hlb_top_shift.sdc reads, 10 clocks
    handoff hlb_top SS: hlb_top_capture.sdc reads, 10 clocks
    handoff hlb_top SS: stream reads, top cell hlb_top, 457.920 x 229.037 um, 1373491 instances,
      8 fakeregfile_128x64, 4 hlb_chan
    PASS handoff hlb_top SS
    handoff hlb_chan SS: LEF macro hlb_chan, 1184 signal pins, 98.496 x 179.280 um
    handoff hlb_chan SS: netlist links against the LEFs, 203614 instances, ports as in the LEF
    handoff hlb_chan SS: stream reads, top cell hlb_chan, 98.496 x 179.347 um, 1229681 instances
    PASS handoff hlb_chan SS

The other four sessions (TT and FF of both levels) passed the same way. The bad inputs are copies
of the partition's views with one view removed or broken, and a top stream whose partitions are
empty cells. Each failed:

::

    CONTROL PASS good views
    BAD CASE PASS missing_spef: FAIL handoff hlb_chan SS: .../hlb_chan_TT.spef is missing or empty
    BAD CASE PASS stream: FAIL handoff hlb_chan SS: .../hlb_chan.gds has no GDSII header
    BAD CASE PASS stream_cell: FAIL handoff hlb_chan SS: .../hlb_chan.gds has the top cells ['other'],
      not hlb_chan alone
    BAD CASE PASS lef_pin: FAIL handoff hlb_chan SS: 2 pins differ between the LEF and hlb_chan_SS.lib
    BAD CASE PASS liberty: FAIL handoff hlb_chan SS: hlb_chan_SS.lib does not read
    BAD CASE PASS netlist: FAIL handoff hlb_chan SS: hlb_chan.v does not link against the LEFs
    BAD CASE PASS parasitics: FAIL handoff hlb_chan SS: 1 driven nets lack parasitics in hlb_chan_SS.spef
    BAD CASE PASS constraints: FAIL handoff hlb_chan SS: warnings while reading the views
    BAD CASE PASS top_stream: FAIL handoff hlb_top SS: hlb_chan in .../hlb_top.gds spans (),
      not the partition's layout

The first read-back of the constraints passed a line that named a missing port, because the
timer's warning on it names no file. The check now fails any warning printed while a constraint
file is read, and the case above shows it.

The corner sessions of the top also print the clock arrivals that the integration notes give:

::

    clock arrival SS: clk_core at 1692 requester input registers 459.5 to 490.6 ps, mean 470.2 ps;
      mean of every clk_core register 474.6 ps, of every clk_cfg register 247.8 ps
    clock arrival SS: ctl0_clk_div2 at its port 398.2 ps (early 369.8, late 426.5)
    clock arrival SS: ctl0_clk_div4 at its port 385.5 ps (early 358.9, late 412.2)
    clock arrival FF: clk_core at 1692 requester input registers 278.0 to 300.1 ps, mean 285.9 ps;
      mean of every clk_core register 288.6 ps, of every clk_cfg register 158.8 ps

Divider phases
--------------

The divider run already compared, in the middle of every core cycle, the levels of the divider
flops, the partition pins and the ports of all four partitions with the top's phase count, after
reset, after scan shift with random chain contents and after a second reset. Those samples cannot
tell an edge on the core edge from one a few picoseconds after it, so the bench now stamps every
rising edge of the 24 divided signals and checks each against its core edge, as in the picture
below. Both runs are on the routed netlists (``build/LEVEL/final.v``), in zero delay.

::

    after reset: divided clocks of all four partitions started 14 core cycles after the release in
      phase 1 and stayed in phase for 146 cycles, ctl_rst_n rose 32 cycles after the start
    after reset: 876 clk_div2 and 444 clk_div4 rising edges at flops, partition pins and ports, each
      on its core edge, every clk_div4 edge with its clk_div2 edge
    after scan: divided clocks of all four partitions started 12 core cycles after the release in
      phase 1 and stayed in phase for 148 cycles, ctl_rst_n rose 32 cycles after the start
    after scan: 888 clk_div2 and 444 clk_div4 rising edges ...
    after scan and reset: ... started 14 core cycles after the release ...
    GATE DIVIDER PASS
    divider_two_state: PASS (2 s)
    divider_four_state: PASS (13 s)

The bad cases, which must fail:

::

    fault: u_chan2 takes div_sync one core cycle late
    FAIL after reset: cycle 14, phase 1: clk_div2 flops/pins/ports 1011/1011/1011, clk_div4 1011/1011/1011,
      expected 1 and 1
    bad_divider_two_state: fails as it should (20 FAIL lines)
    bad_divider_four_state: fails as it should (20 FAIL lines)
    fault: ctl1_clk_div4 seen 10 ps late
    FAIL after reset: cycle 14: clk_div4 1 rose at 79502 without its clk_div2 edge
    bad_divider_edge_two_state: fails as it should (20 FAIL lines)

In the four-state run the late ``div_sync`` reaches three partitions, not one. The simulator
forces the whole net on ``u_chan2.top_div_sync``, and on the routed top that net feeds
``u_chan1`` and ``u_chan0`` through the buffer chain, so only ``u_chan3`` starts on time there
(flops ``1000`` in cycle 14). The two-state run delays ``u_chan2`` alone. Both fail as a divider
started one core cycle late must.

.. figure:: divider_phases.png

   Generated by ``scripts/divider_waves.py`` from the dump of the four-state divider run
   (``make gate-divider``) on the routed netlists.

Clock pairs
-----------

``make flat-timing FLAT_SOURCE=own`` timed both routed netlists with their own extraction in all
three modes at SS and FF, in 3 minutes, and wrote the clock-pair table unchanged from the one the
closure pass committed: 38 pairs, every expected pair timed, and the one open setup miss.

::

    PASS pairs: every expected pair and check is timed, and no other
    OPEN setup_func_slow: clk_core>clk_core -21.3 ps at u_rob2.cpl_valid$_DFFE_PN0P_/D
    PASS hold_func_fast: worst 8.1 ps
    PASS hold_capture_fast: worst 9.8 ps
    wrote runs/clock_pairs.csv: 38 clock pairs

Not run or not checked
----------------------

- ``make signoff`` as a whole, with the hand-off step in its list, and any sign-off run. Only the
  steps above ran.
- The stream is read for its top cell, outline and macros, and not compared with the abstract
  shape by shape.
- The three SPEF files of a level hold the same extraction, since the kit has one set of rules.
- The top's timing view has no exceptions that name a pin, so it is too tight on the controller
  ports (see the integration notes).
- The divider run is zero-delay and shows no skew between the forwarded clocks. The timing
  sessions above read ``ctl{q}_clk_div4`` at its port about 13 ps before ``ctl{q}_clk_div2``.
