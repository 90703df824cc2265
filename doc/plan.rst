Scup-HLB design plan
====================

Scup-HLB balances the load of one HBM3E half stack (16 pseudo-channels) in
ASAP7 at 1.05 GHz. Four requesters from the on-chip network present up to four
requests in every 952 ps core cycle. The top level hashes each address to one of
64 adaptive windows, sends the request to the least-loaded eligible
pseudo-channel and returns every requester's completions in its own request
order through a reorder buffer of eight 128x64 two-port SRAMs. Four identical
hardened channel partitions queue the requests per bank group and drive the 16
controller ports.

This plan is the specification of the block. The ports, registers and the
behaviour seen at them are given in the interface specification. The targets
are those of the Scup-HLB requirements (Targets), and the review of this plan is
kept in the design review table.

Levels
------

We build and sign off two levels.

.. list-table::
   :header-rows: 1
   :widths: 12 46 26 12

   * - Level
     - Contains
     - Size at ``BG_QUEUE_DEPTH`` 5
     - Cell ceiling
   * - ``hlb_chan``
     - one channel partition with four pseudo-channels, placed four times
       (``u_chan0`` to ``u_chan3``)
     - 55,714 cells in synthesis, 66,359 instances placed at 98.496 x
       179.280 um
     - 134,000
   * - ``hlb_top``
     - requester side, steering, window table, reorder buffer with its 8
       SRAMs, configuration ring node, phase counter, the four ``hlb_chan``
       macros
     - 41,915 own cells in synthesis
     - 60,000

The sizing parameter is ``BG_QUEUE_DEPTH``, the number of entries of each
bank-group queue (accepted 3 to 10). Every other size is fixed. After the first
synthesis the parameter is set to the depth whose partition, as placed, lies
nearest the planned 67,000 instances. Synthesis runs on the SS libraries before
scan insertion. A placed count includes the scan flop swap, the well taps and
the repair after global placement.

.. list-table:: First synthesis and placement
   :header-rows: 1
   :widths: 16 28 28 28

   * - Depth
     - ``hlb_chan`` cells, synthesis
     - ``hlb_chan`` instances, placed (run of 2026-12-22)
     - ``hlb_top`` own cells, synthesis
   * - 8
     - 71,097
     - not placed
     - 43,497
   * - 6
     - 59,956
     - 71,578
     - not recorded
   * - 5
     - 55,714
     - 66,333
     - 41,915

Depth 5 lies nearest 67,000, so ``BG_QUEUE_DEPTH`` is 5. The top's own logic
came to about 42,000 cells and not to the 30,000 instances of the first
estimate. The depth was chosen on a partition of 95.040 x 185.760 um. Reshaped
to 98.496 x 179.280 um for the top's band (see Floorplan), the partition placed
at 66,359 instances (run of 2026-12-22). The floorplan below is derived from the synthesis counts at depth 5,
which are these by kind.

.. list-table:: Synthesis counts by kind at depth 5
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Kind
     - ``hlb_chan`` cells
     - ``hlb_chan`` um2
     - ``hlb_top`` cells
     - ``hlb_top`` um2
   * - flops
     - 19,460
     - 5,674.6
     - 6,227
     - 1,815.9
   * - reset flops
     - 1,523
     - 577.3
     - 3,600
     - 1,364.7
   * - clock gates
     - 336
     - 88.2
     - 0
     - 0
   * - SRAMs
     - 0
     - 0
     - 8
     - 2,201.5
   * - partitions
     - 0
     - 0
     - 4
     - not counted
   * - buffers
     - 101
     - 30.8
     - 42
     - 6.4
   * - logic
     - 34,294
     - 4,024.3
     - 32,034
     - 3,186.2
   * - total
     - 55,714
     - 10,395.2
     - 41,915
     - 8,574.7

.. list-table:: Fixed sizes
   :header-rows: 1
   :widths: 30 12 58

   * - Name
     - Value
     - Meaning
   * - ``REQUESTERS``
     - 4
     - requester ports, r = 0 to 3
   * - ``PARTITIONS``
     - 4
     - ``u_chan0`` to ``u_chan3``, q = 0 to 3
   * - ``CHANNELS``
     - 16
     - pseudo-channel p = 4q + local channel c
   * - ``BANK_GROUPS``, ``BANKS``
     - 4, 16
     - per channel, bank id = {bank group, bank}
   * - ``WINDOWS``, ``WINDOW_MEMBERS_MAX``
     - 64, 8
     - adaptive windows and their largest member count
   * - ``ROB_SLOTS``
     - 256
     - reorder-buffer slots per requester
   * - ``TS_ENTRIES``
     - 32
     - timestamp-table entries (command tags) per channel
   * - ``SCORE_WIDTH``
     - 8
     - score bits
   * - ``DIV_SYNC_FIRST``
     - 8
     - earliest first ``div_sync`` after the top leaves reset, in core cycles
   * - ``DIV_RESET_CYCLES``
     - 32
     - core cycles that the divided domains stay in reset after the dividers
       start
   * - ``TOP_SCAN_CHAINS``, ``CHAN_SCAN_CHAINS``
     - 4, 8
     - scan chains of the top and of each partition, 36 at the top pins

Request path
------------

The top handles a request in five stages of one core cycle each.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - R0
     - Header captured into a 4-entry skid queue per requester.
       ``rq*_req_ready`` comes from a register.
   * - R1
     - Address decode, window hash, reorder-buffer slot allocated in order
       (stall while the requester's 256 slots are in use). R1 decodes the head
       of the skid and holds no request of its own, so while a request holds in
       R3 its requester's next request waits in R2 and the skid fills by the
       ready rule.
   * - R2
     - Window table read (64 masks of 16 bits). A direct request takes the
       one-hot mask of its channel instead.
   * - R3
     - Steering, first cycle. Eligible channels and the least-loaded choice,
       from registers only.
   * - R4
     - Steering, second cycle. Picks registered onto the four request lanes,
       credits, in-flight counts and scores updated.

``rq*_req_ready`` is set for the next cycle when the start-up count has ended
(``start_done``) and at most two skid entries are in use after this cycle's pop,
not counting this cycle's push. A registered ready must leave room for the push
of this cycle and of the next, and this rule lets all four entries fill.

The reorder buffer registers the allocation strobe (``rob_alloc``) and moves its
pointer a cycle later. Its room flag is a register, set while at most 254 slots
are in use, so it looks one allocation ahead and needs nothing from the current
cycle's request path. All 256 slots can still fill.

Steering loop
~~~~~~~~~~~~~

The steering loop is the hardest unit and was designed first. R3 reads the
registered score vector (16 x 8 bits), each requester's mask, the credit
counters and the previous cycle's picks. A channel is eligible for a request if
it is in the request's mask and its queue for the request's bank group has room
for this request and for every request ahead of it in R3 that targets the same
bank group, in a rotating priority. The count of requests ahead is formed in R3
from the requests actually held there, so a requester that stalls cannot leave a
stale count behind. The room is the top's credit for the queue less the previous
cycle's picks, which are still in R4. Credits are therefore exact, no queue
overflows, the first request in priority needs one free entry, and the loop
makes progress at every queue depth from 3 to 10.

The requester in first place keeps it while its request is held in R3.
Otherwise the first place moves on by one requester every cycle. A first place
that moved in every cycle starved requesters 1 and 3 in the steering unit
testbench. Credits are counted only every other cycle, so a freed entry always
met the same two requesters in first place. A held first requester cannot
starve, because any other request to the same bank group needs at least two
free entries of a queue and so leaves it the last one.

Credits and the count of requests ahead are thermometer codes. R4 keeps the
previous cycle's picks per queue as a one-hot count, and the free count is the
credit code shifted by that count, so ``free = credit - picks`` needs no adder
and ``free > prefix`` needs no comparator.

The choice is the eligible channel with the lowest top score, ties going to the
lower channel number. One 16 x 16 comparator matrix on the scores is shared by
the four requesters, and each requester's winner is an AND across its masked
row. A request with no eligible channel holds in R3, and its requester's R0 to
R2 stall behind it. Requests of one cycle may pick the same channel, and each
partition queue takes up to four writes a cycle. The credit check in series
with the select is about 26 gate levels, so the loop is the one place where we
plan SLVT cells. SLVT must stay at most 32% of the cells at each level.

The score registers have no reset, which keeps the slow reset flop off the
comparator matrix. They load in every cycle, also during reset, and no request
reaches R3 before they hold a value. The completion strobe arrives late in the
cycle, so both scores, with and without the strobe's decrement, are formed ahead
and the strobe only selects one.

Completion path
---------------

Every partition sends a one-bit completion strobe per channel from a
``clk_div2`` register right after the controller completion is captured. The
strobe has no handshake and runs beside the credits and scores. The top
subtracts the strobes from its in-flight counts at R4. A completion's effect on
a score must reach the steering select within 8 core cycles of its capture at
the half-rate port. The in-flight part takes 5 of them (capture 0, strobe
register 2, top capture 3, update 4, R3 read 5). The partition's own score part
is built from the capture in at most two ``clk_div2`` stages, which gives
partition score 4, top capture 5, top score 6 and R3 read 7.

The record travels separately on two completion lanes per partition at core
rate, because four channels make at most one completion each per half-rate
cycle. The lanes of ``u_chan0`` and ``u_chan1`` are merged on the west side of
the reorder buffer and those of ``u_chan2`` and ``u_chan3`` on the east side,
and each merge passes at most one record per requester and cycle. Each requester
owns two SRAMs, even slots in one and odd slots in the other, so it can take a
west and an east record in one cycle if their slot parities differ. On equal
parity the west and east halves take turns. The SRAM write port is driven from a
register after the centre merge. A lane that is not taken keeps its ready low,
and the partition holds the record in its timestamp-table entry meanwhile, so a
controller completion is never lost.

The partition's lane output chooses every take of a ``clk_div2`` cycle in its
first core cycle, round robin over four slots (two lanes in each of two core
cycles), and registers the taken flags on the middle core edge. A record taken
for the second core cycle cannot count on the top's ready in that cycle, so each
lane has a second register. A tag is freed when its record enters a lane
register.

Release reads the head slot when its valid bit is set into a 3-entry output
skid that counts the reads in flight. With ``rq*_cpl_ready`` held high one
record per cycle leaves each requester. ``rq*_cpl_valid`` and ``rq*_cpl_rec``
come from registers, and ``rq*_cpl_ready`` only loads the output register and a
popped flag. The skid pointers take the pop one cycle later, so the next record
is chosen from registers alone.

Window rewriter
---------------

Every 64 core cycles the rewriter visits the next window, and its window pointer
moves on whether the rewriter is enabled or not. It reads the window's mask in
cycle 0 of the visit, samples channel c's top score in cycle 1 + c and decides
in cycle 17. Unless the window is pinned, it swaps the member with the highest
top score for the non-member with the lowest, if the non-member is lower by more
than the hysteresis. A window keeps its member count, at most 8.

A ring write of a mask reaches the table one core cycle after the crossing's
write pulse (``cfg_mask_write``), because the write is registered first to keep
the member count check off the table's enables. Any ring write to the visited
window that lands between the visit's mask read and its decision drops that
visit's swap, so the ring value stands. The reset contents and the rules for
ties are in the interface specification (Windows).

A ring read of a window mask returns a snapshot that a handshake between
``clk_cfg`` and ``clk_core`` fetches from the table, so the interface
specification gives the ring master a spacing between the frame's address byte
and its data byte (Configuration ring). A copy of the table kept in ``clk_cfg``
would remove the rule. The fetch shares the table's configuration read port
with the rewriter, which borrows it for one cycle of each visit. The port's
register holds during the borrow, and in the next cycle the port's output is
the table's own read instead of that register, so a fetch never returns the
mask of the window read before.

Channel partition
-----------------

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Unit
     - Per partition
     - Clock
   * - lane capture and request decode
     - 1
     - ``clk_core``
   * - bank-group queue, ``BG_QUEUE_DEPTH`` entries, up to 4 writes a cycle,
       clock gate per entry
     - 16
     - write ``clk_core``, read ``clk_div2``
   * - command scheduler over the four bank-group heads, bank-aware
     - 4
     - ``clk_div2``
   * - timestamp table, 32 tags, completion hold
     - 4
     - ``clk_div2``
   * - latency estimator
     - 4
     - ``clk_div2``
   * - bank occupancy counters, 16 banks
     - 4
     - ``clk_div2``
   * - status capture and score builder
     - 4
     - ``clk_div4``, ``clk_div2``
   * - completion lane arbiter, two lanes
     - 1
     - ``clk_core``
   * - divider, bypass muxes, clock and reset forwarding
     - 1
     - ``clk_core``
   * - ring node and configuration registers
     - 1
     - ``clk_cfg``

The queue is written on ``clk_core`` and read on ``clk_div2``, and records move
from the timestamp table to the ``clk_core`` lane stage. The clocks are
synchronous, so these crossings have one core period each and use no
synchronizer. The completion lanes' ready leaves a register in the top, which needs clock to
output and the wire, about 150 ps, so it takes 400 ps and leaves the partition's
ready logic 552 ps. At 476 ps the partition missed setup there by 29 ps in the
first sign-off run. Credits, completion strobes and scores leave on ``clk_div2``
registers and are captured by the top on ``clk_core``.

Command side
~~~~~~~~~~~~

- A queue entry holds the 83 lane bits above the bank group (lane bits
  [86:4]).
- Write and read positions are one-hot, each with a lap bit, so the fill state
  needs no count.
- The head valid and head bank of each queue are ``clk_div2`` registers, so the
  scheduler works from ``clk_div2`` registers alone. An entry written on core
  edge W can therefore be issued on a divided edge X only if X is at least
  W + 3 core edges.
- The round robin over bank groups starts at bank group 0 after reset and moves
  only when a command is issued.
- The bank occupancy counters take an issue one cycle late, to keep them off the
  late issue path, and add the pending issue into ``bank_full``. A bank
  therefore reads full for one extra cycle when an issue and a completion to it
  meet at a count of 7.

Completion side
~~~~~~~~~~~~~~~

- The issue time is a 16-bit ``clk_div2`` count, one counter per partition. The
  latency counts ``clk_div2`` edges from the edge that loads ``pc_cmd`` to the
  edge that captures ``pc_cpl`` and saturates at 255 in the record. An age flag
  in each entry keeps the saturation for a command outstanding past a wrap of
  the count (see Latency ECO).
- A completion for a tag with no command awaiting completion is dropped and
  counted, and it raises no ``top_done``. The completion is judged against its
  tag as it was before its capture edge, because an issue of the same tag on
  that edge would otherwise make a stray completion complete the new command.
  Its latency, bank and age flag are read from the entry before that edge too.
- The outstanding-tag count of the score takes issues and frees one
  ``clk_div2`` cycle late.
- Held records of a channel are offered one at a time, in round-robin order
  over the tags. The lane arbiter takes each channel's offer at most once per
  ``clk_div2`` cycle and fills the two lanes in round-robin order over the
  channels, lane 0 first.
- The partition writes its local channel into record bits [21:20] and leaves
  [23:22] at 0 for the top, which fills in the partition number at its merge.
- The score's latency term is the integer part of the moving average shifted
  right by ``lat_shift``.

Configuration
~~~~~~~~~~~~~

``lat_shift`` and ``avg_shift`` have 3 bits and the scheduler control 1 bit.
Unused bits and unused addresses read as 0. The ring values reach ``clk_div2``
by a toggle handshake, and once after every divided reset. The tag error count
is 8 bits, saturates in ``clk_div2`` and is cleared by ``rst_core_n``. It
reaches the ring register in ``clk_cfg`` by a toggle and acknowledge pair that
sends the count again after every acknowledge.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 16 30

   * - Clock
     - Source
     - Period
     - In scan
     - Domain
   * - ``clk_core``
     - pin, north edge centre
     - 952 ps
     - 10 ns
     - requester side, top, queue write side
   * - ``clk_div2``
     - divider in each partition
     - 1904 ps
     - bypassed to ``clk_core``
     - controller command and completion ports, scheduler, timestamp table
   * - ``clk_div4``
     - divider in each partition
     - 3808 ps
     - bypassed to ``clk_core``
     - status sideband
   * - ``clk_cfg``
     - pin, west edge
     - 10 ns
     - 10 ns
     - configuration ring, asynchronous to all others

The setup uncertainty is 3% of each period (28.6, 57.1 and 114.2 ps) and 300 ps
for ``clk_cfg``. Hold uncertainty is 8 ps everywhere. The modes are ``func``
(``test_mode`` 0, ``scan_en`` 0) and ``shift`` (both 1, by case analysis). In
``shift`` every domain but ``clk_cfg`` runs on ``clk_core``. Scan capture
(``test_mode`` 1, ``scan_en`` 0) is a third state that we time as well, see
Test below.

Each partition has one divider on ``clk_core``. The ``clk_div2`` flop toggles on
every core edge while it runs, and the ``clk_div4`` flop toggles only on core
edges where the ``clk_div2`` flop rises, so both divided clocks rise on the same
core edge. The outputs pass through the bypass muxes (``test_mode`` selects
``clk_core``) and are forwarded to the controllers as ``ctl_clk_div2`` and
``ctl_clk_div4``.

The generated clocks stand on the bypass mux cells' outputs
(``u_divider.u_div2_mux.u_mux/Y`` and ``u_divider.u_div4_mux.u_mux/Y``), never
on a register, because a generated clock on a register output stops the clock
tree builder. At the top a partition is a hardened macro, so ``clk_div2`` and
``clk_div4`` stand on the partition pins ``u_chan*/ctl_clk_div2`` and
``u_chan*/ctl_clk_div4``, the nearest pins to the muxes that the top can name.
All eight dividers start on one core edge, so each divided clock is one clock
over the four partitions. The forwarded clocks are generated clocks on the
``ctl`` output ports, and the controller ports are timed to them.

The eight dividers stay in phase because none of them runs freely. The top owns
a two-bit phase counter that counts from its reset release and drives
``top_div_sync`` from one register in every cycle where the count is 3, from
``DIV_SYNC_FIRST`` cycles after the release on. The first ``div_sync`` comes 11
core cycles after the release. Each partition registers it once at its input,
with the same depth in every partition, and a stopped divider starts on the
following core edge. Both divided clocks therefore rise on the core edge that
starts every cycle where the top's count is 1, and ``clk_div2`` also at count 3,
in all partitions. The top uses the same count to sample the divided-domain
signals once each. ``rst_core_n`` clears the phase counter, ``top_div_sync``
and the divider state, and ``test_mode`` holds them clear, so after a reset and
after leaving scan all dividers start on the next ``div_sync``.

The crossings between ``clk_core`` and the divided clocks are timed as single
periods and need no exception. The exceptions are these:

- ``clk_cfg`` is asynchronous to the other clocks. Configuration values cross
  by toggle handshakes through ``hlb_sync`` while the source register holds
  still. The paths between ``clk_cfg`` and ``clk_core`` at the top, and between
  ``clk_cfg`` and ``clk_div2`` in a partition, are bounded at one core period
  (952 ps) so that the held word arrives within a period of its toggle, and
  their hold is not checked. In ``shift`` the same handshakes run between
  ``clk_cfg`` and ``clk_core`` at both levels and are bounded at one 10 ns
  period. These exceptions run from the registers of one clock to the
  registers of the other and never name a clock, so no port falls under them.
  The top leaves the partitions out of both ends, because a partition's
  timing view has checks against both of its clock pins and the timer counts
  it as a register of both clocks.
- The reset pins are asynchronous. The path from each pin is bounded at one
  period of its clock (952 ps for ``rst_core_n``, 10 ns for ``rst_cfg_n``), so
  the pin reaches every first synchronizer stage at both levels within a
  period, and hold is not checked from the pins. The release is timed from the
  synchronizer output.
- ``test_mode`` and ``scan_en`` are constant in each mode and are set by case
  analysis. In ``func`` ``scan_en`` is held at 0.
- At the top, the partitions' controller ports and divided-clock scan outputs
  get multicycle paths over the divided period (see Port budgets).

Resets
------

``rst_core_n`` clears all ``clk_core``, ``clk_div2`` and ``clk_div4`` logic of
the block, and ``rst_cfg_n`` clears the ring and the configuration registers.
ASAP7's scan flops have no reset pin, so every flop that must reset is a
``DFFASRHQNx1`` behind a scan mux and data flops that need no reset are plain
scan flops. Both resets are asserted asynchronously, so the divided domains
clear although their clocks stop, and the handshake outputs fall at once. Each
domain releases through its own two-stage synchronizer.

After the dividers start, each partition holds its divided-domain reset low for
``DIV_RESET_CYCLES`` core cycles, which is 8 ``clk_div4`` periods and 16
``clk_div2`` periods. The count runs in the core domain, and its register
``release_next`` rises on the core edge before the release, where ``clk_div2``
falls, and then holds. Two ``clk_div2`` registers sample it: one releases the
divided reset tree and the other drives ``ctl_rst_n``. Both therefore rise
exactly ``DIV_RESET_CYCLES`` core cycles after the divider starts, on the edge
where both divided clocks rise, the same edge in every partition, and the
controllers see clock edges during their reset. In test mode ``ctl_rst_n``
stays low. From a ``clk_core`` register it had too little time against its
690 ps output budget.

Every value that a divided-domain register samples from the core domain holds
still across the core edges on which the divided clocks rise. Zero-delay
gate-level simulation then keeps the order of the RTL, where the divided clock
flops use blocking assignments. Three crossings had moved on those edges and
were changed after the first sign-off run: the divided reset (released one edge
early in zero delay), the queues' write position, which the read side now takes
from a copy that moves only where ``clk_div2`` does not rise (``div2_last``),
and the completion lanes' taken flags (below).

The top keeps its own start-up count from its first ``div_sync``. It ends
``DIV_RESET_CYCLES + 3`` core cycles (35) after that ``div_sync`` and sets
``start_done``, and the first ``rq*_req_ready`` follows one cycle later. With
the first ``div_sync`` 11 core cycles after the top's release, no request
reaches a partition in reset.

While ``test_mode`` is 1 the reset synchronizers and the divided reset pass the
pin straight through, and the tester holds both reset pins high during shift,
so a chain never clears itself. The bypass is one ``AO22x1`` cell with its
select inverter, kept by dont_touch, because a synthesized mux may carry the
consensus term (pin or second stage), through which the raw reset reaches every
clear in functional mode. ``test_mode`` also clears the divided reset release
and its count. After leaving shift the divided domains therefore stay
in reset until ``DIV_RESET_CYCLES`` core cycles after the dividers restart. The
minimum reset lengths, 32 ``clk_core`` cycles for ``rst_core_n`` and 4
``clk_cfg`` cycles for ``rst_cfg_n``, are given with their reasons in the
interface specification (Resets).

Floorplan
---------

The partitions stand in a row along the south edge in pseudo-channel order,
``u_chan0`` and ``u_chan1`` west, ``u_chan2`` and ``u_chan3`` east, facing the
controllers. Between ``u_chan1`` and ``u_chan2`` a macro column holds the eight
SRAMs. The top's band runs above the partitions under the north edge and holds
the requester skids, the steering loop and the window table at its centre and
the ring node at its west end. A 12 um plain routing channel separates the band
from the partitions and the column, and plain channels separate the partitions
and the column from their neighbours in the row.

The partitions sit at y = 6.48 um, above a south strip of 24 rows that holds the
controller ports' buffers and the wires from the partition pins to the top's
pins. Their origins lie on a 1.728 um grid in x, which every vertical track
pitch (M3 36 nm, M5 48 nm, M7 64 nm) and the 54 nm site width divide, so the
partitions' pins land on the top's tracks. The top's rows are cut around the
SRAMs with their 1 um keep-outs and removed from the plain channels, so the
top's cells sit in the band, in the column around the SRAMs and in the south
strip.

ASAP7 is a FinFET process, so macros are placed upright only (R0, R180, MX, MY)
and never turned by 90 degrees. A ``fakeregfile_128x64`` is 8.36 um wide and
33.6 um tall, with its 210 signal pins on the west edge on M4 and its supply
stripes on M4 across its width. The column therefore stands the SRAMs upright in
two columns of four. The west column is mirrored (MY) so that its pins face
east, the east column is R0 with its pins facing west, and a logic strip
between them holds the SRAM registers of the reorder buffer. Row r, counted
from the north, holds requester r's two SRAMs facing each other, the even slots
west and the odd slots east. The stack sits at the north end of the column,
where the completion lanes come in from the channel. Each SRAM stands on the
site grid in x and on a 2.16 um grid in y that both the rows and the M4 tracks
divide, so its pins sit on tracks.

Derivation
~~~~~~~~~~

The sizes below are derived from the synthesis counts at depth 5 by the sizing
script of the flow, which writes them into both levels' floorplan settings. The
first estimates, from 67,000 and 30,000 instances at about 0.16 um2 each, and
the first derivation with a 19 um band are superseded and kept in the last
table for comparison.

.. list-table:: Quantities
   :header-rows: 1
   :widths: 14 56 30

   * - Symbol
     - Meaning
     - Value
   * - A_chan, A_top
     - cell area after scan swap of a partition and of the top's own logic,
       without the SRAMs
     - 12,013.7 um2, 7,299.5 um2
   * - U_chan, U_top
     - utilization targets of the partition and the top
     - 0.68, 0.62
   * - x_g
     - grid of the partition origins in x
     - 1.728 um
   * - w_s, h_s
     - SRAM width and height
     - 8.36 um, 33.6 um
   * - k
     - keep-out around each SRAM
     - 1 um
   * - w_col
     - SRAM column, two SRAMs with keep-outs and the logic strip between them
     - 32.832 um (19 x_g)
   * - s
     - strip between the partitions and the south edge
     - 6.48 um (24 rows)
   * - c
     - plain channel between the row and the band
     - 12 um
   * - g
     - plain channel between neighbours in the row
     - 6.912 um (4 x_g)
   * - e
     - margin at the west and east edges
     - 1.728 um (x_g)
   * - m
     - margin under the north edge
     - 0.96 um
   * - h_min
     - least band height, set by the first global route (below)
     - 30 um

The cell area adds the scan swap to the synthesized area, less the SRAMs. A
plain flop becomes an ``SDFHx1`` of 1.35 um in place of a ``DFFHQNx1`` of 1.08
um, and a reset flop gets an ``AO22x1`` scan mux of 0.486 um, in rows of 0.27
um::

   A = area - SRAM area + n_flop * 0.0729 + n_reset_flop * 0.1312
   A_chan = 10,395.2 + 19,460 * 0.0729 + 1,523 * 0.1312 = 12,013.7 um2
   A_top = 8,574.7 - 2,201.5 + 6,227 * 0.0729 + 3,600 * 0.1312 = 7,299.5 um2

The free area of a level is all of its rows: its core less the partitions, the
SRAMs with their keep-outs and the plain channels, which carry no rows. For the
top that is the band, the column less the SRAMs and keep-outs, and the south
strip. The floorplan check measures utilization over this area. The sizing
script leaves the south strip out of its own figure, so its utilization reads
higher than the check's.

The partition has no macros, so its area follows from its own target, with its
height in whole pairs of rows (0.54 um)::

   w_chan * h_chan >= A_chan / U_chan = 12,013.7 / 0.68 = 17,667 um2

The column is as tall as the partitions, and the SRAM stack is four SRAMs with
their keep-outs::

   w_col = 2 * (w_s + 2k) + w_strip, 19 grid steps for a strip of about 12 um
   h_stack = 4 * (h_s + 2k) = 142.4 um

The outline follows from the row and from the height of its parts::

   W = 2e + 4 * w_chan + 4g + w_col
   H = W / 2
   h_band = H - s - h_chan - c - m

The sizing script's free area, band and column only, and its utilization are::

   F_top = (W - 2e) * h_band + w_col * h_chan - 8 * (w_s + 2k) * (h_s + 2k)
   u_top = A_top / F_top

The script steps w_chan over the grid, takes h_chan from the partition's area,
skips every width whose band is lower than h_min and keeps the width whose
u_top lies nearest U_top. That is 57 grid steps::

   w_chan = 98.496 um, h_chan = 179.280 um (17,658.4 um2, 68%)
   W = 457.920 um, H = 228.960 um, h_band = 30.240 um
   F_top = 16,679 um2, u_top = 43.8%

Over all of the top's rows, south strip included, the floorplan check measures
39.1% (run of 2026-12-22). The top's 62% target is not met and stands open.
The band is sized by the wiring that crosses it and not by the top's cells, and
a narrower band does not route (below). Each grid step that narrows the
partitions lowers the band, so no width with a band of at least 30 um comes
nearer 62%.

The band must also carry the horizontal wires that cross the band and the
channel beside the column, since the top has only vertical M7 over a partition
and all of its east-west wiring between the halves runs in the band and the
channel.

.. list-table:: Wires crossing the west edge of the column above the row
   :header-rows: 1
   :widths: 60 20

   * - Group
     - Wires
   * - request lanes, 4 x 87 shared payload and 4 x 2 valid bits
     - 356
   * - completion lanes of ``u_chan0`` and ``u_chan1``, 4 x 76
     - 304
   * - credits, completion strobes and scores of two partitions, 2 x 4 x 12
     - 96
   * - ring node register port, ring hops past the centre, ``div_sync``
     - 45
   * - clock, reset and test nets
     - 8
   * - total
     - 809

The east edge carries 784. The horizontal layers are M2, M4 and M6 with pitches
of 36, 48 and 64 nm. Before the first global route we took the usable share of
each layer's tracks as 0.3, 0.8 and 0.7 in the band (cells use most of M2,
straps part of M6) and as 0.9, 0.9 and 0.8 in the channel. That is 35.9 tracks
per um in the band and 56.3 in the channel. A cut must stay under 60% of its
usable tracks, which gave this first estimate of the bound::

   0.6 * (c * 56.3 + h_band * 35.9) >= 809,  so  h_band >= 18.7 um

The first derivation, without h_min, kept the width whose u_top lay nearest 62%:
partition 95.040 x 185.760 um, top 444.096 x 222.048 um, band 19.01 um. That
band met the estimate of the bound, but not the global route. The rule is that
a cut that does not fit grows the band, and the band is never narrowed for the
utilization. The partitions are reshaped to keep the outline at 2:1, and the
top's utilization follows and stands as a listed miss with its figure.

.. list-table:: Top placement and first global route (runs of 2026-12-22)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 19.01 um band
     - 30.24 um band
   * - WNS after placement, SS, ideal clocks
     - -44 to -49 ps between placements, -120 ps with the requester pins
       squeezed to 160 um
     - +0.9 ps, TNS 0, 60,889 instances placed
   * - overflowing gcell-edge tracks, total
     - 103,486
     - 3,472
   * - share of the die above capacity
     - 8%
     - 0.1%
   * - tightest gcell edge, of what detailed routing can fill
     - 162%
     - 104%
   * - horizontal layers used, M2, M4, M6
     - 71%, 63%, 62%
     - 43%, 45%, 40%
   * - WNS after global route
     - -397 ps
     - -65 ps

At the 19 um band the overflow lay mostly in the band west of the centre over
``u_chan1``, as the first review's finding on the band's horizontal capacity
had warned. At the 30 um band the remaining overflow stands in narrow columns
under the M7 supply straps in the band, where the M2 to M7 via stacks at every
row close the horizontal M4 and M6 tracks. The next floorplan step is M5 and M6
straps in the band, so that the M7 straps need fewer stacks. It is planned and
not done. The partition placed at WNS +28 ps, TNS 0, with 66,359 instances.
Congestion maps: ``runs/hlb_top_congestion_band19.png`` and
``runs/hlb_top_congestion_band30.png``.

The cut count of the flow counts, at each vertical cut, the nets whose placed
ends lie on both sides. It sets them against the horizontal tracks over the
band, the channel and the south strip, derated to 50% on M2 and 80% on M4 and
M6 as the global route keeps them. It is a rough count, since a net's route
need not cross where its ends straddle.

.. list-table:: Cut count at the 30 um band, limit 60% (run of 2026-12-22)
   :header-rows: 1
   :widths: 60 40

   * - Cut
     - Share of the derated tracks
   * - ``u_chan0`` | ``u_chan1``
     - 66.3%
   * - ``u_chan1`` | column
     - 66.0%
   * - column centre, over the column's rows as well
     - 37.8%
   * - column | ``u_chan2``
     - 61.1%
   * - ``u_chan2`` | ``u_chan3``
     - 50.6%

At the 19 um band the cuts stood at 91% to 123%. The count was the plan's
estimate of the bound before any global route. Since the first global route,
the router's overflow and the detailed router's violations judge the band, so the
count is kept for information only and its 60% bound is no longer a target.

.. list-table:: Floorplan sizes
   :header-rows: 1
   :widths: 28 22 25 25

   * - Size
     - First estimate (superseded)
     - First derivation, 19 um band (superseded)
     - Now, band at least 30 um
   * - outline W x H
     - about 420 x 210 um
     - 444.096 x 222.048 um
     - 457.920 x 228.960 um (2:1)
   * - partition w_chan x h_chan
     - about 90 x 175 um (15,765 um2)
     - 95.040 x 185.760 um, 68%
     - 98.496 x 179.280 um, 68% after scan swap
   * - column w_col
     - 32.7 um
     - 32.832 um
     - 32.832 um, SRAM stack 142.4 um at its north end
   * - band h_band
     - 18.9 um
     - 19.01 um
     - 30.24 um
   * - plain channels g between neighbours
     - 6 um
     - 6.912 um
     - 6.912 um
   * - south strip s, edge margin e
     - 4 um, 2 um
     - 4.32 um, 1.728 um
     - 6.48 um, 1.728 um
   * - top's utilization, sizing script (band and column)
     - about 45% at 30,000 instances
     - 63%
     - 43.8%
   * - top's utilization, floorplan check (all rows)
     - not measured
     - 58.4%
     - 39.1% over 18,900 um2, against 62%: not met

Horizontal demand at 62%
~~~~~~~~~~~~~~~~~~~~~~~~

The outline goal of 100,000 um2 and 2:1 leave the top 444.096 x 222.048 um
with partitions of 95.040 x 185.760 um (68%, 17,654 um2). The band and the
channel above the row then share 28.85 um of height. With the channel at 12 um
and 8 rows of buffers in the south strip, the band is 16.85 um and the top's rows
are used to 63.6%. We count the horizontal demand at each cut from the port list
and from the placed nets, and set it against the tracks that each option gives.

Each partition faces the top with four request lanes of 87 shared data bits and
one valid bit of its own, two completion lanes of 76 bits (valid, ready, tag and
record), four credit, done and score groups of 12 bits, ``top_div_sync``, the
ring hop and six clock, reset and test nets. The request data is one bus for all
four partitions.

.. list-table:: Horizontal demand at each cut from the port list
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - ``u_chan0`` | ``u_chan1``
     - ``u_chan1`` | column
     - column | ``u_chan2``
     - ``u_chan2`` | ``u_chan3``
   * - request data and valid bits
     - 352
     - 356
     - 356
     - 352
   * - completion lanes
     - 152
     - 304
     - 304
     - 152
   * - credits, done and scores
     - 48
     - 96
     - 96
     - 48
   * - ring, ``div_sync``, clocks, resets and test (scan chains not counted)
     - 25
     - 53
     - 28
     - 25
   * - total
     - 577
     - 809
     - 784
     - 577

The placed nets that cross each cut are about twice that, because the band's
own logic (steering, window table, requester skids) spans the cuts. The cut count
of the placed top finds 1,378, 1,396, 1,469 and 990 nets at the four cuts of the
30 um band, and 1,329, 1,249, 1,448 and 1,109 at the 16.85 um band.

The horizontal layers give these tracks per micron of height, with the global
router's reserve (half of M2, a fifth of M4 and M6). The band's M2 is mostly
taken by the cells' pins, and the M2 to M7 via stacks of the supply straps close
part of M4 and M6 at every strap.

.. list-table:: Horizontal tracks per micron of height
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Area
     - M2
     - M4
     - M6
     - total
   * - band or plain channel
     - 13.0
     - 16.7
     - 12.5
     - 42.2
   * - corridor on M6 over a partition's north strip
     - 0
     - 0
     - 12.5
     - 12.5

At the 30 um band, band and channel give 42.24 um x 42.2 = 1,783 tracks and
the top routes clean. At 62% they give 28.85 um x 42.2 = 1,217 tracks, 68% of
that, for the same demand. A corridor of 21.6 um over each partition adds 270
tracks on M6. The attempts below were judged at global route.

.. list-table:: Attempts at 62% (runs of 2026-12-23, floorplan attempts record)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Attempt
     - Placement WNS at SS
     - Global-route overflow
     - Result
   * - 16.85 um band, 21.6 um corridor, strip of 8 rows
     - -756 ps
     - not run
     - the top's logic spread into the strip and column
   * - the strip's rows kept for the controller ports' buffers
     - -399 ps
     - not run
     - window rewriter spread along the band
   * - timing-driven placement
     - +24.4 ps
     - 24,237, 5.3% of the die over 100%
     - -218.7 ps after global route
   * - a 55% screen over the steering logic
     - not legalized
     - not run
     - the detailed placer takes a partial blockage as full
   * - no channel, 28.85 um band over the corridor (43%)
     - +13.4 ps
     - 43,760, 8.2% of the die over 100%
     - the corridor overflows over ``u_chan2``

With the band's supply via stacks taken out as a diagnostic, the 62% attempt's
overflow halves (12,502) and the rest stands in the channel and at the
corridor's south edge near the centre. Three further attempts followed: a band
grid without stacks to M7 with placement driven by timing and routability,
demand cut at its source, and the top's logic in a widened centre column. None
routes (below), so the top keeps the 30 um band, and its utilization (39.0%)
and outline (104,845 um2) stay open.

What the top adds after placement weighs on every 62% floorplan. The final
layout of release 1.0 holds 11,767 repair buffers (``runs/buffer_classes.tsv``,
by the net that each one's tree serves): 2,599 on the top's logic, 2,580 on the
request lanes, 1,556 on the completion lane registers, 1,123 on the merges'
outputs, 1,102 on the window table, 866 on ports and their buffers, 799 on the
reorder buffers and 578 on partition outputs. Its 1,030 tie cells hold the
unused set or reset pins of 3,600 asynchronous flops, the SRAMs' write masks
(512 pins) and bits 69 and 70 of each request lane at each partition (32 pins).
With them and the tree and hold buffers, the top's cell area grows from 7,361
um2 at the floorplan to about 9,300 um2, so 62% at the floorplan is about 80%
of the rows at sign-off. The band attempt's placement alone reads 73.1%.

Band grid at 62%
~~~~~~~~~~~~~~~~

The first attempt keeps the 16.85 um band and changes its supply grid and its
placement. The band's rails join M5 pairs under the M7 pairs (M2 to M5 stacks,
which close M4 at the straps but not M6), and M6 pairs along the band's south
edge, middle and north edge join the M5 pairs to the M7 pairs, so no stack from
M2 to M7 stands in the band between them. The M5 straps are at most 4.2 um from
an M6 pair. At each cut the band, the channel and the 21.6 um corridor then give
about 375 tracks on M2, 481 on M4 and 594 on M6, 1,450 in all, against the port
list's 577, 809, 784 and 577 and the placed counts of the earlier attempt
(1,329, 1,249, 1,448 and 1,109). The controller ports' buffers keep the 8 rows
at the south edge to themselves, and placement is driven by timing and by
routability.

Placement by the data flow does not fit this band. The cone areas of the
synthesized netlist (``scripts/unit_areas.py``, each logic cell with the first
register whose input cone holds it) give the steering path (requester skids,
steering loop and window table) 3,351 um2 of the top's 6,372 um2 before scan,
about 3,840 um2 with scan. The band under the 160 um of requester pins has 2,696
um2 of rows, so the steering path would fill 142% of them, and the steering loop
and window table alone 95%. A region wide enough for the steering path at 80%
reaches from the middle of ``u_chan0`` to the middle of ``u_chan3`` and holds
both inner cuts. The placer also closes every region that holds cells to all
other cells, repair and clock buffers among them. Regions by the data flow were
therefore not run at 16.85 um.

The grid took the overflow at global route from 24,237 to 15,725, M6 from 4,911
to 2,631 and M2 from 13,212 to 9,189, but the placed cut counts stayed at 1,298,
1,286, 1,433 and 1,083, and the overflow stands where the steering logic fills
the band over ``u_chan1`` and ``u_chan2`` (floorplan attempts at 62%, second
record).

Demand cut at its source
~~~~~~~~~~~~~~~~~~~~~~~~

A partition reads every field of a request lane. The channel and bank group
select its queue, and the bank, row, column, write, direct, handle, reorder tag
and transaction fields enter its queues, its command and its transaction table,
which returns the transaction number in the completion record. The completion
record's fields (transaction, write, status, channel, partition, latency and
information) all reach the requester, and the reorder buffer stores the record
whole in its 64-bit SRAM word. What a partition receives and need not is the
requester number in the reorder tag (bits 69 and 70 of lane r are r), which the
top ties at each partition's inputs: 8 wires at each cut. Keeping the
transaction number in the top instead of sending it round would take 16 wires
from each request lane and each completion lane (128 at an inner cut) but needs
16 bits for each of the 1,024 reorder slots, 16 kbit that the eight SRAMs of the
specification do not hold. The demand that can be cut at the source without
changing the specification is 8 of 809 wires, 1%, so this attempt was derived
and not run, and the RTL is unchanged.

Top's logic in the centre column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third arrangement moves the top's logic out of the band into the SRAM
column between ``u_chan1`` and ``u_chan2``, widened and reaching from the port
rows to the north edge, so that the cuts carry the port list alone. The SRAM
stack stands at the column's south end, above the port rows, and the steering
path, the configuration registers and the merges stand in the column's north
end under the requester pins, with the reorder buffers in the strip between the
SRAMs.

The sizing script steps the partition's width and the column's width over the
1.728 um grid, keeps the outline at 2:1 and within 100,000 um2, the partitions
at 68%, the channels between neighbours at one grid step, the channel above the
row at 12 um and the band at least 4 um, and asks the column for rows enough for
its logic at 75%: 6,448 um2 with scan by the cone areas. The width nearest 62%
is::

   w_chan = 91.584 um (53 steps), h_chan = 192.780 um (68.0%)
   w_col = 57.024 um (33 steps), W = 433.728 um, H = 216.864 um (94,060 um2)
   h_band = 4.644 um, column rows 9,361 um2, all rows 11,901 um2, u_top = 61.3%

The floorplan check measures 62.4% of the rows on the built floorplan.

A band of 4.6 um has few tracks, so the partition's M6 corridor grows to 32.4
um. At each cut beside the column the channel gives about 506 tracks (156 on M2,
200 on M4 and 150 on M6), the band about 175 and the corridor 405 on M6, 1,086
in all, against 809 and 784 from the port list. The requester pins must stand
over the column for the cuts to carry nothing more: 660 pins need every M5
track over its 57 um, against 96 um at every second track. The band holds one
M6 supply pair in its middle, and the column keeps its stacks to M7.

Six runs of this arrangement were judged at global route (floorplan attempts at
62%, second record). The nearest (requester pins on every track over the column,
the column's units held to it by regions for the global placement, the placer's
own buffering left out) overflowed 2,800 tracks before the tree and 3,224 after
it, with cut counts of 765, 1,174, 1,270 and 923. Its timing at global route
after the tree was -204 ps (TNS -69 ns) on the request lanes to ``u_chan0`` and
``u_chan3`` and on the outer completion lanes' handshake with their merges, and
the tree was 16 levels deep (745 ps at SS to one leaf). Its detailed route did
not converge (163,560 violations after the first pass, 285,762 after the
second), in the band and the column's north end. Holding the completion lanes in
the column as well overflowed the column (66,944), and pins at every second
track made the first pass worse (1.39 million violations).

Outcome
~~~~~~~

A fourth run gave the top the M6 of each partition's north half (a 92.9 um
corridor) under the band grid. The partition routed clean without it, and the
top's overflow halved to 7,954 tracks, in the band's M2 and M4 under the M5
straps, but the worst path at global route grew to -307 ps on the steering loop.
The same corridor under the centre column overflowed 15,967 tracks.

The three attempts miss 62%. The band attempt is limited by the steering path,
which is larger than the band under the requester pins and spreads over the
inner cuts. The column attempt carries the cuts but puts 69% of the column's
rows under the top's most connected logic before any repair, and at 62% the
rows that remain beside it are too few to take the lanes, the repair buffers
and the turns of the port list into the column. The top keeps release 1.0's
floorplan (30.24 um band, 39.0%, 104,845 um2).

Pins and facing
~~~~~~~~~~~~~~~

- Requester pins are on the north edge over the centre in four groups of 38 um,
  one per requester in requester order from west to east, 160 um in all, close
  over the steering loop because its hold reaches back to their skid queues.
  ``clk_core``, ``rst_core_n``, ``test_mode`` and ``scan_en`` are at the
  centre. The scan pins are on the north edge west of the requester pins.
- Controller pins are on the south edge in pseudo-channel order. Each
  partition's four channels run west to east under its own width, with the
  ``ctl{q}_*`` pins at the middle of that width. There are 2,352 controller
  pins and 12 forwarded clock and reset pins.
- Ring pins, ``clk_cfg`` and ``rst_cfg_n`` are on the west edge.
- Inside a partition the four channel slices stand side by side above their
  ports with the queues in the middle. The lane capture, the completion lane
  arbiter and every other pin toward the top are at the north edge. The
  controller pins are on the south edge. Pins on the north and south edges
  are on M5 at both levels, and the top's west pins on M4. The divider is at
  the north centre beside the ``clk_core`` pin.
- Partitions route signals on M2 to M6 and have their supply pins on M6. The
  top routes signals on M2 to M7. One third of the M7 tracks over the whole
  outline is kept for the chip network, as a 4 um blockage in every 12 um, and
  the top's M7 straps and signals use the free 8 um. The pattern is placed from
  the west SRAMs' edge, so that a supply strap pair in the free 8 um crosses
  each of the two SRAM columns, which have no other way up.

The floorplan check runs on each placed level with the cut count. It measures
the outline ratio, the utilization of each level's free area, the channel
widths (plain channels at most 12 um), pin sides, macro orientation (R0, R180,
MX or MY only), the SRAM keep-outs, routing layers, the M7 share and the scan
chains. On the placements of 2026-12-22 every item passes at both levels but the
top's utilization, 39.1% against 62%, which fails and stands open. The
partition measures 68.4%.

Clock trees
-----------

``clk_core`` enters at the north centre. The top's tree drives one trunk of
equal delay to the four partition clock pins and the top's own sinks. In each
partition the divider takes an early tap. At SS the divider flop and the mux
take about 115 to 155 ps, so the partition's core tree is built about 40 ps
faster than its divided path.

.. list-table::
   :header-rows: 1
   :widths: 50 20 20

   * - Item
     - Budget
     - Target
   * - top trunk to a partition clock pin
     - 150 ps
     -
   * - partition core tree
     - 430 ps
     -
   * - ``clk_core`` insertion at a sink
     - about 580 ps
     - at most 650 ps
   * - ``clk_div2`` and ``clk_div4`` insertion at a sink or forwarded pin
     - about 620 ps
     - at most 765 ps
   * - skew per domain inside a partition
     -
     - at most 60 ps
   * - skew per domain across the block
     -
     - at most 120 ps
   * - ``clk_core`` to divided clock at a crossing register pair
     - about 40 ps
     - at most 120 ps

The top's own sinks and the SRAM clock pins are delayed to the partitions'
internal core latency, taken from the partition timing views, because only flat
timing shows that skew.

As built in the first full pass, the partition's tree builder hangs the divider
flops on a leaf of the core tree, so the divided clocks would start after the
whole core tree (``clk_div2`` sinks at 476 to 605 ps at SS against 330 to
416 ps for ``clk_core``). The divider flops therefore get a tap of their own on
the ``clk_core`` pin's net, a BUFx12f half way to the divider, and the cells from
the flops through the bypass muxes are SLVT. The divided trees then land beside
the core tree. At the top the register files' clock pins leave the net while the
tree is built and are hung on the nearest leaf afterwards, and the tree builder
balances the partitions' clock pins against the top's registers by the
``max_clock_tree_path`` of their views. The top trunk to the partition pins came
out at 57 to 76 ps at SS, well under its budget. The first views were written
without the extracted wires, because the layout tool's timer takes extracted
parasitics only from a SPEF, and gave about 290 ps at SS where the routed
partition has about 410 ps. The flat clock skew of that pass (162 ps) came from
this. The views now write their extraction to a SPEF and read it back, and give
402 to 454 ps at SS and 237 to 280 ps at FF.

The timing model has no arc into a pin of a clock network, so the partition's
forwarded clock pins get their arcs from two more models of the same session.
One is written with the divided clocks removed, which times the pins as data
from the divider flops. The other is written with no clocks and ``test_mode``
at 1, which times them through the bypass muxes. ``scripts/view_clock_arcs.py``
adds both to the view under ``when`` conditions on ``test_mode``, so the top
measures its divided clocks through the partition (182 ps from the partition's
``clk_core`` pin to ``ctl_clk_div2`` at SS in functional mode). Flat timing
times the real paths.

Port budgets
------------

Budgets are counted from the mean clock arrival at the port registers. Every
input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 4 fF. A port on a
divided clock is timed to that clock as forwarded at the boundary.

.. list-table:: Top-level ports
   :header-rows: 1
   :widths: 40 25 35

   * - Ports
     - Clock
     - Input and output delay
   * - ``rq*``
     - ``clk_core``
     - 380 ps
   * - ``pc*_cmd*``, ``pc*_cpl*``
     - ``ctl{q}_clk_div2``
     - 670 ps
   * - ``pc*_sts``
     - ``ctl{q}_clk_div4``
     - 1.9 ns
   * - ``ctl*_rst_n``
     - ``ctl{q}_clk_div2``
     - 670 ps
   * - ``cfg_*``
     - ``clk_cfg``
     - 5 ns
   * - ``scan_en``, ``scan_in``, ``scan_out`` in ``func``
     - ``clk_core``, each output its chain's clock
     - 100 ps
   * - ``scan_in``, ``scan_out`` of the ``clk_cfg`` chains in ``shift`` and
       in scan capture
     - ``clk_cfg``
     - 3.0 ns
   * - ``rq*``, ``pc*``, ``ctl*_rst_n`` and the other scan ports in ``shift``
       and in scan capture
     - ``clk_core``
     - 3.0 ns

The requester budget leaves about 540 ps of the core cycle, so every requester
port is a register at the pin. The shift budget of 3.0 ns of the 10 ns period is
our own setting for the tester, because the requirements name none. The tester
shifts each chain on its own clock, so the scan ports of the ``clk_cfg`` chains
(bit 3 of the top and bit 7 of each partition, top bits 11, 19, 27 and 35)
count from ``clk_cfg`` and get their hold check against it. In ``func``
the case analysis holds ``scan_en`` at 0, so only the chains' last flops reach
the scan outputs, and the tester holds the scan inputs and does not read the
outputs. The scan ports therefore get 100 ps outside.

``ctl_rst_n`` leaves a ``clk_div2`` register and is sampled by the controllers
on the forwarded clocks. It gets the command budget of 670 ps against
``ctl_clk_div2`` at the top pin, because the controllers abut and sample it like
a command bit. It rises on an edge where both forwarded clocks rise, so the
next ``ctl_clk_div2`` edge, two core cycles later, is the tightest capture, and
the one budget covers a controller that samples it on ``ctl_clk_div4`` as
well. At the partition pin it gets 690 ps, the command budget plus
20 ps for the wire and one port buffer in the top's south strip at SS.

.. list-table:: Partition ``top_`` ports
   :header-rows: 1
   :widths: 40 10 25 25

   * - Ports
     - Dir
     - Clock
     - Delay at the partition pin
   * - ``top_req{l}_valid``, ``top_req{l}_data``, ``top_div_sync``
     - in
     - ``clk_core``
     - input 476 ps
   * - ``top_cpl{k}_ready``
     - in
     - ``clk_core``
     - input 400 ps
   * - ``top_cpl{k}_valid``, ``_tag``, ``_rec``
     - out
     - ``clk_core``
     - output 476 ps
   * - ``top_credit{c}_*``, ``top_done{c}``, ``top_score{c}``
     - out
     - launched on ``clk_div2``, counted on ``clk_core``
     - output 670 ps
   * - ``ctl_rst_n``
     - out
     - ``ctl_clk_div2``
     - output 690 ps
   * - ``scan_en``, ``scan_in``, ``scan_out`` in ``func``
     - in, out
     - ``clk_core``, each output its chain's clock
     - 100 ps

The ``clk_core`` ports of the lanes and ``top_div_sync`` start from half a core
period on each side. In the floorplan with the 19 um band, the longest ``top_``
wire ran from the centre of the band
to the north edge of ``u_chan0``, about 160 um across, 12 um of channel and 13
um into the band, 185 um in all. On M4 that is about 66 ps unbuffered, and with
one ``BUFx4`` repeater, clock to output and setup the top needs about 150 ps of
its 476 ps. The estimate has not been made again for the 30 um band, where the
wire is longer. The completion lanes' ready leaves a register in the top, which needs clock to
output and the wire, about 150 ps, so it takes 400 ps and leaves the partition's
ready logic 552 ps. At 476 ps the partition missed setup there by 29 ps in the
first sign-off run. Credits, completion strobes and scores leave on ``clk_div2``
registers and are captured by the top on the next core edge, so they count
against ``clk_core``, starting from the controller ports' 670 ps. These budgets
stand in the partition's own sign-off settings, not in the locked limits.

A partition's Liberty view can only time its ports against its ``clk_core``
pin, but the registers behind its controller ports and its divided-clock scan
outputs run on ``clk_div2`` or ``clk_div4``. These rise only on the core edges
in phase with the forwarded clocks, so the top gives those paths the divided
period with multicycle paths. The capture moves to the second (``clk_div2``) or
fourth (``clk_div4``) core edge, and the launch of the partition's outputs moves
back by one or three core periods. The testbench's divider phases run will show
the forwarded clocks rising on those core edges, and flat timing across both
netlists will check the same paths without the views. Neither has run yet.

Power
-----

The requirements allow 3% static IR drop per rail. The two levels' drops
add, so each level is held to 1.5% per rail. Each SRAM is counted at 3 mW.

- Partitions use M1 and M2 rails with M5 and M6 straps at a 5.4 um pitch, and
  their M6 straps are their supply pins.
- The top has M1 and M2 rails in its own rows and M7 straps. The straps are a
  VDD and VSS pair (0.544 um wide, 2.0 um apart) in the free 8 um of every
  12 um, clear of the chip network's reserved third. The pattern is placed from
  the west SRAMs' edge, so that a pair crosses each of the two SRAM columns.
- The partitions' M6 supply pins join the top's M7 straps.
- Over each SRAM, M5 straps cross the macro's M4 supply stripes, at least two of
  each net per macro, and M6 straps join them to the M7 pair above.

Test
----

Scan flops replace all flops but these, which stay off the chains:

- the synchronizer stages
- the divider with its ``div_sync`` start register
- the controllers' reset register
- the top's phase counter with ``div_sync`` and its start-up count

The layout flow swaps the flops after the floorplan. A plain flop becomes an
``SDFHx1`` and a reset flop keeps its ``DFFASRHQNx1`` with an ``AO22x1`` scan
mux on D. After global placement each clock domain's flops are stitched by
location into that domain's chains, up to 8,000 flops each. Once the clock tree
is built, each chain is put in the order of its flops along the tree, so that a
shift hop runs between flops on the same or a neighbouring branch and needs no
hold delay for the skew between far branches. No chain crosses a domain, so no
lockup latch is needed. The RTL ties the scan outputs low, and
the flow hangs each port on its chain's last flop. Clock gates are ``ICGx1``
behind a wrapper with the test enable on ``test_mode``.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 30 40

   * - Level
     - Scan bits
     - Clock domain
   * - ``hlb_chan``
     - 0 to 2
     - ``clk_core``
   * - ``hlb_chan``
     - 3 to 5
     - ``clk_div2``
   * - ``hlb_chan``
     - 6
     - ``clk_div4``
   * - ``hlb_chan``
     - 7
     - ``clk_cfg``
   * - ``hlb_top``, own chains
     - 0 to 2
     - ``clk_core``
   * - ``hlb_top``, own chains
     - 3
     - ``clk_cfg``
   * - ``hlb_top``, ``u_chan{q}``
     - 4 + 8q to 11 + 8q
     - the partition's bits 0 to 7 in the same order

During scan capture (``test_mode`` 1, ``scan_en`` 0) the divided domains run on
``clk_core`` through the bypass muxes, so every functional crossing between
``clk_core`` and a divided domain is clocked by two branches of one clock with
the divider and mux delay between them. Neither ``func`` nor ``shift`` times
these paths. Flat timing therefore has a capture mode (the shift constraints,
with ``test_mode`` 1, ``scan_en`` 0 and all clocks at 100 MHz) and checks hold
at SS and FF in it. The flat netlist holds every path of both levels, so no
per-level run is made. On the second pass's layouts its worst hold is 4.3 ps at
FF.

Verification
------------

The specification and a cycle-level Python model come first. The top-level
testbench is written from the specification alone and checks every port against
the model. Its runs are:

- workload, all four requesters valid every cycle, which prints ``FIGURE
  requests_per_cycle`` over its steady window against the goal of 4.0
- burst, many requests into one window and one bank group
- cpl_burst, completions for one requester from all 16 channels in one
  half-rate cycle, with an assertion on the 8-cycle completion-to-score bound
- reset runs, each reset alone in mid-traffic and with commands outstanding, at
  minimum length from a random state, in every cycle of a crossing, together,
  and an access in the first cycle after each reset ends
- ring, reads and writes of every register, and a ring write meeting a rewrite
  of the same window
- divider phases, all eight divided clocks in phase after reset and after
  leaving scan from random chain contents
- corners, four requesters streaming into one queue and served in turn,
  requests to every bank of every channel at spacings where an issue meets the
  completion before it, the rewriter's swaps read back over the ring
  against scores set by the status, the edge on which a returned credit
  reopens a stalled requester's ready (four cycles after the controller
  handshake that frees the entry), and the order of one partition's
  completion lanes, seen as the order of release at four requesters

Its twelve runs (``workload``, ``burst``, ``cpl_burst``, ``reset_core``,
``reset_cfg``, ``reset_min``, ``cmd_hold``, ``config``, ``divider``, ``tags``,
``scores`` and ``corners``) all pass in the sign-off tool's bench check at both
levels, and ``requests_per_cycle`` is 4.0 in its workload run (release runs of
2026-12-24). The gate-level check of the sign-off tool runs all twelve on the
synthesized and the final netlists. The routed netlists also run a scan shift
through every chain and a four-state run after reset (``make gate-sim``). In the
RTL the scan chains are not stitched, so the RTL ``divider`` run leaves test
mode after random scan inputs. The gate-level divider run on the routed
netlists leaves it from random chain contents.

Two more runs are patches that ``make top-benches`` applies to a copy of the
bench: ``latency_wrap`` holds one command past a wrap of the partition's
``clk_div2`` count, and ``mask_read`` reads the low mask bytes of windows 0 to 7
400 times with B2 12, 13 and 14 ``clk_cfg`` edges after B1 at the top node, at
``clk_cfg`` periods of 10.0 and 10.1 ns, with the rewriter off and then on with
the windows pinned. Release 1.1 fails ``mask_read`` (5 and 4 stale reads of 400)
and release 1.2 passes it.

The testbench cannot change ``BG_QUEUE_DEPTH``, so two unit testbenches cover
other depths.

.. list-table:: Unit testbenches
   :header-rows: 1
   :widths: 26 50 24

   * - Testbench
     - Cases
     - Result
   * - steering loop, depth 3
     - four requests of one cycle to one bank group, one free entry for four
       requests, a held request and a new request sharing one returned credit
       at every priority offset, random traffic against modelled queues with
       assertions on overflow, mask, order and progress
     - passes in both simulators
   * - command side of one channel, depths 3 and 8
     - four lane writes in one cycle at every write offset, busy and full
       banks, bank awareness off, a long-held command register, random traffic
       with resets, against a reference queue model
     - passes
   * - partition ports, depth 5
     - a lone request into every queue at both core phases, random traffic and
       completion bursts with both lanes ready, lanes that stall, against the
       lane round robin, the lanes' rate, the issue edge, the strobe timing,
       credits, records and idle scores
     - passes in the sign-off tool's bench check as an extra bench of
       ``hlb_chan``
   * - partition ports, ``latency_wrap``
     - completions held 254 to 131,172 ``clk_div2`` cycles on every local
       channel, issues on the count's wrap edges, aged tags reused at once
       and on a wrap edge, a core reset in mid-command, against min(255, L)
       and the score
     - passes, also as an extra bench of ``hlb_chan``; fails on release 1.0
   * - partition ports, ``cpl_issue_edge``
     - a completion for a free tag captured on the ``clk_div2`` edge that
       issues the tag, on four channels and tags, with stale issue times, a
       tag reused on the fourth edge after its capture, stray completions on
       the edges around it, then the real completion, against the record, the
       tag error count over the ring, ``top_done``, the score and the bank
       counts
     - passes, also as an extra bench of ``hlb_chan``; fails on release 1.1
   * - partition, tag errors after a core reset
     - 300 core resets at random times, lengths and clock phases against the
       tag error handshake, back-to-back ring reads of the tag error register,
       tag errors before and after each reset, against the 16 ``clk_cfg``
       cycles and the window's two values that the interface specification
       gives
     - passes, latest new count 9 ``clk_cfg`` cycles after the reset ends
       (seed 1, 2026-12-25); three mutated copies fail

Two small Murphi models check the completion and credit protocol, with core
resets and the controllers' reset, and the steering pipeline at depth 3 with
four requesters on one bank group. Both pass, and the old prefix rule and a
controller that keeps its commands through reset fail in them as they should
(run of 2026-12-22).

Latency ECO
-----------

Release 1.0 takes a completion's latency as ``now - issue time`` in 16 bits
and saturates it at 255. A command held by its controller past a wrap of
``now`` therefore reports its true latency modulo 65,536, and a channel that
stops completing for more than 125 us scores as a fast one. Release 1.1
changes only this: the record's latency field and the ``lat`` that the moving
average takes equal min(255, L), where L is the command's true latency in
``clk_div2`` cycles, for any L. Release 1.1 made the change as an ECO on
release 1.0's routed partition, from patches in ``eco/`` that its make rules
applied to a copy of the tree (commit f58de1f, run record "Release 1.1: latency
ECO"). Those rules are no longer part of the build. From release 1.2 the change
is in the RTL, and both levels are laid out from it.

Logic
~~~~~

A per-entry flag, ``aged``, records that the command has been outstanding for
at least 32,769 cycles. It is set on the second change of ``now[15]`` after the
issue edge, which comes 32,769 to 65,536 cycles after it. Any L from 256 on
saturates, so the flag may be set anywhere between 256 and 65,536 cycles, and
``now - issue time`` is exact below 65,536.

- A wrap event is the edge at which ``now[14:0]`` goes from all ones to 0. It
  sets ``aged`` of a pending entry when ``now[15]`` before the edge differs
  from the entry's ``issued[15]``, since ``now[15]`` then takes the value that
  it had at issue for the first time again. The first change after the issue
  edge gives the other value and sets nothing.
- The flag is kept as two flops, ``age_toggle`` on the ungated ``clk_div2``
  and ``age_mark`` on the entry's issue clock gate, with ``aged = age_toggle ^
  age_mark``. ``age_toggle`` flips on a wrap event that sets a clear flag, and
  ``age_mark`` takes the same next value at the issue edge, so the flag is 0
  after every issue whatever the wrap does in that cycle. This keeps the issue
  decode (``issue_hit``), the partition's latest path, out of the new logic:
  both flops read only registers.
- ``age_toggle`` is cleared by the core reset and toggles only while the entry
  is pending. Until its first issue an entry's ``age_mark`` is unknown in
  simulation, and the issue edge then writes ``age_mark`` with the cleared
  ``age_toggle``, so four-state simulation sees no unknown flag on an issued
  tag.
- ``aged_q`` takes ``aged`` of the completion's tag at the edge that takes
  ``latency_q``, by a 32-to-1 mux on the port's tag bits beside the issue-time
  mux. The completion's latency becomes ``latency_q | {8{aged_q}}``, which
  feeds both the entry's latency field and the moving average, so the two
  always agree.
- A completion in the cycle in which the flag is set takes ``aged_q`` = 0 and
  ``now`` one short of the second change, so L is at most 65,535 and the
  16-bit difference is exact.

Nothing that the ports or the ring show changes for L below 65,536. A core
reset in mid-command drops the command as in release 1.0, and the next issue
of its tag clears the flag.

Tests
~~~~~

The partition port bench holds completions back on every local channel for
254, 255, 256, 65,535, 65,536, 65,791 and 131,172 cycles, issues at ``now`` of
0x0000, 0x7FFF and 0xFFFF with L of 32,768, 32,769, 65,535 and 65,536, reuses a
tag on a wrap edge and at once after its free, completes on the edge that sets
the flag, and resets the core in mid-command. Release 1.0 fails the cases at
65,536 and 131,172. A run that the top bench's patches add holds one completion
past the wrap and checks its record at the requester port.

Known risks
-----------

- The steering loop at 952 ps under a thinned M7, with inputs from all four
  partitions. The top's router leaves markers where the steering logic crowds
  the M7 supply stacks over ``u_chan1`` (first full pass: 50 after the ECO).
- Horizontal capacity of the band and channel sets the top's outline: the
  100,000 um2 outline leaves 68% of the tracks that the 30 um band routes with
  (see Floorplan).
- Hold at FF into the SRAM pins. The SRAM has a typical view only, so its
  timing figures are estimates.
- The top times the partitions' divided ports through the Liberty views with
  multicycle paths, and the forwarded clocks through arcs added to the views.
  Flat timing checks them without the views.
- The queues' bank field (``head_bank``) still samples entries that the read
  side's copy does not show yet. The value is unused while ``head_valid`` is
  low, so only the hold of that crossing stands behind it.
- ``divided_release`` stays unknown until ``rst_core_n`` asserts, because its
  clock is stopped before the dividers start. Power-up therefore needs the core
  reset, as the specification has it.

Open misses
-----------

Each stands in ``signoff/pending`` with its figure.

- The top's outline is 104,845 um2 against the goal of 100,000 um2, and its
  utilization 39.2% of its rows against 62%. The band is sized by the wiring
  that crosses it. Five attempts at the 100,000 um2 outline did not route
  (runs of 2026-12-23, floorplan attempts record, and Horizontal demand at 62%
  above).

Known weaknesses
----------------

- A ring read of a window mask comes through a core and ``clk_cfg`` handshake,
  so the ring master must space the frame's address and data bytes as the
  interface specification gives (Configuration ring), or it reads a stale mask.
  A mirror of the table in ``clk_cfg`` would remove the rule.
- A bank reads full for one extra ``clk_div2`` cycle when an issue and a
  completion to it meet at a count of 7, which can delay a command by one
  cycle.
- In the netlists the scan outputs carry the chains' last flops, so in
  functional use they are not 0 as the RTL ties them, and 17 of the 36
  top scan outputs are unknown after reset in four-state simulation.
- The partition keeps 32 status registers (``sts_q`` and ``sts_div2`` bits 16,
  17, 24 and 25 of each channel) that the score does not read; synthesis drops
  them, and the structure check lists the pins.
- From a random start, registers whose clear net starts low or whose clock has
  not run keep their state in simulation through the first reset, so the bench
  runs one reset cycle unjudged before each test. Silicon clears them on the
  level.
- The layout's own extraction of the top reads the steering loop's
  ``r3_request`` registers up to 14 ps better than the sign-off tool's, so the
  top's last ECO session repairs setup at SS with a 15 ps margin (runs of
  2026-12-23, margins record).
- The partitions' clock pins set the block-wide core skew: ``u_chan1``'s
  registers arrive about 30 ps before those of ``u_chan0`` and ``u_chan3``, and
  nothing balances the four pins against each other.
- The divided trees and the top's own branch are balanced on the placement
  estimate at the tree stage. After routing the divided means sit 6 to 10 ps
  ahead of the core tree, and a new placement can move the top's tree by more
  than 100 ps.
- The partition's timing view counts the bypass leg of the divider muxes in its
  clock-tree delay whatever ``test_mode`` is, so any cell added after the muxes
  moves the top's tree.
- The top's hand-off Liberty is tighter than the constraints on the controller
  ports by one or three core periods, since the timing model drops the
  exceptions that name pins. The chip should time those ports with the
  constraints or flat.
- Three mutants of the partition and one of the top survive the benches (runs
  of 2026-12-24, mutants record). Chan 102, chan 14 and top 95 move only the
  cycle in which a held configuration word crosses from ``clk_cfg``, within the
  16 cycles that the interface specification allows. Chan 22 leaves an old tag
  error count in the ring word until the first handshake round after a core
  reset, which the interface specification allows there (Configuration ring:
  the count before the reset or 0), so no bench can tell it from the design.
  The tag error reset bench holds both to the 16-cycle bound that follows the
  window, and chan 22 meets it (new count by cycle 9). A fifth, chan 15 in
  the reset bypass, is proved equivalent by the project's own formal proof with
  level-sensitive clears, which the sign-off tool's proof did not decide.
- The interface specification does not give the edge of a partition's credit
  pulse against the controller handshake that frees the entry. The ``corners``
  run holds the design to the measured four core edges from that handshake to
  the requester's ready.
- CI's run of commit fe0b732 took 26 min 12 s, within the 30 aimed at, but a
  clean clone on this machine under load took 34 (CI record). The layout and
  the top's routed checks alone take 29 there, so a slower CI machine would
  miss the aim.
- The kit's register-file view carries no macro flag, and the layout reads a
  run-time copy that adds it, so that the constraints' clock-arrival helper
  leaves the register files out of the port references, as the sign-off tool does.
- Two changes to the age flag (``age_toggle`` without its
  ``pending`` term, ``age_mark`` taking ``age_toggle``) cannot be seen at the
  ports, since ``pending`` is 0 at every issue edge. They are equivalent in
  two-state logic, and the term serves only four-state simulation after reset.
- The top bench's ``latency_wrap`` and ``mask_read`` runs lie outside the
  sign-off tool's bench list, whose twelve runs are taken, so the tool's
  gate-level and mutant runs do not include them. They are patches that
  ``make top-benches`` applies to a copy of the bench, which is the
  specification's own. The partition port bench's ``latency_wrap`` and
  ``cpl_issue_edge`` tests are in the partition's extra bench.
- The top's IR drop in release 1.2 is 1.455% on VDD against the 1.5% limit,
  0.34 points above release 1.1's, with the worst point on a repair buffer in
  the band. A new placement can cross the limit.
- The top's reorder-buffer release paths run between the band, where the
  placer puts their slot flags, and the register-file column. With the
  register file's new derate one placement missed by 29.7 ps, and the ECO
  session's gate copy (``flow/detours.tcl``) closed it. The signed-off layout
  needed no copy, so the copy has not been through a sign-off run.
- The ``mask_read`` run finds a stale mask read only when the rewriter's borrow
  of the table's read port lands in the first handshake round after B1, about
  once in 66 rounds, so one pass of 400 reads found release 1.1's fault 4 or 5
  times and a shorter run can miss it. With other seeds release 1.1 also read
  stale masks at 15 edges, so the run's 12 to 14 edges do not bound the fault.
