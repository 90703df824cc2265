Top floorplan at 62%, second record
===================================

The top still uses 39.0% of its rows against 62%, in an outline of 104,845 um2 against the goal of
100,000. After the five attempts of the first record we tried the three directions that it named: a
band grid without stacks to M7 with placement by timing and routability, demand cut at its source,
and the top's logic in a widened centre column. The plan gives the derivation of each (Floorplan,
from "Horizontal demand at 62%" on), and each run was judged at global route on the partition
rebuilt to its outline. None reached a global route without overflow, and the two runs taken on to
detailed routing did not converge. The top keeps the release 1.0 floorplan.

Two further runs with a corridor over half of each partition, under the band and under the column,
are recorded with them. The attempts that are kept stand as patches on the committed flow in
``flow/attempts``, and ``make floorplan-attempt-NAME`` builds one in a copy of the tree through the
top's global route, with its congestion map, picture and cut count in ``build/attempts/NAME``. The
three patches (band grid, centre column as 3c, band corridor as 4) were rebuilt that way from the
commits that hold them and gave the same figures again (15,725, 2,800 and 7,954 tracks over).

What the top adds
-----------------

Before the first attempt we counted the repair buffers and tie cells of the release 1.0 top by the
net that they serve (``runs/buffer_classes.tsv``, from its final layout). By name the layout holds
11,767 repair buffers; the stage record's 13,312 electrical cells were counted by a different rule
and were not reconciled here.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Net class (driver of the buffer's tree)
     - Repair buffers
   * - the top's combinational logic
     - 2,599
   * - request lanes (the steering loop's lane registers)
     - 2,580
   * - completion lane registers
     - 1,556
   * - completion merges' outputs
     - 1,123
   * - window table
     - 1,102
   * - ports and their buffers
     - 866
   * - reorder buffers
     - 799
   * - partition outputs
     - 578
   * - steering loop and skids
     - 309
   * - resets and phase
     - 252

The 1,030 tie cells hold the unused set or reset pins of 3,600 asynchronous flops (2,682 SETN, 918
RESETN), the SRAMs' write masks (512 pins, 8 x 64) and bits 69 and 70 of each request lane at each
partition (32 pins, the requester number, which is constant a lane). With these, the clock tree and
the hold buffers, the top's cell area grows from 7,361 um2 at the floorplan to about 9,300 um2 at
sign-off, so 62% at the floorplan means about 80% of the rows at sign-off. The band attempt's
placement alone reads 73.1% of its rows.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 14 14

   * - Attempt
     - Rows used (floorplan)
     - Placement WNS, SS
     - Global-route overflow
     - WNS after global route
     - Cut counts (placed nets)
   * - 1. band grid, 16.85 um band, 21.6 um corridor
     - 63.6%
     - +17.0 ps
     - 15,725 (5.3% of the die over 100%)
     - -200.5 ps
     - 1,298, 1,286, 1,433, 1,083
   * - 2. demand cut at its source
     - derived, not run: 8 of 809 wires can go
     -
     -
     -
     -
   * - 3a. column 43.2 um, band 11.7 um, 160 um of requester pins
     - 63.2%
     - +31.4 ps
     - 20,893 (6.1%)
     - -178.5 ps
     - 977, 1,346, 1,255, 953
   * - 3b. column 57.0 um, band 4.6 um, 32.4 um corridor, regions
     - 62.4%
     - +45.4 ps
     - 79,405 (10.2%)
     - -204.8 ps
     - 857, 1,498, 1,741, 859
   * - 3c. as 3b, requester pins over the column, no placer buffering
     - 62.4%
     - +24.9 ps
     - 2,800 (2.2%); 3,224 after the tree
     - -302.5 ps; -203.7 ps after the tree and repair
     - 765, 1,174, 1,270, 923
   * - 3d. as 3c, all lanes and captures in the column
     - 62.4%
     - +18.9 ps
     - 66,944 (9.5%)
     - -179.8 ps
     -
   * - 3e. as 3c, the outer lanes in the column
     - 62.4%
     - +19.9 ps
     - 28,900 (6.4%)
     - -190.1 ps
     -
   * - 4. band grid with a 92.9 um corridor (half of each partition)
     - 63.6%
     - +17.9 ps
     - 7,954 (6.3%)
     - -306.9 ps
     - 1,311, 1,252, 1,438, 1,071
   * - 4b. as 4, no placer buffering
     - 63.6%
     - -72.4 ps
     - 37,606 (7.5%)
     - -358.5 ps
     -
   * - 5. as 3c, with a 96.1 um corridor (half of each partition)
     - 62.4%
     - -0.9 ps
     - 15,967 (5.5%)
     - -197.0 ps
     -
   * - 3f. as 3c, requester pins at every second track
     - 62.4%
     - +20.6 ps
     - 28,834 after the tree
     - -279.1 ps after the tree, before repair
     -

Rows used are the floorplan check's figure. The band attempt's outline is 444.096 x 222.048 um
(98,611 um2) with partitions of 95.040 x 185.760 um; the column attempts' is 433.728 x 216.864 um
(94,060 um2), with partitions of 95.040 x 185.760 um in 3a and 91.584 x 192.780 um from 3b on. The
cut counts are those of the cut count script at u_chan0|u_chan1, u_chan1|column, column|u_chan2
and u_chan2|u_chan3. The port list puts 577, 809, 784 and 577 wires there. After placement the
layouts fill 73.1% (band grid) and 71.7% (3c) of their rows.

Overflow by layer at global route (tracks):

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10

   * - Attempt
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - 1 (first record's attempt 3 with stacks: 13,212 M2, 4,392 M4, 4,911 M6)
     - 9,189
     - 434
     - 2,863
     - 240
     - 2,631
     - 368
   * - 3c before the tree
     - 1,355
     - 112
     - 345
     - 71
     - 246
     - 671
   * - 3c after the tree
     - 1,618
     - 136
     - 413
     - 62
     - 289
     - 706
   * - 4
     - 3,707
     - 256
     - 1,318
     - 157
     - 1,696
     - 820
   * - 3a
     - 12,097
     - 568
     - 3,551
     - 295
     - 3,411
     - 971
   * - 3b
     - 31,341
     - 11,838
     - 10,398
     - 7,557
     - 11,065
     - 7,206
   * - 3e
     - 12,438
     - 2,802
     - 4,644
     - 1,597
     - 4,516
     - 2,903
   * - 3f after the tree
     - 15,216
     - 1,808
     - 4,282
     - 1,061
     - 3,936
     - 2,531
   * - 5
     - 8,546
     - 1,040
     - 2,312
     - 535
     - 1,731
     - 1,803
   * - 3d
     - 8,148
     - 23,724
     - 4,241
     - 17,887
     - 4,617
     - 8,327

Band grid
~~~~~~~~~

The band's rails join M5 pairs under the M7 pairs, and three M6 pairs join those to M7, so no stack
from M2 to M7 stands in the band between them. The grid did what the first record's diagnostic
foretold: M6 overflow fell from 4,911 to 2,631 and M2 from 13,212 to 9,189. The placed cut counts
did not fall (1,298 against 1,329 at the first cut), and the overflow stands over ``u_chan1`` and
``u_chan2`` where the steering logic fills the band (``runs/hlb_top_congestion_62_band_grid.png``,
placement in ``runs/hlb_top_placed_62_band_grid.png``). The steering path takes 142% of the band's
rows under the requester pins by the cone areas, so regions by the data flow were derived and not
run.

Centre column
~~~~~~~~~~~~~

3a kept the 160 um of requester pins and no regions: the steering logic stayed in the band on both
sides of the column, next to the pins, and the column's own rows held little. 3b held the column's
units to it by regions, and the overflow grew to 79,405: the placer's timing-driven buffering left
8,717 buffers along the band, and the requester ports' 656 buffers stood in the band beside the
column, each net crossing its edge. 3c left that buffering out (965 buffers), put the requester
pins on every M5 track over the column and their buffers into the column's region, and came to
2,800 (``runs/hlb_top_congestion_62_column.png``, ``runs/hlb_top_placed_62_column.png``).

Its worst paths at global route were the completion lanes' one-cycle handshake with their merges,
-302 ps for the lanes of ``u_chan0`` and ``u_chan3`` over their partitions::

   g_lane[1].u_lane.tail_valid$_DFF_PN0_/D   886.62  1189.14  -302.51 (VIOLATED)
   g_lane[0].u_lane.tail_valid$_DFF_PN0_/D   884.00   995.43  -111.43 (VIOLATED)

Holding the lanes in the column (3d) mended that path but overflowed the column's vertical layers
(``runs/hlb_top_congestion_62_column_lanes.png``), and holding the outer lanes alone (3e) overflowed
the channel beside it. 3c went on through the tree and the route stage: the tree stage closed at
+38.0 ps setup and +10.0 ps hold, but the tree was 16 levels deep (the reset synchronizer's leaf at
745 ps at SS), global route after the tree read -203.7 ps after repair with TNS -69 ns on the
request lanes to ``u_chan0`` and ``u_chan3`` (-140 to -190 ps) and the outer lanes' handshake (-200
ps), and the detailed router ended its first pass with 163,560 violations and its second with
285,762, in the band and the column's north end. We stopped it. With the requester pins at every
second track over 96 um (3f), the overflow rose to 28,834 and the first pass left 1.39 million
violations.

Band grid with a taller corridor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first record found that the router used the 21.6 um corridor little, and the band attempt's
overflow stood where the band's own M2 and M4 were full. A fourth run kept the band grid and gave
the top the M6 of each partition's north half (a 92.9 um corridor). The partition routed with 0
violations at +4.13 ps setup and +10.77 ps hold at its final stage, so it does without M6 there. The
top's M6 demand rose from 356,886 to 369,586 tracks over a supply that grew from 736,006 to
1,311,806, the overflow halved to 7,954 and moved into narrow columns under the band's M5 straps
over ``u_chan1`` and ``u_chan2`` (``runs/hlb_top_congestion_62_band_corridor.png``,
``runs/hlb_top_placed_62_band_corridor.png``), but the cut counts did not change and the worst path
at global route grew to -306.9 ps, on the steering loop's request mask and the window rewriter's
channel choice::

   u_steer.u_steer_loop.r3_mask[43]$_DFFE_PP_/D                       900.72  1207.66  -306.94
   u_steer.u_window_table.u_rewriter.best_channel[1]$_DFFE_PP_/D      899.55  1168.15  -268.60

The same corridor under the column (5, partition 91.584 x 192.780 um with a 96.1 um corridor, routed
clean at +5.08 ps setup and +6.91 ps hold) did not help it: the top placed at -0.9 ps and overflowed
15,967 tracks, mostly M2 (8,546) beside the column's north end. Leaving out the placer's own
buffering, which had helped the column, made the band run worse (4b: -72.4 ps after placement,
37,606 tracks over). The band's remaining overflow is M2 and M4 in the steering logic's rows, which
a corridor over the partitions cannot relieve.

Outcome
-------

The three attempts and the two further runs miss 62%. The best global route at 62% is 3c's, 2,800
tracks over before the tree, and it neither meets timing nor routes. The band attempt is limited by
the steering path, larger than the band under the requester pins, which spreads over the inner cuts.
The column attempt carries the port list and 45% to 62% more at the cuts beside the column, but
holds 69% of its rows in the top's most connected logic before repair, and the rows left at 62% are
too few to take the lanes, the repair buffers and the turns of the port list into the column. The
top keeps the release 1.0 floorplan, and its utilization and outline stay in signoff/pending with
these figures.

Not done: detailed routing of any attempt but 3c and 3f (both stopped), sign-off of any attempt, IR
drop of the new grids (only a sign-off run measures it, and none ran), regions by the data flow at
16.85 um (derived infeasible), and the RTL change of attempt 2 (derived at 1% of the cut). The
partition rebuilt for 3b to 3f (91.584 x 192.780 um, 32.4 um corridor) routed with 0 violations and
-0.97 ps of setup at its final stage; the one for attempt 1 (95.040 x 185.760 um, 21.6 um corridor)
with 0 violations, +1.05 ps setup and +9.77 ps hold; the one for attempt 4 (92.9 um corridor) with 0
violations, +4.13 ps setup and +10.77 ps hold.
