Scup-HLB integration notes
==========================

Each half stack of HBM3E gets one Scup-HLB, twelve per chip. The block sits
between the on-chip network on its north edge and the 16 pseudo-channel
controllers on its south edge, which abut it. It is a 457.920 x 228.960 um
hard macro (``hlb_top``) that holds four copies of the channel partition
(``hlb_chan``) and eight register files. These notes give what the chip must
provide and what it can rely on. The ports, registers and behaviour are in the
interface specification, and the budgets and targets in the design plan.

Unless a row says otherwise, the figures below come from the recorded runs of
release 1.2 of 2026-12-25 (the steps of ``make signoff`` with the hand-off
views, run record "Release 1.2"). Figures that follow the floorplan, the power
grid or the clock trees will move with any new layout and are marked *layout*
where they appear.

Pins
----

All signal pins are on the north, south and west edges, on M5 at the north and
south and on M4 at the west. The east edge has no pin. Positions are pin
centres in um from the west edge (north and south) or from the south edge
(west), taken from the block's abstract (*layout*).

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 12 28

   * - Edge
     - Layer
     - Pins
     - Count
     - Position
   * - north
     - M5
     - ``scan_in[35:0]``, ``scan_out[35:0]``
     - 72
     - 2.1 to 143.9
   * - north
     - M5
     - ``rq0_*``
     - 164
     - 149.1 to 186.9
   * - north
     - M5
     - ``rq1_*``
     - 164
     - 189.0 to 226.9
   * - north
     - M5
     - ``clk_core``, ``test_mode``, ``rst_core_n``, ``scan_en``
     - 4
     - 227.0, 227.1, 227.2, 228.0
   * - north
     - M5
     - ``rq2_*``
     - 164
     - 229.2 to 266.9
   * - north
     - M5
     - ``rq3_*``
     - 164
     - 269.1 to 306.9
   * - south
     - M5
     - ``pc00_*`` to ``pc03_*``, ``ctl0_*`` at 50.3 to 51.9
     - 591
     - 2.7 to 98.8
   * - south
     - M5
     - ``pc04_*`` to ``pc07_*``, ``ctl1_*`` at 155.7 to 157.3
     - 591
     - 109.2 to 204.0
   * - south
     - M5
     - ``pc08_*`` to ``pc11_*``, ``ctl2_*`` at 301.2 to 302.5
     - 591
     - 253.3 to 349.7
   * - south
     - M5
     - ``pc12_*`` to ``pc15_*``, ``ctl3_*`` at 406.6 to 407.9
     - 591
     - 358.7 to 455.1
   * - west
     - M4
     - ``cfg_in_*``, ``cfg_out_*``, ``rst_cfg_n`` at 193.0, ``clk_cfg`` at
       210.3
     - 20
     - 185.3 to 210.8

The requester groups span 157.8 um over the centre, in requester order from
west to east. Each partition's controller pins lie under its own width, in
pseudo-channel order, with its three ``ctl{q}_*`` pins at the middle.

Clocks
------

The block makes its own divided clocks, so the chip supplies only ``clk_core``
and ``clk_cfg``. The controllers must run their command, completion and status
ports on the forwarded clocks of their own partition, and must never take
another partition's divided clock.

.. list-table::
   :header-rows: 1
   :widths: 24 26 14 36

   * - Clock
     - Source
     - Period
     - Notes
   * - ``clk_core``
     - pin, north edge centre
     - 952 ps
     - Shared with the network. 10 ns in scan shift and capture.
   * - ``clk_cfg``
     - pin, west edge
     - 10 ns
     - Asynchronous to every other clock. Scan clock of the ring domain, on
       the same tester edges as ``clk_core`` in shift.
   * - ``ctl{q}_clk_div2``
     - partition q's divider
     - 1904 ps
     - Forwarded to partition q's four controllers. Carries ``clk_core`` in
       test mode.
   * - ``ctl{q}_clk_div4``
     - partition q's divider
     - 3808 ps
     - As ``ctl{q}_clk_div2``. Rises on the same core edge.

The insertion delays below are what the chip's trees must match (*layout*).
The network's registers that face the requester ports must see ``clk_core`` at
the same delay as the block's requester port registers, because the 380 ps
budgets count from the block's own arrival. The controllers take the forwarded
clocks at the block's pins, so their own tree adds to the figure given for the
port. Each figure lies midway between the early and the late arrival with the
5% derates, and the input is driven by a ``BUFx4_ASAP7_75t_R``.

.. list-table:: Clock arrival from the clock pin (ps)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Where
     - SS
     - TT
     - FF
   * - ``clk_core`` at the 1,692 requester input registers, mean
     - 490.4
     - 370.1
     - 302.4
   * - same, spread
     - 482.1 to 511.2
     - 361.5 to 387.4
     - 293.1 to 318.4
   * - ``clk_core``, mean over every register of the clock
     - 493.2
     - 371.9
     - 303.7
   * - ``clk_cfg``, mean over every register of the clock
     - 331.4
     - 253.4
     - 208.9
   * - ``ctl{q}_clk_div2`` at its pin, over the four partitions
     - 347.5 to 364.4
     - 258.0 to 274.6
     - 208.7 to 224.8
   * - ``ctl{q}_clk_div4`` at its pin, over the four partitions
     - 440.7 to 457.9
     - 327.4 to 343.9
     - 263.5 to 279.5

Note that each partition's ``ctl{q}_clk_div4`` reaches its pin about 94 ps
(SS), 69 ps (TT) or 55 ps (FF) after ``ctl{q}_clk_div2``, although both rise on
the same core edge. The partition delays its ``clk_div4`` tree ahead of the
divider mux so that its own ``clk_div4`` registers land with its ``clk_core``
registers, and the forwarded pin is taken after that delay. A controller that
crosses between its two clocks must allow for this skew. The plan's limits are 650 ps of
``clk_core`` insertion and 765 ps for the divided clocks, at a sink or
forwarded pin.

The gate-level divider run on the routed netlists shows the eight forwarded
clocks starting in phase 1 of the top's phase counter and staying in phase,
after reset and after leaving scan shift with random chain contents. Every
rising edge at the divider flops, the partition pins and the ports falls on
its ``clk_core`` edge, and every ``clk_div4`` edge on a ``clk_div2`` edge. The
run is zero-delay, so it shows the cycle but not the skew, which the table
above gives. A divider started one core cycle late fails it.

.. figure:: ../runs/divider_phases.png

   Divider phases after reset and after scan shift, drawn from the dump of the
   four-state divider run (``make gate-divider``, release run of 2026-12-24 on
   the final netlists).

Port budgets
------------

The chip times the block's ports against these budgets. Each input is assumed
driven by a ``BUFx4_ASAP7_75t_R`` and each output loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 12 32

   * - Ports
     - Clock
     - Budget
     - Counted from
   * - ``rq*``
     - ``clk_core``
     - 380 ps
     - the mean ``clk_core`` arrival at the block's registers
   * - ``pc*_cmd*``, ``pc*_cpl*``, ``ctl*_rst_n``
     - ``ctl{q}_clk_div2``
     - 670 ps
     - the forwarded clock at its pin
   * - ``pc*_sts``
     - ``ctl{q}_clk_div4``
     - 1.9 ns
     - the forwarded clock at its pin
   * - ``cfg_*``
     - ``clk_cfg``
     - 5 ns
     - the mean ``clk_cfg`` arrival at the block's registers
   * - ``scan_en``, ``scan_in``, ``scan_out`` in ``func``
     - ``clk_core``, each output its chain's clock
     - 100 ps
     - the mean arrival of that clock, or the forwarded clock at its pin
   * - ``scan_in``, ``scan_out`` bits 3, 11, 19, 27 and 35 in shift and in
       scan capture
     - ``clk_cfg``
     - 3.0 ns
     - the mean ``clk_cfg`` arrival at the block's registers
   * - ``rq*``, ``pc*``, ``ctl*_rst_n`` and the other scan bits in shift and
       in scan capture
     - ``clk_core``
     - 3.0 ns
     - the mean ``clk_core`` arrival at the block's registers

The budget is the input or output delay outside the block. Requester ports are
registers at the pin. The hand-off constraints hold each mean arrival as a
``-reference_pin`` on the register nearest the mean at SS, so the chip's timer
reads them without any helper. The reset pins are asynchronous and
``test_mode`` and ``scan_en`` are static in each mode.

Resets
------

- ``rst_core_n`` and ``rst_cfg_n`` may be asserted at any time, together or
  alone and in any order. Both are asserted asynchronously inside and released
  through each level's own synchronizers.
- Hold ``rst_core_n`` low for at least 32 ``clk_core`` cycles and ``rst_cfg_n``
  for at least 4 ``clk_cfg`` cycles, with the clock running.
- ``clk_core`` must run during and after ``rst_core_n``, because the dividers
  start from it. The forwarded clocks stay low until then.
- After ``rst_core_n`` rises, the dividers start (14 core cycles later in the
  gate-level run), ``ctl{q}_rst_n`` rises 32 core cycles after that, and the
  block raises ``rq*_req_ready`` by itself within 64 core cycles. The network
  needs no other start signal.
- A ``rst_core_n`` alone loses every request in flight, and no completion
  returns for those requests. The ring registers keep their values, but window
  masks written over the ring return to their reset contents and must be
  written again.
- After ``rst_cfg_n`` rises, the ring takes its first byte on the third rising
  ``clk_cfg`` edge. Earlier bytes are dropped.
- After test mode, pulse ``rst_cfg_n`` and ``rst_core_n``, each at its minimum
  length, because the ring's flops hold scan data.

Power-up needs the core reset: the divided reset release stays unknown until
``rst_core_n`` is asserted, because its clock is stopped before the dividers
start.

Controllers and ctl_rst_n
~~~~~~~~~~~~~~~~~~~~~~~~~

``ctl{q}_rst_n`` falls at once with ``rst_core_n`` and rises on an edge where
both forwarded clocks rise, the same edge on which the partition's own divided
reset ends. It is timed like a command bit, so it may be used with release
synchronous to either forwarded clock. While it is low a controller must:

- drop every outstanding command, because the block has cleared its tags
- send no completion (``pc*_cpl_valid`` low)
- expect ``pc*_cmd_valid`` low

A completion for a tag that the block has not issued is dropped and counted in
the partition's tag error register. In test mode ``ctl{q}_rst_n`` stays low,
but every other output may carry scan data, so the controllers must be held by
their own test control.

Test mode and scan
------------------

Shift runs at 100 MHz with ``test_mode`` and ``scan_en`` high. Every domain but
``clk_cfg`` runs on ``clk_core`` through the partitions' bypass muxes, and the
tester shifts the ``clk_cfg`` chains on the same edges. Scan capture is
``test_mode`` high with ``scan_en`` low. Hold both reset pins high during
shift. Each chain's ports are timed on its own clock, so the ``clk_cfg``
chains' ports (bits 3, 11, 19, 27 and 35) have their setup and hold checked
against ``clk_cfg`` and every other scan port against ``clk_core``, all with
the 3.0 ns budget. In functional use ``test_mode`` and ``scan_en`` are held
low, the scan inputs are held and the scan outputs are not read.

The block has 36 chains, and none crosses a clock domain. The lengths below are
those of release 1.2, from the chain table that ``make gate-chains`` traces
from the routed netlists (*layout*). The top's three ``clk_core`` chains give
their input inverted at their output, and every other chain's output has the
polarity of its input.

.. list-table::
   :header-rows: 1
   :widths: 28 26 20 26

   * - Bits
     - Level
     - Clock
     - Flops a chain
   * - 0, 1, 2
     - top
     - ``clk_core``
     - 3,191 (inverted), 3,191 (inverted), 3,189 (inverted)
   * - 3
     - top
     - ``clk_cfg``
     - 234
   * - 4 + 8q, 5 + 8q, 6 + 8q
     - ``u_chan{q}``
     - ``clk_core``
     - 2,496
   * - 7 + 8q, 8 + 8q, 9 + 8q
     - ``u_chan{q}``
     - ``clk_div2``
     - 4,612, 4,612, 4,610
   * - 10 + 8q
     - ``u_chan{q}``
     - ``clk_div4``
     - 112
   * - 11 + 8q
     - ``u_chan{q}``
     - ``clk_cfg``
     - 40

The longest chain takes 4,612 shift cycles, 46.1 us a load at 100 MHz. The
synchronizer stages, the dividers with their ``div_sync`` start register, the
controllers' reset register and the top's phase counter are off the chains.

M7 reservation
--------------

The block routes on M1 to M7 and leaves one third of the M7 tracks over its
whole outline to the chip network: 38 stripes, each 4 um wide and running the
full height, at x = 5.37 + 12k to 9.37 + 12k um (k = 0 to 37) (*layout*). The
pattern is placed from the west SRAMs' edge, not from the block's west edge, so
that the block's M7 supply pair in the free 8 um crosses each SRAM column. No
wire or shape of the block lies in the stripes (floorplan check on the final
layout: 33.2% of M7).

Supplies and IR drop
--------------------

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
M7 straps, 0.544 um wide with 2.0 um between the pair, one pair in the free
8 um of every 12 um, and the chip grid must join each of them. The partitions'
M6 straps join the top's M7 straps inside the block.

The specification allows 3% static IR drop per rail in the block, summed over
both levels, and holds each level to 1.5%. The chip grid's own drop is not part
of that figure.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level (run)
     - VDD
     - VSS
     - Limit
   * - ``hlb_chan`` (full sign-off)
     - 0.328%
     - 0.329%
     - 1.5%
   * - ``hlb_top`` (full sign-off)
     - 1.455%
     - 1.402%
     - 1.5%
   * - summed (IR sum of the targets)
     - 1.783%
     - 1.731%
     - 3%

All three rows are *layout* figures.

Views and corners
-----------------

``make handoff`` writes each level's views from its final routed database into
``build/handoff/LEVEL/`` and then reads every one back. Nothing of it is
committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout. The top holds the partitions' layouts, and the register files
       as the kit gives them, as empty cells.
   * - ``LEVEL.lef``
     - Abstract with pins and obstructions. The partition's keeps 0.5 um of
       real shapes at its edges.
   * - ``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing views, each written in a session of its own corner from
       constraints without ``set_driving_cell``, with arcs to the forwarded
       clock pins under ``test_mode`` conditions.
   * - ``LEVEL.v``
     - Final netlist, with fill and tap cells.
   * - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics of each corner.
   * - ``LEVEL_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - Constraints of the three modes, written by the timer from the
       project's constraints with the clocks propagated.

The corners are the kit's SS, TT and FF libraries. The kit has one set of
extraction rules, so the three SPEF files hold the same extraction. The
register file has a typical view only. The constraints derate its delays by
1.55 late and 0.67 early and its setup checks by 1.55, which is the kit's own
spread of a flop's clock-to-output from TT to SS (1.47) and FF (0.71) with 5%
of on-chip variation on top, so every figure that includes a register-file
path is an estimate. The capture constraints are the shift constraints with ``scan_en`` held
at 0, as flat timing takes them, and the reasons for every exception stand in
the project's constraints, since the written files carry no comments.

The read-back loads the kit's technology and cell abstracts with each level's
LEF, its Liberty of each corner, the netlist linked against those LEFs, the
SPEF of each corner and, at SS, the three constraint files and the stream. The
top is read with the partition's hand-off views. Pins must agree in name and
direction between the LEF, the Liberty and the netlist, every driven net must
carry parasitics, and no view may be read with a warning about itself. The
stream must have the level as its only top cell, span the abstract's outline,
and at the top hold the four partitions with their layout and the eight empty
register files. All six sessions passed in the hand-off run. Eight broken
copies of the partition's views (a missing SPEF, a broken stream, a stream of
another cell, a renamed LEF pin, a cut Liberty, a cell that no LEF holds, a net
left out of the SPEF, a constraint on a missing port) and a top stream with
empty partitions each failed.

Clock pairs
-----------

Flat timing times both routed netlists as one design with their extracted
parasitics, in functional, shift and scan-capture mode at SS and FF. The table
is a copy of the clock-pair table that ``make flat-timing`` generates from the
sign-off runs' netlists and parasitics (*layout*). Slack is
in ps. A hold of "none" is a handshake crossing whose hold check is removed
and whose setup is bounded by a maximum delay. These exceptions run from
register to register, so no port is among them. A capture clock of "none" is a
maximum delay that ends where case analysis stops the path.

.. list-table:: Worst slack of each clock pair (flat timing, recorded runs of release 1.2, 2026-12-25)
   :header-rows: 1
   :widths: 12 20 20 12 12 12 12

   * - Mode
     - Launch
     - Capture
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - capture
     - ``clk_cfg``
     - ``clk_cfg``
     - 3440.0
     - 54.6
     - 4063.9
     - 20.8
   * - capture
     - ``clk_cfg``
     - ``clk_core``
     - 9678.5
     - none
     - 9853.8
     - none
   * - capture
     - ``clk_core``
     - ``clk_cfg``
     - 9754.7
     - none
     - 9885.0
     - none
   * - capture
     - ``clk_core``
     - ``clk_core``
     - 5326.5
     - 34.4
     - 5970.2
     - 2.1
   * - func
     - ``clk_cfg``
     - ``clk_cfg``
     - 3440.0
     - 54.6
     - 4063.9
     - 20.8
   * - func
     - ``clk_cfg``
     - ``clk_core``
     - 685.6
     - none
     - 827.3
     - none
   * - func
     - ``clk_cfg``
     - ``clk_div2``
     - 630.5
     - none
     - 805.8
     - none
   * - func
     - ``clk_cfg``
     - none
     - 9011.2
     - none
     - 9503.1
     - none
   * - func
     - ``clk_core``
     - ``clk_cfg``
     - 706.7
     - none
     - 837.0
     - none
   * - func
     - ``clk_core``
     - ``clk_core``
     - 33.2
     - 34.4
     - 272.3
     - 16.4
   * - func
     - ``clk_core``
     - ``clk_div2``
     - 148.1
     - 67.3
     - 446.4
     - 31.9
   * - func
     - ``clk_core``
     - ``clk_div4``
     - 461.0
     - 113.5
     - 628.7
     - 56.3
   * - func
     - ``clk_core``
     - none
     - 330.8
     - none
     - 631.9
     - none
   * - func
     - ``clk_div2``
     - ``clk_cfg``
     - 720.2
     - none
     - 845.3
     - none
   * - func
     - ``clk_div2``
     - ``clk_core``
     - 125.6
     - 92.1
     - 465.3
     - 41.1
   * - func
     - ``clk_div2``
     - ``clk_div2``
     - 316.3
     - 45.9
     - 1079.2
     - 16.5
   * - func
     - ``clk_div2``
     - ``clk_div4``
     - 1364.4
     - 150.1
     - 1570.4
     - 62.7
   * - func
     - ``clk_div2``
     - ``ctl0_clk_div2``
     - 470.2
     - 267.1
     - 834.8
     - 131.2
   * - func
     - ``clk_div2``
     - ``ctl1_clk_div2``
     - 468.8
     - 269.0
     - 834.6
     - 132.0
   * - func
     - ``clk_div2``
     - ``ctl2_clk_div2``
     - 470.6
     - 266.6
     - 834.6
     - 131.0
   * - func
     - ``clk_div2``
     - ``ctl3_clk_div2``
     - 470.2
     - 267.0
     - 834.8
     - 131.1
   * - func
     - ``clk_div4``
     - ``clk_div2``
     - 1536.7
     - 69.2
     - 1692.9
     - 26.9
   * - func
     - ``clk_div4``
     - ``ctl0_clk_div4``
     - 3127.6
     - 363.8
     - 3350.5
     - 187.6
   * - func
     - ``clk_div4``
     - ``ctl1_clk_div4``
     - 3117.7
     - 369.5
     - 3342.3
     - 194.7
   * - func
     - ``clk_div4``
     - ``ctl2_clk_div4``
     - 2771.6
     - 657.8
     - 3185.9
     - 334.3
   * - func
     - ``clk_div4``
     - ``ctl3_clk_div4``
     - 2742.3
     - 685.4
     - 3163.0
     - 353.7
   * - func
     - ``ctl0_clk_div2``
     - ``clk_div2``
     - 21.2
     - 138.3
     - 584.1
     - 54.8
   * - func
     - ``ctl0_clk_div4``
     - ``clk_div4``
     - 1477.4
     - 170.8
     - 1642.4
     - 69.4
   * - func
     - ``ctl1_clk_div2``
     - ``clk_div2``
     - 20.7
     - 138.9
     - 583.7
     - 55.1
   * - func
     - ``ctl1_clk_div4``
     - ``clk_div4``
     - 1476.9
     - 171.0
     - 1641.5
     - 70.1
   * - func
     - ``ctl2_clk_div2``
     - ``clk_div2``
     - 20.3
     - 140.9
     - 583.4
     - 56.0
   * - func
     - ``ctl2_clk_div4``
     - ``clk_div4``
     - 1477.3
     - 172.3
     - 1641.6
     - 69.4
   * - func
     - ``ctl3_clk_div2``
     - ``clk_div2``
     - 20.7
     - 137.9
     - 583.1
     - 54.7
   * - func
     - ``ctl3_clk_div4``
     - ``clk_div4``
     - 1475.1
     - 170.4
     - 1640.7
     - 68.9
   * - shift
     - ``clk_cfg``
     - ``clk_cfg``
     - 3440.0
     - 54.6
     - 4063.9
     - 20.8
   * - shift
     - ``clk_cfg``
     - ``clk_core``
     - 9826.7
     - none
     - 9922.5
     - none
   * - shift
     - ``clk_core``
     - ``clk_cfg``
     - 9830.0
     - none
     - 9921.9
     - none
   * - shift
     - ``clk_core``
     - ``clk_core``
     - 5327.2
     - 33.7
     - 5974.2
     - 2.1

Every pair meets setup and hold. The worst setup is +20.3 ps at SS, from a
controller's forwarded ``clk_div2`` into a partition's timestamp table, and the
worst hold +2.1 ps at FF in shift and capture, at the output ``pc11_cmd[4]``.
The ``clk_cfg`` chains' scan ports count from ``clk_cfg`` in shift and capture,
so they fall in the ``clk_cfg`` rows with their hold checked.

Known weaknesses
----------------

Open in the sign-off list:

- The block's outline is 457.920 x 228.960 um (104,845 um2) against the goal of
  100,000 um2, and the top uses 39.2% of its rows against 62%. The band between
  the partitions and the north edge is sized by the wiring that crosses it, and
  five floorplan attempts at the smaller outline did not route. The chip must
  reserve the larger outline.

Of the design:

- A ring read of a window mask fetches the mask through a handshake after the
  address byte, so a ring master that sends the data byte sooner than the
  interface specification allows (Configuration ring) reads a stale mask.
- A bank reads full for one extra ``clk_div2`` cycle when an issue and a
  completion to it meet at a count of 7.
- In the netlists the scan outputs carry the chains' last flops, so in
  functional use they are not 0 as the RTL ties them, and 17 of the 36 scan
  outputs are unknown after reset in four-state simulation.

Of the views:

- The top's timing view leaves out the exceptions that name a pin, so its
  controller-port arcs count against ``clk_core`` without the divided period
  that the top's multicycle paths give them. The view is therefore too tight
  on those ports by one (``clk_div2``) or three (``clk_div4``) core periods.
  The controller interface should be timed with the block's constraints, or
  flat with its netlist.
- The register file's figures are estimates from its typical view.
- The partition's timing view is written in functional mode, where ``scan_en``
  at 0 closes the scan mux in front of every reset flop. The first flops of its
  ``clk_div4`` and ``clk_cfg`` chains are such flops in the current build, so
  its view has no check at ``scan_in[6]`` and ``scan_in[7]``, and the top alone
  does not time scan bits 10, 11, 18, 19, 26, 27, 34 and 35 into the
  partitions. Flat timing does.
- The constraints' port references are chosen at SS. At FF another register
  may lie nearer the mean.
- The read-back tolerates two warnings: the partition's completion record bits
  22 and 23, which it drives as constants and which have no arc, and the top's
  multicycle paths to status pins whose registers synthesis dropped. The stream
  is read for its cells and outline, not compared with the abstract shape by
  shape.
