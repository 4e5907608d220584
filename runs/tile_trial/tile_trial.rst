Tile trial through placement
============================

This run took the tile RTL (rtl/tile at commit 3944acd) through ``make tile-place tile-abstract`` with the flow at
commit 9d029dc. It decided the crossbar fence and the strap pitches of the tile grid. Timing is at the slow corner
(SS, 0.63 V, 100 C) from ``constraints/mce_tile_func.sdc``, with ideal clocks and placement parasitics, so it
carries no clock tree, hold repair or routing.

Results
-------

======================================= ================================ ===========================================
Figure                                  Value                            Source
======================================= ================================ ===========================================
Synthesized cells, area, flops          15,296 cells, 2,149.8 um2, 3,884  reports/1_synth_summary.txt
SLVT share (synthesis, placement)       21.8%, 17.6% of cells            1_synth_summary.txt, logs/3_place.log
Outline (die, core)                     69.336 x 76.140 um, 68.256 x 75.060 um  logs/2_floorplan.log
Placed cells and utilization            15,373 cells, 2,478.7 um2, 48.4%  logs/3_place.log (taps included)
WNS, TNS at global placement            +40.2 ps, 0                       logs/3_gpl.log
WNS, TNS after repair                   +22.9 ps, 0                       logs/3_place.log
Global route overflow                   0 on M2 to M6 (usage 26%)         logs/3_place_congestion.log
Scan chains                             4 x 971 flops, 0% spread          scan_chains.txt
Estimated worst drop, typical corner    1.78% VDD, 1.92% VSS              logs/abstract_typical.log
Early sign-off on 3_gpl.odb             SIGNOFF PARTIAL, 5 of 5 passed    signoff_early
======================================= ================================ ===========================================

All paths are relative to build/mce_tile. The tile is smaller than planned: 15,300 cells against 25,000, so the
core came out at 5,120 um2 rather than 7,000 um2.

Worst paths
-----------

================================ ============================================== ======= ========= =======
Start                            End                                            Cells   Arrival   Slack
================================ ============================================== ======= ========= =======
header[224] (input register)     u_copy_scheduler/slot_malformed[0]             22      816.5 ps  22.9 ps
header[224]                      u_copy_scheduler/slot_malformed[1]             22      812.8 ps  26.8 ps
out_grant (port, 500 ps)         u_copy_scheduler/slot_position[0][0]           8       802.3 ps  31.8 ps
================================ ============================================== ======= ========= =======

The first path runs from the input register through the offset decoder's length sum and the extractor's check
into the scheduler, across three units that synthesis keeps apart. The third spends 300 ps inside the tile after
the port's 500 ps budget.

Crossbar placement
------------------

With only a partial placement blockage of 45% over the east strip, global placement put the crossbar in the
middle of the southern half, and none of its cells lay in the strip (WNS +2.9 ps after repair). The detailed
placer also treated the partial blockage as a hard one, which failed check_placement on every end cap in the
strip (DPL-0004). A hard blockage together with a region made global placement diverge (GPL-0305), because the
region saw the blockage too. The flow now puts the crossbar's cells in an inclusive region on the east side,
sized for 45% density after repair growth, with no blockage. 98% of the crossbar's cells then lay in the strip,
and WNS improved from +2.9 ps to +27.4 ps at the same pitches, since the data now runs from the west pins through
the extractor to the crossbar and back north through the copy buffer.

Power grid
----------

The platform's pitches with M6 doubled (M5 5.4 um, M6 10.8 um) gave an estimated worst drop of 33 mV (4.7%) on
VDD at 37 mW, most of it along the M1 and M2 rails between M5 straps at the offset decoder. Halving both pitches
(M5 2.7 um, M6 5.4 um) gave 12.5 mV (1.8%) in the same analysis, with average drop 0.7 mV. M5 and M6 carry 10%
and 2% of the signal demand, so the denser straps cost little routing. The estimate uses 25% input activity and
analyze_power_grid fed at the M6 straps, not the sign-off workload.

Not checked
-----------

- Clock tree, hold, routing and the shift and capture modes were not run. The abstract views come from the placed
  tile with an ideal clock, so they carry no insertion delay.
- The estimated drop still exceeds the tile's share (0.6% at 1.25 times measured power) by about three times.
- The scan chains were not simulated.
