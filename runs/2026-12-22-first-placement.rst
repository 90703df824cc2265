First placement of both levels
==============================

Both levels were placed on their floorplans with scan flops swapped and chains stitched, timing
driven, then repaired and legalized, at the slow corner with ideal clocks, 5% derates and the
specification's uncertainties. Figures are from ``build/LEVEL/place.log`` of each run; the table
of all runs is ``runs/runs.csv``.

Partition
---------

At depth 6 the partition placed at +6.2 ps, and at depth 5 (the chosen size) at +24.9 ps with
66,333 instances and 72% utilization after repair. The worst paths end in the timestamp tables'
held flags on clk_div2. The rebuilt partition of the 30 um band (98.5 x 179.3 um) placed at
+28.0 ps.

Two constraint faults showed at the first placement and were fixed before these figures:

- ``ctl_rst_n`` left a clk_core register and had 262 ps against its 690 ps budget on
  ``ctl_clk_div2`` (-25.8 ps). It now leaves a clk_div2 register on the same release edge.
- ``scan_en`` reached the clk_cfg flops' scan muxes with a clk_core input delay (-1,008 ps). The
  functional constraints now hold ``scan_en`` at 0, and each scan output is timed against its own
  chain's clock.

Top
---

On the 19 um band the top placed at -44.5 ps, and at -49.1 ps when rebuilt from the same inputs.
The worst path runs from the steering loop's credit registers through the R3 hold decision back
to the requester skid queues (a 300 ps chain of BUFx12f across the band):

::

  u_steer.u_steer_loop.credit_above[102]/CLK ... rebuffer22391/Y (BUFx12f) 807.5
  u_steer.g_ingress[0].u_ingress.count[2]/D 947.9   required 898.8   slack -49.1

Squeezing the requester ports into 160 um over the centre, to shorten that path, made the 19 um
band worse (-120.4 ps in the window table and the loop), because the band then crowded further at
the centre. The groups were kept for the 30 um band, where the top met timing with them. The partitions' Liberty
views time their controller ports against their clk_core pin, which failed every status input by
1.3 ns at the top; the top now times those ports over the divided period (multicycle paths with
their reason in the constraints).

After the band grew to 30 um (see the first global route record) the top placed at +0.9 ps, TNS 0,
with 60,889 instances. The hold decision path is still the most critical path of the top and is
the first candidate for an RTL change (a registered hold with a skid at R2).

Not run: clock trees, hold repair, the fast corner and parasitic extraction.
