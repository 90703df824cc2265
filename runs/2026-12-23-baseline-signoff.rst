Full sign-off of the closure-pass layouts
=========================================

Before the floorplan changes, both levels were rebuilt from an empty build folder at commit bc92759
(the closure-pass flow of 9c5fd2a with the outline goals in the limits) and run through the sign-off
tool in full, the partition first, since the top's levels item reads its verdict.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - hlb_chan
     - hlb_top
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 28 passed, record failed, goals open
   * - setup, hold (worst of both modes, SS to FF)
     - +16.3 ps, +2.7 ps (shift, FF)
     - +15.1 ps, +14.7 ps
   * - routing, DRC, LVS
     - clean
     - clean (DRC on 212 of 1,058 windows, as the tool draws them)
   * - electrical, clocks, sdc, crossings
     - 13, 22, 21 and 6 items pass
     - 13, 13, 21 and 7 items pass
   * - IR drop, VDD and VSS (limit 1.5% a level)
     - 0.275%, 0.287%
     - 1.173%, 1.187%
   * - power at TT on the workload
     - 12.97 mW
     - 161.6 mW with the four partitions
   * - gate-level runs, mutants
     - 22 of 22, 3 of 3 items
     - 22 of 22, 3 of 3 items
   * - outline goal
     - 17,658 um2 (at most 17,700)
     - 104,845 um2 (at most 100,000), open
   * - placed cells, cell area
     - 83,943, 14,437 um2
     - 68,052, 9,257 um2
   * - run time
     - 55 minutes
     - 65 minutes

The IR sum of both levels is 1.448% on VDD and 1.474% on VSS against 3% (IR sum script on both
reports).

The top's levels item passes: the partition's run of the same GDS says PASS. Two items keep the top
from a pass:

::

  OPEN  goals        1 of 2 items passed, 0 s
          fail die_area_um2: 1.0485e+05 (at most 1e+05)
  FAIL  record       17 of 18 items passed, 0 s
          fail cell_area_um2: 9257.4, recorded as 9724.9 (within 194)

The outline stands in signoff/pending until the floorplan meets it (see the floorplan attempts
record of the same day). The record item compares the run's figures with runs/signoff.csv, which
still held the top's cell area from the second pass: the closure pass's layout has 4.8% less cell
area, mostly fewer hold buffers after the ECO's shift-mode session. The figure is renewed by the
next full run with --record and is not a fault of the layout.

Nothing that this run found depends on the floorplan alone; DRC, LVS, antennas (none in the kit),
power, gate-level runs and structure pass at both levels. The own steps of ``make signoff``
(equivalence, flat timing, clock trees, gate-level runs and targets) ran on the same build after the
sign-off runs; their results are in the closing table below.

.. list-table:: Own steps of ``make signoff`` on the same build
   :header-rows: 1
   :widths: 22 13 65

   * - Step
     - Exit
     - Result
   * - equivalence
     - 0
     - both levels' last netlists equivalent to the RTL
   * - flat timing
     - 0
     - every pair timed in func, shift and capture at SS and FF; one open item, setup at SS
       -24.3 ps into ``u_rob2.cpl_valid`` on the sign-off parasitics (-21.3 ps on the own
       extraction), listed
   * - clock trees
     - 2
     - the partition's clk_core to clk_div4 crossing reads -118.7 ps against 120 on the sign-off
       netlist, so its row (-120.9 ps on the own extraction) is listed but passes and fails the
       step. Insertion 347.2 ps core, 342.3 ps clk_div2, 274.8 ps clk_div4; block-wide core skew
       64.8 ps, partition skew 16.6 ps
   * - gate-level runs
     - 0
     - scan shift through all 36 chains, divider phases after reset and after scan, four-state run
   * - targets
     - 0
     - floorplan and routed checks of both levels (the top's utilization 39.0% open), SLVT 3.1%,
       13.0% and 4.8%, IR sum 1.448% and 1.474%
