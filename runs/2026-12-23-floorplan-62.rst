Top floorplan at 62%
====================

The top uses 39.0% of its rows against 62%, and its outline of 104,845 um2 is over the goal of
100,000 um2, because its band is 30.24 um tall for the wiring that crosses it. At 2:1 and 100,000
um2, with the partitions at 68% (95.040 x 185.760 um, 17,654 um2), the band and the plain channel
above the row share 28.85 um. We tried to route the top in that height, judging each attempt at
placement or global route on the closure-pass partition rebuilt to the new shape. None reached a
global route without overflow, so the top keeps its 30 um band.

Every attempt used the same partition, rebuilt with the new outline and routed clean (router
violations 0, flow slack +6.7 ps setup and +11.3 ps hold at SS). It leaves M6 free over its north
21.6 um as a corridor for the top: the floorplan places an M6 routing blockage there before the
power grid, so no strap or wire of its own lands in it, and the abstract's M6 obstructions are cut
back to 0.5 um below the corridor. The top's own M6 blockage over the partitions stops at the same
line.

Attempts
--------

The sizing script picked 55 grid steps for the partition width: the top is 444.096 x 222.048 um
(98,611 um2), the band 16.85 um under a 12 um channel, and the south strip keeps 8 rows at the edge
for the controller ports' buffers with plain routing space above them. The floorplan check reads
63.6% of the top's rows (7,360.9 um2 over 11,571.0 um2), inside 62% +/- 3%.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Attempt
     - Placement WNS, SS
     - Global-route overflow
     - Die over 100%
     - WNS after global route
   * - 1. 62% outline, corridor, strip of 8 rows
     - -756.1 ps
     - not run
     - 
     - 
   * - 2. as 1, strip rows for the port buffers only
     - -398.7 ps
     - not run
     - 
     - 
   * - 3. as 2, timing-driven placement
     - +24.4 ps, TNS 0
     - 24,237
     - 5.3% (tightest 132%)
     - -218.7 ps
   * - 3a. diagnostic: 3 without the band's supply via stacks
     - as 3
     - 12,502
     - 6.4% (tightest 157%)
     - -305.9 ps
   * - 4. as 3, a 55% screen over the band's centre
     - not legalized
     - 
     - 
     - 
   * - 5. no channel, 28.85 um band (43.4%)
     - +13.4 ps, TNS 0
     - 43,760
     - 8.2% (tightest 160%)
     - -293.7 ps
   * - closure pass, 30.24 um band (39.0%), same build
     - -453.3 ps (placed for wire length; the tree stage's repair closes it)
     - 5,171 (after the tree)
     - 0.5% (tightest 110%)
     - -153.2 ps, routes clean

1. The placer spread the reorder buffers, merges and completion lanes over the column and into the
   strip's rows (about 2,700 cells besides the 2,364 port buffers), and repair left -756 ps on a
   path from ``u_east_merge`` back to a west lane. With cell padding of one site the placer
   raised its density to 0.92 and left -325 ps on the steering loop.
2. An exclusive region holds the strip's rows for the controller ports' buffers. The worst path
   then ran through the window rewriter, whose cells the placer had pulled along the whole band
   toward the partitions' score pins: the path crosses the band from x = 66 um to 339 um and back
   three times.
3. Timing-driven placement kept the rewriter and the steering loop together (+24.4 ps). The global
   route overflowed in the band and the channel under the steering logic, over ``u_chan1`` and
   ``u_chan2``, and in narrow columns under the M7 supply straps
   (``runs/hlb_top_congestion_62.png``, placement in ``runs/hlb_top_placed_62.png``). M2 took
   13,212 of the overflow, M4 4,392 and M6 4,911. The corridor carried little: the router prefers
   the channel, which is next to both the band and the partitions' pins.
3a. As a diagnostic only, the M2 to M7 via stacks of the band's supply straps were deleted from
   attempt 3's placement before the global route. The overflow halved, and what remains lies in
   the channel and at the corridor's south edge near the centre
   (``runs/hlb_top_congestion_62_no_band_stacks.png``).
4. A partial placement blockage (55%) over the band's centre was to spread the steering logic. The
   global placer honoured it, but the detailed placer took it as a full blockage and stopped
   (DPL-0038, utilization over 100%).
5. With the corridor in place of the channel, the band grows to 28.85 um and the outline goal is
   met at 43.4%. The corridor then carries the buses and overflows over ``u_chan2``
   (``runs/hlb_top_congestion_corridor.png``). A plain channel gives more than a band of the same
   height, since it has no rails, via stacks or cell pins.

Outcome
-------

No attempt routes at 62%. The demand is set out in the plan (Floorplan, Horizontal demand at 62%):
the band and channel give 68% of the tracks of the closure pass for the same cut demand, and the
supply stacks take half of what is missing. The next attempts are a band grid without M2 to M7
stacks (M5 straps joined to the M7 straps by M6 straps at the band's edges) and demand cut at its
source (only the fields that a partition uses cross the band). The top keeps the closure-pass
floorplan, and its utilization (39.0%) and outline (104,845 um2) stay listed in signoff/pending.

Not done: detailed routing of any attempt, since none reached a global route without overflow; the
attempts' flow changes are described here and are not part of the committed flow.
