Cells added after placement
===========================

The partition grew from 67,362 placed instances to 86,270 cells (without fill) after the clock
tree, repair and routing of the closure pass, and the top from 58,779 to 70,974. We counted what
each stage adds, by purpose, from the saved databases of both levels, found that most of the
partition's growth was hold delay on scan-shift hops, and reordered the chains along the clock
tree to remove it. The RTL is unchanged.

Counting
--------

``make stage-cells`` lists every saved stage (``build/LEVEL/2_floorplan.odb`` to ``6_final.odb``,
with ``5_groute.odb``, and ``7_eco_func``, ``7_eco_shift`` and ``7_eco.odb`` at the top) with the
layout tool, and ``scripts/stage_cells.py`` compares each stage with the one before. A cell that a
stage adds gets its purpose from its master or from the name that the command which made it gives.
The cells of the synthesized netlist are read from ``build/LEVEL/synth.v``. The script fails on a
list it cannot read, on a synthesized cell missing from the floorplan and on a cell of no known
purpose; ``tests/stage_cells/run.sh`` shows each of these (``make unit-benches``). The table is
``runs/stage_cells.csv``, which gives for each stage and purpose the cells added, removed and
resized, and the count at the end of the stage.

.. list-table:: Purposes
   :header-rows: 1
   :widths: 25 75

   * - Purpose
     - Recognized by
   * - netlist
     - instance of the synthesized netlist
   * - scan_insertion
     - ``*_scan_mux``, ``scan_en_inverter``
   * - tap, fill, tie
     - master ``TAPCELL``, ``FILLER``/``DECAP``, ``TIEHI``/``TIELO``
   * - port_buffer
     - ``input``\ N, ``output``\ N, ``*_port_buffer``
   * - clock
     - ``clkbuf_*``, ``divider_tap``, ``*_clock_buffer``
   * - electrical
     - ``load_slew``\ N, ``max_cap``\ N, ``max_length``\ N, ``wire``\ N (slew, load and length repair)
   * - setup
     - ``rebuffer``\ N, ``remap``\ N (setup repair)
   * - hold_scan
     - ``hold``\ N or ``scan_hold``\ N whose chain of hold cells ends only on scan inputs (SI of a
       scan flop, B1 of a scan mux)
   * - hold_functional
     - any other ``hold``\ N or ``scan_hold``\ N

Resizes are counted by the purpose of the resized cell. The floorplan's resizes of netlist cells
are the flop swaps of scan insertion.

What the stages added
---------------------

On the closure pass's layouts the partition's tree stage added 7,655 hold cells, global routing
1,826 and the routed repair 5,801. Of the 15,282 hold cells in the final partition, 11,231 ended on
scan inputs. The top had 1,210 of 4,055 on scan inputs, most of them added by the routed repair and
the shift ECO session (134 of those ahead of the scan muxes).

A scan hop is a flop's QN wired straight to the next flop's SI, about 40 ps of clock-to-output at
FF. The chains were stitched by location after global placement, before any tree existed, so
neighbours on a chain often sat on leaves of unrelated branches. The hold check of such a hop then
carries the skew between the branches and the 5% early and late derates on all of both clock paths
below their common point, since reconvergence pessimism removal only credits the shared part. Two
flops on one leaf share all but the last wire. With the 8 ps uncertainty and the repair margin
the hops across branches fell short, and each got one or more delay buffers.

Reordering the chains
---------------------

The tree stage now reorders each chain once the tree is built (``scan_restitch`` in
``flow/scan.tcl``, called from the tree stage before repair). Each chain keeps its flops, its
ports and its length. Its flops are ordered along the clock tree: the flops of one leaf follow
each other in a nearest-neighbour walk, and under each tree cell the subtrees follow from the latest
clock arrival to the earliest, as the timer reads it on the placement estimate. A hop then shares
its leaf with the next flop or goes to a flop clocked no later than itself. Repeaters that only
drove the old hops are removed (1 in the partition, 43 at the top). The partition's tree stage
went from 4,333 hold cells on scan inputs to 46, and its hold repair from 4,996 endpoints to 829.

Results
-------

Both levels were rebuilt from the floorplan with this change and the margins of the same day
(``runs/2026-12-23-margins.rst``), and judged with
``signoff run signoff/LEVEL.toml --only routing,slack``. The top's ECO was run twice, the figures
are from the second. The closure pass's figures are from
``--only slack`` runs of its layouts on the same day.

.. list-table:: Cells without fill after the last stage, by purpose
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Purpose
     - hlb_chan before
     - hlb_chan after
     - hlb_top before
     - hlb_top after
   * - hold on scan inputs
     - 11,231
     - 371
     - 1,210
     - 92
   * - hold, functional
     - 4,051
     - 4,923
     - 2,845
     - 4,119
   * - electrical repair
     - 51
     - 59
     - 11,767
     - 13,312
   * - setup repair
     - 7,204
     - 7,063
     - 2,811
     - 3,206
   * - clock
     - 1,970
     - 1,970
     - 419
     - 413
   * - port buffers, ties
     - 1,381
     - 1,381
     - 3,886
     - 3,879
   * - netlist, scan muxes, taps
     - 60,382
     - 60,364
     - 48,036
     - 48,117
   * - total
     - 86,270
     - 76,131
     - 70,974
     - 73,138

.. list-table:: Timing, wires and run time
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Item
     - hlb_chan before
     - hlb_chan after
     - hlb_top before
     - hlb_top after
   * - setup, sign-off slack item
     - +16.3 ps
     - +22.2 ps
     - +15.1 ps
     - +14.8 ps
   * - hold, sign-off slack item
     - +2.7 ps
     - +2.4 ps
     - +14.7 ps
     - +14.3 ps
   * - sign-off routing item
     - not run
     - 6 of 6 pass
     - not run
     - 6 of 6 pass
   * - routed wire length
     - 599.3 mm
     - 627.2 mm
     - 915.5 mm
     - 913.0 mm
   * - scan hops, summed length
     - 72.5 mm
     - 99.5 mm
     - 41.1 mm
     - 20.9 mm
   * - cell area after the final stage
     - 14,505 um2
     - 13,780 um2
     - 82,191 um2
     - 82,377 um2
   * - CPU of the tree, route and final stages
     - 381 s
     - 355 s
     - 780 s
     - 741 s
   * - CPU of the three ECO sessions
     -
     -
     - 185 s
     - 155 s

CPU seconds are the sum of the layout tool's own timings of its steps in the stage logs. The
closure pass ran on 8 threads and this run on 4, so wall times are not compared.

The partition lost 10,139 cells and 5% of its cell area, and its setup slack rose by 5.9 ps. Its
chains are 27 mm longer, which is all of the rise in wire length. The top's chains got shorter, but
the top as a whole grew by 2,164 cells: its floorplan and placement ran again (the stitch script is
an input of every stage) on the partition's new views, and that draw's global routing added 1,963
more slew repairs and 1,599 more functional hold cells than the closure pass's. The largest
groups of the latter sit on the registers that take the partitions' score and completion outputs
(112 on ``part_score`` against 35, 90 on the merges' ``out_rec`` against few). We have not
separated the partition's new views from the placement draw as the cause.

The partition's functional hold cells rose by 872, mostly at global routing on the timestamp
table's completion registers (``cpl_q``, 345 against 162) and on gates ahead of registers. We have
not traced why, and take it to be the draw as well.

The gate-level scan runs (``make gate-scan``) shift through all 36 chains of the rebuilt netlists
and pass in two and four states, and the floorplan check's scan item finds every scan flop on its
chain at both levels. The regenerated ``runs/scan_chains.csv`` differs only in the inverters
counted on the partition's chains.

Not run
-------

- The full sign-off of either level, equivalence, DRC, LVS, power, IR and the mutants on the
  rebuilt layouts. The top's routing and slack items were run, the partition's as well.
- Flat timing and the clock-tree report on the rebuilt layouts. The chain order does not change
  the trees, but the clk_core to clk_div4 crossing skew of the partition was not measured again.
- A second draw of either level, so the spread of the counts between draws is unknown.
