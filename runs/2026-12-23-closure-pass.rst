Closure pass
============

This pass took the second pass's layouts (commit 060412a) through fixes for the open sign-off
items of both levels: the test-control trees, the top's entry into the partitions' pins, the VSS
grid in the SRAM column, the top's register-file clocks, the partitions' divided scan outputs and
the top's ECO. The RTL is unchanged (frozen at 35b196d). Each figure below names the run that
made it. Runs on a branch layout were made before the branches were merged, and the merged layout
(commit 9c5fd2a and later) was judged again where the table says so.

Test-control trees
------------------

The tree stage repaired ``test_mode`` and ``scan_en`` with the case analysis lifted, but on a
placement estimate made while the case analysis still held, which gives constant nets no wire.
An INVx1 in the partition drove 114 um of wire to ten clock-gate SE pins and read 67 ps there,
against 516 ps in sign-off. The estimate is now redone after the case analysis is lifted, and the
final stage repairs both trees again on the routed repair's parasitics, with every other net held.
The top's ``scan_in[3]`` buffer was removed by the placement repair's unbuffering and, once kept
there, by the later setup repairs: the port buffers are now held from the placement repair on.

Partition pins at the top
-------------------------

The partition's abstract was written with bloated obstructions, which merged over its pins. The
top's router could then enter a pin only by a via from M6, which broke M6 spacing to the
partition's VDD strap at the north edge, and its M5 wires ran into the obstruction above the pins
at the south edge (36 markers in the sign-off routing check). The abstract is now written without
bloat and with 0.5 um of edge detail, every obstruction shape that touches a signal pin on its
layer moves into that pin (1,168 shapes), and routing blockages on M2, M3, M4 and M6 cover the
partitions. With 2 um of edge detail the abstract held about 200,000 shapes and one strip of the
sign-off routing check took 16 minutes instead of one.

VSS drop in the SRAM column
---------------------------

The register files' straps stop at their outlines, so the logic strip between them was fed by one
M7 pair at its west side, 8.2 um from the worst cell along the M1 rails. A second M7 pair in the
strip's free track, with the top's pin exclusions over its via stacks, took the worst VSS drop from
2.08% to 1.36% (limit 1.5%). The worst point is now in the first band row above u_chan1.

Register-file clocks
--------------------

Every register-file clock pin loads 25 fF, about as much as 40 flops, and the tree stage hung them
straight on the nearest leaf after the tree was built. Seven leaves were overloaded, which was the
135.5 ps clock slew at TT and the register files' 684 ps insertion. Each register-file clock pin
now has a BUFx8 of its own beside it, fed from the net that drives the nearest leaf buffer.

Divided scan outputs
--------------------

The partitions' divided chains were constrained against the mean arrival of ``clk_div2`` and
``clk_div4``, which have no register at the top, so the output delays sat at the ideal edge (222 to
233 ps from the sign-off tool's mean). They now count from the partition's forwarded clock at its
output pin, as the controller ports do. Flat timing then has ``clk_div4`` to ``ctlN_clk_div4``
pairs in place of ``clk_div4`` to ``clk_div4``, and the clock-pair table follows.

Register-file view in layout
----------------------------

The constraints' clock-arrival helper leaves macros out of the register sinks, but the kit's
register-file view carries no macro flag, so in layout the helper took the register files' clock
pins for sinks. With those pins moved near the mean, one became the reference of the top's
``clk_core`` ports and credited about 57 ps of clock reconvergence to the requester outputs, which
layout then never repaired. The layout now reads a copy of the view with ``is_macro_cell`` set,
made by the build from the kit's file.

Top ECO
-------

- The shift session's hold delays at the reset flops went in at D, behind the scan mux, and so
  delayed the functional path too. They now go on the mux's scan input first (134 on this layout).
- Those delays were left to the routed repair to connect, and the layout tool's extraction then
  refused the top (309 nets touching another net's metal, RCX-0577). They are now placed and routed
  incrementally before the repair, with any net whose pins changed, moved or were resized unrouted,
  and the extraction is clean.
- Sign-off then read one endpoint 3.4 ps short at SS (``rq2_cpl_ready`` into ``u_rob2.cpl_valid``,
  behind two hold delays at D). A last ECO session at SS resizes the cells of paths within 15 ps of
  the period and routes the 13 changed nets again. Its own reading went from +5.0 to +19.2 ps.

Results
-------

==========================================  =====================  ===================================
Item                                        second pass            closure pass (run)
==========================================  =====================  ===================================
hlb_chan slew at SS                         11 pins over, 516 ps   none over (partition's full run)
hlb_chan setup / hold                       +12.8 / +2.1 ps        +16.3 / +2.7 ps (full run)
hlb_chan IR VDD / VSS                       0.31 / 0.27%           0.27 / 0.29% (full run)
hlb_top routing markers                     36                     0 (top routing item, 9c5fd2a)
hlb_top setup / hold                        +8.0 / +14.9 ps        +15.1 / +14.7 ps (top slack item)
hlb_top scan_en slew, scan_in[3] buffer     362 ps, missing        none over, present (electrical)
hlb_top clock-pin slew at TT                135.5 ps               28.8 ps (clocks item, merged
                                                                   layout before the SS session)
hlb_top divided scan-output window          222-233 ps late        passes (sdc item, same run)
hlb_top VSS drop                            2.08%                  1.36% (ir item, branch 7ac4b3d)
hlb_top clk_core insertion at SS            683.9 ps               510.7 ps (own clock-tree report)
flat clk_core skew SS / FF                  154 / 94 ps            89.7 / 61.6 ps (same report)
flat setup at SS                            -6.4 ps                -21.3 ps (own flat timing)
==========================================  =====================  ===================================

The partition's full run (``signoff run signoff/hlb_chan.toml --record``) passed every item but
one in its first try, which failed only on the pending row of the slew that it no longer found. The
row was removed and the run repeated on the same layout:

::

    PASS  slack        42 of 42 items passed   setup +16.3 ps (func SS), hold +2.7 ps (shift FF)
    PASS  electrical   13 of 13 items passed
    PASS  drc, lvs, routing, gatesim (22 of 22), power (12.97 mW at TT), ir (0.27% / 0.29%)
    PASS  mutants      27 of 30 caught, control 16 of 20
    PASS  clocks, sdc, constrained, exceptions, crossings, structure, equiv, rtl, bench, coverage
    SIGNOFF PASS hlb_chan: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
          goals, faults, record

The top was judged by ``--only`` runs of the items that the pass changed. On the merged layout
before the SS session, electrical, clocks, sdc, constrained and exceptions passed and routing and
the clocks and sdc items failed only on the pending rows of the misses they no longer found; slack
read the one endpoint at -3.4 ps. On the final layout (9c5fd2a) routing and slack pass:

::

    PASS  slack        45 of 45 items passed   setup +15.1 ps, hold +14.7 ps
    FAIL  routing      6 of 7 items passed: nothing fails under the pending row hlb_top:routing
                       (the row was removed)

Not run on this layout
----------------------

- The top's full sign-off. Its DRC, LVS, power, IR, gate-level and mutant figures are those of the
  second pass or of the branch layouts named above, and its levels item needs the partition's
  recorded run of the same GDS, so it stays listed.
- The partition's clk_core to clk_div4 crossing skew (-120.9 ps against 120) in the own clock-tree
  report. Giving the core reset synchronizer's two flops a leaf of their own brought it to
  -106.7 ps on a trial layout that sign-off did not judge, and it was left out.

Flat setup
----------

Flat timing at SS on the own extraction reads -21.3 ps from the input ``rq2_cpl_ready`` into
``u_rob2.cpl_valid``, where the top alone passes the same path with the sign-off tool. The flat
session takes the reference of the top's ``clk_core`` ports at a partition register 551 ps down the
tree, where the top alone takes one of its own registers, so the same input delay starts later in
flat timing. Which reference the chip's budget means is not settled yet; the row stays open.
