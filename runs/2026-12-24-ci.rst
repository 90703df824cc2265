CI in three pinned chains
=========================

CI took 44 minutes (2,630 s, commit 3bd5a38) and a clean clone on this machine took 62 under
load. The test command was ``make -j2 ci``, and with two jobs the top's clock-tree stage waited about
12 minutes for a free job while two sign-off source checks held both. Every sign-off run also took
all the cores it found.

Each sign-off run now has its own target with a fixed core count, and the CI section of the
Makefile orders the steps into three chains that together take the machine's 15 cores:

.. list-table:: Chains of the clean-clone run at 12fe8b4 (minutes from the start)
   :header-rows: 1
   :widths: 14 8 62 16

   * - Chain
     - Cores
     - Steps and their times
     - Ends at
   * - layout
     - 8
     - both syntheses 0.3, partition to its views 4.0, top to its GDS 9.6, then the top's routed
       checks at 7 cores 19.3
     - 28.9
   * - first
     - 4
     - unit benches 2.0, coverage 1.5, the top's source checks 16.7, gate-level runs 1.2, both
       proofs 0.8, the partition's early check 9.9
     - 32.2
   * - second
     - 3
     - the partition's source checks 7.5, its routed checks 18.8, the top's early check 7.7
     - 34.3

The test command is now ``make -k -j5 ci``. A failed step stops the rest of its own chain and the
others run to the end, and the run still fails. No check was dropped: the same unit benches,
coverage, source checks, layouts, early checks, floorplan, scan and cut scripts, routed checks,
proofs and gate-level runs ran, and all passed.

============================  ==========  ====================  ============
Run                           Commit      Load (1-minute)       Time
============================  ==========  ====================  ============
CI, ``make -j2 ci``           3bd5a38     CI's machine          44 min 0 s
clean clone, ``-j5``, first   354f4b2     11 to 15 (with a      42 min 13 s
                                          mutant check beside)
clean clone, ``-j5``          12fe8b4     5.8 to 13.6           34 min 26 s
CI, ``make -k -j5 ci``        fe0b732     CI's machine          26 min 12 s
clean clone, ``-j5``          d7d3189     alone on the machine  32 min 30 s
============================  ==========  ====================  ============

On this machine the target of about 30 minutes is missed by four; CI's own run of fe0b732 took 26
minutes. The layout and the top's routed checks alone take 29 minutes, and inside those checks the
routing tiles run one after another at four threads, so more cores do not shorten them. The
partition's routed checks at three cores took 18.8 minutes, against 5.8 with the whole machine, and
they now end the run. The side work comes to about 65 minutes over the two side chains, so with
these core counts both cannot end under about 32. Not tried: more cores for the partition's routed
checks at the cost of the source checks.

The chain order holds only for the steps now in CI. A step added outside a chain would run beside
the others with its own threads.
