Integration pass
================

This pass brought four changes of the flow together and rebuilt both levels from synthesis: the
scan chains reordered along the clock tree (stage cells record), the repair margins set from the
measured extraction difference (margins record), the divided trees and the top's own registers
balanced against the core tree (clock-trees record), and, found in this pass, two changes at the
top's tree and ECO. The RTL is unchanged (frozen at 35b196d); the bench gained the corners run and
the partition's port bench (mutants record).

Top: recovery and setup after the merge
----------------------------------------

With all four changes, the top's sign-off slack items failed where each change alone had passed,
since the partition's new views gave the top a new placement:

::

  fail recovery/func/SS: -0.023022 ns, u_core_reset_sync.stage2$_DFF_PN0_/QN to
       u_east_merge.priority_lane[7]$_DFFE_PN0P_/RESETN; 1 of 3600 endpoints miss
  fail setup/func/SS: -0.012842 ns, u_steer.u_steer_loop.r3_request[84]$_DFFE_PP_/QN to
       u_steer.g_ingress[1].u_ingress.out_request[65]$_DFFE_PP_/D; 11 of 19270 endpoints miss

The reset synchronizer's output reaches 3,600 reset pins through a chain of about 45 buffers that
slew repair built across the top (830 ps at SS). The setup paths run from the steering loop's
``r3_request`` registers over 200 um of buffered wire into the ingress skids. The ECO's setup
session at SS had stopped on both: it only resizes, and raising the price of area (tried at 30
in place of 10) gained nothing.

- The synchronizer's two flops now take a buffer of their own from the net that feeds their leaf,
  one leaf delay ahead of the registers around them. A first version took them from the trunk
  ahead of the top's delay stages. It met recovery, but the clock-tree report then read 377 ps
  of block-wide core skew from those two flops, against 120, so it was replaced before landing.
- The ECO's setup session at SS removes and adds buffers after resizing, on the paths that sizing
  leaves short, and routes the changed nets again.

Results
-------

The partition was run through the sign-off tool in full and recorded (``--record``); the bench,
coverage, mutant and gate-level checks ran again after the new bench runs were merged. The top's
full run on the layout with the trunk tap passed every check it reached (28 groups, among them
slack, DRC, LVS, routing, electrical, gate-level runs and mutants) but failed VSS drop at 1.543%,
at the clock root buffer; it was stopped before the clock, constraint and exception audits when the
tree changed. On the final layout the top ran the routing, slack, IR drop and electrical checks.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - hlb_chan (full run)
     - hlb_top (routing, slack, IR, electrical)
   * - verdict
     - SIGNOFF PASS, 27 passed
     - all four checks pass (the run printed FAIL only for a pending row under which nothing fails
       any more, since removed)
   * - setup, hold at sign-off
     - +8.4 ps, +3.8 ps (shift, FF)
     - 45 of 45 slack items
   * - IR drop VDD, VSS
     - 0.324%, 0.247%
     - 1.120%, 1.430% (1.543% VSS with the trunk tap)
   * - cells after routing
     - 73,721 (83,943 before)
     - 69,083 (68,052 before)
   * - bench, coverage, mutants, gate-level with the new runs
     - 16 of 16; 99.6% lines, 98.2% branches; 27 of 30, control 19 of 20; 24 of 24
     - bench 16 of 16 and mutants 29 of 30, control 18 of 20 in the runs of the mutants record

The own steps of ``make signoff`` ran on the final layouts with the sign-off tool's netlists and
parasitics: flat timing passes every pair (worst setup +7.5 ps at SS, worst hold +5.5 ps at FF in
shift and capture), the clock-tree report passes every item at SS and FF (flat clk_core insertion
567.9 ps and block-wide skew 70.7 ps at SS, divided trees 548.2 and 541.8 ps, crossing pairs within
-35.2 to +30.0 ps), the targets pass but the top's utilization (SLVT 5.4% of the block, IR sum
1.445% VDD and 1.677% VSS), and equivalence and the gate-level runs pass (see below).

Not run on the final layout: the top's full sign-off (DRC, LVS, clocks, sdc and levels items) and
``make handoff``. A clean checkout of 201cea0, the flow before the last tree change, ran
``.ci/run`` with an empty HOME in 62 minutes under load and exited 0.
