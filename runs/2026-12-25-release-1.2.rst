Release 1.2
===========

Release 1.2 lays both levels out again from release 1.1's RTL with two defects mended, under
constraints that time the ``clk_cfg`` chains' scan ports in shift and derate the register file by
the kit's own spread. Every layout stage ran from the synthesized netlists in the main checkout
(both levels at 8 threads), and then the sign-off tool ran on the partition and the top, one at a
time with ``--record``, with the equivalence proofs, gate-level runs and hand-off views beside
them and flat timing, the clock-tree report and the target scripts after them.

RTL mends and their tests
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mend
     - Release 1.1
     - Release 1.2
   * - Timestamp table judges a completion against its tag before the capture edge
     - ``cpl_issue_edge``: ``lane 0 record 72c7a2200a1f0001 ... expected f23d180f02150001``,
       ``top_done1`` and a bank count wrong
     - passes, with ``lanes`` and ``latency_wrap``
   * - Window table gives the port's own read in the cycle after a borrow
     - ``mask_read``: 5 and 4 stale of 400 reads at ``clk_cfg`` 10.0 and 10.1 ns
     - 0 stale at both periods, and with the rewriter on and the windows pinned

The twelve runs of the sign-off bench pass on the mended RTL, and so do the unit benches and
``make top-benches`` (``latency_wrap``, ``mask_read`` at both periods).

Layout
------

The first layout with the new register-file derate missed setup at SS by 29.7 ps on the read
enable of reorder buffer 2. Its read decision left the band for the register-file column, where
the skid's state joins it, went back to an inverter in the band beside the head pointer, and came
down again to the register file, a round trip of about 600 um that buffering could not shorten.
The top's ECO session at SS now copies such a gate beside its source for the path's sink
(``flow/detours.tcl``) and repairs setup on the routed wires afterwards. That took the path to
+17.7 ps. The layout that was signed off needed no copy.

The same run stopped in the top's tree stage, since the tree had put the core reset
synchronizer's two flops on different leaves. The second flop now joins the first's leaf before
they take their own buffer.

The top's equivalence proof then found the layout NOT-EQUIVALENT at ``u_chan0.cfg_in_valid``. A
placement repair buffer on the ring node's ``out_valid`` drove both the partition's ring input and
the top's ``clk_cfg`` chain's scan output, and the scan restitch in the tree stage moved that
buffer's input to the chain's new last flop, a mask snapshot bit. The restitch now moves the
chain's tail link only over repeaters that serve the scan output alone, and the tree stage redoes
when the scan script changes. The partition's tree stage gave the same database again, so its
routed layout and the sign-off run below stand. The top was laid out again from its tree stage.

Layout figures of the signed-off layouts, on the layout's own extraction:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - ``hlb_chan``
     - ``hlb_top``
   * - final stage, setup SS / hold FF
     - +14.2 / +14.1 ps
     - +8.0 / +17.5 ps
   * - top ECO, FF func / FF shift / SS
     -
     - hold +17.5, hold +16.5 (3 delay cells at scan muxes), setup +18.4 ps
   * - router violations
     - 0
     - 0

Sign-off
--------

Partition
~~~~~~~~~

::

  SIGNOFF PASS hlb_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  PASS  slack        42 of 42 items passed
  mutants all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
  mutants control  95 % (at least 70), 19 of 20 caught; 85% by the design's own bench alone

Setup +17.0 ps and hold +8.8 ps (shift at FF), IR drop 0.328% VDD and 0.329% VSS, 13.18 mW at TT,
73,282 placed cells, router and DRC clean, LVS clean, coverage 99.6% of lines and 98.3% of
branches. The survivors are 14, 15 (proved equivalent by the project's own proof), 23 and, in
control logic, 102, as in release 1.1. The run took 53 minutes and started before the scan
restitch was mended. That mend left the partition's tree-stage database the same, so its routed
layout is the one signed off.

Top
~~~

::

  SIGNOFF OPEN hlb_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  slack        45 of 45 items passed
  PASS  levels       1 of 1 items passed
  OPEN  goals        fail die_area_um2: 1.0485e+05 (at most 1e+05) [open: 104,845 um2 against 100,000 ...]
  mutants all      100 % (at least 85), 30 of 30 caught
  mutants control  95 % (at least 70), 19 of 20 caught

Setup +19.5 ps and hold +16.1 ps (shift at FF), IR drop 1.455% VDD and 1.402% VSS, 162.1 mW for the
block at TT, 68,887 placed cells, routing, DRC and LVS clean, and the clock, constraint and
exception audits passed. The only open item is release 1.0's outline goal, which is listed. The
survivor is control mutant 95, as in release 1.1. The run took 62 minutes. The top's IR drop is
0.34 points above release 1.1's, with the worst point on a repair buffer in the band, and stays
under the 1.5% limit.

Own steps
---------

::

  equivalence    hlb_chan EQUIVALENT; hlb_top EQUIVALENT (12 boxes compared at their pins)
  gate-level     SCAN CHAINS PASS; scan_two_state, scan_four_state, divider_two_state,
                 divider_four_state, xcheck_four_state PASS; eight bad cases fail
  handoff        PASS hlb_chan SS, TT, FF; PASS hlb_top SS, TT, FF; nine bad cases fail
  flat timing    pairs and crossings PASS; setup_func_slow worst 20.3 ps;
                 hold_shift_fast and hold_capture_fast worst 2.1 ps (pc11_cmd[4])
  clock trees    flat SS: insertion_clk_core 527.0 ps against 650, skew_clk_core 62.6 ps against 120,
                 clk_div2 523.8 / 48.2 ps, clk_div4 501.3 / 42.1 ps, crossings -30.4 to +29.7 ps
  targets        PASS but hlb_top utilization 0.392 (listed); SLVT 3.0 / 17.7 / 5.8%;
                 IR sum 1.783% VDD, 1.731% VSS
  unit benches   pass; top-benches: latency_wrap, mask_read at 10.0 and 10.1 ns PASS

In the shift and capture clock-pair rows the ``clk_cfg`` pairs now have hold at SS and FF (worst
54.6 and 20.8 ps), and the crossings check finds no crossing without a hold check that starts or
ends at a port. In release 1.1 ``scan_out[35]`` and the first flop of ``u_chan3``'s ``clk_cfg``
chain had none.

The steps ran as ``make signoff`` runs them, but not as one invocation: the first invocation was
stopped after the top's equivalence proof failed, the partition's sign-off run went on to its end,
and the top's sign-off, ``make signoff-side``, ``make flat-timing``, ``make clock-trees`` and
``make targets`` were then run one by one on the new top.

Not run
-------

The release run (``--release`` from a clean checkout) was not run: it compares every figure with
the record that these runs wrote. CI has not run on this commit at the time of writing.
