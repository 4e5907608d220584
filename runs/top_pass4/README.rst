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
========================= ====================================================================================

The worst path at global route runs from ``g_row[3]``'s ``skid_valid`` in the north band through a ``NOR2x1``
(549.3 ps) to the enable of the merge's clock gate, which the review of the change named as the new path. The
gate's clock pin sits 239 ps ahead of the launching register's, so the enable has about 650 ps of the cycle. The
``merge_valid`` and ``skid_valid`` nets of row 3 read 702.8 ps and 686.5 ps of slew. Both are left to the ECO on
the extracted wires.
