Release 1.1
===========

Release 1.1 is commit f58de1f. From a clean checkout of it beside the main checkout, with an empty
build folder and an empty home folder, ``make signoff SIGNOFF_FLAGS=--release`` ran once in full
on 2026-12-25. It built release 1.0 from its RTL and scripts, applied the four patches in ``eco/``
to a copy of the tree, ran the ECO stage on release 1.0's routed partition, built the views and GDS
in the copy, and then ran the sign-off tool under its release bars on both ECO configurations,
with every own step beside and after them. The recorded runs of both configurations had come first
(commit 6ce5887, run record "Release 1.1: latency ECO"), since a release run compares every figure
with the record and cannot write it.

The ECO repeats exactly. The copy's partition database, DEF, netlist, GDS, abstract and timing
views, and the top's DEF and GDS, equal byte for byte those of the ECO build in the main checkout
from which the recorded runs were made.

Partition
---------

::

  SIGNOFF PASS hlb_chan-eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
  mutants all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
  mutants control  85 % (at least 70), 17 of 20 caught
  PASS  frozen       7 of 7 items passed, 446 s
  PASS  record       (every figure within its tolerance of the recorded run)

Every figure equals the recorded run's: setup +8.9 ps, hold +5.1 ps (42 of 42 slack items), IR
drop 0.324% VDD and 0.247% VSS, 13.27 mW at TT, 75,236 cells, router and DRC clean, coverage 99.6%
of lines and 98.3% of branches. The survivors are 14, 15 (proved equivalent by the project's own
proof), 23 (release 1.0's chan 22) and, among the control mutants, 98, 100 and 102. The clean
checkout sat where the tool found no lock, so its lock check was not applicable; ``signoff lock``
in the main checkout passed on the same files (25 locked files unchanged, no pending row off the
locked list).

Top
---

::

  SIGNOFF FAIL hlb_top-eco (not signed off): 28 passed; failed: frozen, goals; not applicable: lock, antenna, rebuilt, faults
  ERROR frozen       frozen.start is the final layout itself
  FAIL  goals        die_area_um2: 1.0485e+05 (at most 1e+05)
  mutants all      100 % (at least 85), 30 of 30 caught
  mutants control  95 % (at least 70), 19 of 20 caught
  PASS  levels     build/eco/src/build/signoff/hlb_chan/report.json says PASS

The two failures are both listed in ``signoff/pending``, which the release bars do not let stand.
The outline goal is release 1.0's. The frozen check stops on a start equal to the final layout,
which is what release 1.1 keeps of the top, so it is listed as a fault of the tool, and ``make
eco-top-unchanged`` stands in for it. That comparison passed in this run: the copy's
``final.def``, ``final.v`` and ``7_eco.odb`` equal release 1.0's. The check was tried again with
the tool as installed on 2026-12-25 (signoff 1.6d) and stopped the same way. Every other figure
equals the recorded run's: setup +12.9 ps, hold +15.5 ps (45 of 45), IR drop 1.120% VDD and
1.430% VSS, 69,083 cells, 162.4 mW for the block at TT, routing, DRC and LVS clean, and the clock,
constraint and exception audits passed.

Release 1.0's top gave SIGNOFF FAIL on its outline goal alone under the same bars. Release 1.1's
differs from it only by the frozen row, which the tool cannot judge on this layout.

After the release run, a whole run of the top's ECO configuration without the release bars, in the
same checkout with the lock in reach (57 minutes), gave the verdict that the pending list allows::

  SIGNOFF OPEN hlb_top-eco (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults
  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s

Release 1.0's top gave SIGNOFF OPEN with only the outline goal open in the same kind of run.

Own steps
---------

::

  equivalence    both levels EQUIVALENT to the patched RTL
  gate-level     SCAN CHAINS PASS; scan_two_state, scan_four_state, divider_two_state,
                 divider_four_state, xcheck_four_state PASS; eight bad cases fail
  handoff        PASS hlb_chan SS, TT, FF; PASS hlb_top SS, TT, FF; nine bad cases fail
  flat timing    setup_func_slow worst 7.5 ps; hold_capture_fast and hold_shift_fast worst 6.4 ps
  clock trees    flat SS: insertion_clk_core 567.9 ps against 650, skew_clk_core 70.7 ps against 120,
                 crossing_clk_core_clk_div2 327,272 register pairs, worst -31.7 ps against 120
  targets        OPEN utilization: 0.390 (target 0.62 +/- 0.03), listed; all other items PASS
                 block_slvt_share 5.4%; block_ir_drop_vdd 1.445%; block_ir_drop_vss 1.677%
  top unchanged  PASS final.def, final.v and 7_eco.odb equal release 1.0's

``make signoff`` exited 2, on the top's release verdict alone.

The run wrote the copy's scan chain table with the ECO'd lengths (``clk_div2`` chains of 4,625,
4,601 and 4,604 flops, the first two inverted). The table committed under ``runs/release-1.1``
with the recorded runs still held release 1.0's lengths, because the main checkout's copy had been
refreshed from the tree after its gate-level run, and is replaced by this run's. The refresh now
leaves the copy's generated tables alone. The clock-pair table came out identical.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 12 24

   * - Step
     - Started
     - Ended
     - Minutes
     - Result
   * - release 1.0 build, ECO stage, views and GDS of the copy
     - 00:50
     - 01:02
     - 12
     - pass
   * - ``hlb_chan-eco`` release run
     - 01:02
     - 01:55
     - 53
     - SIGNOFF PASS
   * - ``hlb_top-eco`` release run
     - 01:55
     - 02:52
     - 57
     - SIGNOFF FAIL (frozen, goals; both listed)
   * - flat timing, clock trees, targets, top comparison, tables
     - 02:52
     - 02:56
     - 4
     - pass
   * - proofs, gate-level runs, hand-off (beside)
     - 01:02
     - 01:12
     - 10
     - pass
   * - ``hlb_top-eco`` whole run without the release bars
     - 03:04
     - 04:01
     - 57
     - SIGNOFF OPEN (frozen, goals; both listed)

Not run in this release run: CI on the release commit (CI runs on landing). The top bench's
``latency_wrap`` run stays outside the sign-off tool's bench list and so outside its gate-level and
mutant runs. The tag error reset bench (design plan, Verification) came after the release commit
and is not part of its sign-off configuration.
