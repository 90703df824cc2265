Release 1.1: latency ECO
========================

Release 1.0 took a completion's latency as ``now - issue time`` in 16 bits, so a command held past a
wrap of the partition's ``clk_div2`` count reported its latency modulo 65,536. Release 1.1 adds an
age flag to each timestamp entry (design plan, Latency ECO) as an ECO on release 1.0's routed
partition. Release 1.0's RTL, constraints and scripts are unchanged in the tree. The RTL, model and
bench changes are the four patches in ``eco/``, which ``make eco`` applies to a copy of the tree in
``build/eco/src``. The top's database is release 1.0's.

ECO stage
---------

``make eco`` synthesized the patched RTL with release 1.0's script, compared every register's next
state with release 1.0's netlist over 1,024 random values (``scripts/eco_cones.py``), and ran
``flow/hlb_chan/function_eco.tcl`` on ``build/hlb_chan/6_final.odb``. The comparison found exactly
the registers that the patch names: 260 new registers and 1,072 changed register inputs (the
1,024 entry latency fields and the 48 moving-average bits). Nothing else differed.

.. list-table:: Cells added and removed, per partition
   :header-rows: 1
   :widths: 50 15 35

   * - Function
     - Cells
     - Note
   * - age flops (``age_toggle`` with its scan mux, ``age_mark``)
     - 384
     - 128 entries
   * - age flag logic (wrap decode, set and toggle)
     - 391
     - copied from the new netlist
   * - ``aged_q`` flops and their 32-to-1 muxes with the flags' XORs
     - 504
     - 4 tables
   * - moving-average cones and the latency OR gates
     - 535
     - 4 channels
   * - repair buffers (44 slew, 13 setup, 10 hold)
     - 67
     - new nets only
   * - added in all
     - 1,881
     - sign-off's ``cells_added``
   * - removed: the old moving-average cones and the old latency bits' buffers
     - 366
     - mostly AO32x1, FAx1 and inverters

The plan derived about 1,570 cells before repair and a goal of 2,000; the aged mux came out at 125
cells a table against the 40 derived, and the flag logic at 3 gates an entry against 4.

Every start cell was locked and held from sizing. The legalizer moved the new cells by 3.0 um on
average and 19.0 um at most from the centre of their pins, since the tables are full, and 721 of
them went more than 12 rows. Repair then sized 309 new cells. 802 start nets whose pins changed lost
their wires, and the router took them and the new nets again: 1,352 violations in its first
iteration, none after the ninth. Sign-off counts 3,668 nets rerouted.

.. image:: hlb_chan_eco_cells.png

Start cells in grey, added cells in red, removed cells in blue (``make eco-picture``). The four red
clusters are the timestamp tables, the blue spots the old moving-average cones beside them.

Before and after
----------------

Partition figures from the sign-off runs: release 1.0's recorded run and the ECO configuration's
first full run (``signoff run signoff/hlb_chan_eco.toml``, 2026-12-24, 28 checks passed, failed only
on its missing row in ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack (worst, every mode and corner)
     - +8.4 ps
     - +8.9 ps
   * - hold slack
     - +3.8 ps
     - +5.1 ps
   * - cell area
     - 13,698 um2
     - 13,938 um2
   * - utilization of the rows after routing
     - 77.6%
     - 79.3%
   * - power at TT on the workload
     - 13.03 mW
     - 13.27 mW
   * - IR drop VDD / VSS
     - 0.324% / 0.247%
     - 0.324% / 0.247%
   * - wire length
     - 633,829 um
     - 663,050 um
   * - synthesized cells
     - 56,809
     - 57,398
   * - router violations, DRC, LVS
     - none, none judged, clean
     - none, none judged, clean
   * - coverage, lines and branches
     - 99.6%, 98.2%
     - 99.6%, 98.3%
   * - mutants (design's bench), all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 17 of 20

The frozen check found no start cell moved, resized or changed in its clock tree but the 366 removed
cells and the 260 new flops that its table lists, and the ports, pins, pin order and outline
unchanged. The equivalence check proved the ECO's netlist equal to the resynthesized patched
netlist, and its RTL check to the patched RTL.

The new chain members lengthen the ``clk_div2`` chains to 4,625, 4,601 and 4,604 flops (4,524, 4,524
and 4,522 before), and the first two now invert between input and output. The chain table in
``runs/scan_chains.csv`` is release 1.0's; the copy's run wrote release 1.1's.

Tests
-----

The patched copy's benches (``make eco-benches``) pass: the partition port bench's ``lanes`` and
``latency_wrap`` tests (22.6 s), the model's self-test, and the top bench's ``latency_wrap`` run
(2 min 16 s). On release 1.0's timestamp table they fail, for example::

  pc0 latency 65536: latency field 0 for a command issued at now 0160 and captured 65536 clk_div2 edges later, expected 255
  pc0 latency 131172: latency field 100 ... expected 255
  top: rq0 record fdcd262265634820 for entry 0, expected fdcd2622ff634820

The sign-off tool drew one mutant in the new logic (``age_mark`` stuck at 1), which the ``burst``
run caught. Two changes to the flag that the partition test was tried on (``age_toggle`` without the
``pending`` term, ``age_mark`` taking ``age_toggle``) show nothing at the ports, since ``pending``
is 0 at every issue edge: they are equivalent in two-state logic, and the term stands only for
four-state simulation after reset.

The locked top bench runs unchanged on the ECO's netlists (sign-off gatesim, 24 of 24). None of its
runs can hold a command past the count's wrap: the longest ends 15 us of simulated time after its
start, and a wrap takes 65,536 ``clk_div2`` cycles, 124.8 us.

Own steps on the ECO'd block
----------------------------

In the patched copy (``make eco-side`` and the hand-off step): the equivalence proofs of both levels
against the patched RTL (equivalent), the scan chains, scan shift in two and four states, the
divider runs and the four-state run after reset (all pass, eight bad cases fail as they should),
and the hand-off views of both levels at SS, TT and FF (pass, nine bad cases fail). The copy's
targets script passed every item but the top's listed utilization.

Recorded sign-off runs
----------------------

The first full run of the partition's ECO configuration failed only because ``runs/signoff.csv``
had no row for it. ``make eco-signoff-runs ECO_SIGNOFF_FLAGS=--record`` then ran both ECO
configurations one after the other (1 h 53 min), and the copy's flat timing, clock trees and
targets after them::

  SIGNOFF PASS hlb_chan-eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL hlb_top-eco (not signed off): 28 passed; failed: frozen; open: goals; not applicable: antenna, rebuilt, faults, record
  ERROR frozen       0 of 1 items passed, 18 s
          error run: frozen.start is the final layout itself
  levels hlb_chan pass build/eco/src/build/signoff/hlb_chan/report.json says PASS

The top's figures equal release 1.0's but for power: setup +12.9 ps, hold +15.5 ps, 45 of 45
slack items, IR drop 1.120% VDD and 1.430% VSS, mutants 30 of 30 and 19 of 20, 162.4 mW for the
block at TT (161.4). Its frozen check stops on any start that equals the final layout, which is the
whole of what release 1.1 keeps of the top; it did so again with the final DEF moved to the copy,
since the two files are equal. It stands in ``signoff/pending`` as a fault of the tool, and ``make
eco-top-unchanged`` compares the top's DEF, netlist and database with release 1.0's in its stead
(passes; fails on a DEF with one changed line).

Flat timing of the ECO'd block gives every clock pair in func, shift and capture, worst setup
+7.5 ps at SS and worst hold +6.4 ps at FF (+7.5 and +5.5 in release 1.0). The clock trees are
release 1.0's: clk_core insertion 567.9 ps, skew 70.7 ps block-wide and 26.8 ps in a partition,
crossings within -33.3 to +29.9 ps. The IR sum is 1.445% VDD and 1.677% VSS. The targets script
passes every item but the top's listed utilization. The tables are in ``runs/release-1.1``.

Not run
-------

- The release bars (``--release``) on either ECO configuration, and a whole run of the top's
  configuration after its frozen row was listed.
- The top bench's ``latency_wrap`` run is outside the sign-off tool's bench list (its twelve runs
  are full) and so outside its gate-level and mutant runs.
- The interface specification's bound for a tag error read after a core reset (16 ``clk_cfg``
  cycles) has no test.
