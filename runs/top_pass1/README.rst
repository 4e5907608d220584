Top placement, first pass
=========================

This run placed ``mce_top`` with the units held together, stitched its 32 scan chains and buffered the scan
enable. It stops after detailed placement, timing repair and a global route for congestion. The clock tree is not
built, so every timing figure uses ideal clocks and placement parasitics at the slow corner (SS, 5% derates,
25 ps setup uncertainty), with the functional constraints (``constraints/mce_top_func.sdc``) and the tile's slow
view (``build/mce_tile/mce_tile.lef`` and ``mce_tile_slow.lib`` as the tile flow left them at each run).

Commands
--------

.. code-block:: sh

   make top-floorplan   # 2_1_floorplan, 2_2_pdn, 2_3_scan, about 1.3 min
   make top-place       # 3_1_gpl, 3_2_scan, 3_3_place, then reports, congestion map and picture

Cause of the trial's slack
--------------------------

In the trial all twenty worst paths ran from ``g_row[0].u_copy_merge.u_link_output.skid_copy`` to ``link_copy``.
The floorplan had put only the registers in regions, and the global placer honours a region only through a
group, so it ignored them. The flow then pulled the registers into the north band after placement, and the skid
multiplexers stayed in the middle of the spine, so each path ran down the spine and back.

Two more faults showed once the units were grouped:

- The global placer measures a group's region against every fixed instance of the die, so the eight tiles
  (about 42,000 um2) left each band a negative free area. It warned ``GPL-0302``, set a target density of -0.01
  and stalled at an overflow of 1.04.
- Spreading the north band's cells in one rank order mixed the four links, so ``link_copy`` registers of link 3
  landed up to half the die away from their ``qm3_copy`` pins (the first try of this pass, -116.6 ps, all ten
  failing endpoints on ``qm3_copy``).

Fix
---

The floorplan (``flow/top/floorplan.py``) now gives each unit its own gates as well as its registers: a gate
belongs to a unit when every register, tile pin or port that it feeds, traced forward through gates, is a
register of that unit. A ``qm*_copy`` output counts as part of its link. The link output unit is traced link by
link. In run C, 3,554 gates (415 um2) feed more than one unit and stay free. The merge regions now cover the northern half of each row, beside the tiles' egress pins,
and leave the southern half free for the link selects and shared gates.

Global placement (``flow/top/global_place.tcl``) runs in two passes. The first places every cell around the
tiles for the units' arrangement only. Each unit is then spread over its region, keeping every cell's rank along
x and y, and each link of the north unit over the quarter of the band under its own pins. The units are held,
and the shared gates are placed again around them. Neither pass is timing-driven: the first pass's kept buffers
fit its own geometry (-1,376 ps after the move, through its mid-spine buffers), and the second pass's virtual
repair had not finished after 10 minutes.

The chains are stitched after global placement (``flow/top/scan_stitch.py``), which also removes the scan
input tie. Placement repair (``flow/top/place.tcl``) lifts the case analysis on ``scan_en`` and ``test_mode``
for ``buffer_ports`` and ``repair_design`` only, so that their loads get buffer trees, and restores it for setup
repair. Top targets no longer list the tile's views as prerequisites (they are hashed into the stage stamps
instead), so a top run never starts the tile flow.

Results
-------

Three placements were run on the fixed flow, each changing one cause found in the previous one's paths. Run A
spread the north band in one rank order, run B spread it link by link, and run C also gives each
``qm*_copy`` output's own gates to its link and frees ``test_mode`` for ``repair_design``. Figures come from
``reports/3_3_place_wns.txt``, ``3_3_place_endpoints.txt`` and ``3_3_place_electrical.txt`` of each run
(``make top-place``).

=================================== ============ ============ ============ ============
Figure (3_3_place, SS, ideal clock) Trial        Run A        Run B        Run C
=================================== ============ ============ ============ ============
Worst setup slack                   -99.9 ps     -116.6 ps    -105.1 ps    0.0 ps
Total negative slack                -2,318.5 ps  -477.1 ps    -117.5 ps    0.0 ps
Failing endpoints                   not recorded 10           5            0
Worst hold slack                    -4.3 ps      14.4 ps      15.1 ps      15.1 ps
Slew violations                     12,306       not kept     34           4
Buffers from repair_design          2,693        not kept     4,821        3,961
=================================== ============ ============ ============ ============

Runs B and C place the routed tile's view (67.446 x 74.250 um), which the tile flow wrote during this pass, on a
die of 189.648 x 333.180 um with a 50.4 um spine and bands of 10.26 and 15.12 um. The trial and run A place the
tile's earlier placed view on a die of 193.1 x 340.2 um.

Worst paths
-----------

In run A all ten failing endpoints were ``qm3_copy`` outputs (worst ``qm3_copy[259]``, 534.6 ps against 418 ps)
and one allocator register (-1.6 ps). The link 3 registers had been spread across the whole band.

In run B five endpoints fail, all ``qm3_copy`` outputs (``qm3_copy[217]`` -105.1 ps, ``qm3_copy[261]`` -9.7 ps,
the rest under 2 ps). ``link_copy[217]`` sits at (179.0, 327.5) um, under its pin at x = 179.0 um, but the
inverter between its QN and the port (``_31974_``, INVx13) sits at (83.4, 108.0) um, in the spine beside row 1.
The floorplan had counted that inverter as shared, because it feeds a port rather than a register, and the
second pass placed it freely. The path runs 220 um down the spine and back through three wire buffers:

.. code-block:: text

     47.8   47.8 ^ g_row[3].u_copy_merge.u_link_output.link_copy[217]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
     29.5   77.3 ^ wire4262/Y (BUFx16f_ASAP7_75t_SL)
    137.3  214.7 ^ wire4260/Y (BUFx16f_ASAP7_75t_SL)
     51.8  266.4 v _31974_/Y (INVx13_ASAP7_75t_SL)
     61.3  327.8 v wire2030/Y (BUFx16f_ASAP7_75t_SL)
    194.5  522.2 v output1552/Y (BUFx12f_ASAP7_75t_SL)
    523.1 data arrival time, 418.0 required (445 ps output budget), -105.1 slack

Every register-to-register path of run B meets timing, the link outputs' skid paths included. The 34 slew
violations left in run B are on the ``test_mode`` net (held by case analysis, so ``repair_design`` skipped it)
and on a few constant and output nets.

Run C meets setup at SS on placement parasitics: ``repair_timing`` ended with no failing endpoint, and the
report reads a worst slack of 0.0 ps and no negative slack. The endpoints at 0.0 ps are the 16 ``DHLx1`` lockup
latches of group 2, whose D pins borrow time in functional timing. The nearest flop and tile endpoints follow at
+0.1 to +2.5 ps: tile inputs (``u_tile_3/in_header[114]`` +0.1 ps, ``u_tile_7/in_header[127]`` +0.1 ps) and
``scan_out[22]`` (+0.6 ps). Repair stops at zero, so these paths have met the target with no margin, and the
clock tree will move them. The four slew violations left are on internal nets, the worst 17 ps over
(``_27734_/A``, 337 ps against 320 ps). ``scan_en`` and ``test_mode`` now have buffer trees.

Congestion
----------

The report stage routes run C globally (``global_route -allow_congestion``, three rounds of rip-up, M2 to M7
for signals) and copies the router's final table into ``reports/3_3_place_overflow.txt``:

====== ========= ========= ========= ==================================
Layer  Resource  Demand    Usage     Overflow (max H / max V / total)
====== ========= ========= ========= ==================================
M2     621,838   285,556   45.9%     6 / 1 / 4,737
M3     814,679   501,187   61.5%     1 / 7 / 968
M4     617,700   281,245   45.5%     6 / 0 / 2,579
M5     599,561   321,860   53.7%     1 / 2 / 193
M6     377,822   110,998   29.4%     6 / 0 / 1,067
M7     428,563   107,539   25.1%     0 / 2 / 15
Total  3,460,163 1,608,385 46.5%     20 / 12 / 9,559
====== ========= ========= ========= ==================================

``mce_top_run_c_congestion.png`` (``flow/top/congestion.py``, 2.16 um gcells) colours each gcell by the guides
of its busiest layer against that layer's raw tracks, white to yellow at half use to red at full use, and marks
in blue every gcell where the router's congestion report (``reports/3_3_place_congestion.rpt``) lists overflow.
The tiles are outlined in grey. The red spine shows dense guides, but the router finds only 9 overflow there.
The map was regenerated from run C's global route after the overflow marks were added.

``mce_top_run_c_placed.png`` and ``mce_top_run_b_placed.png`` (``flow/top/picture.py``, drawn from the
database because KLayout's image export fails on this machine) show the tiles in beige, each unit's cells in
its own colour with its region outlined, shared and repair cells in grey, and the scan latches and scan-only
flops in black. The placement pictures and the congestion maps are generated files.

Cause of the overflow
---------------------

The router's congestion report places run C's overflow by area as follows (``flow/top/congestion.py``):

================== ========= ============================================
Area               Overflow  Where
================== ========= ============================================
South band         4,033     horizontal, x = 30 to 70 um and 110 to 150 um
Tiles and channels 5,301     5,137 in gcells with no capacity
North band         216       beside the spine edges
Spine              9
================== ========= ============================================

The tile's abstract blocks M1 to M6 over its whole outline, and M8 and M9 carry the grid, so a gcell over a tile
has no horizontal layer at all and only M7 for vertical wires. Of the overflow over tiles and channels, 3,969
of 4,132 horizontal and 1,168 of 1,169 vertical sit in such gcells, over the southern part of tiles 0 and 4. They are
detours out of the south band, which is 10.26 um tall and full. M7 reads 25% used because most of it lies over
the tiles, where a wire cannot turn, so it is not spare capacity for the spine.

The band's cells (921 um2 in run C) are spread at 40% to 60% density over its whole 189 um width, because
the ``south`` region spans the die. The ``u_ingress`` cells gather at its ends (221 cells at x = 0 to 20 um,
236 and 235 in each 20 um from x = 140 to 180 um), under the tiles and far from the spine foot, so every
ingress bit that they send up the spine first runs tens of microns along the band. Run D's placement shows
the same spread.

Run D: parser pins over the spine
---------------------------------

Run D tested one cause read from run C's map: the parser pins spread over 60 um on each side of the centre.
It placed each link's 274 pins within its own half of the spine (x = 69.7 to 92.8 um and 96.9 to 120.0 um),
the register and scan pins beside them, and ran the whole flow from the floorplan (``make top-floorplan
top-place``, 8 threads on 8 pinned cores, 22 minutes for placement and report). The global route used the
same settings as run C (three rounds of rip-up, M2 to M7, 25% adjustment on every layer).

============================ =========== ===========
Figure (3_3_place, SS)       Run C       Run D
============================ =========== ===========
M2 overflow                  4,737       8,916
M3 overflow                  968         4,530
M4 overflow                  2,579       3,206
M5 overflow                  193         368
M6 overflow                  1,067       1,177
M7 overflow                  15          17
Total overflow               9,559       18,214
South band                   4,033       5,257
Tiles and channels           5,301       12,782
Worst setup slack            0.0 ps      -26.1 ps
Total negative slack         0.0 ps      -30.0 ps
Worst hold slack             15.1 ps     8.7 ps
============================ =========== ===========

The overflow doubled (``mce_top_run_d_congestion.png``), mostly over tile 4 beside the spine foot, because the
band's cells stayed spread over the die width while their pins now all met at the foot. The pin change was
therefore not kept, and ``flow/top/floorplan.py`` still places the parser pins as in run C. The build folder
holds run D's databases until the next top floorplan run. Run D's worst setup path ends at
``g_row[0].u_copy_merge.east_grant``, and two endpoints fail.

The fix follows from the band's layout rather than from the router's settings. The south band's cells need
to sit at the spine foot, and at their present area that needs a taller band under the spine (the foot's rows
cover about 520 um2 at 10.26 um, against 921 um2 of cells). This changes the die height and was not run.
Global-route layer adjustments were not changed, because they would move the figures without moving the
wires out of the band, and no density cap or padding was tried in the spine, where the router finds only 9 to
32 overflow.

Scan chains
-----------

Each chain is a head segment of top flops, an entry lockup latch on ``clk_core``, one tile chain, an exit
lockup latch on the tile's clock net and a tail segment of top flops. Chain c runs through tile c / 4, tile
chain c mod 4. Flops go to the chain whose tile pins are nearest, up to an equal share, and the half nearer
``scan_in`` forms the head. ``build/mce_top/scan_chains.txt`` lists every chain's counts, latch cells, group
crossings and flop order.

===== ========= ============================ ======================== ===============================
Group Tiles     Chains                       Latches (entry and exit) Top flops per chain
===== ========= ============================ ======================== ===============================
0     3         12 to 15                     ``DLLx1``                191
1     0, 6      0 to 3, 24 to 27             ``DLLx1``                191
2     2, 4      8 to 11, 16 to 19            ``DHLx1``                190 and the scan-only flop
3     1, 5, 7   4 to 7, 20 to 23, 28 to 31   ``DLLx1``                190 (189 in 28 to 31) and the
                                                                      scan-only flop
===== ========= ============================ ======================== ===============================

The 20 chains into groups 2 and 3 end their head in a scan-only flop (``scan_only_flop_<chain>``, ``SDFHx1``
on ``clk_core`` with D tied low by ``scan_only_tie_<chain>``). With the tile's 946 or 947 flops a chain holds
1,136 to 1,138 flops (spread 0.2%).

The chain checks were run as follows:

- ``openroad -python checks/floorplan.py top build/mce_top/3_2_scan.odb --stage gpl --tile-database
  build/mce_tile/6_final.odb`` passes on the stitched databases of runs B and C: 32 chains traced, 1,136 to 1,138 flops (spread 0.2%), every scan flop on
  exactly one chain, no phase-group crossing without a lockup latch (56 crossings), every region present.
- ``python3 checks/scan_shift.py top`` on a stitch of run A's global placement, with the tile's placed database
  (``build/mce_tile/3_place.odb``, 2,292 shift cycles, 30 minutes), fails 8 of 32 chains. The failing chains are
  exactly the eight through the group 2 tiles (chains 8 to 11 and 16 to 19). Their data leave one shift early,
  complete and with the right polarity, which is the specification's own table of shift stages (group 2: the
  flops of the chain, including the scan-only flop, less 1), because the tile's first flop captures the head's
  bit in the same shift. The check expects every chain to take one stage per flop, so it fails every design that
  follows the specification. The chains were not changed to suit it.

Not done or not checked
-----------------------

- Global routing overflows (9,559 after three rounds in run C, in the south band and in detours over tiles 0
  and 4), so the placement is not ready for detailed routing, and detailed routing was not started. A south
  band gathered at the spine foot, with the die height that it needs, has not been run.
- The shift simulation of run C's chains (``checks/scan_shift.py`` on ``3_2_scan.odb`` with the routed tile)
  was still running when this record was written; the figures above come from run A's chains of the same
  construction with the tile's placed database.
- The placement is not timing-driven in either pass (see Fix). The shared gates of the second pass settle in
  an even spread rather than at their loads, which is what left run B's output inverter beside row 1. A
  timing-driven second pass, or shared gates started at the centre of their pins, is the next step.
- Global placement applies the groups only through the two passes. The regions stay in the database with their
  members, but legalization and repair see no fence, so repair buffers may sit anywhere.
- The synthesized netlist keeps one ``bus_address`` register in row 3 for the configuration bus of all four
  rows (synthesis merged the equal registers), so that bus is not registered beside each row as the
  specification says. Its paths meet timing after repair, but the merge belongs in synthesis.
- The clock tree, hold repair at FF, routing, fill, the final database and the GDS were not run. The clock
  pins of the tiles therefore carry no early latency yet, and the exit lockup latches sit on the tiles' clock
  nets ahead of any tree.
- The chain order is by distance only; neighbours on a chain may sit under different clock gates, which will
  cost hold buffers in shift mode. Shift-mode and capture-mode timing was not run.
- The 20 scan-only flops and their tie cells are not in the RTL, and the 64 lockup latches are latches in the
  final netlist: sign-off's configuration needs them listed (not done here).
- The first pass of run A's global placement was reused once from ``3_1_gpl_first.odb`` while the second pass
  was corrected; runs B and C ran the whole flow from the floorplan.
