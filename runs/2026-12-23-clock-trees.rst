Clock trees and the flat reference
==================================

This pass balanced the partition's divided trees and the top's own registers against the core
tree, gave flat timing the port references that each level uses alone, and made the clock-tree
report measure every register pair at a crossing. The RTL is unchanged (frozen at 35b196d). The
layouts were rebuilt from the tree stage of the partition and from the floorplan of the top, since
the partition's views changed.

Divided trees
-------------

The divider tap puts the divider flops about 70 ps down the ``clk_core`` tree at SS. The flop, its
inverter and the bypass mux bring the divided clocks to the mux outputs at about 190 to 230 ps, and
from there each divided tree is built for its own sinks. The ``clk_div2`` tree holds 13,576
registers and is about as deep as the core tree. The ``clk_div4`` tree holds the 112 status
registers in two levels (a BUFx8 and a BUFx12f) and so landed about 110 ps before the core
registers. The worst pair was the core reset synchronizer's second stage into the status clears.

The tree stage now adds BUFx4 stages between each divider flop and the divided input of its mux
until the divided registers' mean arrival meets the core registers' mean, by the placement
estimate. On this layout that took four stages for ``clk_div4`` and none for ``clk_div2``. The first
try placed the stages after the mux. The timing view's clock tree path then read about 610 ps
instead of about 400 ps at SS, because the view takes the bypass leg too (it starts from a core
leaf), and the top's tree, balanced against it, reached 802 ps at its registers by the estimate.
Before the mux, the bypass leg is left alone and the view's path is 386 to 423 ps at SS, as before.

Top's own registers
-------------------

The top's tree builder balances the partition pins by the views' clock tree path. On the plain M5
estimate the rebuilt top's tree was balanced by the estimate, but once extracted its registers sat
40 to 70 ps after the partitions' and the latest register-file clock pin was 679.6 ps deep at SS,
over the 650 ps target. The top's tree stage now builds and balances the tree on the extraction
rules' estimate, which left the top's latest register 53.9 ps ahead of the partitions' latest by
the views. The one branch that leaves the trunk for the top's own sinks then got two BUFx8 stages,
which brought the gap to 4.0 ps. The register files' clock buffers join that branch afterwards.

Flat reference
--------------

In the flat netlist the constraints' clock-arrival helper took the mean over all the block's
``clk_core`` registers, of which four fifths are in the partitions, and chose a partition register
551 ps deep as the reference of the requester ports. The top alone takes one of its own registers.
The flat constraints now pick the register nearest the mean of the top's own registers, as the
interface specification (introduction) states for every level:

::

    flat reference clk_core: u_rob3.slot_valid[238]$_DFFE_PN0P_/CLK at 531.0 ps, mean of 9589 top registers 531.0 ps
    flat reference clk_cfg: u_cfg.mask_snapshot[12]$_DFFE_PN0P_/CLK at 264.3 ps, mean of 238 top registers 264.3 ps

The forwarded clocks have no registers at either level, so the controller ports count from the
forwarded clock at the pin in flat timing as in the top alone.

Clock-tree report
-----------------

The crossing check now walks back from every crossing endpoint over the timer's enabled arcs and
measures every launch register on the other clock, in both directions between ``clk_core`` and each
divided clock. Before, it took only the register on the worst setup and hold path of each endpoint.
The report also gives insertion for each partition and for the top's own registers, and the mean of
each divided tree against the core tree. A small flat design in ``make flat-bad`` has a late core
register behind a status register on neither worst path. The report fails it at -146.3 ps, where
the earlier report passed it at -92.3 ps.

::

    PASS crossing_clk_core_clk_div4: 448 register pairs at 448 endpoints, worst -17.0 ps against 120
         (u_chan0/u_core_reset_sync.stage2$_DFF_PN0_/CLK to u_chan0/g_channel[2].u_status.sts_q[18]$_DFF_PP0_/CLK)
    PASS crossing_clk_core_clk_div2: 326760 register pairs at 23460 endpoints, worst -28.1 ps against 120
    PASS skew_clk_core: 77.4 ps against 120, u_chan1/u_lane_capture.lane_payload[115]$_DFF_P_/CLK to u_rob0.u_odd.u_macro/rclk
    INFO insertion_clk_core_top: 519.8 to 564.3 ps, mean 531.0 ps, 9597 sinks
    INFO insertion_clk_core_u_chan1: 486.9 to 512.3 ps, mean 500.0 ps, 7499 sinks

Results
-------

Before is the closure pass's layout (commit 9c5fd2a), after is this pass's. Both were read by the
clock-tree report and flat timing on the own extraction (``FLAT_SOURCE=own``). The before crossing
figures are by the earlier report, which took the worst path of each endpoint.

========================================  ===================  ===================
Item (SS / FF, ps)                        before               after
========================================  ===================  ===================
partition clk_core to clk_div4 pairs      -120.9 / -76.8       -18.5 / -17.5
partition clk_core to clk_div2 pairs      -28.9 / -21.9        -29.5 / -23.4
partition clk_div2 to clk_core pairs      26.9 / 18.5          28.4 / 19.0
partition clk_div4 mean after clk_core    about -110           -9.0 / -10.0
partition clk_div2 mean after clk_core    about -13            -7.2 / -5.8
partition clk_core insertion              424.8 / 246.4        421.2 / 244.2
partition clk_div4 insertion              305.3 / 173.3        406.9 / 232.3
partition skew core / div2 / div4 at SS   25.4 / 30.1 / 16.3   25.4 / 28.9 / 17.0
top clk_core insertion (top alone)        510.7 / 312.1        564.3 / 340.1
flat clk_core insertion                   548.4 / 339.3        564.3 / 340.1
flat clk_div2 / clk_div4 insertion at SS  539.8 / 430.6        534.2 / 530.0
flat clk_core skew, block-wide            89.7 / 61.6          77.4 / 54.1
flat clk_core to clk_div4 pairs           -119.2 / -76.8       -17.0 / -17.5
flat clk_div2 to clk_core pairs           -72.4 / -47.4        26.9 / 18.9
flat setup, func                          -21.3 / 201.2        +40.9 / +225.4
flat hold, func                           30.7 / 8.1           34.7 / 15.0
hold buffers, partition / top             15,282 / 3,921       14,621 / 2,959
========================================  ===================  ===================

Hold buffers are the instances named ``hold`` in each level's final netlist. The sign-off runs on
these layouts:

::

    hlb_chan  PASS routing 6 of 6; PASS slack 42 of 42, setup +19.0 ps, hold +3.7 ps
    hlb_chan  PASS electrical 13 of 13; PASS clocks 22 of 22
    hlb_top   PASS routing 6 of 6; PASS slack 45 of 45, setup +53.6 ps, hold +13.4 ps

The committed top tree script differs from the one that built this layout only in comments, a
filter that no sink of this design meets and the escape of bracketed names in a pin query. Its tree
stage was run again and wrote the same database, byte for byte.

Open and unchecked
------------------

- The block-wide ``clk_core`` skew is now set by the partitions' pins: ``u_chan1``'s registers
  arrive about 30 ps before those of ``u_chan0`` and ``u_chan3``. The top's tree does not balance
  the four pins against each other beyond what the tree builder gives.
- The divided trees are balanced by the placement estimate at the tree stage. After routing the
  divided means sit 6 to 10 ps ahead of the core mean.
- Sign-off's electrical and clocks items (slew, clock-pin slew, port-register spread) were not run
  on the top's layout of this pass. The partition's clocks item alone took 43 minutes.
- The before figures of the crossing pairs are by the earlier report. The new report was not run on
  the closure pass's layout, so a pair that the earlier report missed there is not counted.
