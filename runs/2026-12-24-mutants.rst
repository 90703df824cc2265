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
     - equivalent by argument, not proved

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
library cell, and the proof cuts instances out, which is the likely reason. The equivalence above
remains an argument, not a proof.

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
