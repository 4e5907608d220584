Tile trial through placement
============================

This run took the tile RTL (rtl/tile at commit 3944acd) through ``make tile-place tile-abstract`` with the flow at
commit 1c06ef6. It decided the crossbar fence and the strap pitches of the tile grid. Timing is at the slow corner
(SS, 0.63 V, 100 C) from ``constraints/mce_tile_func.sdc``, with ideal clocks and placement parasitics, so it
carries no clock tree, hold repair or routing.

Results
-------

==================================== ========================================== =============================================
Figure                               Value                                      Source
==================================== ========================================== =============================================
Synthesized cells, area, flops       15,296 cells, 2,149.8 um2, 3,884 flops     reports/1_synth_summary.txt
SLVT share (synthesis, placement)    21.8%, 17.6% of cells                      reports/1_synth_summary.txt, logs/3_place.log
Outline (die, core)                  69.336 x 76.140 um, 68.256 x 75.060 um     logs/2_floorplan.log
Placed cells and utilization         15,374 cells, 2,478.8 um2, 48.4% with taps logs/3_place.log
WNS, TNS at global placement         +47.7 ps, 0                                logs/3_gpl.log
WNS, TNS after repair                +31.0 ps, 0                                logs/3_place.log
Global route overflow                0 on M2 to M6, 26% usage                   logs/3_place_congestion.log
Scan chains                          4 x 971 flops, 0% spread                   scan_chains.txt
Estimated worst drop, typical corner 2.46% VDD, 2.33% VSS                       logs/abstract_typical.log
Early sign-off on 3_gpl.odb          SIGNOFF PARTIAL, 5 of 5 passed             signoff_early
==================================== ========================================== =============================================

All paths are relative to build/mce_tile. The tile is smaller than planned: 15,300 cells against 25,000, so the
core came out at 5,120 um2 rather than 7,000 um2.

A clean ``make tile-gpl`` (synthesis to global placement, 6 threads) took 2 min 2 s. ``make tile-place
tile-abstract`` from the floorplan on took 3 min 38 s.

The placement check in 3_gpl failed as it should on three bad inputs: an SDC naming a port and a pin that do not
exist (three STA warnings), the same SDC without output delays (275 outputs missing set_output_delay in
check_setup), and buffers kept by timing-driven placement before their supplies were connected (820 supply pins).

Worst paths
-----------

============================ ================================== ===== ======== =======
Start                        End                                Cells Arrival  Slack
============================ ================================== ===== ======== =======
header[216] (input register) u_copy_scheduler/slot_malformed[0] 21    809.0 ps 31.0 ps
out_grant (port, 500 ps)     u_copy_scheduler/pick_size[4]      9     806.7 ps 33.2 ps
header[216]                  u_copy_scheduler/slot_malformed[1] 21    805.4 ps 34.2 ps
============================ ================================== ===== ======== =======

The first path runs from the input register through the offset decoder's length sum and the extractor's check
into the scheduler, across three units that synthesis keeps apart. The second spends 300 ps inside the tile after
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
(M5 2.7 um, M6 5.4 um) gave 12.5 mV (1.8%) in the same analysis, with average drop 0.7 mV. The final run,
whose pins moved clear of the straps, read 17.2 mV (2.5%) at the decoder, so the worst figure follows the local
power density of each placement. The estimate itself is unsteady: in one session on the final 3_place.odb,
analyze_power_grid read 17.2 mV on the grid as built and 8.4 mV after pdngen rebuilt an identical grid (same
wires and vias by count), so the worst drop is known only to lie between 1.2% and 2.5%. M5 and M6 carry 10%
and 2% of the signal demand, so the denser straps cost little routing. The estimate uses 25% input activity and
analyze_power_grid fed at the M6 straps, not the sign-off workload.

Not checked
-----------

- Clock tree, hold, routing and the shift and capture modes were not run. The abstract views come from the placed
  tile with an ideal clock, so they carry no insertion delay.
- The estimated drop still exceeds the tile's share (0.6% at 1.25 times measured power) by about five times.
- The scan chains were not simulated.
