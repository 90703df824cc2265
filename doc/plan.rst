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
   :widths: 12 50 18 12

   * - Level
     - Contains
     - Estimate
     - Cell ceiling
   * - ``hlb_chan``
     - one channel partition with four pseudo-channels, placed four times
       (``u_chan0`` to ``u_chan3``)
     - 67,000 instances
     - 134,000
   * - ``hlb_top``
     - requester side, steering, window table, reorder buffer with its 8
       SRAMs, configuration ring node, phase counter, the four ``hlb_chan``
       macros
     - 30,000 own instances
     - 60,000

The sizing parameter is ``BG_QUEUE_DEPTH``, the number of entries of each
bank-group queue (planned 8, accepted 3 to 10). Every other size is fixed. After
the first synthesis the parameter is set to the value whose partition count as
placed lies nearest 67,000, and the estimates in this plan are replaced by the
synthesis counts.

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
       (stall while the requester's 256 slots are in use).
   * - R2
     - Window table read (64 masks of 16 bits). A direct request takes the
       one-hot mask of its channel instead.
   * - R3
     - Steering, first cycle. Eligible channels and the least-loaded choice,
       from registers only.
   * - R4
     - Steering, second cycle. Picks registered onto the four request lanes,
       credits, in-flight counts and scores updated.

The steering loop is the hardest unit and is designed first. R3 reads the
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

The choice is the eligible channel with the lowest top score, ties going to the
lower channel number. One 16 x 16 comparator matrix on the scores is shared by
the four requesters, and each requester's winner is an AND across its masked
row. A request with no eligible channel holds in R3, and its requester's R0 to
R2 stall behind it. Requests of one cycle may pick the same channel, and each
partition queue takes up to four writes a cycle. The credit check in series
with the select is about 26 gate levels, so the loop is the one place where we
plan SLVT cells. SLVT must stay at most 32% of the cells at each level.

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
west and an east record in one cycle if their slot parities differ. A lane that
is not taken keeps its ready low, and the partition holds the record in its
timestamp-table entry meanwhile, so a controller completion is never lost.

Release reads the head slot when its valid bit is set into a 3-entry output
skid that counts the reads in flight. With ``rq*_cpl_ready`` held high one
record per cycle leaves each requester. ``rq*_cpl_valid`` and ``rq*_cpl_rec``
come from registers, and ``rq*_cpl_ready`` goes only into a register.

Window rewriter
---------------

Every 64 core cycles the rewriter visits the next window. Unless the window is
pinned, it swaps the member with the highest top score for the non-member with
the lowest, if the non-member is lower by more than the hysteresis. A window
keeps its member count, at most 8. The reset contents and the rules for ties
and for ring writes are in the interface specification.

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
synchronizer. Credits, completion strobes and scores leave on ``clk_div2``
registers and are captured by the top on ``clk_core``.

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
``clk_core``), and the generated clocks are defined on the mux outputs, never
on a register. The mux outputs are also forwarded to the controllers as
``ctl_clk_div2`` and ``ctl_clk_div4``.

The eight dividers stay in phase because none of them runs freely. The top owns
a two-bit phase counter that counts from its reset release and drives
``top_div_sync`` from one register in every cycle where the count is 3, from
``DIV_SYNC_FIRST`` cycles after the release on. Each partition registers it once
at its input, with the same depth in every partition, and a stopped divider
starts on the following core edge. Both divided clocks therefore rise at the
start of every cycle where the top's count is 1, and ``clk_div2`` also at count
3, in all partitions. The top uses the same count to sample the divided-domain
signals once each. The phase counter, ``top_div_sync``, the divider counts and
run flags are plain flops kept off the scan chains, like the synchronizers.
``rst_core_n`` clears them and ``test_mode`` holds the run flags clear, so after
a reset and after leaving scan all dividers start on the next ``div_sync``.

The crossings between ``clk_core`` and the divided clocks are timed as single
periods and need no exception. The only exceptions are these:

- ``clk_cfg`` is asynchronous to the other clocks. Configuration values cross
  by a toggle handshake through ``hlb_sync`` while the source register holds
  still, so the clock groups are declared asynchronous.
- The reset pins are asynchronous. The path from a reset pin to the clear pins
  and to the first synchronizer stage is false, and the release is timed from
  the synchronizer output.
- ``test_mode`` and ``scan_en`` are constant in each mode and are set by case
  analysis.

Resets
------

``rst_core_n`` clears all ``clk_core``, ``clk_div2`` and ``clk_div4`` logic of
the block, and ``rst_cfg_n`` clears the ring and the configuration registers.
ASAP7's scan flops have no reset pin, so every flop that must reset is a
``DFFASRHQNx1`` behind a scan mux and data flops that need no reset are plain
scan flops. Both resets are asserted asynchronously, so the divided domains
clear although their clocks stop, and the handshake outputs fall at once. Each
domain releases through its own two-stage synchronizer.

After the dividers start, each partition holds its divided-domain reset and
``ctl_rst_n`` low for ``DIV_RESET_CYCLES`` core cycles, which is 8 ``clk_div4``
periods and 16 ``clk_div2`` periods. The count runs in the core domain and ends
on a core edge where both divided clocks rise, the same edge in every
partition. The controllers therefore see clock edges during their reset. The
top keeps its own copy of the count from its first ``div_sync`` and holds every
``rq*_req_ready`` low until it ends, so no request reaches a partition in reset.

While ``test_mode`` is 1 the reset synchronizers pass the pin straight through,
and the tester holds both reset pins high during shift, so a chain never clears
itself. The minimum reset lengths, 32 ``clk_core`` cycles for ``rst_core_n`` and
4 ``clk_cfg`` cycles for ``rst_cfg_n``, are given with their reasons in the
interface specification (Resets).

Floorplan
---------

The partitions stand in a row along the south edge in pseudo-channel order,
``u_chan0`` and ``u_chan1`` west, ``u_chan2`` and ``u_chan3`` east, facing the
controllers. Between ``u_chan1`` and ``u_chan2`` a macro column holds the eight
SRAMs. The top's band runs above the partitions under the north edge and holds
the requester skids, the steering loop and the window table at its centre and
the ring node at its west end. A 12 um plain routing channel separates the band
from the partitions and the column.

ASAP7 is a FinFET process, so macros are placed upright only (R0, R180, MX, MY)
and never turned by 90 degrees. A ``fakeregfile_128x64`` is 8.36 um wide and
33.6 um tall, with its 210 signal pins on the west edge on M4 and its supply
stripes on M4 across its width. The column therefore stands the SRAMs upright in
two columns of four. The west column is mirrored (MY) so that its pins face
east, the east column is R0 with its pins facing west, and a logic strip
between them holds the SRAM registers of the reorder buffer. Row r, counted
from the north, holds requester r's two SRAMs facing each other, the even slots
west and the odd slots east. The stack sits at the north end of the column,
where the completion lanes come in from the channel.

Derivation
~~~~~~~~~~

All sizes here are first estimates. They rest on the instance estimates of the
levels table and on about 0.16 um2 an instance after scan swap, and are derived
again from the first synthesis counts.

.. list-table:: Quantities
   :header-rows: 1
   :widths: 14 56 30

   * - Symbol
     - Meaning
     - Estimate
   * - N_chan, N_top
     - instances of a partition, own instances of the top
     - 67,000, 30,000
   * - a
     - cell area per instance after scan swap
     - 0.16 um2
   * - U_chan, U_top
     - utilization targets of the partition and the top
     - 0.68, 0.62
   * - w_s, h_s
     - SRAM width and height
     - 8.36 um, 33.6 um
   * - k
     - keep-out around each SRAM
     - 1 um
   * - w_strip
     - logic strip between the SRAM columns
     - 12 um
   * - s
     - strip between the partitions and the south edge
     - 4 um
   * - c
     - plain channel between the row and the band
     - 12 um
   * - g
     - plain channel between neighbours in the row
     - 6 um
   * - e
     - margin at the west and east edges
     - 2 um

The free area of a level is its core less the partitions, the SRAMs with their
keep-outs and the plain channels, which carry placement blockages. Taken
literally as the core less only the macros and partitions, the top's free area
in this floorplan would be at least about 15,400 um2 even with no band, so the
top could not exceed about 31% at the estimated cell count. The CI floorplan check measures utilization over the free area as
defined here.

The partition has no macros, so its area follows from its own target::

   A_chan = N_chan * a / U_chan = 67,000 * 0.16 / 0.68 = 15,765 um2

The column is as tall as the partitions::

   w_col = 2 * (w_s + 2k) + w_strip = 2 * 10.36 + 12 = 32.7 um
   h_stack = 4 * (h_s + 2k) = 142.4 um

The outline follows from the row and from the height of its parts::

   W = 2e + 4 * w_chan + 4g + w_col
   H = s + h_chan + c + h_band
   W = 2H
   w_chan * h_chan = A_chan

The band height is the larger of two values. The first fills the top's free
area at its target::

   W * h_band + (w_col * h_chan - 8 * (w_s + 2k) * (h_s + 2k)) = N_top * a / U_top

which gives h_band of about 11.7 um at the estimate. The second carries the
horizontal wires that cross the band and the channel beside the column, since
the top has only vertical M7 over a partition and all of its east-west wiring
between the halves runs in the band and the channel.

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
of 36, 48 and 64 nm. Until the first global route measures them, we take the
usable share of each layer's tracks as 0.3, 0.8 and 0.7 in the band (cells use
most of M2, straps part of M6) and as 0.9, 0.9 and 0.8 in the channel. That is
35.9 tracks per um in the band and 56.3 in the channel. A cut must stay under
60% of its usable tracks::

   0.6 * (c * 56.3 + h_band * 35.9) >= 809,  so  h_band >= 18.7 um

At the estimate the cut sets the band, and we round it up to 70 rows.

.. list-table:: First estimate of the floorplan
   :header-rows: 1
   :widths: 50 30

   * - Size
     - Estimate
   * - outline W x H
     - about 420 x 210 um
   * - partition w_chan x h_chan
     - about 90 x 175 um (15,765 um2)
   * - column w_col x h_chan
     - 32.7 x 175 um, SRAM stack 142.4 um at its north end
   * - band h_band
     - 18.9 um (70 rows of 0.27 um)
   * - top's free area
     - about 10,700 um2
   * - top's utilization at N_top = 30,000
     - about 45%, against the 62% target

With the band set by the cut, the estimated top fills only about 45% of its free
area. The 62% target would be met at this band height by about 41,600 top
instances. The first synthesis count and the first global route decide which
constraint sets the band. If the cut still governs then, the band is not made
narrower than the cut allows, and the top's utilization stands as a listed miss
with its figure.

Pins and facing
~~~~~~~~~~~~~~~

- Requester pins are on the north edge over the centre, in requester order from
  west to east, beside ``clk_core``, ``rst_core_n``, ``test_mode`` and
  ``scan_en``. The scan pins of each partition's chains are on the north edge
  above that partition and the top's own chains over the centre.
- Controller pins are on the south edge in pseudo-channel order. Each
  partition's four channels run west to east under its own width, with the
  ``ctl{q}_*`` pins at the middle of that width. There are 2,352 controller
  pins and 12 forwarded clock and reset pins.
- Ring pins, ``clk_cfg`` and ``rst_cfg_n`` are on the west edge at the height of
  the band.
- Inside a partition the four channel slices stand side by side above their
  ports with the queues in the middle. The lane capture, the completion lane
  arbiter and every other pin toward the top are at the north edge, on M5. The
  controller pins are on the south edge on M5. The divider is at the north
  centre beside the ``clk_core`` pin.
- The south strip holds only wires from the partition pins to the top's pins.
- Partitions route on M1 to M6 with their supply pins on M6. The top routes on
  M1 to M7. One third of the M7 tracks over the whole outline is kept for the
  chip network, as a 4 um blockage in every 12 um from the west edge, and the
  top's M7 straps and signals use the rest.

The CI floorplan check measures the outline ratio, the utilization of each
level's free area, the channel widths (plain channels at most 12 um), pin sides,
macro orientation (R0, R180, MX or MY only), routing layers, the M7 share and
the scan chains.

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
timing shows that skew. The clock script reports insertion and skew per domain
and for every crossing pair after each clock tree.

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
     - ``clk_div2``
     - 670 ps
   * - ``pc*_sts``
     - ``clk_div4``
     - 1.9 ns
   * - ``ctl*_rst_n``
     - ``clk_div2``, ``clk_div4``
     - 670 ps, 1.9 ns
   * - ``cfg_*``
     - ``clk_cfg``
     - 5 ns
   * - every port in ``shift`` and in scan capture
     - ``clk_core``, ``clk_cfg``
     - 3.0 ns

The requester budget leaves about 540 ps of the core cycle, so every requester
port is a register at the pin. The shift budget of 3.0 ns of the 10 ns period is
our own setting for the tester, because the requirements name none.

``ctl_rst_n`` is launched by a ``clk_core`` register and sampled by the
controllers on the forwarded clocks. It gets the controllers' own budgets, 670
ps against ``ctl_clk_div2`` and 1.9 ns against ``ctl_clk_div4``, because the
controllers abut and sample it like a command bit. The same figures hold at the
partition pin. The south strip adds about 4 um of wire and no cell, which comes
out of the partition's slack and is seen by flat timing.

The partition's ``top_`` ports are budgeted from the top's floorplan. The top's
side of a boundary path is the clock-to-output time of a top register, the
route from the band centre or the column to the farthest partition pin and the
fan-out to four partitions. The longest route, from the band centre to the
middle of the north edge of ``u_chan0`` or ``u_chan3``, is about 163 um across
and 21 um down, 184 um in all. At about 1 ps per um for a buffered route at SS
(a first estimate) the top needs about 350 ps. We give the top 600 ps and the
partition the rest of the core period less its uncertainty, 323 ps, which is
ample for an input buffer and a register at the pin. The ready of a completion
lane gets 500 ps on the top's side, because inside the partition it steers the
lane register and the timestamp-table hold.

.. list-table:: Partition ``top_`` ports
   :header-rows: 1
   :widths: 40 10 25 25

   * - Ports
     - Dir
     - Clock
     - Delay at the partition pin
   * - ``top_req{l}_valid``, ``top_req{l}_data``
     - in
     - ``clk_core``
     - input 600 ps
   * - ``top_div_sync``
     - in
     - ``clk_core``
     - input 600 ps
   * - ``top_cpl{k}_ready``
     - in
     - ``clk_core``
     - input 500 ps
   * - ``top_cpl{k}_valid``, ``_tag``, ``_rec``
     - out
     - ``clk_core``
     - output 600 ps
   * - ``top_credit{q}_*``, ``top_done{q}``, ``top_score{q}``
     - out
     - launched on ``clk_div2``, captured on ``clk_core``
     - output 600 ps

These budgets stand in the partition's own sign-off file, not in the locked
limits, and flat timing across both levels checks the paths as built.

Power
-----

The requirements allow 3% static IR drop per rail. The two levels' drops
add, so each level is held to 1.5% per rail. Partitions use M1 and M2 rails with
M5 and M6 straps and have their supply pins on M6. The top uses the same grid in
the band and the column and adds M7 straps in the free two thirds of M7, which
join the partitions' M6 pins. Over each SRAM the top's M5 straps cross the
macro's M4 supply stripes and join them with V4 vias, at least two straps of
each net per macro. Each SRAM is counted at 3 mW.

Test
----

Scan flops replace all flops but the synchronizers, the top's phase counter,
``top_div_sync`` and the divider state. The chains follow the clock domains, up
to 8,000 flops each, and none crosses a domain, so no lockup latch is needed.
The ``clk_cfg`` domain has its own chain at each level. Each partition has 8
chains and the top 4, and the partition chains appear at the top as their own
scan ports (top bits 4 + 8q to 11 + 8q for ``u_chan{q}``). The scan ports stand
in the RTL with their outputs tied low until the chains are stitched. Clock
gates are ``ICGx1`` behind a wrapper with the test enable on ``test_mode``.

During scan capture (``test_mode`` 1, ``scan_en`` 0) the divided domains run on
``clk_core`` through the bypass muxes, so every functional crossing between
``clk_core`` and a divided domain is clocked by two branches of one clock with
the divider and mux delay between them. Neither ``func`` nor ``shift`` times
these paths. We add a capture mode to the constraints (``test_mode`` 1,
``scan_en`` 0, all clocks at 100 MHz) and check hold at SS and FF in it, at both
levels and flat. This check is planned and has not run.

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

The testbench cannot change ``BG_QUEUE_DEPTH``, so a unit testbench of the
steering loop and the model run a depth of 3 with four requests to one bank
group. Two small Murphi models check the completion and credit protocol and the
steering pipeline before that RTL is written. A scan shift simulation runs
through every chain, and a short four-state simulation shows that no control
output is unknown after reset. None of these has run yet.

Known risks
-----------

- The steering loop at 952 ps under a thinned M7, with inputs from all four
  partitions.
- Horizontal capacity of the band and channel, which sets the band and so the
  top's utilization. It is checked at the first global route.
- Skew between the core and divided clocks, which costs hold buffers on every
  crossing, and the hold of the same paths in scan capture.
- Hold at FF into the SRAM pins. The SRAM has a typical view only, so its
  timing figures are estimates.
