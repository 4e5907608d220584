Runs
====

Each run that decided something has a record in the folder named in the last column. Slack is at the slow corner
(SS) for setup and at the fast corner (FF) for hold, in ps. Area is the placed or routed cell area without fill.
A dash means that the run did not reach the stage that gives the figure.

==================== ============== ======== ========== ======== =============== ========= ========== ==============
Run                  Stage reached  WNS      TNS        Hold     Overflow        DRC       Area (um2) Record
==================== ============== ======== ========== ======== =============== ========= ========== ==============
tile trial           placed         +31.0    0          +11.3 *  0 (M2 to M6)    -         2,478.8    tile_trial/
top trial            placed         -99.9    -2,318.5   -4.3 *   not measured    -         -          top_trial/
tile pass 1, run C   signed off     +20.0    0          +9.3     0 (M2 to M6)    0         2,617.5    tile_pass1/
tile pass 2, run C   signed off     +20.6    0          +15.6    not measured    0         2,609.8    tile_pass2/
top pass 1, run A    placed         -116.6   -477.1     -        stopped         -         -          top_pass1/
top pass 1, run B    placed         -105.1   -117.5     -        stopped         -         -          top_pass1/
top pass 1, run C    placed         0.0      0          +15.1 *  9,559           -         5,165.3    top_pass1/
top pass 1, run D    placed         -26.1    -30.0      +8.7 *   18,214          -         -          top_pass1/
top pass 2, run E    placed         0.0      0          +13.4 *  4,053           -         -          top_pass2/
top pass 2, run F    placed         0.0      0          +13.4 *  138             -         -          top_pass2/
top pass 2, run G    placed         0.0      0          +14.0 *  130             -         -          top_pass2/
top pass 2, run G    routed, GDS    -355.0   -7,939     -47.7    34 (30 rounds)  0         5,655.5    top_pass2/
top pass 3, run H    global route   -212.9   -14,021.6  -33.1    37 (30 rounds)  -         -          top_pass3/
top pass 3, run I    routed, GDS    -29.8    -63.6      -7.0     40 (30 rounds)  0         5,717.4    top_pass3/
top pass 3, run J    routed, GDS    -45.6    -104.8     -124.5   40 (30 rounds)  0         5,799.1    top_pass3/
top pass 3, run K    routed, GDS    -31.6    -72.2      -0.6     40 (30 rounds)  0         5,811.5    top_pass3/
top pass 4, run L    placed         0.0      0          +14.0 *  309             -         -          top_pass4/
top pass 4, run L    global route   -288.6   -1,009.0   -9.1     26 (30 rounds)  -         6,184.6    top_pass4/
top pass 4, run L    routed, GDS    -58.2    -166.4     +5.1     26 (30 rounds)  0         6,194.2    top_pass4/
top pass 5, run M    global route   -49.8    -252.3     +2.8     25 (30 rounds)  -         6,142.2    top_pass5/
top pass 5, run M    signed off     0.0      0          +6.0     25 (30 rounds)  0         6,163.5    top_pass5/
clean run, 31f58b8   routed, GDS    0.0      0          -8.1     23 (30 rounds)  2         6,351.5    clean_run/
run N, release 1.0   signed off     0.0      0          +7.0     23 (30 rounds)  0         6,355.9    release/
clean run 2          stopped, 5_8   -        -          -        23 (30 rounds)  -         -          release/
clean run 3          stopped, 5_3   -        -          -        23 (30 rounds)  -         -          clean_run_4/
clean run 4          stopped, 5_4   -        -          -        23 (30 rounds)  -         -          clean_run_4/
tile, b284c6a        signed off     +20.6    0          +15.6    not measured    0         2,609.8    credit_guard/
top, 2b72d82         signed off     0.0      0          +7.0     23 (30 rounds)  0         6,355.9    credit_guard/
tile, 8cde2b9        signed off     +20.6    0          +15.6    not measured    0         2,609.8    credit_guard/
top, 8cde2b9         signed off     0.0      0          +7.0     23 (30 rounds)  0         6,355.9    credit_guard/
clean run 5, 1917a1a signed off     0.0      0          +7.0     23 (30 rounds)  0         6,355.9    clean_run_5/
tile, 2db459b        signed off     +20.6    0          +15.6    not measured    0         2,609.8    tile_search/
top, 2db459b         signed off     0.0      0          +7.0     23 (30 rounds)  0         6,355.9    tile_search/
==================== ============== ======== ========== ======== =============== ========= ========== ==============

\* with ideal clocks, before the clock tree. The tile's pass 1 figures are sign-off's, on the routed and extracted
tile in every mode (tile-func); its DRC column is the router's marker count, and the kit deck's drc and lvs passed
in the shift variant's run.

Testbench records without a layout run: the tile search check of the latency run and the allocator fault that it
catches (tile_search/).

New-user check
--------------

From a fresh clone of commit ``49037bb`` into an empty folder, with ``build`` linked to an empty folder and an empty
``HOME``, on the build machine (``env -i PATH=... HOME= PYTHON_EXE=... FLOW_HOME=... PDK_ROOT=...``), while other
runs shared the machine:

======================================= ========== =========
Command (as the README gives it)        Result     Time
======================================= ========== =========
``SIGNOFF_JOBS=4 make ci``              pass       1,531 s
``make tile-place`` (after ``make ci``) pass       70 s
======================================= ========== =========

``.ci/run`` on another fresh clone of the same commit, with an empty ``HOME``: 7 passed, 0 failed, 1,020 s.
``.ci/run`` on a fresh clone of commit ``b96befb`` into an empty build folder, with an empty ``HOME``, while clean
run 4's tile flow shared the machine: 7 passed, 0 failed, 1,592 s. ``.ci/run`` on a fresh clone of commit
``2b72d82`` into an empty build folder, with an empty ``HOME``, while the top's flow shared the machine: 7 passed,
0 failed, 883 s. ``.ci/run`` on a fresh clone of commit ``2db459b`` into an empty build folder, with an empty
``HOME``, while the top's flow and the tile's sign-off shared the machine: 7 passed, 0 failed, 1,092 s. The
README's longer build commands (``make tile-final`` onwards) ran in the clean runs (runs/clean_run and
runs/release); one uninterrupted ``make signoff`` with the top's touch-up stages has not run to its end.
