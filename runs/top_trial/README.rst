Top trial placement
===================

This run placed ``mce_top`` for the first time with the tile's placed view (``build/mce_tile/mce_tile.lef`` and
``mce_tile_slow.lib`` from the tile flow's placement stage) and the functional constraints
(``constraints/mce_top_func.sdc``). It stops after detailed placement and timing repair. The clock tree is not built,
so every figure below uses ideal clocks and placement parasitics at the slow corner (SS, 5% derates, 25 ps setup
uncertainty).

Commands
--------

.. code-block:: sh

   make top-synth       # 1_synth, about 40 s
   make top-floorplan   # 2_1_floorplan, 2_2_pdn, 2_3_scan, about 2 min
   make top-place       # 3_1_gpl, 3_2_place and 3_3_report, 14.4 min from the floorplan on
   make top-bumps       # bump sources for the IR-drop check

Floorplan
---------

================================== =======================================================
Item                               Value
================================== =======================================================
Tile outline                       69.336 x 76.140 um, pins on its west edge (M4, M6)
Tile orientation                   west column MY, east column R0, pin edges on the spine
Die                                193.104 x 340.200 um
Spine                              50.112 um, from x = 71.496 to 121.608 um
South band, north band             10.26 um, 14.58 um, full width
Channels between tiles             2.16 um, no rows
Bump array                         50 um, centred, 12 VDD and 12 VSS pads inside the die
================================== =======================================================

The spine is sized by its densest cut, between rows 2 and 3: both ingress buses (2 x 273) still run north to the row 3
link selects, and the merge outputs of rows 0 to 2 (3 x 273) run north to the link output registers. With about 100
scan, configuration, credit, status and clock wires that is 1,465 tracks. Of the vertical layers, 30% of M3 (27.8
tracks/um), 90% of M5 (20.8 tracks/um) and 95% of M7 (15.6 tracks/um) are usable, and 70% of that sum is planned as
load, which gives 29.3 tracks/um and a spine of 50.1 um.

Results
-------

================================== =======================================================
Figure                             Value
================================== =======================================================
Cells after synthesis              22,754 (6,080 flops), SLVT 14.8% of cells
Buffers inserted by repair_design  2,693, 807 cells resized
Worst setup slack (3_2_place)      -99.9 ps
Total negative slack               -2,318.5 ps
Worst hold slack, ideal clocks     -4.3 ps
================================== =======================================================

The lines of ``reports/3_2_place_wns.txt``::

   worst slack max -99.9
   tns max -2318.5
   worst slack min -4.3

All twenty worst paths run from ``g_row[0].u_copy_merge.u_link_output.skid_copy`` to ``link_copy`` in the north band.
The path from ``reports/3_2_place_paths.txt``, shortened::

   112.4  112.4 v skid_copy[87]$_DFF_P_/QN (SDFHx3_ASAP7_75t_R)
    51.3  163.7 v wire10637/Y (BUFx16f_ASAP7_75t_R)
   162.9  326.6 v wire10636/Y (BUFx16f_ASAP7_75t_R)
    89.9  416.4 v wire10635/Y (BUFx16f_ASAP7_75t_R)
   104.5  520.9 ^ _25054_/Y (INVx1_ASAP7_75t_R)
    65.8  586.8 ^ _25056_/Y (OA21x2_ASAP7_75t_SL)
   ...
   934.3 data arrival time, 834.5 required, -99.9 slack (VIOLATED)

The cause is the floorplan flow, not the RTL. The placer ignores inclusive regions, so the flow pulled each guided
register into its region after global placement. The skid multiplexer in front of ``link_copy`` stayed in the middle
of the spine where the first placement had put it, and the path now runs down the spine and back through four long
wire buffers. The flow was then changed to hold the guided registers and place the rest of the logic again, so that
the gates follow their registers (``flow/top/global_place.tcl``).

Not done or not checked
-----------------------

- Global routing was stopped before it finished, so the congestion figure of this run is missing.
- ``scan_en`` (6,235 loads) and the scan input tie (6,081 loads) are not buffered: the functional SDC holds
  ``scan_en`` at 0, so repair skipped it, and tie nets are not repaired. The report lists 12,306 slew violations, all
  but 66 on these two nets.
- The layout picture (``mce_top_placed.png``) shows the cells in black and leaves the tiles blank.
- A second global placement that holds the guided registers and places the rest again was tried. Its virtual
  repair had not finished after 14 minutes and was stopped, so the script keeps the single pass.
- The top scan chains are not stitched, and no clock tree, hold repair or routing was run.
