Surviving mutants of both levels
================================

The sign-off tool's mutation check was run on the unchanged RTL (frozen at 35b196d) with the bench
of commit bc92759. It drew 30 mutants over all modules and 20 in control logic at each level:

::

  hlb_chan  PASS  mutants  27 of 30 caught (2 proved equivalent), control 16 of 20, 212 s
  hlb_top   PASS  mutants  28 of 30 caught, control 16 of 20, 736 s

Both pass their bars (26 and 14), but 13 mutants survived. We looked at what each one changes at
the ports of its level and wrote a test for those that the specification makes visible.

Partition
---------

The top's bench sees a partition only through the reorder buffer, which releases records in
request order and so hides the order of the lanes and most of the queue's timing. A second bench,
``tests/chan/tb_chan.sv``, now drives the partition's own ports. It is counted by the sign-off
tool as an extra bench of ``hlb_chan``. Its checks are these:

- the lanes take the channels' offers in round robin, lane 0 first, with no open slot skipped
  (judged while both lanes are ready)
- with both lanes ready, every record leaves within 12 core cycles of its capture (six or seven
  on the unmutated RTL), since two lanes at core rate carry the four channels' highest rate
- a lone request into an empty queue is issued on the first ``clk_div2`` edge at least three core
  edges after its queue write
- ``top_done`` is high exactly two ``clk_div2`` edges after the capture of a completion
- commands carry the lane fields and leave each queue in write order, credits never exceed the
  queue depth and all return, records and tags match, and the idle score follows its formula

Each check was seen to fail once with its ``+bad=`` expectation. The run takes 0.2 s.

The interface specification gives only a lower bound for the issue edge (three core edges after
the write). The lone-request check holds the design to exactly that edge, which is what the plan's
reasoning for the bound describes. The specification should state it.

Top
---

The top's bench has a twelfth run, ``corners``, with three parts: the four requesters stream into
one queue, which must serve them in turn (no requester is issued more than twice while another
waits); pairs of requests to every bank of every channel at spacings of 4 to 14 core cycles, so
that an issue meets the completion before it, followed by a last request to every bank; and a core
reset with idle scores set by the status, after which the masks of windows 4 to 11 are read back
over the ring with the rewriter disabled and compared with the swap that the scores give. The run
passes on the unmutated RTL in 3.9 s, and its two new checks fail with ``+bad=contention`` and
``+bad=rewrite``.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 20 34 26 12

   * - Mutant
     - Place
     - Change
     - Test
     - Verdict
   * - chan 93
     - ``hlb_lane_out.sv:82``
     - the lane pointer advances past a fourth channel that did not offer
     - ``tb_chan``, record check (a record is sent twice)
     - caught
   * - chan 100
     - ``hlb_lane_out.sv:82``
     - the fourth candidate is never taken, so the lanes carry three records a cycle
     - ``tb_chan``, lane rate (13 core cycles and more)
     - caught
   * - chan 98
     - ``hlb_bgq.sv:139``, channel 1 bank group 1
     - the read side's copy moves on ``clk_div2`` edges, so a write on the middle edge is seen a
       cycle late
     - ``tb_chan``, lone-request issue edge
     - caught
   * - chan 102
     - ``hlb_cfg_chan.sv:136``
     - the ``clk_div2`` copies of the ring values load in every cycle instead of on the toggle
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
     - equivalent (below)
   * - top 107
     - ``hlb_steer_loop.sv:64``
     - the first place is never held
     - ``corners``, one-queue contention
     - caught
   * - top 91
     - ``hlb_occupancy.sv:42``, ``u_chan3`` pc12
     - an issue and a completion that meet on a bank lower its count
     - ``corners``, bank meets
     - caught
   * - top 22
     - ``hlb_window_rewriter.sv:96``
     - the outsider search starts at the wrong channel, so a lower outsider can be passed over
     - ``corners``, rewriter swaps
     - caught
   * - top 109
     - ``hlb_lane_out.sv:82``, ``u_chan3``
     - the lane pointer returns to channel 1 after every cycle without a take
     - none at the top; the same logic is tested by ``tb_chan`` at the partition
     - survives
   * - top 23
     - ``hlb_phase.sv:52``
     - credits and strobes are counted one core cycle later
     - none
     - survives
   * - top 95
     - ``hlb_cfg_top.sv:261``
     - the mask snapshot follows the table in every cycle instead of at the fetch
     - none
     - allowed by the specification

Mutants that no test can catch
------------------------------

Chan 102, chan 14 and top 95 move the instant at which a held word crosses between ``clk_cfg`` and a
core or divided domain. In each case the copy still follows the ring value within the 16
``clk_cfg`` cycles that the interface specification allows, and the window-mask read still
returns a value that the mask held between B1 and B2. What they break is the held-word crossing
itself, which a simulation cannot show and which the crossings check judges on the netlist.

Chan 22 leaves the old tag error count in the ring register during a core reset, until the first
round of the handshake after the divided domains start. The unmutated RTL does the same whenever
the handshake stood at the other phase when the reset came, and the specification says both that
the ring registers keep their values through a core reset and that the count is cleared by it. The
value read in that window is not defined.

Chan 15 is equivalent. With ``test_mode`` 1 the mux gives pin OR second stage instead of the pin,
and the second stage is cleared asynchronously while the pin is low, so both equal the pin. With
``test_mode`` 0 both give the second stage. The only difference is in simulation from a random
start with the pin already low, which the plan lists as a known weakness. This is an argument, not
a proof run.

Top 23 still counts every pulse once, so credits and the completion-to-score bound hold. The rule
it breaks, that a credit returned in a cycle is used from the next cycle on, could be judged from the
ports only with the exact cycle of the credit pulse, which the specification ties to the top's phase
count and not to a port. A probe calibrated on the issue edge would do it and was not written.

Top 109 changes only the order in which ``u_chan3``'s channels reach the reorder buffer, which the
top's ports show only as timing. A check of the frees' order over a partition's channels, inferred
from tags issued again, was tried in the ``tags`` run and failed on the unmutated RTL, because a
channel whose commands have all been issued frees tags that no issue shows. It was removed rather
than kept in that state. The partition bench catches the same pointer logic at its own level.

Top after the change
--------------------

The top's ``signoff run signoff/hlb_top.toml --only bench,mutants`` at commit 444eaa6 passed the
bench (16 of 16 items, 68 s) and caught 107, 91 and 22 (mutants 654 s). Before it, the bench
built against the mutated top of the earlier run showed the same three failures:

::

  107   pc06 bank group 2: rq3 was issued 3 times while rq0 waited
  91    requests still waiting after 12000 core cycles: rq0 25 rq1 0 rq2 0 rq3 0
  22    cfg_out_data 70, expected 71 (byte 2 of a frame after 01 bf 48)

Open
----

Coverage (``--only coverage``) was not rerun on either level. The partition's figures below were
taken before the ``corners`` run was added, so that run has not been through the partition's
mutant check either.

Figures
-------

============  ===========================  ===========================================================
Level         before (bc92759)             after
============  ===========================  ===========================================================
hlb_chan      27 of 30, control 16 of 20   27 of 30, control 19 of 20
hlb_top       28 of 30, control 16 of 20   29 of 30, control 18 of 20
============  ===========================  ===========================================================

The partition's figures after the change are from ``signoff run signoff/hlb_chan.toml --only
bench,mutants`` at commit 5610815 (bench 15 of 15 items passed, 63 s; mutants 190 s). That bench had
eleven top-level runs and the partition bench. The tool notes that the design's own bench alone
catches 90% of all and 80% of control mutants, which is what binds at a release, because an extra
bench does not count there.
