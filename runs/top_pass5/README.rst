Top pass 5
==========

Pass 5 reruns the top from its clock tree, on run L's placement (top pass 4), with the changes that the sign-off of
run L called for. RTL (commit ``36fa845``), synthesis, floorplan, grid, scan stitch and placement are run L's; the
placement's database was kept, since the only change to its script after run L was a comment (commit
``e6a1d09``). The tile is tile pass 2's. The figures come from the top flow of commit ``07317ef`` (the flow
scripts of commits ``c8a743b`` and ``742f21b``). Run M is the first run of the pass.

Changes from run L
------------------

============================================= ===============================================================
Change                                        Reason in run L
============================================= ===============================================================
the ungated registers' tree: a delay buffer   that tree (576 registers) arrived 28 ps after the other
off its root chain while it is 12 ps late,    registers, and its leaves beside row 1 hung on 86 to 118 um of
late leaves fed from the nearest earlier      wire and arrived 85 ps late: port-register skew 64.7 ps at SS
buffer through a chain beside the leaf        against 44.4 ps, tile boundary spread up to 73.1 ps
(``flow/top/cts.tcl``)
slew and setup repaired on the extracted      setup -58.2 ps at SS on row 0's E6 to E7 bus and 17 pins over
wires in the hold stage (func): drivers of    the slew limit; the second ECO round had read 0.0 ps and no
pins over 290 ps upsized, wires still slow    slew miss on its own wire estimate
split halfway, then sizing for setup
(``flow/top/eco_hold.tcl``)
the second ECO round upsizes the driver of    a repair ``BUFx2`` left driving a split gave the split's input
each wire that it splits; upsizing capped at  599.5 ps of slew at SS
a drive of 12 (``flow/top/eco2.tcl``)
registers that capture the tiles' outputs     flat timing read hold -6.4 ps at FF in capture mode at
repaired for hold with 18 ps of uncertainty   ``spare_copy`` registers, where the tile's views met hold
instead of 8 (``flow/top/eco_hold.tcl``)
============================================= ===============================================================

Trials on run L's databases, not in the flow, decided the last three rows: on ``5_4_eco2.odb`` with its extracted
wires, the new functional part of the hold stage, routed again and extracted again, read setup 0.0 ps at SS, hold
+5.8 ps at FF and no pin over the slew limit; in capture mode the wider hold margin took 73 delay cells (4.26 um2).
The clock tree's change was tried on run L's ``3_3_place.odb``: the registers beside the tiles arrived at 473.9
to 513.5 ps (run L: up to 573.9 ps) and the latest port register 28.4 ps from the mean of 2,228 (run L at the same
stage: 11 over 44 ps), both on placement wires at SS.

Run M
-----

========================= ====================================================================================
Stage                     Result
========================= ====================================================================================
placement                 run L's (top pass 4): overflow 309, setup 0.0 ps after repair on placement wires
clock tree                the ungated registers' tree 27.7 ps after the other 6,568 registers; one delay buffer
                          off its root left 8.0 ps; 10 leaves fed from the nearest earlier buffer through 1 to
                          5 buffers (leaves beside row 1 had been 61.7 to 66.9 ps late); ungated registers then at
                          a mean of 447.9 ps, latest 466.4 ps, the others at 440.9 ps (before the tiles' balance,
                          which delays every register tree at its root). Tiles within -9.4 to +8.6 ps of their
                          wanted arrival after 7 steps; ``clk_reg`` registers at 484.9 ps after 20 delay buffers,
                          ``clk_core`` registers at 488.2 ps; 2,228 port registers at a mean of 484.9 ps, none
                          more than 44 ps behind (run L: 11)
after repair              setup 0.0 ps, hold +11.9 ps (placement wires); hold buffers 4.36% func, 0.01% shift,
                          0.07% capture of the top's cell area
global route              overflow 25 after 30 rounds (``mce_top_run_m_grt_congestion.png``); setup -49.8 ps
                          (TNS -252.3 ps) and hold +2.8 ps on global-route wires, unrepaired (run L: -288.6 ps
                          and -9.1 ps)
detailed route            0 router markers (24.5 minutes, 8 threads)
ECO on extracted wires    before: setup -87.0 ps (TNS -556.4 ps), hold -4.7 ps (run L: -233.1 ps); port registers
                          at a mean of 511.2 ps, no clock gate fed higher and no clock repeater needed; after
                          repair_timing 0.0 ps and +10.0 ps; 153 delay cells (0.14%); 1,195 nets routed again,
                          0 router markers (one retry after a pin without access)
second ECO round          before: setup -106.4 ps (TNS -324.0 ps), hold +3.7 ps on the first round's extracted
                          wires; 2,228 port registers at a mean of 507.9 ps, none more than 34 ps from it; 10
                          drivers of slow outputs upsized, 56 slow wires split with 44 drivers upsized in all;
                          after repair_timing 0.0 ps and +15.0 ps, 727 delay cells (0.68%); 1,981 nets routed
                          again, 0 router markers (two retries)
hold ECO (5_5_hold)       on the second round's extracted wires: func setup -89.6 ps at SS and hold -3.9 ps at FF
                          before; 19 drivers of pins over 290 ps upsized and 14 slow wires split (setup then 0.0
                          ps), 2 cells resized for setup, 37 delay cells; shift hold +6.0 ps, none; capture
                          -13.1 ps with the tile-output margin, 103 delay cells (0.10%). Routed again with 0
                          router markers (one retry), extracted again and timed per mode: hold +6.0 ps at FF,
                          setup 0.0 ps at SS and no pin over the slew limit in func, shift and capture
clock-pin ECO (5_6_clock) added after sign-off's first pair of runs on this database (below), which read one
                          register clock pin at 73.3 ps of slew at TT against 60 ps: ``g_row[1]``'s
                          ``column_read[1][0]``, 78.8 ps at SS, alone on 80 um of a level-2 net of the ungated
                          registers' tree. It got a ``BUFx4f`` beside it; 2 nets routed again, 0 router markers;
                          extracted again and timed per mode: hold +6.0 ps at FF, setup 0.0 ps at SS, no pin over
                          the slew limit
final                     42,027 cells with taps, 6,260.5 um2; GDS merged with the tile
                          (``mce_top_run_m_routed.png``)
========================= ====================================================================================

Sign-off of run M
-----------------

``signoff run signoff/mce_top.toml -D variant=func|shift --record -j 7`` on the final database, after the tile's
own runs of tile pass 2 (SIGNOFF PASS, 27 checks each). A first pair of runs on the hold stage's database (before
the clock-pin ECO) ended SIGNOFF FAIL in func: slack and electrical failed only because their pending rows were
stale (nothing failed under them), and clocks was open on one clock pin at 73.3 ps of slew at TT; the port-register
skew passed there. The shift run of that pair was stopped. These figures come from the second pair.

=============================== ======================================================================
Check                           Result (func and shift variants)
=============================== ======================================================================
verdict                         SIGNOFF PASS, 31 checks passed each; not applicable: frozen, antenna,
                                record
slack                           setup 0.0 ps at SS, hold +6.0 ps at FF (+15.9 ps at TT, +20.8 ps at
                                SS), in func, shift and capture
clocks                          port-register skew in func 15.0 ps at SS, 13.4 ps at TT, 18.0 ps at
                                FF against 44.4 ps (mean 476.3 ps at SS over 2,228 port registers);
                                33.9 ps in capture against 250 ps; clock-pin slew within 60 ps at TT
electrical                      no pin over Liberty's slew, capacitance or the SDC's limits
power                           65.1 mW func (tiles 32.8 mW), 35.1 mW shift
ir                              func 1.38% VDD (9.65 mV) and 1.59% VSS (11.1 mV); shift 0.68% VDD
                                (4.79 mV) and 0.62% VSS (4.35 mV); limit 1.8%
                                (``mce_top_run_m_ir_*.png``, flow/common/ir_map.py)
drc, lvs, equiv, rtl, gatesim   pass
bench, coverage, mutants,       pass
faults
=============================== ======================================================================

Project checks on run M
-----------------------

``make -k check-floorplan-top check-vt check-reset-sim check-scan-tile check-scan-top check-capture-tile
check-capture-top`` on the final netlists, then ``make -k check-clock check-flat CHECK_THREADS=4`` on the sign-off
outputs of the func variant.

===================== =========================================================================================
Check                 Result
===================== =========================================================================================
floorplan top         pass: 32 chains of 1,170 to 1,172 flops, first and last top flop at most 20.4 um from its
                      port, 0 of 56 phase-group crossings without a lockup latch
vt_share              pass: top SLVT 9.6% of 38,701 cells, hold buffers 5.38% of 6,163.5 um2 (all modes
                      together); tile unchanged (16.2%, 3.29%)
reset_sim             pass at both levels, RTL and netlist (0 unknown control outputs after reset)
scan_shift top        pass: 37,475 of 37,475 flops on the chains, 32 chains, 2,360 shift cycles at 5.0 ns
scan_capture top      pass: every flop of every phase group loaded, 20 of 20 head flops ahead of group 2 and 3
                      tiles unloaded
clock_tree tile       pass
clock_tree top        miss: spread 13.8 to 50.7 ps at SS and 14.0 to 35.6 ps at FF against 20 ps; 2 of 8 tiles
                      within it at each corner (run L: 29.6 to 73.1 ps and 0 of 8). The tile means lie from
                      22.7 ps before to 6.2 ps after the top's at SS
flat_timing           miss: setup at SS -34.5 ps in func, 0.0 ps in shift and capture; hold at FF +2.0 ps func,
                      +6.0 ps shift, +1.5 ps capture (run L: -6.4 ps in capture)
===================== =========================================================================================

The flat setup miss is at the header registers behind the inputs of ``u_tile_3`` and ``u_tile_7`` (row 3). On the
worst path (``u_ingress.u_buffer_1.head_data[129]`` to ``u_tile_3/header[129]``) the top's ``OAI22x1`` in the
link select drives the tile's pin at 185 ps of slew, and the tile's first hold buffer then takes 75.6 ps; the
tile's clock at that register is also 12.9 ps ahead of the top's registers' mean. Sign-off times the tile by its
Liberty view, written with an ideal input slew, and met this path; flat timing, which reads the tile's own cells
and wires, does not.

Next
----

- The tile's timing views with an input transition on their data inputs (the view-accuracy self-test points the
  same way), so that the top's repair sees the slow tile inputs; or the drivers of the tiles' inputs sized for
  slew at placement.
- The clock-tree spread at the tile boundary: after run M the late end is the top's own clock-gated trees beside
  each tile, which spread by up to about 35 ps, and each tile's pin moves in steps of a buffer. This item has had
  four attempts (runs K, L and M and a re-parenting trial on run L) and is left open with its cause.
- ``make signoff`` from an empty build folder at the flow of run M, which starts from synthesis (run M started
  from run L's placement).
