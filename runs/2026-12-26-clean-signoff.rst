Full sign-off in one make from a clean checkout
===============================================

``make signoff`` from a clean clone of commit 8a87590 on 2026-12-26, with an empty home folder and
nothing built, ran in one invocation and exited 0 after 125 minutes (16:29 to 18:35 UTC). No
``SIGNOFF_FLAGS`` were given, so the release bars did not apply and the record was not renewed.
The clone's tree was unchanged afterwards: the chain table and the clock-pair table it rewrites
came out as committed.

Stage stamps
------------

``make signoff`` runs its side chain (equivalence, gate-level runs, hand-off views) beside the
sign-off runs, and both makes read the same layout stamps. ``tests/stamps/run.sh`` (in the unit
benches) runs six makes at once on each kind of stamp for ten rounds. On the stamp rules of commit
6ef7f3e, where every make wrote the same temporary file, it fails; on those of this run it passes:

==============================  ===========================  ============================
Stamp                           stamp rules of 6ef7f3e        stamp rules of 8a87590
==============================  ===========================  ============================
synthesis                       24 of 60 makes failed         60 of 60 pass
layout stage                    21 of 60 makes failed         60 of 60 pass
gate-level netlists             20 of 60 makes failed         60 of 60 pass
placed netlist                  25 of 60 makes failed         60 of 60 pass
==============================  ===========================  ============================

Verdicts and figures
--------------------

The layouts rebuilt from the committed files gave the figures of the recorded runs of release 1.2
(run record "Release 1.2"); each level's record check compared them and passed.

==========================  ======================================================================
Step                        Result
==========================  ======================================================================
``hlb_chan`` sign-off       SIGNOFF PASS, 28 passed; setup +17.0 ps, hold +8.8 ps, 42 of 42 slack
                            items; 13.18 mW; mutants 90.0% (all) and 85.0% (control) by the
                            design's own bench
``hlb_top`` sign-off        SIGNOFF OPEN, 29 passed, open only the listed outline goal
                            (104,845 um2 against 100,000); setup +19.5 ps, hold +16.1 ps, 45 of 45
                            slack items; 162.09 mW
flat timing                 every pair in func, shift and capture passes; worst setup +20.3 ps
                            (func, SS), worst hold +2.1 ps (shift and capture, FF)
clock trees                 pass; flat SS clk_core insertion 527.0 ps, skew 62.6 ps; crossings
                            -30.4 to +29.7 ps
targets                     pass but the listed top utilization (0.392 against 0.62); SLVT 3.0%,
                            17.7%, 5.8% of the block; IR summed 1.783% VDD, 1.731% VSS
equivalence                 EQUIVALENT at both levels
gate-level runs             scan, divider and x-check runs pass; every bad case fails
hand-off views              SS, TT and FF of both levels read back; the control passes and every
                            broken copy fails
==========================  ======================================================================

What was not run: the release bars (``SIGNOFF_FLAGS=--release``). Under them the top's listed
outline goal cannot stand, so that run fails on the top's verdict until the outline is met.
