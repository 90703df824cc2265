Release 1.0
===========

Release 1.0 is commit 1af78f9. Its layouts are those of the integration pass: the flow has not
changed since 139c158 in anything that reaches a layout, and a build from an empty folder gave the
same netlists, DEFs and GDS of both levels, byte for byte, as the build of that pass.

Two sign-off runs of the top came first, because the release bars compare every figure with the
record and a release run cannot write it:

- The top's full sign-off with ``--record`` on a clean checkout of 9fd0ce4 (the same layouts). It
  took the partition's full run of the same GDS from the integration pass for its levels item. The
  verdict was SIGNOFF OPEN with 27 checks passed and only the outline goal open, and it renewed the
  top's figures in ``runs/signoff.csv`` (setup 41.96 to 12.88 ps, cell area 9,224 to 9,297 um2,
  power 160.99 to 161.44 mW, wire 907,136 to 911,242 um). Those figures are the commit 1af78f9.
- Then, from a clean checkout of 1af78f9 beside the main checkout and an empty build folder, ``make
  -j2 gds images`` (8 minutes) and ``make signoff SIGNOFF_FLAGS=--release`` ran once in full.

Partition
---------

::

  SIGNOFF PASS hlb_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  mutants      3 of 3 items passed, 916 s
  mutants all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
  mutants control  80 % (at least 70), 16 of 20 caught
  PASS  record       17 of 17 items passed, 0 s

At a release the partition's own bench counts alone, without the partition port bench, so chan 93,
98 and 100, which only that bench catches, survive here as well as 14, 15, 22 and 102. The other
figures equal those of the integration pass: setup +8.4 ps, hold +3.8 ps, IR drop 0.324% VDD and
0.247% VSS, 73,721 cells, 13.03 mW, router and DRC clean, coverage 99.6% of lines and 98.2% of
branches.

Top
---

::

  SIGNOFF FAIL hlb_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
  goals die_area_um2 fail 1.0485e+05 (at most 1e+05)
  levels hlb_chan pass build/signoff/hlb_chan/report.json says PASS
  mutants all pass 100 % (at least 85), 30 of 30 caught
  mutants control pass 95 % (at least 70), 19 of 20 caught
  PASS  record       18 of 18 items passed, 0 s

The release bars let no open item stand, so the outline goal that ``signoff/pending`` lists fails
the run. Everything else passes, with the figures of the recorded run: setup +12.9 ps, hold
+15.5 ps (45 of 45 slack items), IR drop 1.120% VDD and 1.430% VSS, 69,083 cells, 161.4 mW for the
block at TT, no router violation, no DRC marker judged, LVS clean, coverage 99.6% of lines and
98.9% of branches, and the clock, constraint and exception audits (55 minutes).

Own steps
---------

The proofs, gate-level runs and hand-off views ran beside the sign-off runs, and flat timing, the
clock trees and the targets after them. All passed:

::

  equivalence    both levels proved equal to their RTL, the top with 12 boxes compared at their pins
  gate-level     SCAN CHAINS PASS; scan_two_state, scan_four_state, divider_two_state,
                 divider_four_state, xcheck_four_state PASS; eight bad cases fail as they should
  handoff        PASS hlb_chan SS, TT, FF; PASS hlb_top SS, TT, FF; nine bad cases fail
  flat timing    setup_func_slow worst 7.5 ps; hold_shift_fast and hold_capture_fast worst 5.5 ps
  clock trees    flat SS: insertion_clk_core 567.9 ps against 650, skew_clk_core 70.7 ps against 120,
                 crossing_clk_core_clk_div2 326760 register pairs, worst -35.2 ps against 120
  targets        OPEN utilization: 0.390 (target 0.62 +/- 0.03), listed; all other items PASS
                 block_slvt_share 5.4%; block_ir_drop_vdd 1.445%; block_ir_drop_vss 1.677%

The committed generated files that the run wrote (``runs/clock_pairs.csv``, ``runs/scan_chains.csv``
and ``runs/divider_phases.png``) came out identical to those of the integration pass. ``make
signoff`` exited 2, on the top's release verdict alone.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Step
     - Started
     - Ended
     - Minutes
     - Result
   * - build from empty (``make -j2 gds images``)
     - 06:17
     - 06:26
     - 8
     - pass
   * - ``hlb_chan`` release run
     - 06:26
     - 07:10
     - 44
     - SIGNOFF PASS
   * - ``hlb_top`` release run
     - 07:10
     - 08:06
     - 56
     - SIGNOFF FAIL (goals)
   * - flat timing, clock trees, targets
     - 08:06
     - 08:09
     - 3
     - pass
   * - proofs, gate-level runs, hand-off (beside)
     - 06:26
     - 06:34
     - 8
     - pass

Not run in this release: a CI run of the release commit itself (CI runs on landing), and a second
full run of the partition without the release bars on this commit. The partition's own bench,
which alone counts at a release, misses chan 93, 98 and 100, which the partition port bench catches
in every other run.

