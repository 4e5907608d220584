Clean runs 3 and 4
==================

Both are ``make -j2 signoff`` from an empty build folder under ``/var/cache``, with ``SIGNOFF_JOBS=5`` and the
flows' pinned thread counts (tile 8, top 8). Neither reached the top's final database. ``steps.txt`` gives clean
run 4's steps with the time at which each one's log was last written.

Clean run 3
-----------

Commit ``f873ba6``, started at 20:46, on the earlier build machine, which nothing else used. The tile's
flow took 20 minutes; its ``6_final.odb`` and ``6_final.v`` were byte for byte run N's, and its ``signoff run`` in
func and shift ended SIGNOFF PASS (28 checks each). Every database of the top through ``5_3_eco_place.odb``
was byte for byte run N's. The run was in ``5_3_eco``'s route at 23:12 when the build
machine was shut down, which ended it. Its build folder went with that machine; the figures above come from the
comparisons made while it ran (database hashes against run N's, and the sign-off reports).

Clean run 4
-----------

Commit ``b96befb``, started at 23:48 on a new build machine (15 cores, 8 MiB of L3 cache), in a new empty folder.
From 23:53 to 00:20 it shared the machine with ``.ci/run`` on another clone (runs/README.rst, New-user check);
after that nothing else ran.

=================================== ===========================================================================
Part                                Result
=================================== ===========================================================================
tile flow                           23:48 to 00:37 (49 minutes, with CI beside it): ``6_final.odb`` sha256
                                    ``463a4c708bc29211`` and ``6_final.v`` ``464b76e997c0d18f``, both run N's
tile sign-off, func                 SIGNOFF PASS, 28 passed: setup +20.6 ps at SS, hold +15.8 / +15.8 / +15.6 ps
                                    at FF (func, shift, capture), IR 0.078%, 4.10 mW, cell area 2,609.8 um2,
                                    utilization 54.2%, mutants 100% and 100% control
tile sign-off, shift                SIGNOFF PASS, 28 passed: the same timing, IR 0.061%, 1.97 mW
top, through global route           00:37 to 01:18: overflow 23 after 30 rounds (run N: 23), 6,318.4 um2 of
                                    cells, setup -60.8 ps at SS before repair
top, ``5_2_drt``                    01:18 to 02:58 (100 minutes): 4 router markers (run N: 4)
top, ``5_3_eco``                    02:58 to 04:47: setup 0.0 ps and hold +10.1 ps after repair on
                                    ``5_2_drt``'s extraction, 112 hold buffers, 1,218 nets to route. Its route
                                    stopped at a pin without access point (DRT-1231) in attempts 1 (21 minutes)
                                    and 2 (34 minutes); attempt 3, with those two pins' nets unrouted too,
                                    ended with 3 router markers after 47 minutes
top, ``5_4_eco2``                   from 04:47: 60 slow wires split, 52 drivers upsized, 775 hold buffers,
                                    2,066 nets to route, setup 0.0 ps and hold +15.0 ps after repair on
                                    ``5_3_eco``'s extraction; the route's attempt 1 stopped at DRT-1231 after
                                    21 minutes
=================================== ===========================================================================

Clean run 4 was stopped at 05:15, a minute into the second attempt of ``5_4_eco2``'s route, with four route
stages (``5_5_hold`` to ``5_8_hold``), the final stage, the top's sign-off and the checks after it still to run:
at its pace they could not end the same day. It has no result for the top. ``steps.txt`` and
``make_excerpt.txt`` (the flows' summary lines from its make log) were written when it stopped.

Time on this build machine
--------------------------

The top's detailed route (``5_2_drt``) took 100 minutes in clean run 4, against about 55 minutes in clean run 3 on
the earlier machine, and every ECO route so far has stopped at least once at a pin without access point before it
ran through: ``5_3_eco``'s route took 102 minutes in three attempts, of which 55 went to the two that stopped. With
5 hours 27 minutes spent to the middle of the second of six ECO stages, the whole ``make signoff`` takes well over
8 hours on this machine. The flows' thread counts are pinned (8), since runs repeat exactly only at a fixed count,
so a faster clean run needs either a new pinned count, which changes the layout and so needs its own closure, or
routes that do not stop at pins without access.
