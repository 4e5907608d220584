Top pass 4
==========

Pass 4 reruns the top from synthesis on the RTL of commit ``36fa845`` (the merge's second entry and the flow
control between E6 and E7) with the changes that the sign-off of run K (top pass 3) called for. The tile is the
same flow's tile (tile pass 2), rebuilt from committed files on this machine. The figures come from the top flow
of commit ``f04f3ed`` unless a row names another. Run L is the first run of the pass.

Changes from run K
------------------

=========================================== =================================================================
Change                                      Reason in run K
=========================================== =================================================================
``qm*_ready`` reaches only north-band        setup -31.6 ps at SS from ``qm0_ready`` to ``g_row[0]``'s grant,
registers; the merge holds two entries       230 um down the spine (Design review, R21)
(RTL)
the 12 ``clk_core`` flops nearest each scan  chain 24 ended in the north band, 300 um from ``scan_out[24]``;
port taken for that chain end, each end in   the output missed setup by 20.2 ps
turn; floorplan check of the ends (50 um)
a repeater every 100 um on merge outputs     707.5 ps of slew at SS on ``g_row[2]``'s ``merge_copy[232]`` net
bound for the north band, at placement
the scan enable's clustered tree built at    610.2 ps of slew at TT on the tree's upper input
placement, not in the second ECO round
each tile's clock pin set ahead of the top   tile boundary spread 18.1 to 64.0 ps at SS against 20 ps; the
registers beside it by the arrival at the    view's midpoint (177.4 ps) lies 6.5 ps before the port registers'
tile's port registers (183.9 ps)             mean (183.9 ps)
hold ECO stage on the extracted wires, per   hold -0.6 ps at FF; the second ECO round judged hold on its own
mode (5_5_hold), judged on a new extraction  global-route estimate (-57.8 ps)
=========================================== =================================================================

Placement trials
----------------

The spine repeaters were judged at placement by the global-route overflow of the placed report (three rounds),
each trial from the same stitched database. The congestion sat at the spine's edges beside the tiles' egress pins
of rows 1 and 2 and at the north band's corners in every trial (``mce_top_run_l_place_congestion.png``).

=============================================================== ===========
Placement                                                       Overflow
=============================================================== ===========
RTL before the review's reduction, run K's place script          222
the same with the scan enable tree at placement and 20% margins  360
and ``repair_design -max_wire_length 60`` on every wire          2,804
new RTL, tree, repeaters every 70 um on merge outputs only       1,495
the same at 100 um (run L)                                       309
=============================================================== ===========

Run L
-----

========================= ====================================================================================
Stage                     Result
========================= ====================================================================================
synthesis                 26,448 cells, 7,175 flops, 3,903 um2; die 189.648 x 332.640 um
scan stitch               32 chains of 224 to 225 top flops; chain ends: first flop at most 20.4 um and the
                          12th at most 47.8 um from its port. The previous stitch on the same global placement
                          put 53 chain ends over 50 um, up to 379.9 um, and ``checks/floorplan.py`` failed on it
placement                 1,085 spine repeaters on 591 merge outputs; scan enable tree of 512, 64, 8 and 1
                          buffers behind 2 delay cells for 7,353 loads; setup 0.0 ps after repair (placement
                          wires, SS); overflow 309 (``mce_top_run_l_placed.png``)
port paths                every data input reaches only registers of its own band, every output but the tied
                          row bits of ``qm*_copy`` leaves a register in its band; worst ``pl0_valid`` +45.9 ps
                          (``make top-ports``, placement wires, SS, func)
clock tree                each tile's pin within -9.3 to +6.2 ps of its wanted arrival after 7 steps (1,093
                          top registers beside each tile); ``clk_reg`` registers at 484.9 ps after 20 delay
                          buffers, ``clk_core`` registers at 488.5 ps; 2,228 port registers, 11 more than 44 ps
                          behind their mean (484.4 ps)
after repair              setup 0.0 ps, hold +11.6 ps (placement wires); hold buffers 4.64% func, 0.00% shift,
                          0.51% capture of the top's cell area
global route              overflow 26 after 30 rounds; setup -288.6 ps (TNS -1,009.0 ps), hold -9.1 ps on
                          global-route wires, unrepaired; 101 slew pins, worst 1,040.5 ps
                          (``mce_top_run_l_grt_congestion.png``)
detailed route            0 router markers (about 35 minutes, 8 threads)
ECO on extracted wires    before: setup -233.1 ps (TNS -1,113.8 ps), hold -0.9 ps; after repair_timing 0.0 ps
                          and +10.0 ps (new nets on global-route wires); 2 clock repeaters on long leaf wires;
                          118 delay cells (0.11%); 1,208 nets routed again, 0 router markers (one retry after a
                          pin without access). Nine link-output control registers (``link_valid``, ``skid_valid``,
                          ``sent`` of rows 0, 2 and 3) reported 33 to 42 ps behind the port registers' mean
                          (507.2 ps)
second ECO round          before: setup -83.1 ps (TNS -271.3 ps), hold -9.9 ps on the first round's extracted
                          wires. The worst path starts at ``g_row[1]``'s ``east_grant``, whose clock leaf
                          (``clkbuf_leaf_25_clk_core_regs``) arrives 111.5 ps after its parent over a long wire,
                          565.6 ps against the registers' mean of about 500 ps. 43 slow wires split, 8 drivers
                          upsized; after repair_timing 0.0 ps and +15.0 ps, 897 delay cells (0.83%); 2,214 nets
                          routed again
hold ECO (5_5_hold)       on the second round's extracted wires at FF: func hold -3.0 ps, 3 delay cells, +5.8 ps;
                          shift +14.1 ps, none; capture -17.7 ps, 5 delay cells, +5.1 ps (the capture fix lengthens
                          the ``rst_core_n`` input's chain). Routed again with 0 router markers, extracted again
                          and timed per mode: hold +5.8 ps func, +14.2 ps shift, +5.1 ps capture at FF, as the
                          stage had estimated for its own buffers. Setup at SS reads -58.2 ps in func on these
                          wires; the stage repairs no setup
final                     42,747 cells with taps, 6,291.2 um2; GDS merged with the tile
                          (``mce_top_run_l_routed.png``)
========================= ====================================================================================

The worst path at global route runs from ``g_row[3]``'s ``skid_valid`` in the north band through a ``NOR2x1``
(549.3 ps) to the enable of the merge's clock gate, which the review of the change named as the new path. The
gate's clock pin sits 239 ps ahead of the launching register's, so the enable has about 650 ps of the cycle. The
``merge_valid`` and ``skid_valid`` nets of row 3 read 702.8 ps and 686.5 ps of slew. Both are left to the ECO on
the extracted wires.

Registers beside the tiles
--------------------------

The clock tree's placement estimate of run L (``4_cts.odb``, SS, func) was read for the top registers that drive
or capture each tile's pins (about 1,094 per tile). Their bulk arrives within a few ps of the tile's port
registers (each tile's pin plus 183.9 ps), but each set has a tail of late ungated control registers:

======= ======================== ======================== ====================================================================
Tiles   top registers (ps)       tile port registers (ps) latest
======= ======================== ======================== ====================================================================
0 and 4 477.9 to 517.5 and 511.2 484.6 and 483.0, +/- 5   ``u_ingress.tile_select_link_*[0]``, credit counter
1 and 5 480.5 to 573.9           482.9 and 482.0, +/- 5   ``g_row[1]``'s ``merge_valid``, ``spare_valid``, ``last_east``
2 and 6 473.9 to 514.2 and 511.2 468.2 and 482.2, +/- 5   ``g_row[2]``'s ``last_east``, ``u_ingress.tile_valid``
3 and 7 478.2 to 529.1           476.4 and 481.9, +/- 5   ``g_row[3]``'s grants and ``last_east``
======= ======================== ======================== ====================================================================

The ungated registers hang on the tree that the builder made for them alone (``clk_core_regs``), whose few
sinks are spread over the die. Its leaves sit on long wires from their parents: ``clkbuf_leaf_25`` beside row 1
arrives 104.2 ps after its parent at placement and 111.5 ps once routed. A trial on ``4_cts.odb`` (not in the
flow) moved the clock pin of each register beside a tile that arrived over 8 ps late onto the nearby clock
buffer (within 40 um, at most 4 added loads) whose output arrival came nearest the mean: 262 of 2,764 pins moved,
the range went from up to 573.9 ps to 470.2 to 507.7 ps, and 217 still arrived more than 10 ps after the mean of
483.5 ps, because the added loads slowed the buffers' other sinks. Closing the 20 ps spread needs the tree of the
ungated registers built with the rest, or its leaves driven without long wires.

Sign-off of run L
-----------------

``signoff run signoff/mce_top.toml -D variant=func|shift --record -j 7`` on the final database, after the tile's
own runs (``signoff run signoff/mce_tile.toml -D variant=func|shift --record``, SIGNOFF PASS, 27 checks each).
A first pair of top runs, started beside the tile's, could not read the tile's power report yet and was stopped;
these figures come from the second pair.

=============================== ======================================================================
Check                           Result (func and shift variants)
=============================== ======================================================================
verdict                         SIGNOFF OPEN, 28 checks passed each; open: slack, clocks, electrical
slack                           setup at SS -58.2 ps in func, 6 of 16,818 endpoints, all on row 0's bus
                                from ``merge_copy`` to ``link_copy``: three spine repeaters, then two
                                ``BUFx2`` and an ``INVx1`` (250 ps) from repair, with the capture clock
                                56 ps ahead of the launch. Hold at FF met in every mode (+5.1 ps worst)
clocks                          port-register skew 64.7 ps at SS against 44.4 ps (6 of 2,228 registers,
                                worst ``g_row[3]``'s ``skid_valid`` at 534.6 ps against a mean of
                                469.8 ps), 51.0 ps at TT
electrical                      17 pins over 320 ps at SS (13 at TT, 10 at FF), worst the inputs of the
                                second ECO round's wire splits ``eco2_wire_split_39`` (599.5 ps) and
                                ``_5`` (571.4 ps), whose drivers are repair buffers left at their size
power                           65.2 mW func, 35.1 mW shift (each tile at its own run's 4.105 and 1.965 mW)
IR drop                         func 1.43% VDD (10.0 mV), 1.61% VSS (11.3 mV); shift 0.68% and 0.62%;
                                limit 1.8%. Worst node at the spine's foot
                                (``mce_top_run_l_ir_{func,shift}_{vdd,vss}.png``, drawn by
                                ``flow/common/ir_map.py`` from sign-off's voltage files)
passing                         lock, rebuilt, placement, size, grid, structure, design, macros,
                                crossings, equiv, lvs, coverage, parasitics, corners, routing, power,
                                rtl, ir, bench, exceptions, constrained, sdc, gatesim, drc, mutants,
                                faults (4 of 4), levels, goals
=============================== ======================================================================

The functional drop fell from run K's 1.78% VSS to 1.61%, with the same grid on a die 1.08 um lower, so the grid
was left as it is.

Project checks on run L
-----------------------

================================ ===================================================================
Check                            Result
================================ ===================================================================
``checks/floorplan.py`` top      pass: channels 2.17 um, 32 chains of 1,170 to 1,172 flops, 56
                                 crossings all latched, chain ends at most 20.4 um from their ports
``checks/vt_share.py``           pass: tile SLVT 16.2%, top 9.4%; hold buffers tile 3.29%, top 6.10%
                                 with all modes together
``checks/reset_sim.py``          pass at both levels on the final netlists
``checks/scan_shift.py``         pass: tile 4 chains; top 32 chains, 37,475 flops, 2,360 shift cycles
``checks/scan_capture.py``       pass at both levels (20 scan-only flops ahead of group 2 and 3 tiles)
``checks/clock_tree.py`` top     miss: spread 29.6 to 73.1 ps at SS and 21.6 to 56.7 ps at FF against
                                 20 ps (0 of 8 tiles); tile means within 12.3 ps of the top's
``checks/flat_timing.py``        miss: setup at SS -58.2 ps func (0.0 ps shift and capture); hold at FF
                                 +2.3 ps func, +14.2 ps shift, -6.4 ps capture; every loaded driver
                                 annotated
================================ ===================================================================

Not run on run L: ``make handoff`` (top half) and ``checks/view_accuracy.py``.

Next
----

- The ungated control registers beside the tiles need the tree built with the rest, or leaves without long
  wires; that also sets the port-register skew (the nine link-output control registers) and the grant register
  that starts the second ECO round's worst path.
- The setup repair of the second ECO round read 0.0 ps on its own wire estimate and -58.2 ps on the extracted
  wires; the hold ECO's method (repair on extracted wires, route, extract and time again) serves setup as well.
- A slow wire's weak driver should be sized up with the split, since the splits' own inputs were the worst slew.
