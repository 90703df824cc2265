Repair margins from the extraction difference
=============================================

The layout repairs hold at every stage from the tree on, and the top's last ECO session repairs
setup at SS. Each repair aims some margin past the limit, because the layout's own extraction
(``flow/extraction.tcl``) and the sign-off tool's do not read the same wires. Until this run the
margins were 10 ps for hold at the tree and global-route stages, 15 ps for hold in the routed
repair and the ECO, and 15 ps for setup in the ECO, from one path seen 8 ps apart. We measured the
difference per endpoint on the closure pass's layouts and set each margin from it.

Measurement
-----------

``signoff run signoff/LEVEL.toml --only slack`` writes its extraction (``parasitics/SS.spef``,
``FF.spef``) and the netlist it timed (``layout/final.v``). One layout-tool session for each level,
mode and corner reads that netlist and SPEF with the level's committed constraints and clocks
propagated, records the setup and hold slack of every endpoint, reads the layout's own SPEF over
it (``final.spef`` of the partition, ``eco.spef`` of the top) and records them again
(``scripts/extraction_slacks.tcl``). ``scripts/extraction_compare.py`` gives the distribution of
own minus sign-off slack, so a positive difference is slack that the layout believes in and sign-off
does not. ``make extraction-compare`` runs both (with ``EXTRACTION_SIGNOFF_LEVEL`` set to the
sign-off folder). The sessions' absolute slacks are not the sign-off tool's own figures, since its
sessions take some port references differently. Only the difference is used.

The repair band is the set of endpoints with own slack under 25 ps for hold and 30 ps for setup,
which are those a repair works on or leaves just past its margin. The layout's extraction prices
the nets that can decide timing exactly and the others quickly (about 2% off, 5% on small nets, as
its log says), which is why the difference over all endpoints spreads wider than in the band.

.. list-table:: Own minus sign-off slack in ps, functional mode, closure-pass layouts
   :header-rows: 1
   :widths: 16 16 12 12 11 11 11 11

   * - Level
     - Check
     - Endpoints
     - Mean
     - 99%
     - 99.9%
     - Worst
     - Band worst
   * - hlb_chan
     - setup SS
     - 43,312
     - -4.4
     - +0.3
     - +1.5
     - +6.3
     - +5.6 (80)
   * - hlb_chan
     - hold FF
     - 43,303
     - +1.1
     - +4.0
     - +7.2
     - +10.8
     - +3.2 (12,280)
   * - hlb_chan
     - hold SS
     - 43,303
     - +2.4
     - +8.6
     - +16.6
     - +25.7
     - -1.3 (1)
   * - hlb_chan
     - setup FF
     - 43,312
     - -1.7
     - +0.6
     - +1.4
     - +6.9
     - none
   * - hlb_top
     - setup SS
     - 24,375
     - -4.0
     - +4.9
     - +10.3
     - +16.2
     - +5.6 (3)
   * - hlb_top
     - hold FF
     - 24,358
     - +0.9
     - +7.1
     - +14.4
     - +19.3
     - +2.3 (1,748)
   * - hlb_top
     - hold SS
     - 24,358
     - +2.5
     - +14.2
     - +27.6
     - +39.7
     - none
   * - hlb_top
     - setup FF
     - 24,375
     - -0.8
     - +5.9
     - +9.6
     - +14.2
     - none

Shift mode gives the same band figures, and the others within about 1 ps. The band's count of
endpoints is in brackets. Hold binds at FF and setup at SS. Above the setup band the top has eight
``u_steer.u_steer_loop.r3_request`` endpoints that the own extraction reads 14.1 ps better than
sign-off, at 30 to 35 ps of sign-off slack.

The tree and global-route stages repair on estimates, not on the extraction. For the tree stage we
timed the partition's routed netlist on the placement estimate of its final DEF in the same way:
over the hold band at FF the estimate reads 3.3 ps less than sign-off on average, at most 10.3 ps
more (4.3 ps at 99%). This estimate used the platform's wire values for clock nets, where the tree
stage estimates them as M5, so it is a rough guide. The global-route estimate was not measured.

The hold limits in shift mode differ from the functional ones at the ports, and the stages before
the ECO time functional mode only. At the partition's ``top_req`` inputs (``u_lane_capture``
registers) shift mode reads hold 8.6 ps tighter than functional mode.

Margins
-------

.. list-table:: Margins over the 8 ps hold uncertainty
   :header-rows: 1
   :widths: 25 12 12 51

   * - Repair
     - Before
     - After
     - Reason
   * - tree stage, hold
     - 10 ps
     - 10 ps
     - the placement estimate reads up to 10.3 ps above sign-off in the hold band
   * - global route, hold
     - 10 ps
     - 10 ps
     - kept with the tree stage's; not measured
   * - routed repair, hold
     - 15 ps
     - 15 ps
     - 5 ps for the extraction (band worst 3.2 ps) and 10 ps for shift mode at the ports
   * - ECO func and shift sessions, hold
     - 15 ps
     - 5 ps
     - each mode has its own session, so only the extraction's 3.2 ps is covered
   * - ECO scan-mux delays, hold target
     - 23 ps
     - 13 ps
     - the ECO margin and 8 ps for the new, unextracted wires
   * - ECO session at SS, setup
     - 15 ps
     - 15 ps
     - the ``r3_request`` registers read up to 14.1 ps above sign-off

The routed repair's fallback in ``flow/final_stage.tcl``, used only without the layout tool's
settings, moved from 5 to 15 ps to match. The routed repair takes its margin as an argument, which
the ECO passes.

Results
-------

A first rebuild of the top set the ECO's setup margin to 10 ps, from the band's 5.6 ps. Its SS
session left the ``r3_request`` registers at 11 to 13 ps of own slack, where the sign-off netlist
on its own parasitics read 3.2 to 4.4 ps, 8.5 ps apart. The slack item still passed (45 of 45,
setup +3.2 ps), but the margin was put back to 15 ps, which covers the 14.1 ps that these registers showed on the
closure pass. Only the top's ECO was run again for it.

Both levels were rebuilt with the margins above and the scan chains reordered along the clock tree
(``runs/2026-12-23-stage-cells.rst``), and judged by ``--only routing,slack``:

.. list-table:: Sign-off slack items
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - closure pass (``--only slack``)
     - rebuilt (``--only routing,slack``)
   * - hlb_chan setup / hold
     - +16.3 / +2.7 ps
     - +22.2 / +2.4 ps, routing 6 of 6
   * - hlb_top setup / hold
     - +15.1 / +14.7 ps
     - +14.8 / +14.3 ps, routing 6 of 6

The top's ECO session at SS took its own worst setup from +2.1 to +10.3 ps, where the price of
area ended the resizing, on ``u_ingress.out_request``. Sign-off's worst setup endpoint is
``r3_request[147]`` in both rebuilds, at +3.2 ps with the 10 ps margin and +14.8 ps with 15 ps. The
shift session put no delay ahead of the scan muxes (134 before) and 52 hold buffers elsewhere.

The measurement was repeated on the rebuilt layouts and their own sign-off runs (the top's on the
first rebuild, whose layout differs from the last only in the SS session's resizes):

.. list-table:: Own minus sign-off slack in ps on the rebuilt layouts, worst in the band
   :header-rows: 1
   :widths: 40 30 30

   * - Band
     - hlb_chan
     - hlb_top
   * - hold at FF, own slack under 25 ps
     - +2.9 (func), +4.0 (shift)
     - +6.3
   * - hold at FF, own slack under 15 ps
     - +1.4 (func), +3.5 (shift)
     - +2.2
   * - setup at SS, own slack under 30 ps
     - +4.1
     - +8.5 (``r3_request``)

The top's 6.3 ps sit on ingress registers at 21 to 25 ps of own slack, far from where the ECO's
5 ps margin acts. Where the own slack is under 15 ps the difference stays within 3.5 ps.

The partition's hold item stays near 2.5 ps because its worst endpoint is a ``top_req`` input path
in shift mode at FF (``top_req0_data[31]`` into ``u_lane_capture.lane_payload[31]``), which the
10 ps for shift mode in the routed repair covers with little to spare. Repairing hold in shift
mode in the partition's final stage would let that 10 ps go, and was not tried.

Not measured
------------

- The global-route estimate against sign-off.
- How the margins hold on another placement draw.
