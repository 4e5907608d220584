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

Run after the first record of run I
-----------------------------------

================ ============================================================================================
Check            Result (run I)
================ ============================================================================================
drc              ``--only drc`` into ``mce_top-func-drcI``: 3 of 4 items passed (1,678 s); the fourth item
                 failed only on the stale pending row, so no rule of the kit broke beyond a stock block's
                 classes (the deck ran on 130 of the die's 646 windows, as sign-off draws them)
equiv, rtl       pass, 6 of 6 items each (44 s and 70 s), with ``u_tile_*/scan_in*`` held at 0 beside
                 ``scan_en`` under ``[[inserted]]``
flat_timing      setup at SS -32.2 ps func and -153.4 ps capture, 0.0 ps shift; hold at FF -7.0 ps func and
                 capture, +8.7 ps shift; every loaded driver annotated (miss)
clock_tree top   each tile's port registers and the top registers beside them spread 18.4 to 64.1 ps at SS
                 and 23.6 to 54.9 ps at FF against 20 ps; tile means within 12.0 ps of the top's (miss)
================ ============================================================================================

Not run on run I
----------------

- bench, coverage, mutants and faults in this pass's sign-off (CI runs the first three on every landing; the
  faults passed in ``signoff run --only faults``, 2 of 2), and ``checks/scan_capture.py``.

Run J: a second ECO round
-------------------------

Run J adds the stage ``5_4_eco2`` (``flow/top/eco2.tcl``) on run I's routed and extracted ECO database, to
mend what run I's sign-off showed. Each change answers one of its lines:

========================================= ===================================================================
Change                                    Line of run I's sign-off
========================================= ===================================================================
the scan enable's tree rebuilt: the 104   capture setup -147.7 ps: slew repair had strung the SE loads on
buffers behind the port's input buffer    chains of up to 25 buffers (2.9 ns from the port to the farthest
out, 6,265 loads clustered into 377, 64,  SE pin at SS) against 3 ns after the 2.0 ns input delay; 52 SE
8 and 1 buffers, 2 delay cells at the     pins over the slew limit
top for capture hold
the register on a trunk net moved onto    ``read_data[14]`` clock pin at 173.8 ps of slew at TT
the nearest leaf
pins over 290 ps split halfway to their   89 pins over 320 ps at SS: repair_design judges its own wire
driver                                    estimate, which misses the routes' detours
hold margin 15 ps                         hold -7.0 ps at FF after a 10 ps margin
late port registers fed from their leaf   port-register skew 46.3 ps against 44.4 ps
buffer's input net
========================================= ===================================================================

ECO session on run I's extracted wires: before, setup -31.4 ps (TNS -68.3 ps) and hold -7.0 ps; after
repair_timing -8.3 ps and +15.0 ps, 620 delay cells (0.62% of the cell area); 1,951 nets routed again, 0
router markers (one retry after a pin without access, 23 minutes). Final: 38,537 cells with taps, 5,799.1 um2.

Sign-off of run J, ``signoff run signoff/mce_top.toml -D variant=func --record`` (whole run, into
``build/signoff/mce_top-func``): SIGNOFF FAIL, 27 checks passed, goals and record failed only on their stale
pending rows, slack, clocks and electrical open. drc passed (3 of 3 items, 2,976 s), as did bench, coverage,
mutants, faults (2 of 2), gatesim, power (65.0 mW), ir (1.57% VDD, 1.78% VSS), equiv and rtl. Capture setup
was met. The nine port registers fed from their leaf buffer's input net broke: that net, routed again, gave
their clock pins 427.4 ps of slew at TT, hold at FF -124.5 ps (``skid_copy[19]`` QN to ``sent`` SI, 16
endpoints), pulse width -18.3 ps at SS and port-register skew 134.1 ps. Setup at SS was -45.6 ps
(``qm0_ready`` to ``east_grant`` D, a register fed earlier), and 29 pins stayed over the slew limit at SS
(worst 641.9 ps on the net of ``merge_copy[232]`` QN, and 578.8 ps on the tree's upper wires). The shift
variant's whole run was stopped for run K. checks/scan_shift.py (32 chains) and checks/scan_capture.py (20 of
20 head flops) passed on run J's netlist.

Run K: the second ECO round, mended
-----------------------------------

Run K reruns ``5_4_eco2`` from run I's ECO database with the commit ``39aa79e``: the late port registers are
only reported and stay on their leaves; the scan enable tree's upper wires and its root get a repeater every
40 um; the six registers whose own output read over 290 ps are upsized to the strongest cell of their kind.
Runs I, J and K share every stage up to the first ECO round.

ECO session: before, setup -31.4 ps (TNS -68.3 ps) and hold -7.0 ps; after repair_timing -8.0 ps and +15.0
ps; 627 delay cells (0.63% of the cell area), 6 drivers upsized, 19 wires split; 2,005 nets routed again, 0
router markers (one retry after a pin without access, 55 minutes). Final: 38,588 cells with taps, 5,811.5 um2;
GDS merged with the tile (``mce_top_run_k_routed.png``).

Sign-off of run K: ``signoff run signoff/mce_top.toml -D variant=func|shift --record`` (whole runs, into
``build/signoff/mce_top-func`` and ``mce_top-shift``).

============ ================================================================================================
Check        Result (run K, both variants)
============ ================================================================================================
pass         lock, rebuilt, placement, size, grid, design, structure, crossings, equiv, rtl, macros, lvs,
             bench, coverage, mutants, parasitics, corners, routing, power, ir, gatesim, exceptions,
             constrained, sdc, drc (3 of 3 items, 2,936 s in the shift run), faults (2 of 2); SIGNOFF OPEN in
             both variants, 28 checks passed each; ``--record`` wrote each variant's 20 figures to
             runs/signoff.csv
power, ir    func: 65.0 mW, drop 1.57% on VDD and 1.78% on VSS against 1.8%; shift: 34.4 mW, 0.68% and 0.66%
slack        setup at SS -31.6 ps in func (5 endpoints, ``qm0_ready`` to ``g_row[0]``'s ``east_grant`` D, an
             input budget of 445 ps and a path of 380 ps with long wires) and -20.2 ps at ``scan_out[24]``;
             hold at FF -0.6 ps in every mode (2 endpoints, ``read_data[22]`` QN to ``head_data[37]`` SI);
             capture setup met (miss)
clocks       port-register skew 46.7 ps against 44.4 ps (3 of 2,275, worst ``g_row[1]``'s ``east_grant`` at
             491.8 ps against a mean of 445.1 ps); clock pin slew met (miss)
electrical   12 pins over 320 ps at SS, worst 707.5 ps on the net of ``g_row[2]``'s ``merge_copy[232]`` QN
             and 610.2 ps at TT on the scan enable tree's upper input ``scan_en_tree_2_7/A`` (miss)
============ ================================================================================================

The IR maps of run K are ``mce_top_run_k_ir_func_vdd.png``, ``mce_top_run_k_ir_func_vss.png``,
``mce_top_run_k_ir_shift_vdd.png`` and ``mce_top_run_k_ir_shift_vss.png`` (worst node drop 10.58 and 12.25
mV functional, 4.41 and 4.45 mV shift, as ``flow/tile/ir_map.py`` reads the voltage files).

Worst setup path at SS in func (``timing/func/SS/setup.rpt``, run K), from the port budget onwards::

    0.4450    0.9239 v input external delay
    ...       qm0_ready, input550 (BUFx12f), _33342_ (NOR2x2), rebuffer, _33343_ (INVx8, 68 to 81 ps),
              rebuffers, wire1807 (BUFx16f, 67 ps), _33345_ (OA21x2, 69 ps), _33349_ (OA211x2), BUFx3
              to g_row[0].u_copy_merge.east_grant D

Project checks on run K
-----------------------

================ ============================================================================================
Check            Result (run K)
================ ============================================================================================
vt_share         pass: top SLVT 8.4% of 35,240 cells, top hold buffers 5.08% of 5,713.9 um2 (all modes
                 together); tile 16.2% and 3.29%
floorplan top    pass: channels 1.97 to 2.17 um, 32 chains of 1,136 to 1,138 flops, 56 crossings all latched
scan_shift top   pass: 36,391 of 36,391 flops on 32 chains, 2,292 shift cycles
scan_capture top pass: every captured bit unloaded, 20 of 20 head flops ahead of group 2 and 3 tiles
reset_sim        pass at both levels on the final netlists (0 of 448 samples unknown at the top)
flat_timing      setup at SS -34.9 ps func, 0.0 ps shift and capture; hold at FF -0.6 ps func, -3.2 ps
                 capture, +8.0 ps shift; every loaded driver annotated (miss)
clock_tree top   each tile's port registers and the top registers beside them spread 18.1 to 64.0 ps at SS
                 (2 of 8 tiles within 20 ps) and 12.0 to 54.8 ps at FF (5 of 8); tile means within 11.1 ps of
                 the top's (miss)
================ ============================================================================================
