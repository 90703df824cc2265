First mutants of the top
========================

The sign-off tool's mutation check drew 30 mutants over all modules and 20 in control logic of the
top's RTL and ran the nine testbench runs on each. Its first try stopped before any mutant: the
divider's clock flops use blocking assignments, so that divided-domain registers take the values
from before the core edge, and the tool's reading of the RTL drops that ordering. The divider is now
simulated as written (``[[mutants.keep]]``). The second try showed lost pin-register writes in the
configuration run, from a variable part-select in the top's ring registers, which now uses explicit
byte selects.

::

  FAIL  mutants      2 of 3 items passed, 708 s
        fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)

Control logic: 15 of 20 caught, against 14. All modules: 21 of 30, against 26, so the check is open.

Survivors and what would catch them:

.. list-table::
   :header-rows: 1

   * - mutant
     - why the runs miss it
   * - tag_available stuck at 0 in one channel's table (0), at 1 in another (100)
     - the steering routes around a channel that stops issuing, and no run drains that channel on its own
   * - a previous pick left out of the free count (3)
     - a queue overflows only when it is nearly full in the same cycle; the runs check overflow only through direct requests
   * - scheduler round-robin bit (5), completion lane search (11), lane tail select (98)
     - they change the order among equal candidates, which no run checks exactly
   * - bank occupancy decrement and increment (8, 108)
     - a bank reaches its cap of 8 only in long runs
   * - score bit 7 (19), status occupancy bit (24), rewriter channel bit (21)
     - the runs check the steering choice exactly only in the completion-bound run
   * - div2_count phase inverted (22)
     - each credit still counts once, one core cycle later
   * - mask snapshot step (95), held first requester (105)
     - the gap rule of mask reads and priority while held are not exercised at their edges

The better tests are a steering check that follows the reference model's choice every cycle, a
per-channel drain after each run, and a long run that fills a bank to its cap. They are not written
yet.

Figures: ``build/signoff-mut-top/mutants/mutants.csv`` of this run, commit 8a22b5b of the design.

The partition's own draw, tested through the top's testbench at all four partitions, caught 19 of
30 over all modules (2 more proved equivalent) and 18 of 20 in control logic, in 309 s. Its
survivors fall in the same groups: the timestamp table's free-tag search, arbitration order among
equal candidates, score bits and the configuration copies' load condition. Figures:
``build/signoff-mut-chan/mutants/mutants.csv``.
