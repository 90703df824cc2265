Scup-HLB integration notes
==========================

Each half stack of HBM3E gets one Scup-HLB, twelve per chip. The block sits
between the on-chip network on its north edge and the 16 pseudo-channel
controllers on its south edge, which abut it. These notes list what the chip
must provide and what it can rely on. Exact figures are in the design plan and
the interface specification, and are not repeated here where a check depends on
them.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Clock
     - Source
     - Notes
   * - ``clk_core``
     - chip clock pin, 1.05 GHz, north edge centre
     - Shared with the network. Insertion inside the block is held to at most
       650 ps to match it.
   * - ``clk_cfg``
     - pin, 100 MHz, west edge
     - Asynchronous to every other clock. Also the scan clock of the ring
       domain.
   * - ``ctl{q}_clk_div2``, ``ctl{q}_clk_div4``
     - made in partition q from ``clk_core``
     - Forwarded to that partition's four controllers. All eight are in phase.
       In test mode they carry ``clk_core``.

The block makes its own divided clocks, so the chip supplies no half-rate or
quarter-rate clock. The controllers must run their command, completion and
status ports on the forwarded clocks of their own partition, and must not take
another divided clock.

Reset sequence
--------------

- ``rst_core_n`` and ``rst_cfg_n`` may be asserted at any time, together or
  alone, and are asserted asynchronously inside. Hold ``rst_core_n`` low for at
  least 32 ``clk_core`` cycles and ``rst_cfg_n`` for at least 4 ``clk_cfg``
  cycles, with the clock running.
- ``clk_core`` must run during and after ``rst_core_n``, because the dividers
  start from it. The forwarded clocks stay low until then.
- After ``rst_core_n`` rises, the block raises ``rq*_req_ready`` by itself within
  64 core cycles. The network needs no other start signal and should simply wait
  for ready.
- A ``rst_core_n`` alone loses every request in flight, and no completion
  returns for those requests. The ring registers keep their values, but window
  masks written over the ring return to their reset contents and must be
  written again.
- After ``rst_cfg_n`` rises, the ring takes its first byte on the third rising
  ``clk_cfg`` edge. Earlier bytes are dropped.
- Hold both reset pins high during scan shift. After leaving test mode, give
  ``rst_core_n`` one pulse of the minimum length.

div_sync phase
--------------

The top's phase counter and ``div_sync`` keep the eight dividers in phase with
each other and with the top. Nothing in the chip needs to drive or observe them.
The forwarded clocks of all four partitions rise together on the same
``clk_core`` edge after every reset and after leaving test mode.

Controllers and ctl_rst_n
-------------------------

``ctl{q}_rst_n`` falls at once with ``rst_core_n`` and rises 32 core cycles (8
``clk_div4`` periods) after the dividers start, on an edge where both forwarded
clocks rise, the same edge on which the partition's own divided reset ends
(interface specification, Forwarded clocks and reset). While it is low a
controller must:

- drop every outstanding command, because the block has cleared its tags
- send no completion (``pc*_cpl_valid`` low)
- expect ``pc*_cmd_valid`` low

A completion for a tag that the block has not issued is dropped and counted in
the partition's tag error register. ``ctl{q}_rst_n`` is timed like a command
bit, so it may be used with release synchronous to either forwarded clock. In
test mode it stays low, but every other output may carry scan data, so the
controllers must be held by their own test control.

Port budgets
------------

The block takes the port budgets of the Scup-HLB requirements (Targets) at its
pins. They are listed with the partition's boundary budgets in the design plan
(Port budgets). Requester
ports are registers at the pin. Controller ports are timed to the forwarded
clocks at the south edge. Each input is assumed driven by a
``BUFx4_ASAP7_75t_R`` and each output loaded with 4 fF. The reset pins are
asynchronous, and ``test_mode`` and ``scan_en`` are static in each mode.

Floorplan facing
----------------

- The outline is a 2:1 rectangle of 457.920 x 228.960 um, derived from the
  first synthesis counts with a band of at least 30 um for the top's wiring
  (design plan, Floorplan).
- North edge: requester ports over the centre in four 38 um groups in
  requester order from west to east, 160 um in all, ``clk_core``, ``rst_core_n``, ``test_mode`` and ``scan_en`` at the
  centre, and the scan ports west of the requester ports.
- South edge: the controller ports in pseudo-channel order from ``pc00`` at the
  west to ``pc15`` at the east, and each partition's ``ctl{q}_*`` pins at the
  middle of its own four channels.
- West edge: the ring ports, ``clk_cfg`` and ``rst_cfg_n``.
- The block routes on M1 to M7. One third of the M7 tracks over the whole
  outline, a 4 um stripe in every 12 um, is left free for the chip network. The
  stripes are placed from the west edge of the block's SRAMs, not from the
  block's west edge (design plan, Floorplan).
- Inside the block static IR drop is held to 3% per rail, 1.5% in each level,
  from the block's M7 supply straps. The chip grid's own drop is not part of
  that figure.

Ring order
----------

The configuration ring enters at ``cfg_in`` and passes the top (node 0) and
``u_chan0`` to ``u_chan3`` (nodes 1 to 4) before ``cfg_out``, one ``clk_cfg``
cycle per node. In the chip the block's ``cfg_out`` feeds the next block's
``cfg_in``. A node counts only hops, so the hop count of a frame must include
the five nodes of every block ahead of the target on the chip's ring. Twelve
blocks make 60 nodes, which the 6-bit hop count covers with 6'h3f kept as the
mark of a served frame.
The frame format and registers are in the interface specification
(Configuration ring). A read of a window mask needs a gap between its address
and data bytes, which the ring master must leave, as given there.

Scan ports
----------

The block has 36 scan chains on ``scan_in[35:0]`` and ``scan_out[35:0]``. Bits 0
to 3 are the top's own chains and bits 4 + 8q to 11 + 8q are those of
``u_chan{q}``. No chain crosses a clock domain, and each level's ``clk_cfg``
domain has its own chain. Shift runs at 100 MHz with ``test_mode`` and
``scan_en`` high, with every domain but ``clk_cfg`` on ``clk_core``. The RTL
ties the scan outputs low, and the layout flow stitches the chains after
placement. In functional mode the scan inputs must be held and the outputs are
not read.
