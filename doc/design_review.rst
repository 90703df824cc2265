Scup-HLB design review
======================

The plan was reviewed twice from the requirements and the plan alone, once
before any design work and again after the floorplan and reset changes. The
latency ECO of release 1.1 was reviewed from the requirements, the interface
specification and its own plan before its patch was written. Each
finding came with a case worked through the plan that showed the fault, and the
plan was changed for it. Faults that a unit testbench found in the RTL are
listed after the reviews. The design plan and the interface specification state
the fixed design.

The last column names a run and its result, and says open where a target is
still missed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - At ``BG_QUEUE_DEPTH`` 3, four requests of one cycle to one bank group
       each asked for 4 free entries, so no channel was ever eligible and every
       ``rq*_req_ready`` stayed low. At depth 8 a queue with 1 to 3 free
       entries blocked them as well.
     - high
     - A request needs room for itself and for the requests ahead of it to the
       same bank group in a rotating priority. The first needs one entry.
     - Run: steering unit testbench at depth 3, four requests of one cycle
       to one bank group and one free entry, passes in both simulators.
       Steering Murphi model and burst run pass (runs of 2026-12-22).
   * - 2
     - Release read, output register and registered ready formed a 3-cycle
       loop that a 2-entry skid could not cover. Two records left in three
       cycles, the slots filled after about 770 cycles and the block took about
       2.67 requests a cycle against 4.0.
     - high
     - 3-entry release skid that counts the reads in flight.
     - Run: workload run passes, and ``FIGURE requests_per_cycle`` is 4.0 in
       the sign-off tool's workload run at both levels (release runs of
       2026-12-24). It was 3.998 in the first runs of 2026-12-22.
   * - 3
     - The in-flight decrement rode on the record lanes. With 16 completions
       for one requester in one half-rate cycle, the 10th reached the score
       after 9 core cycles and the 16th after 12, against 8. A lane captured
       twice would also be subtracted twice.
     - high
     - One completion strobe per channel from a ``clk_div2`` register after the
       capture, with no handshake. The in-flight part takes 5 of the 8 cycles.
     - Run: cpl_burst run with the assertion on the 8-cycle bound, passes
       (run of 2026-12-22).
   * - 4
     - With a two-bit count, ``clk_div2`` rose at counts 1 and 3 and
       ``clk_div4`` at 2. Timing analysis put both rising edges together, so a
       ``clk_div4`` to ``clk_div2`` path had 952 ps in silicon and 1904 ps in
       sign-off.
     - high
     - The ``clk_div4`` flop toggles only on core edges where ``clk_div2``
       rises.
     - Run: divider run, passes (run of 2026-12-22).
   * - 5
     - Reset synchronizer stages on the chains cleared their domain, so every 0
       shifted through cleared the chain. The phase counter, ``div_sync`` and
       divider state were on the chains, so after scan the dividers started out
       of phase with the top.
     - high
     - Synchronizers pass the pin through in test mode, and the reset pins are
       held high in shift. Phase counter, ``div_sync`` and divider state are off
       the chains and held clear by ``test_mode``.
     - Run: divider run leaving test mode after random scan inputs, passes
       (run of 2026-12-22). On the routed netlists, scan shift through all 36
       chains and the divider run leaving scan from random chain contents
       pass (``make gate-sim``, release runs of 2026-12-24).
   * - 6
     - Scan flops have no reset pin, so the resets were synchronous, but reset
       stopped the divided clocks. ``pc*_cmd_valid`` stayed high through a
       32-cycle reset and ``rq*_req_ready`` fell two or three edges late.
     - high
     - Flops that must reset are ``DFFASRHQNx1`` behind a scan mux with
       asynchronous assertion. Handshake outputs fall at once.
     - Run: reset_core, reset_cfg and reset_min runs pass (run of
       2026-12-22). The four-state run after reset on the routed netlists
       passes, with no control output unknown (``make gate-sim``, release
       runs of 2026-12-24).
   * - 7
     - Reset cleared the timestamp tables while the controllers still held up
       to 32 commands per channel. After release tag 5 was reused, and the old
       tag-5 completion then completed the new request.
     - medium
     - Each partition forwards ``ctl_rst_n``, and the controllers drop their
       outstanding commands while it is low.
     - Run: protocol Murphi model with the controllers' reset passes, and a
       controller that keeps its commands fails in it; reset runs pass (runs
       of 2026-12-22).
   * - 8
     - 16 completion lanes of 76 wires and a 424-wire request bus had to cross
       the top's centre on about 900 usable tracks of M2, M4 and M6, since the
       top has only vertical M7 over a partition.
     - high
     - Two completion lanes per partition at core rate, narrow request lanes,
       the reorder buffer at the centre, a 12 um channel, and the band sized
       from the counted cut, held under 60% of its usable tracks.
     - Run: at the 19.01 um band the top's first global route overflowed
       103,486 gcell-edge tracks, up to 162%, over ``u_chan1`` (WNS -397 ps),
       and the cut count gave 91% to 123%. The band grew to 30.24 um: 3,472
       tracks, 0.1% of the die, tightest 104%, WNS -65 ps (runs of
       2026-12-22), and the top routes clean at that band. At the 100,000
       um2 outline (16.85 um band, 12 um channel, a 21.6 um M6 corridor over
       the partitions) the best of five attempts placed at +24.4 ps and
       overflowed 24,237 tracks at global route (runs of 2026-12-23,
       floorplan attempts). Open: the top at 39.0% against 62% and 104,845
       um2 against 100,000 (design plan, Floorplan). The cut count is kept as
       figures only.
   * - 9
     - At 0.16 um2 an instance the top's cells filled about 73% of the band
       beside the SRAMs, against 62%.
     - medium
     - Outline, band and column derived by formula and derived again from the
       first synthesis counts.
     - Run: floorplan check over all of the top's rows, 58.4% at the 19 um
       band and 39.1% at the 30 um band (runs of 2026-12-22). Open: 62% is
       not met, because the band is sized by the wiring that crosses it and
       not by the top's cells (first review 8).
   * - 10
     - The divider flop and mux take 115 to 155 ps at SS, not 100. Matching the
       core sinks to the divided sinks within 40 ps put the core sinks at 650 to
       705 ps against 650.
     - medium
     - Top trunk 150 ps, partition core tree 430 ps, core sinks near 580 ps,
       divided sinks near 620 ps, crossing pairs within about 40 ps.
     - Run: clock-tree report on both levels and flat, at SS and FF, and
       flat timing pass (release runs of 2026-12-24). Core insertion 567.9
       ps and divided 548.2 ps at SS, every crossing register pair within
       -35.2 to +30.0 ps. The partition's ``clk_div4`` tree is delayed ahead
       of its mux to meet the crossing budget.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The prefix counts came from R2 registers. When a request held in R3, a
       request that entered R3 beside it was counted without it, and both could
       take the last free entry of one queue, which then overflowed.
     - high
     - The prefix counts are formed in R3 from the requests actually there,
       held or new.
     - Run: steering unit testbench at depth 3, held request and new request
       sharing one returned credit at every priority offset, passes in both
       simulators. Steering Murphi model at depth 3 passes, and the old
       prefix rule fails in it (run of 2026-12-22).
   * - 2
     - The 33.6 um tall SRAMs were turned by 90 degrees to fit a 25 um band.
       ASAP7 is a FinFET process and takes macros upright only.
     - high
     - A macro column between ``u_chan1`` and ``u_chan2`` holds the SRAMs
       upright in two columns of four, west mirrored (MY) and east R0, facing
       a logic strip. Band and column are sized by formula.
     - Run: floorplan check, macro orientation and keep-outs pass (run of
       2026-12-22). Open: the band is sized by its wiring, at least 30 um,
       and the top's utilization is 39.1% over all its rows against 62%
       (first review 8 and 9).
   * - 3
     - A write and a later read of one address could go to two channels and be
       served in either order, and the plan did not say what a requester sees.
     - medium
     - The specification states that requests are not ordered across
       channels, that the block keeps no data or copies, and that direct
       requests of one requester to one channel and bank group keep their
       order.
     - Run: command-side unit testbench at depths 3 and 8, lane writes issued
       in order against a reference queue model, passes. Burst run and
       protocol Murphi model pass (runs of 2026-12-22).
   * - 4
     - The strobes bounded the in-flight part of the score, but the latency
       average and tag count of the partition's score took more ``clk_div2``
       stages, so that part reached the steering select after more than 8 core
       cycles.
     - high
     - At most two ``clk_div2`` stages from the completion capture register to
       the score register, so R3 reads the change 7 core cycles after capture.
     - Run: cpl_burst run with the assertion on the 8-cycle bound, passes
       (run of 2026-12-22).
   * - 5
     - The divided domains and ``ctl_rst_n`` were released on the first divided
       edge after the dividers started, so the controllers saw almost no clock
       edge while in reset.
     - high
     - The divided reset and ``ctl_rst_n`` stay low for ``DIV_RESET_CYCLES``
       core cycles after the dividers start and rise on the same edge, and
       ``rq*_req_ready`` stays low until then.
     - Run: reset_min and divider runs pass (run of 2026-12-22).
   * - 6
     - In scan capture the divided domains run on ``clk_core`` through the
       bypass muxes, so the skew between core and bypassed sinks differs from
       the functional one. Neither ``func`` nor ``shift`` checks hold on these
       paths.
     - medium
     - A capture mode (``test_mode`` 1, ``scan_en`` 0, 100 MHz) is added
       to the constraints, with hold checked at SS and FF at both levels and
       flat.
     - Run: flat timing in capture mode at SS and FF on both routed
       netlists with their extracted parasitics passes, every clock pair
       timed (clock-pair table, release runs of 2026-12-24).

Latency ECO review
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Neither age flop had a reset. In four-state simulation ``age_toggle``
       and ``age_mark`` start unknown, the issue writes ``age_mark`` with an
       unknown toggle, and ``aged`` stays unknown, so the first completion's
       latency, then ``lat_avg``, the score and the requesters' ready become
       unknown.
     - high
     - ``age_toggle`` is cleared by the core reset and toggles only while its
       entry is pending, so every issue writes ``age_mark`` with a known 0.
     - Run: the gate-level four-state run after reset on the ECO's netlists
       passes (release 1.1 runs of 2026-12-24).
   * - 2
     - The interface specification still gave the field as the latency
       modulo 65,536 for a command held past 65,535 cycles, so a bench written
       from it expects 0 at 65,536 cycles where the ECO gives 255.
     - medium
     - The completion record, the score's ``lat``, the plan's completion side
       and its known weaknesses give min(255, L) from release 1.1 on.
     - Run: the partition port bench's ``latency_wrap`` test passes, and
       fails on release 1.0's timestamp table (release 1.1 record).
   * - 3
     - The plan named no test, and its long case (200,000 cycles) saturates
       in release 1.0 as well. A flag that flips on every second wrap passes
       it but gives 100 at 131,172 cycles, and no case reached the edge that
       sets the flag.
     - medium
     - Directed cases at 65,535 and 65,536 cycles from an issue at 0x0000, at
       32,768 and 32,769 from issues on the wrap edges, a tag reused on a wrap
       edge, and 131,172 cycles.
     - Run: the partition port bench's ``latency_wrap`` test, on every local
       channel, passes; release 1.0 fails it at 65,536 and 131,172 cycles.
   * - 4
     - The tables are full: the issue fields of one table alone are 187 um2 of
       scan flops, so the plan's room beside each entry rests on nothing.
     - low
     - New cells are legalized around locked start cells wherever sites are
       free, and the ECO reports how far they moved. Slack and router
       violations of the routed ECO judge the result.
     - Run: the ECO stage moved new cells 3.0 um on average and 19.0 um at
       most; no router violation, setup +8.9 ps at sign-off (release 1.1
       record).
   * - 5
     - The new flops lengthen the partition's ``clk_div2`` chains, and a new
       flop after a chain's last flop would change what drives a scan output.
     - low
     - A new flop goes in only after a flop whose output feeds a next chain
       member, so no scan output changes its driver. The chain lengths are
       given to chip test as a change.
     - Run: scan shift through every chain on the ECO's netlists passes; the
       chains are 4,625, 4,601 and 4,604 flops, two of them now inverting.

Found by the unit testbenches
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The first place of the rotating priority moved on every cycle.
       Credits are counted only every other cycle, so a returned credit always
       met the same two requesters in first place, and requesters 1 and 3
       starved.
     - medium
     - The requester in first place keeps it while its request is held in R3,
       and otherwise priority moves on by one each cycle. Any other request to
       its bank group needs two free entries, so the held first requester
       cannot starve.
     - Run: steering unit testbench at depth 3, random traffic with an
       assertion on progress, passes in both simulators.
