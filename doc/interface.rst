Scup-HLB interface specification
================================

Four requesters hand requests to ``hlb_top`` on valid and ready handshakes at
``clk_core``. Each request is steered to one of 16 pseudo-channels, issued to
that channel's controller as a 72-bit command at half rate and completed by a
40-bit controller completion. The block returns a 64-bit completion record to
the requester in the requester's own request order. A register ring on
``clk_cfg`` configures the top and the four partitions.

Indices are used as follows throughout: requester r = 0 to 3, partition q = 0 to
3, local channel c = 0 to 3, pseudo-channel p = 4q + c (two digits at the top,
``pc00`` to ``pc15``), request lane l = 0 to 3 and completion lane k = 0 to 1.
A transfer takes place on a rising edge of the port's clock where valid and
ready are both high. Port budgets, clock targets and the floorplan are given in
the design plan.

A port's input or output delay counts from the clock at the registers behind the
port, in the level that owns the port. For a ``clk_core`` or ``clk_cfg`` port
this is the mean clock arrival at those registers: the top's own registers for
the requester, ring and scan ports of ``hlb_top``, and the partition's registers
for its ``top_`` ports. The registers behind a controller port sit in a
partition on a divided clock, so the port counts from its forwarded clock at the
pin. Flat timing takes the same references. A port of the top therefore never
counts from a partition's registers, which sit further down the clock tree.

Ports of hlb_top
----------------

In the last column, 0 is the value while the port's domain is in reset and
until its start-up count ends. Data outputs are unknown until their first
transfer, and no control output is ever unknown after reset.

.. list-table::
   :header-rows: 1
   :widths: 30 7 8 15 40

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
   * - ``clk_core``
     - in
     - 1
     -
     - runs
   * - ``rst_core_n``
     - in
     - 1
     - async
     - low
   * - ``clk_cfg``
     - in
     - 1
     -
     - runs
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - 0 in functional use
   * - ``scan_in``
     - in
     - 36
     - ``clk_core``, ``clk_cfg``
     - unused in functional use
   * - ``scan_out``
     - out
     - 36
     - ``clk_core``, ``clk_cfg``
     - 0 in functional use
   * - ``rq{r}_req_valid``
     - in
     - 1
     - ``clk_core``
     - ignored
   * - ``rq{r}_req_ready``
     - out
     - 1
     - ``clk_core``
     - 0
   * - ``rq{r}_req_hdr``
     - in
     - 96
     - ``clk_core``
     - ignored
   * - ``rq{r}_cpl_valid``
     - out
     - 1
     - ``clk_core``
     - 0
   * - ``rq{r}_cpl_ready``
     - in
     - 1
     - ``clk_core``
     - ignored
   * - ``rq{r}_cpl_rec``
     - out
     - 64
     - ``clk_core``
     - unknown
   * - ``pc{p}_cmd_valid``
     - out
     - 1
     - ``clk_div2``
     - 0
   * - ``pc{p}_cmd_ready``
     - in
     - 1
     - ``clk_div2``
     - ignored
   * - ``pc{p}_cmd``
     - out
     - 72
     - ``clk_div2``
     - unknown
   * - ``pc{p}_cpl_valid``
     - in
     - 1
     - ``clk_div2``
     - ignored
   * - ``pc{p}_cpl``
     - in
     - 40
     - ``clk_div2``
     - ignored
   * - ``pc{p}_sts``
     - in
     - 32
     - ``clk_div4``
     - ignored
   * - ``ctl{q}_clk_div2``, ``ctl{q}_clk_div4``
     - out
     - 1
     -
     - low until the dividers start
   * - ``ctl{q}_rst_n``
     - out
     - 1
     - ``clk_div2``
     - 0
   * - ``cfg_in_valid``
     - in
     - 1
     - ``clk_cfg``
     - ignored
   * - ``cfg_in_data``
     - in
     - 8
     - ``clk_cfg``
     - ignored
   * - ``cfg_out_valid``
     - out
     - 1
     - ``clk_cfg``
     - 0
   * - ``cfg_out_data``
     - out
     - 8
     - ``clk_cfg``
     - 0

The top's ``scan_in`` and ``scan_out`` bits 0 to 3 are the top's own chains,
bits 0 to 2 on ``clk_core`` and bit 3 on ``clk_cfg``. Bits 4 + 8q to 11 + 8q are
the chains of ``u_chan{q}``, in the order of the partition's own scan bits,
which are 0 to 2 on ``clk_core``, 3 to 5 on ``clk_div2``, 6 on ``clk_div4`` and
7 on ``clk_cfg``.

Ports of hlb_chan
-----------------

The partition has the ``clk_core``, ``rst_core_n``, ``clk_cfg``, ``rst_cfg_n``,
``test_mode`` and ``scan_en`` inputs of the top, 8 bits of ``scan_in`` and
``scan_out``, and the controller ports ``pc{c}_*`` of its four channels with the
same widths, clocks and reset values as at the top. ``u_chan{q}``'s ``pc{c}``
is the top's ``pc{4q+c}``. The other ports are these.

.. list-table::
   :header-rows: 1
   :widths: 30 7 8 15 40

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
   * - ``ctl_clk_div2``, ``ctl_clk_div4``
     - out
     - 1
     -
     - low until the divider starts
   * - ``ctl_rst_n``
     - out
     - 1
     - ``clk_div2``
     - 0
   * - ``cfg_in_valid``, ``cfg_in_data``
     - in
     - 1, 8
     - ``clk_cfg``
     - ignored
   * - ``cfg_out_valid``, ``cfg_out_data``
     - out
     - 1, 8
     - ``clk_cfg``
     - 0
   * - ``top_div_sync``
     - in
     - 1
     - ``clk_core``
     - ignored
   * - ``top_req{l}_valid``
     - in
     - 1
     - ``clk_core``
     - ignored
   * - ``top_req{l}_data``
     - in
     - 87
     - ``clk_core``
     - ignored
   * - ``top_cpl{k}_valid``
     - out
     - 1
     - ``clk_core``
     - 0
   * - ``top_cpl{k}_ready``
     - in
     - 1
     - ``clk_core``
     - ignored
   * - ``top_cpl{k}_tag``
     - out
     - 10
     - ``clk_core``
     - unknown
   * - ``top_cpl{k}_rec``
     - out
     - 64
     - ``clk_core``
     - unknown
   * - ``top_credit{c}_valid``
     - out
     - 1
     - ``clk_div2``
     - 0
   * - ``top_credit{c}_bg``
     - out
     - 2
     - ``clk_div2``
     - 0
   * - ``top_done{c}``
     - out
     - 1
     - ``clk_div2``
     - 0
   * - ``top_score{c}``
     - out
     - 8
     - ``clk_div2``
     - 0

At the top, bit q of lane l's valid goes to ``u_chan{q}``'s
``top_req{l}_valid``, and the lane payload goes to all four partitions.

Requests
--------

``rq{r}_req_ready`` comes from a register. It is high in a cycle when the
start-up count after ``rst_core_n`` has ended and, in the requester's 4-entry
skid queue, at most two entries were in use after the previous cycle's pop,
not counting a header taken in that cycle. All four entries can therefore
fill. A header is taken in every cycle where valid and ready are both high, up
to one per requester and cycle. The block places no other condition on
``rq{r}_req_valid``, which may fall without a transfer. With ready held high
and no stall the block takes four requests every core cycle.

A header taken on core edge E into an empty skid is in R2 from edge E + 1 and
in R3 from edge E + 2, and, unless it holds in R3, its pick is on its request
lane from edge E + 3. R1 decodes the head of the skid and holds no request of
its own, so while a request holds in R3 its requester's next request waits in
R2 and the skid fills by the ready rule.

.. list-table:: Request header ``rq{r}_req_hdr``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [39:0]
     - byte address, bits [4:0] ignored (32-byte access)
   * - [40]
     - write
   * - [41]
     - direct, the request bypasses the window and goes to the channel in
       [45:42]
   * - [45:42]
     - direct channel, 0 to 15
   * - [47:46]
     - ignored
   * - [63:48]
     - transaction id, returned in the record
   * - [95:64]
     - data handle, passed unchanged in the command

The address is decoded as follows, with ``^`` for exclusive or.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Bits
   * - column (6)
     - addr[10:5]
   * - bank (2)
     - addr[12:11]
   * - bank group (2)
     - addr[14:13] ^ addr[16:15]
   * - row (15)
     - addr[29:15]
   * - window (6)
     - addr[20:15] ^ addr[26:21] ^ addr[32:27] ^ addr[38:33]

Address bits [39:30] reach no command field, and bit 39 affects nothing.

A request is placed in the 256-slot reorder buffer of its requester in order of
acceptance. While all 256 slots of a requester hold requests without a released
record, that requester's pipeline stalls and its ready falls. A record leaves
its slot when release reads it, and up to four released records wait for
``rq{r}_cpl_ready``, so a requester whose ``rq{r}_cpl_ready`` stays low can have
264 requests taken and not delivered.

Steering
~~~~~~~~

A request that is not direct takes the 16-bit mask of its window, and a direct
request takes the one-hot mask of its direct channel. The rest of the steering
is the same for both. In R3, for every requester r with a valid request:

- ``prefix[r]`` is the number of valid R3 requests ahead of r in the rotating
  priority that have the same bank group. Requester 3 has the first place in
  the first cycle with ``rq{r}_req_ready`` high after a core reset. The requester in first place keeps it while its request is
  held in R3, and otherwise the first place moves to the next requester at the
  end of the cycle.
- ``free[p][bg]`` is the top's credit for the queue less the number of the
  previous cycle's picks for that queue.
- p is eligible when it is in r's mask and ``free[p][bg] > prefix[r]``.
- r picks the eligible channel with the lowest top score, the lower channel
  number winning a tie.
- A request with no eligible channel holds in R3 and tries again the next
  cycle.

Credits start at ``BG_QUEUE_DEPTH`` for every queue. A credit counter loses the
picks of the cycle in R4 and gains the credits returned by the partition, which
are counted once per ``clk_div2`` cycle as described under the partition
boundary below.

Scores
~~~~~~

The partition builds a score per channel on ``clk_div2``::

   part_score = sat255( (lat_int >> lat_shift) + occupancy / 4
                        + throttle / 4 + outstanding / 2 )

``lat_avg`` is a 12-bit moving average with 4 fraction bits, reset to 0 and
updated at every captured completion by ``lat_avg += ((lat << 4) - lat_avg) >>>
avg_shift``, where ``lat`` is the record's latency field and the shift is
arithmetic. ``lat_int`` is its integer part (``lat_avg[11:4]``). ``occupancy``
and ``throttle`` are the last captured ``pc_sts`` fields, ``outstanding`` is
the number of tags in use (0 to 32), which takes issues and frees one
``clk_div2`` cycle late, and every division rounds down. ``lat_shift`` and
``avg_shift`` are partition registers.
The score register changes at most two ``clk_div2`` stages after the capture of
the completion that changed it.

The top's score of channel p is ``sat255(part_score[p] + 2 * inflight[p])``,
where ``inflight[p]`` gains the picks in R4 and loses the completion strobes
(``top_done``). A completion's effect on the score that R3 reads arrives within
8 core cycles of its capture at the controller port, in every case.

Windows
~~~~~~~

The window table holds 64 masks of 16 bits. After ``rst_core_n`` window w has
the 8 members (w + k) mod 16 for k = 0 to 7. It is written by the ring and by
the rewriter.

The rewriter works in visits of 64 core cycles, counted from the release of
the top's core reset, and visits windows 0, 1, and so on to 63 and then 0
again, one per visit, whether it is enabled or not. In the first cycle of a
visit it reads the window's mask. In cycle 1 + c it samples the top score of
channel c. In cycle 17 it swaps the member with the highest score for the
non-member with the lowest, the lowest channel number winning a tie on either
side, if the member's score exceeds the non-member's by more than the
hysteresis, the rewriter is enabled and the window is not pinned. The new mask
is used by R2 from cycle 18 on.

Controller ports
----------------

``pc{p}_cmd_valid`` and ``pc{p}_cmd`` come from ``clk_div2`` registers. Once
valid is high it stays high and the command stays unchanged until a
``clk_div2`` edge with ``pc{p}_cmd_ready`` high. Each channel issues at most one
command per ``clk_div2`` cycle.

.. list-table:: Command ``pc{p}_cmd``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [4:0]
     - tag, the timestamp-table entry
   * - [5]
     - write
   * - [7:6]
     - bank group
   * - [9:8]
     - bank
   * - [24:10]
     - row
   * - [30:25]
     - column
   * - [31]
     - direct
   * - [63:32]
     - data handle
   * - [71:64]
     - reorder-buffer slot, for tracing at the controller

The scheduler of each channel looks at the heads of its four bank-group queues
and takes them in round-robin order over bank groups, starting at bank group 0
after reset. The order moves on only when a command is issued, and the bank
group after the issued one then comes first. With the bank-aware setting on, a
head is passed over on a ``clk_div2`` edge while its bank is marked busy in the
latest status captured at least two ``clk_div2`` edges earlier, or while 8
commands to its bank are issued and not completed, an issue of the previous
cycle included. When an issue and a
completion to a bank meet at a count of 7, the bank reads full for one extra
cycle. A command is issued only while a tag is free and the command register is
not holding an unaccepted command, and it takes the lowest free tag. A tag
whose completion is captured on ``clk_div2`` edge C is free for an issue from
the fourth ``clk_div2`` edge after C when a lane takes its record at once, and
later while the record waits for a lane.

The partition registers a request lane on the first core edge after the top's
lane register loads and writes the queue on the second. A request written into
an empty queue on core edge W is issued on the first ``clk_div2`` edge X that is
at least three core edges after W, when no other queue of the channel holds a
request, its bank and a tag are free and the command register is empty, because the queue's head valid and head bank are
``clk_div2`` registers.

``pc{p}_cpl_valid`` and ``pc{p}_cpl`` are sampled on every ``clk_div2`` edge.
There is no ready, and the partition takes one completion per channel and
cycle.

.. list-table:: Controller completion ``pc{p}_cpl``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [4:0]
     - tag
   * - [7:5]
     - status
   * - [39:8]
     - completion info

A tag is outstanding from the ``clk_div2`` edge that loads its command into the
command register until the core edge on which its record enters a completion
lane register. A completion for a tag that is not outstanding, or for a tag whose entry
already holds a completed record, is dropped and counted in the partition's
error register. It never completes a request.

``pc{p}_sts`` is captured on every ``clk_div4`` edge. Bits [15:0] mark each bank
id busy (refresh), [23:16] give the controller's queue occupancy and [31:24] its
throttle level.

Forwarded clocks and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

``ctl{q}_clk_div2`` and ``ctl{q}_clk_div4`` are the outputs of partition q's
bypass muxes. They are low until the divider starts, both rise on the same core
edge, and all eight forwarded clocks of the block are in phase. In test mode
they carry ``clk_core``.

``ctl{q}_rst_n`` comes from a ``clk_div2`` register. It falls at once when
``rst_core_n`` is asserted and rises exactly ``DIV_RESET_CYCLES`` (32) core
cycles after the divider starts, on the edge where both forwarded clocks rise,
the same edge on which the partition's divided domains leave reset. In test
mode it stays low. The controller must drop every outstanding command while it is low and
must send no completion then, so no completion can return for a tag that the
reset has cleared. It may be used as a reset with asynchronous assertion and
release synchronous to either forwarded clock.

Partition boundary
------------------

The top and the partitions exchange the following on their ``top_`` ports. The
partition's divided-domain registers change at the start of the cycles where
the top's phase count is 1 or 3. The top registers ``top_credit``, ``top_done``
and ``top_score`` on every core edge and counts credits and strobes only in the
cycles where its phase count is 2 or 0, so every pulse, which lasts one
``clk_div2`` cycle (two core cycles), is counted exactly once.

Request lanes
~~~~~~~~~~~~~

Lane l always carries requester l's request, from R4 registers. The payload is
shared by the four partitions and the valid is per partition. There is no
ready, because the top sends a request only when it holds a credit for the
target queue.

.. list-table:: Lane payload ``top_req{l}_data``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [1:0]
     - local channel
   * - [3:2]
     - bank group
   * - [5:4]
     - bank
   * - [20:6]
     - row
   * - [26:21]
     - column
   * - [27]
     - write
   * - [28]
     - direct
   * - [60:29]
     - data handle
   * - [70:61]
     - reorder-buffer tag {requester, slot}
   * - [86:71]
     - transaction id

Credits and strobes
~~~~~~~~~~~~~~~~~~~

``top_credit{c}_valid`` is high for one ``clk_div2`` cycle when an entry of
queue ``top_credit{c}_bg`` of channel c was freed by an issued command, at most
once per channel and cycle. ``top_done{c}`` is high for one ``clk_div2`` cycle
when a completion was captured on ``pc{c}_cpl`` in the previous cycle and
completed its command. It comes from the register right after the capture
register and has no handshake. A completion that is dropped for its tag (see
Controller ports) raises no ``top_done``.
``top_score{c}`` is the partition score.

Completion lanes
~~~~~~~~~~~~~~~~

``top_cpl{k}_valid``, ``top_cpl{k}_tag`` and ``top_cpl{k}_rec`` come from
registers and ``top_cpl{k}_ready`` from a top register. Once valid is high the
lane holds its tag and record until a core edge with ready high.

Each channel offers its completed records one at a time, in round-robin order
over its tags. The two lanes are filled in round-robin order over the four
channels, lane 0 first, and each channel's offer is taken at most once per
``clk_div2`` cycle. The tag is the request's reorder-buffer tag. The record
carries the local channel in bits [21:20] and has bits [23:22] at 0, which the
top fills in with the partition number.

``top_div_sync`` is high in one core cycle in four, as described in the design
plan (Clocks and modes). A partition's divider starts only from it and ignores
it once running.

Completions to requesters
-------------------------

``rq{r}_cpl_valid`` and ``rq{r}_cpl_rec`` come from registers, and
``rq{r}_cpl_ready`` goes only into a register. Once valid is high the record
stays unchanged until a core edge with ready high. Records leave each requester
in the order in which its requests were accepted, one per cycle while ready
stays high.

.. list-table:: Completion record ``rq{r}_cpl_rec``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [15:0]
     - transaction id
   * - [16]
     - write
   * - [19:17]
     - status from the controller completion
   * - [23:20]
     - pseudo-channel p, [21:20] local channel c from the partition and
       [23:22] partition q from the top
   * - [31:24]
     - latency in ``clk_div2`` cycles from the edge that loaded the command
       into the command register to the edge that captured its completion,
       saturating at 255
   * - [63:32]
     - completion info (``pc_cpl[39:8]``)

Note that the latency includes the time a command waits for
``pc{p}_cmd_ready``. From release 1.1 the field is min(255, L) for a command
outstanding L ``clk_div2`` cycles, however long. Release 1.0 takes it from a
16-bit ``clk_div2`` count, so there a command outstanding for more than 65,535
cycles reports L modulo 65,536, saturated at 255.

Configuration ring
------------------

The ring runs on ``clk_cfg`` in this order: ``cfg_in``, top node, ``u_chan0``,
``u_chan1``, ``u_chan2``, ``u_chan3``, ``cfg_out``. Every node registers each
byte, so a byte appears at ``cfg_out`` 5 ``clk_cfg`` edges after it was
presented at ``cfg_in``. The top is node 0 and ``u_chan{q}`` is node q + 1.

A frame is four bytes with valid high, and cycles with valid low may stand
between its bytes. Every node counts bytes from its reset, so a byte that is
lost or added misaligns every later frame until ``rst_cfg_n``.

.. list-table:: Frame
   :header-rows: 1
   :widths: 10 90

   * - Byte
     - Content
   * - B0
     - {op[1:0], hop[5:0]}. op 01 is a write, 10 a read, 00 and 11 do nothing
   * - B1
     - register address
   * - B2
     - data
   * - B3
     - status, bit 0 is the acknowledge

A node that receives B0 with hop 0 and op 01 or 10 is the target. It writes B2
into the register (01) or replaces B2 with the register's value (10), sets B3
bit 0 and forwards B0 with hop 6'h3f. Every other node forwards hop less 1,
except that 6'h3f stays 6'h3f. A frame with a hop above 4 returns with B3 bit 0
as it was sent. A write takes effect in the ring register on the ``clk_cfg``
edge on which B2 passes the target. The copies used in the core and divided
domains follow it within 16 ``clk_cfg`` cycles, and a write is never lost
however closely frames follow each other.

Addresses that are not listed read as 0, and writes to them are ignored but
acknowledged.

.. list-table:: Top registers (node 0)
   :header-rows: 1
   :widths: 14 20 10 10 46

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00 to 0x07
     - pin
     - rw
     - 0
     - byte i holds the pin bits of windows 8i to 8i + 7
   * - 0x08
     - control
     - rw
     - 0x01
     - [0] rewriter enable
   * - 0x09
     - hysteresis
     - rw
     - 16
     - score difference that a swap must exceed
   * - 0x0a
     - status
     - r, w1c
     - 0
     - [0] sticky mask write error, cleared by writing 1
   * - 0x40 + 2w
     - mask low
     - rw
     - table
     - bits [7:0] of window w
   * - 0x41 + 2w
     - mask high
     - rw
     - table
     - bits [15:8] of window w, writing it writes the mask

The top keeps the last written low byte with its window number. Writing the
high byte of window w writes the mask with that low byte if it was written for
window w. Otherwise nothing is written and the mask write error is set. A mask
with no member or with more than 8 members is not written and sets the error as
well. The error is set within 16 ``clk_cfg`` cycles after the high byte's
``clk_cfg`` edge. The new mask is used by R2 within 6 core cycles after the
high byte's ``clk_cfg`` edge.

A read of a mask byte (0x40 to 0xbf) returns a snapshot that a handshake
between ``clk_cfg`` and ``clk_core`` fetches from the table after the address
byte. B2 must therefore reach the top node 12 or more ``clk_cfg`` edges after
B1, with valid low in the cycles between them. Every node registers each byte,
so the spacing at ``cfg_in`` is the same. The read then returns the value that the window's mask held in one
core cycle between B1 and B2, never a mix of the values before and after a
rewrite. For a stable read, clear the rewriter enable first.

.. list-table:: Partition registers (node q + 1)
   :header-rows: 1
   :widths: 14 20 10 10 46

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - lat_shift
     - rw
     - 2
     - [2:0] latency shift of the score
   * - 0x01
     - avg_shift
     - rw
     - 3
     - [2:0] moving-average shift
   * - 0x02
     - scheduler control
     - rw
     - 0x01
     - [0] bank-aware scheduling
   * - 0x03
     - tag errors
     - r
     - 0
     - completions for tags that were not outstanding, saturating at 255,
       cleared by ``rst_core_n``

Unused bits of these registers read as 0. The tag error count is kept in
``clk_div2`` and copied to the ring register by a handshake, so a read can lag
the latest error by one round of that handshake.

A core reset clears the count but not the ring register. Until the first round
of the handshake after the divided domains start, a read of the tag errors
returns either the count from before the reset or 0, depending on the phase of
the handshake when the reset came, which the ring cannot see. From 16
``clk_cfg`` cycles after ``rst_core_n`` rises, a read returns the count since
the reset.

Where requests meet
-------------------

The block holds no data and keeps no copies. Where data lives is the business of
the requesters and the data network, so the block keeps only the orders given
here.

Same address from two requesters
   Both are accepted and steered on their own, to the same channel or to
   different ones, in no fixed order. Each completes in its own requester's
   order.

Read after a write to one address
   Requests are not ordered against each other across channels, even to one
   address, so a later read may be served before an earlier write by another
   channel. A requester that needs order uses direct requests. Direct requests
   of one requester to one channel and bank group are issued in the order of
   their acceptance, and the controller keeps the order within a bank. Between
   requesters, requests to one queue are issued in the order in which they leave
   R4, which need not be their order of acceptance.

Two requests to one queue in one cycle
   Several lanes may write one queue in one cycle. They are written in lane
   order, lane 0 first, and issued in that order. The credits guarantee room
   for all of them.

Credit return and pick on one queue
   A credit returned in a cycle is used for eligibility from the next cycle on.

Completion strobe and pick on one channel
   Both change the in-flight count in the same R4 update.

A completion and an issue on one tag
   An issue takes only a free tag, and a tag becomes free only after its
   record has left on a lane. A completion that names a free tag is dropped
   and counted, even when the same tag is issued on the same edge, and the
   completion that follows the issue completes the new command.

Two completion lanes to one requester
   The west and east merges each pass one record per requester and cycle. Both
   are written if their slot parities differ. Otherwise one waits, the two
   sides taking turns, and the waiting lane keeps its ready low.

Completion write and release of one slot
   Release reads a slot only after the cycle in which its valid bit was set, so
   an SRAM never sees a read and a write of one address in one cycle.

A ring write to a window while it is being rewritten
   A ring write reaches the table one core cycle after the ring crossing's
   write pulse. If it reaches the table in any cycle of a visit to the same
   window from the mask read up to the swap (cycles 0 to 17), the ring write
   stands and the swap is dropped. A write refused for its member count drops
   the swap as well. Otherwise the later one stands.

Resets
------

Reset of the core domains
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` is asserted asynchronously and clears at once every
``clk_core``, ``clk_div2`` and ``clk_div4`` flop that holds state: the skid
queues, the pipeline valids, the credits (to ``BG_QUEUE_DEPTH``), the in-flight
counts, the reorder-buffer pointers and valid bits, the window table (to its
reset contents), the rewriter, the phase counter, the dividers, the bank-group
queues, the timestamp tables, the latency averages, the occupancy counters, the
lane registers and the tag error counters. The SRAM contents are not cleared.

During the reset every ``rq{r}_req_ready``, ``rq{r}_cpl_valid``,
``pc{p}_cmd_valid``, ``ctl{q}_rst_n`` and lane valid is 0, the forwarded clocks
are low, and all inputs of these domains are ignored. The ring keeps running,
and its registers keep their values and can be read and written. A window mask
write whose B2 passes the top node while ``rst_core_n`` is low is lost, although
its frame is acknowledged, and one within 4 core cycles after ``rst_core_n``
rises may be lost. A later write takes effect, also during the start-up count.

Every accepted request without a released record is lost, and no completion is
returned for it after the reset. The core-domain copies of the ring registers
load the ring values again within 16 ``clk_cfg`` cycles after the reset ends,
and the rewriter stays off until they have. Masks written over the ring must be
written again.

After the pin rises, each level releases through its synchronizer and the
start-up runs as follows:

#. The top's phase counter starts at 0 in the first cycle after its release.
#. ``top_div_sync`` is high in the first cycle with count 3 that is at least
   ``DIV_SYNC_FIRST`` cycles after the release, which is 11 core cycles after
   the release, and in every fourth cycle from then on.
#. Each divider starts on the core edge after its registered copy of
   ``top_div_sync`` is high, and both divided clocks rise on that edge. It is
   the edge that starts a cycle with count 1.
#. ``DIV_RESET_CYCLES`` core cycles later, on an edge where both divided clocks
   rise, the divided domains leave reset and ``ctl{q}_rst_n`` rises.
#. The top's start-up count runs from its first ``div_sync`` and ends
   ``DIV_RESET_CYCLES + 3`` core cycles (35) after it. The first
   ``rq{r}_req_ready`` is high one cycle after that.

``rq{r}_req_ready`` rises within 64 core cycles of the rise of ``rst_core_n``.
A request presented in the first cycle after the pin rises is not taken, because
ready is low until the start-up count has ended.

Reset of the ring
~~~~~~~~~~~~~~~~~

``rst_cfg_n`` clears every ring node, the ring registers of every level to the
reset values in the tables above, and the ``clk_cfg`` side of every
configuration crossing. The core-domain and divided-domain copies take the
reset values within 16 ``clk_cfg`` cycles after ``rst_cfg_n`` rises. The window
table keeps its masks. A frame in flight is lost, and ``cfg_out_valid`` is 0
during the reset.
Traffic on every other port goes on undisturbed, but with the reset values, for
example with no window pinned.

The ring domain of each level releases through a two-stage synchronizer, so
the ring takes its first byte on the third rising ``clk_cfg`` edge after
``rst_cfg_n`` rises. Bytes presented before that edge are dropped, and a frame
that loses its first byte misaligns the ring, so the ring master must wait.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum
     - Reason
   * - ``rst_core_n``
     - 32 ``clk_core`` cycles
     - Assertion clears every flop at once, so the length need not cover the
       pipeline. The pin must stay low while its reset tree reaches every flop
       and while the two stages of every synchronizer on it clear (2 cycles). A
       ring-to-core handshake caught by the reset must see its core side
       cleared for longer than its synchronizer takes to settle (3 cycles). 32
       cycles keep a wide margin over these and equal ``DIV_RESET_CYCLES``, the
       reset that the controllers see after the dividers start.
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles
     - Assertion clears every ring flop at once. The pin must stay low while
       its reset tree reaches every flop and the two stages of every level's
       synchronizer clear (2 cycles), and 4 cycles keep a margin over that.
       The copies in the other domains take the reset values after the
       release, so they set no length.

Both resets may be asserted together, in any order and from any state. The
testbench applies them at exactly these lengths.

Test mode
---------

While ``test_mode`` is 1 the divided domains run on ``clk_core``, the forwarded
clocks carry ``clk_core``, the dividers are held stopped and the reset
synchronizers and the divided reset pass the pins straight through.
``ctl{q}_rst_n`` comes from a register off the scan chains whose input
``test_mode`` clears, so it is low from the second core edge in test mode on.
Every other functional output may carry scan data, so the controllers must be
in their own test mode or reset.

``test_mode`` also clears the count of the divided reset. After ``test_mode``
returns to 0 the divided domains therefore stay in reset until
``DIV_RESET_CYCLES`` core cycles after the dividers restart. After test mode,
pulse ``rst_cfg_n`` and ``rst_core_n``, each at its minimum length, because the
ring's flops hold scan data. The two pulses start the block as after any reset,
and all dividers start on one ``div_sync``.
