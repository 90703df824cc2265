Surviving mutants after the corners run
=======================================

The previous round left seven mutants alive: two at the top and five in the partition. We
re-ran the sign-off tool's mutation check at both levels to confirm the numbers, added two
parts to the ``corners`` run of the top's bench for the two top survivors, and looked again at the
five in the partition against the interface specification. The RTL is unchanged.

Confirming the draw
-------------------

At commit 3bd5a38 the top's run (``build/so-m2-top``) showed the same survivors as before:

::

  PASS  mutants      3 of 3 items passed, 1305 s
        note: survivor 23 (all): rtl/hlb_phase.sv:52: u_phase.phase[0] inverted in '!phase[0]'
        note: survivor 95 (control): rtl/hlb_cfg_top.sv:261: 'fetch_step == 2'd2' stuck at 1
        note: survivor 109 (control): rtl/hlb_lane_out.sv:82: ... in the logic of u_chan3.u_lane_out.take_any

The partition's run (``build/so-m2-chan``) started after the bench commits, so it is the
partition's figure with the new top-bench parts (commit c420b9a). Its survivors are 14, 15, 22 and
102, the same numbers as in the previous record.

New checks
----------

Both go into the ``corners`` run. In a standalone build of the bench the run takes 3.5 s and all
twelve runs together about 12 s.

- **Credit return.** One channel in each partition (pc01, pc06, pc11, pc12) is kept from taking
  commands until rq0 has filled the queue and stalled with its ready low. The channel then accepts
  the held command on ``clk_div2`` edge A, which frees a queue entry. The credit pulse starts at
  A, the top registers it at A + 1 and counts it in that cycle, R3 can use it in the following cycle
  and pops the skid queue at A + 3, and rq0's registered ready is sampled high at A + 4. A credit
  counted a core cycle late gives A + 5. The value 4 was measured on the unchanged RTL and is the
  same in all four partitions.
- **Completion lane order.** A lone completion on local channel 1 of partition 3 leaves the lane
  pointer on channel 2, and it stays there through the idle cycles that follow. Then each of the
  partition's four channels completes one command of its own requester on the same ``clk_div2``
  edge. Round robin from channel 2, lane 0 first, puts channels 2 and 0 on lane 0 and channels 3
  and 1 on lane 1, so rq2 must release before rq0 and rq3 before rq1. The requesters have nothing
  else outstanding, so the release order shows the lane order.

Each check was seen to fail once with its ``+bad=`` expectation:

::

  +bad=credit_return  pc01: rq0 ready sampled high 4 core edges after the handshake that freed an entry, expected 5
  +bad=lane_order     lane 1 of partition 3: rq3 released at core edge 6318, not before rq1 at 6319

Before the full run we built the new bench against the mutated netlist of the confirming run and
ran ``corners`` with each mutant switched on:

::

  23    pc01: rq0 ready sampled high 5 core edges after the handshake that freed an entry, expected 4
  109   lane 1 of partition 3: rq3 released at core edge 6321, not before rq1 at 6320

The interface specification gives the credit rule (Where requests meet, "Credit return and pick
on one queue") and the counting phase (Partition boundary), but not the edge of the partition's
credit pulse relative to the handshake that frees the entry. The check assumes that the pulse
starts on that edge, which is the earliest a registered pulse can start. The specification should
state it.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 10 22 32 22 14

   * - Mutant
     - Place
     - Change
     - Test
     - Verdict
   * - top 23
     - ``hlb_phase.sv:52``
     - credits and strobes counted one core cycle later
     - ``corners``, credit return
     - caught
   * - top 109
     - ``hlb_lane_out.sv:82``, ``u_chan3``
     - the lane pointer returns to channel 1 after every cycle without a take
     - ``corners``, lane order
     - caught
   * - top 95
     - ``hlb_cfg_top.sv:261``
     - the mask snapshot follows the table in every cycle instead of at the fetch
     - none
     - allowed by the specification
   * - chan 102
     - ``hlb_cfg_chan.sv:136``
     - the load condition of the ``clk_div2`` copies is inverted, so they load in every cycle but the
       first and those with a toggle change
     - none
     - allowed by the specification
   * - chan 14
     - ``hlb_sync.sv:12``, configuration toggle
     - first stage not reset, so a repeated load after a divided reset comes a cycle early
     - none
     - allowed by the specification
   * - chan 22
     - ``hlb_cfg_chan.sv:169``
     - the tag error word sent to the ring is not cleared by the core reset
     - none
     - allowed by the specification
   * - chan 15
     - ``hlb_reset_sync.sv:27``
     - the core reset bypass selects pin OR second stage in test mode
     - none
     - equivalent, proved by the project's own proof (the sign-off tool's proof cut the cells out)

Figures
-------

=========  ========================================  ==========================================
Level      before                                    after
=========  ========================================  ==========================================
hlb_top    29 of 30, control 18 of 20 (so-m2-top)    30 of 30, control 19 of 20 (so-m2-top-after)
hlb_chan   27 of 30, control 19 of 20 (23 December)  27 of 30, control 19 of 20 (so-m2-chan)
=========  ========================================  ==========================================

The top's figure after the change is from ``signoff run signoff/hlb_top.toml --only
bench,mutants`` at commit c420b9a (``build/so-m2-top-after``): bench 16 of 16 items passed in 78 s,
mutants 679 s, with 23 and 109 caught by ``corners`` and 95 the only survivor. The partition's is
from the same command at the same commit (``build/so-m2-chan``): bench 16 of 16 items, 112 s,
mutants 338 s, with 2 mutants proved equivalent and replaced.

At the partition the design's own bench alone catches 90% of all and 80% of control mutants,
which is what binds at a release.

What still survives
-------------------

Chan 102, chan 14 and top 95 change only the moment at which a held word crosses from
``clk_cfg``. The interface specification (Configuration ring) gives the copies an upper bound of
16 ``clk_cfg`` cycles and no lower bound, and a mask read returns a value that the window held in
one core cycle between B1 and B2. Each mutant stays inside both. What they break is the held-word
crossing itself, which the crossings check judges on the netlist and a simulation cannot show.

Chan 22 leaves the old count in the word sent to the ring until the first handshake round after
the divided domains start. The ring registers keep their values through a core reset, and a read
may lag the count by one round of the handshake (Configuration ring, partition registers). The
unchanged RTL also shows the old count in that window whenever the handshake stood at the other
phase when the reset came, so no read there has a defined value.

Chan 15 is equivalent in silicon. With ``test_mode`` at 1 the mux gives pin OR second stage
instead of the pin, and the second stage is cleared asynchronously while the pin is low, so both
equal the pin. With ``test_mode`` at 0 both give the second stage. A difference appears only in
simulation from a random start with the pin already low, which the design plan lists as a known
weakness. The sign-off tool did not prove it: its proof (``proofs/proof15.log`` of
``so-m2-chan``) reports the networks as not equivalent in frame 0. The mutation sits on a pin of a
library cell, and the proof cuts instances out, which is the likely reason. Our own proof, below,
settles it.

Chan 15 by proof
----------------

The synchronizer (``hlb_reset_sync``) clears ``stage1`` and ``stage2`` while ``rst_pin_n`` is low
and drives ``rst_n`` through ``u_select_inv`` (INVx1_ASAP7_75t_R) and ``u_mux``
(AO22x1_ASAP7_75t_R). We proved the mutant equal to it with SymbiYosys (Yosys 0.69, smtbmc with
Yices, mode prove, k-induction to a depth of 12 steps). SymbiYosys stands in for the equivalence
checker, which takes only a gate-level netlist as the candidate and refused the mutated RTL copy.
The proof lives in the unit benches (``tests/formal/reset_bypass``, run by ``make unit-benches``).

The proof script reads the unchanged RTL, copies the module and ties pin A of ``u_select_inv`` in
the copy to 0, after checking that the pin is connected to ``test_mode``. The two kit cells are
modelled from their Liberty functions (``!A`` and ``(A1 * A2) + (B1 * B2)``, RVT TT libraries),
and the proof fails if either cell is left as a box. The flops' clear is level-sensitive, as in
silicon (Yosys ``clk2fflogic``), and ``clk``, ``rst_pin_n`` and ``test_mode`` are free in every
solver step, so the pin can move between clock edges. We ran two formulations:

- **Independent.** The copies share only their inputs and power up in arbitrary, unrelated states.
  ``rst_n`` must agree in every step from the first in which the pin is low, or the first after
  two rising clock edges with the pin high (an edge in the step that releases the pin does not
  count). Before that the copies' flops can differ for reasons that have nothing to do with the
  mutation. The flop values and their equality are asserted as well, so that the induction step
  holds.
- **Shared.** The mutant's flops are removed and its mux reads the original's flops, so both
  start from one arbitrary state, and ``rst_n`` must agree from the first step.

Each formulation has a bad case with pin A tied to 1 instead, which holds the core in reset in
functional mode. Both bad cases must end in a counterexample on the ``rst_n`` assertion, and the
script fails if they pass, if a proof is undecided, errors or times out (300 s), or if the model
is built with a warning.

=====================  ==============  ===========  ===================================  =====
Run                    Pin A tied to   Start        Result                               Time
=====================  ==============  ===========  ===================================  =====
equivalent             0               independent  proved, basecase and induction pass  < 1 s
equivalent_shared      0               shared       proved, basecase and induction pass  < 1 s
stuck_high             1               independent  counterexample in step 4             < 1 s
stuck_high_shared      1               shared       counterexample in step 0             < 1 s
=====================  ==============  ===========  ===================================  =====

The lines from the logs of ``bash tests/formal/reset_bypass/run.sh`` at commit 88b81ec, which
took under 2 s in all:

::

  equivalent: summary: engine_0 (smtbmc yices) returned pass for basecase
  equivalent: summary: engine_0 (smtbmc yices) returned pass for induction
  equivalent: summary: successful proof by k-induction.
  equivalent: DONE (PASS, rc=0)
  equivalent_shared: summary: successful proof by k-induction.
  equivalent_shared: DONE (PASS, rc=0)
  stuck_high: summary: engine_0 (smtbmc yices) returned FAIL for basecase
  stuck_high: summary:   failed assertion ... at miter.sv:66.7-66.46 step 4
  stuck_high: DONE (FAIL, rc=2)
  stuck_high_shared: summary:   failed assertion ... at miter.sv:66.7-66.46
  stuck_high_shared: DONE (FAIL, rc=2)
  BAD CASE PASS reset_bypass stuck_high: counterexample on rst_n as expected
  BAD CASE PASS reset_bypass stuck_high_shared: counterexample on rst_n as expected

The counterexample of ``stuck_high`` is the expected one: a reset, a release and two clock
edges with ``test_mode`` at 0, after which the original releases ``rst_n`` and the mutant holds
it low. With the helper assertions left out, the independent proof ends undecided (induction
fails, ``DONE (UNKNOWN, rc=4)``) and the script fails, which we tried once. Tying the AO22's A1
to 1 in place of the inverter's pin also gave a counterexample.

What the proof does not cover:

- The cell models are logic functions. Glitches of the AO22 while ``test_mode`` changes, and all
  timing, are outside it.
- ``clk2fflogic`` takes a pin released on a clock edge as still clearing the flop. Recovery and
  removal are left to timing, and both copies are modelled alike.
- It is the RTL with cell models, not the partition's netlist that the sign-off tool mutated
  (``u_core_reset_sync.u_select_inv``). The cell and pin are the same.
- A simulator still sees the difference from a random start with the pin already low, because it
  clears the flops only on the pin's falling edge. The proof says nothing about simulation, and
  the design plan's known weakness stands.

Coverage
--------

``signoff run --only coverage`` at commit c420b9a passed at both levels, with the same figures
as the integration runs of 23 December:

=========  =========  ========  ===================
Level      lines      branches  run
=========  =========  ========  ===================
hlb_top    99.61%     98.94%    ``so-m2-top-cov``
hlb_chan   99.59%     98.24%    ``so-m2-chan-cov``
=========  =========  ========  ===================

Not checked
-----------

The new parts have not been through the gate-level simulation. They passed in RTL from four
random starts (``+verilator+rand+reset+2``, seeds 1, 2, 3 and 7), and the sign-off tool's
``gatesim`` check will run them at the next release run.
