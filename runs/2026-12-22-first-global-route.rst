First global route of the top
=============================

The plan's first review found that the band and the plain channel above the partitions may not
carry the top's horizontal wires, and asked for a count at the first global route. The top was
routed globally from its placement with M2 keeping half its tracks and M3 to M7 a fifth or more
(``flow/hlb_top/groute.tcl``).

19 um band
----------

::

  Layer   Resource   Demand   Usage   Max H / Max V / Total
  M2        451234   320402   71.01%     10 /  0 / 61677
  M4        687359   429980   62.56%      4 /  0 / 21838
  M6        558492   348138   62.34%      3 /  0 / 18553
  Total    4306945  1991670   46.24%     17 / 10 / 103486
  8% of the die asks for more than detailed routing can fill, up to 162%

Slack after global route was -396.9 ps. The overflow stood in the band west of the centre over
u_chan1, where the steering and ingress logic sits, and in the south strip under u_chan1 and
u_chan2 (``runs/hlb_top_congestion_band19.png``). The cut count (``scripts/cut_count.py``) found
91% to 123% of the derated horizontal tracks taken at the four cuts between partitions and column.

Fix
---

As the plan's rule for a cut that does not fit says, the band grows and the partitions are reshaped
to keep 2:1: the band is now at least 30 um and the south strip 6.48 um, which makes the partition
98.5 x 179.3 um and the top 457.9 x 229.0 um. The top's utilization then falls from 58.4% to 39.1%
of its rows against the specification's 62%, which stays open.

30 um band
----------

::

  Layer   Resource   Demand   Usage   Max H / Max V / Total
  M2        565214   240434   42.54%      5 /  0 / 1735
  M4        848507   378420   44.60%      2 /  0 / 595
  M6        679206   270293   39.80%      2 /  0 / 1015
  Total    5124745  1493311   29.14%      9 /  3 / 3472
  Tightest area (163.0, 209.8) (165.3, 212.0) um: 104%; 0.1% of the die above 100%

Slack after global route was -64.6 ps (TNS -1,560 ps). The remaining overflow stands in narrow
columns under the M7 supply straps in the band (``runs/hlb_top_congestion_band30.png``), where the
via stacks from the M2 rails to M7 close the horizontal M4 and M6 tracks at every row. M5 and M6
straps in the band, so that the M7 straps need fewer stacks, are the next step. The cut count still
reads 66.3%, 66.0% and 61.1% at three cuts against 60%; it counts every net whose placed ends
straddle a cut and so overstates the demand of nets that the router takes through the column.

Not run: detailed routing, since the overflow is not zero yet.

Early detailed route
--------------------

To look at the SRAM pins' access early, the globally routed top of the 30 um band was routed in
detail once, with the overflow still there. The router stopped after its fourth iteration (66 s)
with 16,297 violations over the whole top. Of these, 90 lie in the SRAM column and 60 within
1.5 um of an SRAM's pin edge (M4 end-of-line keep-out 18, V4 cut spacing 13, M4 corner and end-of-line
spacing 18). The SRAMs' pin access is therefore not shown yet; it is judged again once the global
route is clean.

Band straps trial
-----------------

A trial, not committed, added M5 and M6 straps to the top's grid (5.4 um pitch, cut by the
router's grid tool around the partitions and SRAMs) so that the M7 straps reach the rails through
M6 and M5. Placement met at +8.6 ps; global route then overflowed 2,994 tracks (M2 1,889, M4 789,
M6 304; 0.4% of the die above 100%, tightest 106% at (165.3, 206.3) um) at -90.4 ps. The M6 overflow
fell from 1,015 to 304, but M2 and the slack got worse, so the straps alone do not clear the band.
The overflow left is mostly M2 in the band over u_chan1, where the steering logic sits; spreading
that logic or lowering its density there comes next.

The congestion maps are drawn by ``scripts/congestion_map.py`` from the router's congestion report
and the placed DEF; the layout pictures ``runs/hlb_top_placed.png`` and ``runs/hlb_chan_placed.png``
by ``scripts/layout_image.tcl`` from the placed DEFs.
