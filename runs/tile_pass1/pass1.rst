Tile pass 1: routed tile and sign-off
=====================================

This run took the tile RTL (rtl/tile at commit 59ac260) from synthesis to GDS with ``make tile-final
tile-abstract``, using the flow in flow/tile.mk and flow/tile/. Paths below are relative to build/mce_tile,
and the sign-off folders lie under build/signoff. Timing is from ``constraints/mce_tile_{func,shift,capture}.sdc``
at SS (setup) and FF (hold) with both corners loaded in the flow, and one corner per session in sign-off.

The flow was run three times. Run A (outline for 54% with 12% growth) showed the hold-buffer and gating
problems described under Changes, and its detailed route was stopped. Run B is the same outline with the fixes.
Run C is the final one: the outline recomputed from run B's routed cell area, and the denser M5 straps.
Its 6_final database was signed off as ``tile-func`` and ``tile-shift``. The ECO stage (5_eco) was then tried
on it and failed, so 6_final comes from the detailed route.

Results
-------

=========================================== ================================================ ====================================
Figure                                      Value                                            Source
=========================================== ================================================ ====================================
Synthesized cells, area, flops              14,988 cells, 2,100.7 um2, 3,785 flops           logs/2_floorplan.log, tile-func
Outline (die, core)                         67.446 x 74.250 um, 66.366 x 73.170 um (4,856 um2) logs/2_floorplan.log
Routed cells and utilization               2,617.5 um2 with taps and tree, 53.9%            logs/5_grt.log, tile-func
Clock tree                                  576 cells, latency 224 ps, skew 27 ps (SS)       logs/4_cts_func.log, tile-func
Global route                                no overflow; M2 51%, M3 43%, M4 42%, M5 16%, M6 8% logs/5_grt.log
Detailed route                              0 markers, 109,824 um, 176,496 vias              logs/5_drt.log, tile-func
Setup, hold (func, sign-off)                +20.0 ps (SS), +9.3 ps (FF)                      tile-func
Power, functional workload                  4.14 mW (clock 0.82 mW, leakage 0.04 mW)        tile-func
Static drop, functional workload            0.55 mV (0.078%) on VSS, 0.52 mV on VDD          tile-func
=========================================== ================================================ ====================================

Sign-off
--------

========= =============================================================== =========================================
Variant   Verdict                                                         Failing checks by class
========= =============================================================== =========================================
func      SIGNOFF FAIL (15 min, build/signoff/tile-func)                  electrical (slew), function (gatesim);
                                                                          the rest were stale pending rows
shift     SIGNOFF FAIL (15 min, build/signoff/tile-shift, pending list     power and ir (the shift workload fails on
          updated)                                                        the final netlist), electrical, gatesim
========= =============================================================== =========================================

The shift run (``signoff run signoff/mce_tile.toml -D variant=shift -j 6 --out build/signoff/tile-shift``)
passed 22 checks, drc and lvs among them. Its power and ir checks could not run: the shift workload stops on
the final netlist at an ingress credit assertion (credit returned beyond the limit, tile 5's counter), so the
shift-mode drop is not measured and has no picture here.

The functional run (``signoff run signoff/mce_tile.toml -j 6 --out build/signoff/tile-func``, 15 minutes) ended
SIGNOFF FAIL. Apart from rows of the pending list that no longer apply, which are now removed, it failed in two
classes:

- Electrical: 37 pins over the 320 ps slew limit at SS (30 at TT, 38 at FF), worst
  u_copy_scheduler/_09352_/A at 339 ps, in every mode. The flow's repair on global-route parasitics missed
  them, and the extracted wires show them on 3 nets. They stay in the pending list.
- Gate simulation: the synthesized netlist trips the ingress credit assertion (credit spent with none left)
  under seeds 2 and 3 in all twelve bench runs. The flow does not change the synthesized netlist's function
  (equivalence passes), so this stays in the pending list for the netlist and bench.

Timing by mode at sign-off:

======= ============ ============ ===========================================================
Mode    Setup (SS)   Hold (FF)    Worst hold path
======= ============ ============ ===========================================================
func    +20.0 ps     +9.3 ps      out_copy[61] QN to out_copy[77] SI, a direct scan link
shift   +4,132 ps    +9.3 ps      the same link
capture +149.5 ps    +9.3 ps      the same link
======= ============ ============ ===========================================================

The flow's own reading of the extracted database matched sign-off: hold +9.3 ps in every mode, setup +16.4 ps
against +20.0 ps. A few lines of the worst hold path (reports/6_final_func_hold.txt, FF)::

     0.5  114.1 ^ u_copy_scheduler/out_copy[61]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    29.2  143.3 v u_copy_scheduler/out_copy[61]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     4.5  137.1 ^ u_copy_scheduler/out_copy[77]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -17.6  127.5   clock reconvergence pessimism
     6.5  134.0   library hold time
           9.3   slack (MET)

The setup end in func is the clock gates' enable from out_grant and the copy scheduler's slot registers.

Clock tree and hold
-------------------

The tree is built from BUFx16f and BUFx12f (LVT) with clock wires estimated as M5, 24 flops to a leaf. The
15 clock gates are SLVT ICGx2. Setup and hold are repaired in the functional mode, then hold alone in shift
and in capture, each in a session of its own with a margin of 12 ps.

========================== ========= ============ =================
Hold repair                Buffers   Area (um2)   Share of cells
========================== ========= ============ =================
func, after the tree       1,131     66.0         2.53%
shift                      0         0            0
capture                    2         0.1          0.01%
func, at global route      83        4.8          0.18%
========================== ========= ============ =================

In the functional mode, timing through SI is not cut by scan_en = 0, so the functional repair also mends
the scan links, and shift mode found none left. Every mode stays under 8% of the cell area. The routed tile
keeps 9.3 ps of hold in its own run, short of the 10 ps wanted: extraction took 2.7 ps from the global
route's 12.0 ps on direct scan links.

Routing and layout
------------------

.. image:: tile_congestion.png

tile_congestion.png shows the density of global-route guides at 1.08 um per pixel block, the busiest layer of
each gcell from white (empty) through yellow to red (full). It counts only guides that run two gcells or more,
so it reads M2 low, and it ignores the grid's blockages. The west pin edge, the edge of the crossbar strip and
the copy scheduler's rows are the busiest. Global route reported no overflow on any layer.

.. image:: tile_layout.png

tile_layout.png shows the routed cells by unit: extractor blue, decoder green, scheduler orange, crossbar red
inside its strip, with taps in grey and fill left out.

Power grid and drop
-------------------

.. image:: tile_ir_func_vss.png

.. image:: tile_ir_func_vdd.png

The pictures show the voltage at every cell supply pin from sign-off's ir/NET.voltage.csv, drawn by
flow/tile/ir_map.py from blue (no drop) to red (the worst node). The functional workload's worst drop is 0.55 mV
(0.078%) at 4.14 mW, and 1.25 times that power gives 0.10%, well inside the tile's 0.6%. The grid's M5 straps
were tightened from 2.7 um to 1.62 um before the first measurement, on the placement estimate of 1.2 to 2.5%
at 25% input activity. That estimate overstated the drop about twenty times, since the workload's power is a
tenth of the estimate's and the drop is fed over all fourteen M6 strap pins.

Changes
-------

============================================ ============================== ================================
What changed                                 Before                         After
============================================ ============================== ================================
Scan chains stitched within clock-gate       hold buffers 399 um2 (13.5%)   66 um2 (2.5%) in func,
domains, hold margin 15 to 12 ps, HB1xp67     after the tree (run A)         1,131 buffers (run B, C)
allowed for hold
Clock gates ICGx1 RVT to ICGx2 SLVT          setup -14.7 ps after repair,   +5.0 ps after repair (run C)
                                             at a gate's enable (run A)
Clock trunks on default rules, not double    141 RECTONLY markers on M4     0 markers (run C)
width                                        and M5 after 8 passes (run A)
Outline from routed area, 8.5% growth        core 5,008 um2, 52.3% (run B)  core 4,856 um2, 53.9% (run C)
M5 strap pitch                               2.7 um                         1.62 um
============================================ ============================== ================================

Not run
-------

- The ECO stage (flow/tile/eco.tcl, ``make tile-eco``) was run once on 5_drt.odb. Its repair found 3 slew
  nets and 853 hold endpoints at a 15 ps margin (1.86% of cell area, utilization 55.0%), but its detailed
  route reported 515,687 markers in the first pass and broken connections on 322 nets, and was stopped. The
  37 slew pins and the 0.7 ps of hold short of 10 ps remain until the stage routes cleanly.
- The scan chains were not simulated at gate level.
- No flat timing with the top was run.
- runs/signoff.csv has no row for the tile: no run was made with ``--record``.

Second sign-off runs
--------------------

The credit check of the top bench judged the credit counters before any reset had reached them, and during
shifting, when the chains pass through each tile's credit return. The bench now holds that check off until the
reset has acted on both sides, and while ``scan_en`` is high. With it, the whole runs on the same routed tile
(``signoff run signoff/mce_tile.toml -j 4 --out build/signoff/mce_tile-func`` and ``-D variant=shift`` into
``build/signoff/mce_tile-shift``) gave:

======= ================================== ==========================================================
Variant Verdict                            Remaining misses
======= ================================== ==========================================================
func    SIGNOFF OPEN, 25 checks passed     electrical (37 slew pins, pending), record (pending)
shift   SIGNOFF FAIL, 23 checks passed     power and ir failed only on their now-stale pending rows,
                                           which were then removed; electrical and record as above
======= ================================== ==========================================================

Gate simulation passed in both (24 of 24 items: every run on the synthesized and the routed netlist from all four
starts). The shift workload gave 1.98 mW and a worst drop of 0.43 mV (0.06%) on VDD and 0.37 mV (0.05%) on VSS
(tile_ir_shift_vdd.png, tile_ir_shift_vss.png), against 4.14 mW and 0.55 mV (0.078%) for the functional workload.
A third run of the shift variant with the corrected pending list (``signoff run signoff/mce_tile.toml -D
variant=shift -j 6 --out build/signoff/mce_tile-shift2``) ended SIGNOFF OPEN with 25 checks passed, power and ir
among them, and electrical and record open, like the functional run.
