Release 1.0 (run N)
===================

Run N is release 1.0's final databases. The first clean run (runs/clean_run: ``make -j2 signoff`` from an empty
build folder at commit ``31f58b8``) built both levels to GDS; ``make top-final`` at commit ``4963095`` then took
the top on through the hold touch-up stages ``5_7_hold`` and ``5_8_hold`` and the final stage. The stages before
``5_7_hold`` were not redone, since the content of their inputs had not changed (commits ``31f58b8`` to
``4963095`` touch only ``flow/top.mk``'s rules for the new stages, ``flow/top/eco_touch.tcl`` and
``flow/top/final.tcl`` among the flow's files). Final databases: ``build/mce_tile/6_final.odb`` (sha256
``463a4c708bc29211``) and ``build/mce_top/6_final.odb`` (sha256 ``115228eab0981c8f``).

Sign-off at commit ``49037bb``, whose only change after ``4963095`` besides records is the top's recorded cell
area in ``runs/signoff.csv``:

======================================================================== =============== ======================
Command                                                                  Verdict         Checks
======================================================================== =============== ======================
``signoff run signoff/mce_tile.toml -D variant=func --release -j 3``     SIGNOFF PASS    28 passed
``signoff run signoff/mce_tile.toml -D variant=shift --release -j 3``    SIGNOFF PASS    28 passed
``signoff run signoff/mce_top.toml -D variant=func --release -j 5``      SIGNOFF PASS    32 passed
``signoff run signoff/mce_top.toml -D variant=shift --release -j 5``     SIGNOFF PASS    32 passed
======================================================================== =============== ======================

Not applicable: frozen (the configuration freezes nothing) and antenna (the kit has no antenna rules) at both
levels, and at the tile macros, rebuilt, levels and faults. The top's record check passed (22 of 22 figures within
2% of ``runs/signoff.csv``). The top's runs read the tile's sign-off from clean run 2 (below), whose tile database
and GDS are byte for byte those of run N.

Before the release runs, a plain ``signoff run`` of each top variant at commit ``4963095`` passed every check but
four: power, ir and levels could not run, because that build folder held no tile sign-off yet, and record read
the cell area 6,355.9 um2 against run M's 6,163.5 um2. ``signoff run --only placement --record`` renewed the
cell area (commit ``49037bb``), and ``--only power,ir,levels`` passed once the tile's sign-off was in place.

After the release runs, ``signoff run signoff/mce_top.toml -D variant=func|shift --record -j 3`` on run N ended
SIGNOFF PASS in both variants (31 checks, record not applicable while recording) and renewed the top's rows of
``runs/signoff.csv``: hold slack 6.989 ps (run M: 6.017 ps), power 65.91 and 35.51 mW (65.13 and 35.06 mW) and
wire length 905,414 um (897,407 um). Every top figure in that file is now run N's.

Clean run 2
-----------

``make -j2 signoff`` from an empty build folder under ``/var/cache``, started at 15:00 on commit ``0db7218``
(moved to ``49037bb`` before any sign-off of the top), at the flows' pinned thread counts (tile 8, top 8). It
shared the machine with the sign-off and the checks of run N, which slowed its routing stages (``5_3_eco`` 79
minutes against 48 in the first clean run), and it was stopped at the end of the session, in ``5_8_hold``.

- Tile: ``6_final.odb`` byte for byte run N's; ``signoff run`` SIGNOFF PASS in func and shift (28 checks each),
  and the two ``--release`` runs above.
- Top: ``1_synth.v`` and every database through ``5_6_clock.odb`` byte for byte run N's. ``5_7_hold.odb`` and
  ``5_7_hold_place.odb`` differ from run N's in some bytes, which were not traced; every log of that stage (hold
  repair in capture mode, the leaf buffers' move, route, extraction and the hold judge of each mode) is the same
  as run N's once lines of time and memory are removed.

So one uninterrupted ``make signoff`` that includes the touch-up stages has still not been run to its end.

Tile
----

The same database as tile pass 2, the first clean run and clean run 2 (``6_final.odb``, sha256
``463a4c708bc29211``): 14,988 cells at synthesis, 2,609.8 um2 routed, 54.2% utilization. Figures from the
release runs.

================================ =================================================================================
Figure                           Value
================================ =================================================================================
setup, SS                        +20.6 ps (func), +4,132.6 ps (shift), +134.5 ps (capture)
hold, FF                         +15.8 ps (func and shift), +15.6 ps (capture)
clock                            223.7 ps insertion, 27.5 ps skew, port-register skew 16.0 ps (SS)
IR drop                          func 0.074% VDD, 0.078% VSS at 4.10 mW; shift 0.061% VDD, 0.053% VSS at 1.97 mW
coverage, mutants                100% lines and branches; mutants 30 of 30, and 18 of 20 control in the release
                                 runs' draw (20 of 20 in clean run 2's plain runs)
================================ =================================================================================

Top
---

======================== ==========================================================================================
Figure                   Value
======================== ==========================================================================================
synthesis                25,280 cells, 7,175 flops; 41,186 cells placed (sign-off's count, without the tiles)
routing                  global route overflow 23 after 30 rounds (M2 4, M4 9, M6 10); 4 markers after detailed
                         routing, 0 at sign-off; DRC and LVS pass; 905,414 um of wire
area                     6,355.9 um2 of cells without fill and tiles; utilization 75.1% of the core with the tiles
setup, SS                0.0 ps in func, shift and capture
hold, FF                 +7.0 ps in func, shift and capture
clock                    port registers within 25.0 ps of their mean (474.2 ps) at SS in func, 0 of 2,228 over
                         44.4 ps; clock-pin slew 43.2 ps at TT
slew                     no pin over; worst 297.4 ps at TT (``g_row[3]`` link copy register, SI)
power                    65.9 mW func, 35.5 mW shift, tiles included
IR drop                  func 1.447% VDD (10.1 mV), 1.468% VSS (10.3 mV); shift 0.695% VDD (4.86 mV), 0.640% VSS
                         (4.48 mV), against 1.8%
bench, coverage          19 of 19 bench items, 100% lines and branches; mutants 29 of 30 and 19 of 20 control
======================== ==========================================================================================

The touch-up stages closed what the first clean run's sign-off had failed on: hold -8.1 ps at FF (now +7.0 ps),
two M6 router markers at tile edges (now none) and the VSS drop of 1.803% (now 1.468%, after 22 clock leaf
buffers moved 5 um off the row ends beside the tiles).

Project checks
--------------

``make -k signoff-checks`` on run N's final databases (``project_checks.txt`` gives each check's result lines):

===================== =========================================================================================
Check                 Result
===================== =========================================================================================
floorplan top         pass: channels 2.17 um, 32 chains of 1,170 to 1,172 flops (0.2% spread), first and last
                      top flop at most 20.4 um from its port, 0 of 56 phase-group crossings without a lockup latch
vt_share              pass: tile SLVT 16.2% of 17,104 cells, hold buffers 3.29%; top SLVT 10.5% of 41,186
                      cells, hold buffers 5.42% of 6,355.9 um2 (all modes together)
reset_sim             pass at both levels, RTL and netlist: 0 of 192 (tile) and 0 of 448 (top) samples unknown
scan_shift            pass: tile 4 chains, 3,785 flops, 1,910 shift cycles; top with its tiles 32 chains, 37,475
                      flops, 2,360 shift cycles at 5.0 ns with the four phase clocks, chain inversions and lockups
scan_capture          pass at both levels: changeover in the order of the interface, every flop of every phase
                      group holds its loaded bit, 0 unknown captured bits, every captured bit unloaded; top: 20 of
                      20 head flops ahead of group 2 and 3 tiles unloaded
clock_tree tile       pass: 228.1 to 259.5 ps insertion, 31.4 ps skew over 3,785 registers (SS)
clock_tree top        miss: spread 18.7 to 49.4 ps at SS (1 of 8 tiles within 20 ps) and 20.7 to 49.3 ps at FF
                      (0 of 8); first clean run before the touch-up: 2 of 8 at each corner, up to about 38 ps
flat_timing           pass: setup 0.0 ps at SS and FF in every mode; hold at FF +5.9 ps func, +7.0 ps shift,
                      +2.5 ps capture (first clean run before the touch-up: hold -8.1 ps)
===================== =========================================================================================

The touch-up's hold buffers and leaf moves widened the clock spread at the tile boundary, which the check reads on
the same registers; flat timing, which includes that skew, passes.

Hand-off views
--------------

``make handoff`` at commit ``4963095`` on run N: 17 tile views and 16 top views, PASS
(``handoff_mce_tile_MANIFEST.txt``, ``handoff_mce_top_MANIFEST.txt``). ``checks/view_accuracy.py --threads 2
--jobs 4`` on those views: CHECK view-accuracy FAIL, optimistic by more than 10 ps in every mode
(``view_accuracy.txt``; the largest differences per mode are in the integration notes, View accuracy).

Pictures
--------

- ``mce_top_routed.png``: the routed top (``build/mce_top/6_final.png`` of run N).
- ``mce_top_ir_{func,shift}_{vdd,vss}.png``: the top's IR maps, drawn by ``flow/common/ir_map.py`` from the
  release runs' voltage files, with the bump pads, a scale in mV and percent of the supply and the worst node.
- The tile's maps are in runs/clean_run; drawn again from clean run 2's tile sign-off, they are byte for byte the
  same.
