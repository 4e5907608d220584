Top pass 3
==========

Pass 3 reruns the top from its grid on the final tile views (tile pass 2, run C), with the changes that the
sign-off of run G (top pass 2) called for. Run H was stopped after global routing and run I went to GDS. The
figures come from the top flow of commit ``3bb7fe1`` and the RTL of commit ``ed8f4ab``.

Changes from run G
------------------

========================================= ===================================================================
Change                                    Reason in run G
========================================= ===================================================================
M8 0.64 um and M9 1.5 um straps every     drop 4.14% VDD and 3.61% VSS: about half of the M5 to M8 stacks
5 um per rail, M6 pairs between the M8    were left out where an M6 strap of the other rail lay under the M8
straps, tile stacks of four cut columns   strap, so spine bands 40 um tall hung on the M5 straps alone
``clk_reg`` delayed at its port to the    390 ps between the two trees, 25 delay cells on a test-mode chain
``clk_core`` registers' arrival           link, which then missed the crossing bound by 320 ps
chain ends are ``clk_core`` flops walked  ``scan_out`` outputs -211.9 ps (tails up to 150 um from the port);
from the scan ports                       in run H a ``clk_reg`` flop took ``scan_in[4]`` (-99.7 ps)
delay chains at the clock ports, tile     tile 0's pin 18 ps behind the others after the padding rounds
pins padded only past 12 ps               alternated
repair of slew after the tree, with the   clock mux select inputs at 1.1 ns slew
test controls free
ECO stage on the extracted wires          no repair on the routes in run G
(``flow/top/eco.tcl``)
gate simulation on the routed tile        the tile's RTL has no chains, so every top chain stopped at its tile
netlist (``mce_tile_model.v``)            and the shift run failed
========================================= ===================================================================

Run H
-----

Through the clock tree as run I. Global route: overflow 37 (30 rounds), setup -212.9 ps (TNS -14,021.6 ps) and
hold -33.1 ps on global-route wires, unrepaired. The worst path ran from the port-map configuration bus through
a ``BUFx2`` on a long wire, and a ``clk_reg`` flop at the head of chain 4 gave the scan port a crossing that no
one-period bound can hold. The run was stopped there and the chain ends were changed
(``mce_top_run_h_grt_congestion.png``).

Run I
-----

========================= ====================================================================================
Stage                     Result
========================= ====================================================================================
clock tree (placement     tile pins lead the registers by 179.5 ps against the tile's 177.4 ps, pins at 279.0 to
wires, SS)                293.4 ps; ``clk_reg`` registers at 467.5 ps after 19 delay buffers, ``clk_core``
                          registers at 465.7 ps; 2,275 port registers, none over 44 ps behind their mean
after repair              setup -35.0 ps (TNS -92.8 ps), hold +12.0 ps; hold buffers 4.24% func, 0.01% shift,
                          0.12% capture of the top's cell area
global route              overflow 40 after 30 rounds; setup -180.9 ps (TNS -11,208.4 ps), hold -4.7 ps,
                          unrepaired; repair on global-route parasitics stalled on its first pass (6 minutes)
                          and was taken out (``mce_top_run_i_grt_congestion.png``)
detailed route            0 router markers
ECO on extracted wires    before: setup -209.5 ps (TNS -14,429.3 ps), hold -18.5 ps; after repair_timing -3.6 ps
                          and +10.0 ps; 97 delay cells (0.10%); 3 clock repeaters on long leaf wires; 1,453 nets
                          routed again, 0 router markers (one retry after a pin without access)
final                     37,439 cells with taps, 5,717.4 um2; GDS merged with the tile
                          (``mce_top_run_i_routed.png``)
========================= ====================================================================================

Sign-off of run I
-----------------

The checks were run in parts, because the whole run and DRC of the top would not end before this record:
``signoff run signoff/mce_top.toml -D variant=func --only ...`` into ``build/signoff/mce_top-func``, gatesim
into ``mce_top-func-sim``, and the shift variant's power and ir into ``mce_top-shift``.

============ ================================================================================================
Check        Result (run I)
============ ================================================================================================
pass         placement, size, structure, grid, crossings, macros, lvs, parasitics, corners, routing, sdc,
             constrained, exceptions (func variant); gatesim, 24 of 24 runs on the routed netlists with the
             tile's netlist as its model; power and ir of both variants
power        64.9 mW in the functional workload (32.8 mW in the tiles), 34.3 mW in the shift workload
ir           func: 1.57% on VDD and 1.78% on VSS (12.5 mV) against 1.8%; shift: 0.67% and 0.66%
slack        setup at SS -29.8 ps in func (3 endpoints, ``qm0_ready`` to a link output clock gate's enable)
             and -147.7 ps in capture (102 endpoints, ``scan_en`` to SE pins); hold at FF -7.0 ps in every
             mode (6 endpoints, ``merge_copy[233]`` QN to ``last_east`` SI) (miss)
clocks       port-register skew 46.3 ps against 44.4 ps (3 of 2,275), one clock pin at 173.8 ps of slew at TT
             against 60 ps (miss)
electrical   89 pins over 320 ps of slew at SS, worst 647.1 ps on a scan input (miss)
equiv, rtl   not rerun; ``tool:`` rows, and the retry of ``[[inserted]]`` with tile pins gave "u_tile_*/scan_in*
             matches no port of the final netlist"
============ ================================================================================================

The IR maps are ``mce_top_ir_func_vdd.png``, ``mce_top_ir_func_vss.png``, ``mce_top_ir_shift_vdd.png`` and
``mce_top_ir_shift_vss.png``, drawn by ``flow/tile/ir_map.py`` from the sign-off's voltage files.

Project checks on run I
-----------------------

================ ============================================================================================
Check            Result (run I)
================ ============================================================================================
vt_share         pass: top SLVT 8.6%, top hold buffers 4.52% of 5,619.8 um2 (all modes together)
floorplan top    pass
scan_shift top   pass: 36,391 of 36,391 flops on 32 chains of 1,136 to 1,138 flops, 2,292 shift cycles
reset_sim        pass at both levels on the final netlists
================ ============================================================================================

Not run on run I
----------------

- DRC of the top, and bench, coverage, mutants and faults in this pass's sign-off (CI runs the last three on
  every landing; the faults passed in ``signoff run --only faults``, 2 of 2).
- ``checks/scan_capture.py`` on the routed top (it takes about 25 minutes), ``checks/clock_tree.py`` and
  ``checks/flat_timing.py`` on run I.
