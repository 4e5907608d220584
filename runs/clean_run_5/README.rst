Clean run 5
===========

``make -j2 signoff`` at commit ``1917a1a``, from a fresh clone with an empty build folder and an empty ``HOME``, on
the current build machine (``env -i PATH=... HOME=... SIGNOFF_JOBS=4 PYTHON_EXE=... FLOW_HOME=... PDK_ROOT=...``).
It started at 18:41:32 and built both levels to GDS without a stop. Each stage's log time is in ``steps.txt``.

Results
-------

============================== ==================================================================================
Part                           Result
============================== ==================================================================================
tile flow                      18:41 to 18:58 (17 minutes). ``6_final.odb`` sha256 ``463a4c708bc29211`` and
                               ``6_final.v`` ``464b76e997c0d18f``, both run N's
tile sign-off, func and shift  SIGNOFF FAIL. gatesim failed in both (``credit returned beyond the limit`` at
                               243 ns in the shift run, at every seed), and in the shift variant power and ir
                               stopped on the same assertion in the workload run. The fix is commit ``8cde2b9``
                               (runs/credit_guard, The first shift edge)
top flow                       18:59 to 22:43 (3 hours 44 minutes). Every database through ``5_6_clock.odb`` is
                               byte for byte that of the rebuild at commit ``2b72d82`` (runs/credit_guard).
                               ``5_7_hold.odb``, ``5_8_hold.odb``, ``6_final.odb`` and ``6_final.gds`` differ
                               from it in some bytes, as in clean run 2, while ``6_final.v`` is the same
                               (sha256 ``3e7d4a69cf23106e``)
top sign-off                   not run by make, because it depends on the tile's sign-off, which failed
project checks in make         vt-share, floorplan-top, reset-sim (tile, top), scan-shift (tile, top) and
                               scan-capture (tile, top) pass. check-flat and check-clock's top part could not
                               run (``no final netlist of the top``), since they read the top's sign-off folder
project timing checks          after the top's sign-off below, ``make -k -j2 check-clock check-flat``: flat
afterwards                     timing passes, setup 0.0 ps at SS and FF in every mode, hold at FF +5.9 ps
                               (func), +7.0 ps (shift), +2.5 ps (capture), as at release. clock-tree-tile
                               passes. clock-tree-top fails as run N's (``signoff/pending``): 1 of 8 tiles
                               within 20 ps at SS, 0 of 8 at FF (``checks.txt``)
============================== ==================================================================================

Top sign-off on this run's databases
------------------------------------

The top's sign-off ran afterwards at commit ``8083a8c`` (the RTL of ``8cde2b9``), in a fresh clone whose build folder
held copies of this run's ``mce_tile`` and ``mce_top`` folders, at first with the tile's sign-off folders of the
rebuild at commit ``e814a53`` (runs/credit_guard).

=================================== ===========================================================================
Run                                 Result
=================================== ===========================================================================
top, func and shift, first          SIGNOFF FAIL, 30 of 32 passed each: levels failed (``no run of its own
                                    has judged this GDS``) and record with it (func 33.07 mW without the
                                    tiles). The copied tile sign-off had judged the rebuild's tile GDS, and
                                    this run's tile GDS differs from it in bytes (sha256 ``a2047faa3230b1b1``
                                    against ``db116067ff8fa556``), while the tile databases are equal
tile, func and shift, on this       SIGNOFF PASS, 28 passed each
run's tile
top, func, again                    SIGNOFF PASS, 32 passed: setup 0.0 ps, hold +6.989 ps, cell area 6,355.9
                                    um2, wire length 905,414 um, 65.91 mW, IR 1.468%, mutants 29 of 30 and 19
                                    of 20, faults 4 of 4
top, shift, again                   SIGNOFF PASS, 32 passed: 35.49 mW, IR 0.695%
=================================== ===========================================================================

Every figure equals the rebuild's at commit ``e814a53`` (runs/credit_guard) and run N's. The check lines are in
``signoff.txt``.

Not done
--------

This run does not close the README's open item of one uninterrupted ``make signoff`` that passes: its tile
sign-off failed, so make ran no top sign-off. A ``make -j2 signoff`` at the current commit from an empty folder
was not started again, since it takes about 5 hours and 30 minutes on this machine.
