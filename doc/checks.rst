Project checks
==============

The sign-off command judges most of the block: function, equivalence, timing of each level, layout and IR drop.
The scripts in ``checks/`` cover the targets of the Specification that it does not measure, the scan shift
simulation, the four-state reset simulation and flat timing across the two levels. Each script prints its
progress, then a table of figures against limits, and ends with ``CHECK NAME PASS`` or ``CHECK NAME FAIL``. It
exits with 1 on a failed limit and with 2 when it cannot run. A missing tool, file or report, a crash or a
time-out is a failure, never a pass.

Running the checks
------------------

Every check has a make target. The inputs default to the final databases and the sign-off outputs, and you can
point a target at another database on the command line, for example
``make check-scan-tile CHECK_TILE_DB=build/mce_tile/3_place.odb``.

==================== ================================ ===================================================
Target               Script                           Default input
==================== ================================ ===================================================
check-floorplan-tile ``checks/floorplan.py``          ``build/mce_tile/3_gpl.odb``, at stage ``gpl`` (CI)
check-floorplan-top  ``checks/floorplan.py``          ``CHECK_TOP_DB`` and ``CHECK_TILE_DB``
check-vt             ``checks/vt_share.py``           ``CHECK_TILE_DB`` and ``CHECK_TOP_DB``
check-reset-sim      ``checks/reset_sim.py``          the RTL, and ``CHECK_TILE_NETLIST`` and
                                                      ``CHECK_TOP_NETLIST`` (synthesized)
check-scan-tile      ``checks/scan_shift.py``         ``CHECK_TILE_DB`` (``build/mce_tile/6_final.odb``)
check-scan-top       ``checks/scan_shift.py``         ``CHECK_TOP_DB`` with ``CHECK_TILE_DB``
check-capture-tile   ``checks/scan_capture.py``       ``CHECK_TILE_DB``
check-capture-top    ``checks/scan_capture.py``       ``CHECK_TOP_DB`` with ``CHECK_TILE_DB``
check-clock          ``checks/clock_tree.py``         ``CHECK_TILE_DB``, and both sign-off outputs
check-flat           ``checks/flat_timing.py``        ``CHECK_TILE_RUN`` and ``CHECK_TOP_RUN``
                                                      (``build/signoff/mce_tile-func``, ``mce_top-func``)
check-views          ``checks/view_accuracy.py``      ``CHECK_HANDOFF`` (``build/handoff``), the views that
                                                      ``make handoff`` writes
check-selftest       ``checks/selftest.py``           the bad inputs in ``tests/cases/checks/``
check-counter        ``checks/counter_proof.py``      ``rtl/top/mce_event_counter.sv`` (CI)
==================== ================================ ===================================================

The scripts on OpenDB run under ``openroad -python``, the others under ``python3``. Work files go to
``build/checks/``. The simulations use the platform's Verilog cell models. The platform ships RVT models only,
so the scripts write LVT and SLVT copies of them under ``build/checks/cells/``, and give every register output
a delay of 10 ps so that a clock tree simulated without delays cannot race the data.

Floorplan and scan
------------------

``floorplan.py LEVEL DATABASE --stage gpl|placed|routed`` holds a database and the flow's settings to the
floorplan and scan targets:

=============================== =====================================================================
Item                            Limit
=============================== =====================================================================
tile utilization                54% within one point, on the routed tile (cells and taps over the
                                core, without fill). Before routing it is reported, and judged
                                against the flow's planned value (54% less the tree growth) only with
                                ``--judge-planned``. The flow's own setting must be 54%.
tile outline                    height to width 1.1 within 0.5%, the height along the pin edge
tile pins                       all on the west (spine) edge, on M4 and M6 only, ``in_*`` in the
                                southern half, ``out_*`` and ``stat_malformed`` in the northern half
top pins                        parser links on the south edge, queue-manager links on the north edge,
                                no signal pin above M7
macros                          none in the tile. At the top, the eight tiles fixed, each with its pins
                                facing the spine (the orientation follows from the tile's pin edge), in
                                two columns with channels of at most 12 um
keep-outs                       tile: the crossbar region holding the cells of ``u_rewrite_crossbar``,
                                all of them placed inside its strip, and the strip's cell density
                                reported against the flow's plan. Top: a blockage over every tile, no
                                cell on a tile once placed, and the register regions of the bands and
                                merges
routing layers                  the flow's ``set_routing_layers`` up to M6 (tile) or M7 (top), and the
                                supply grid on M5 and M6 (tile) or M8 and M9 (top)
scan                            every flop a scan flop with SE from ``scan_en``, 4 chains in the tile and
                                32 at the top, each traced from ``scan_in[i]`` through SI pins, buffers,
                                inverters and lockup latches to ``scan_out[i]``, every scan flop on exactly
                                one chain, lengths within 5% of the longest, and at the top a lockup latch
                                at every crossing between phase groups and each chain's first and last top
                                flop within 50 um of its scan port (reported for the tile)
=============================== =====================================================================

At stage ``gpl`` the chains are not stitched yet. The script then says so in the scan row and does not judge
the chains. At any later stage a tied SI pin fails. At the top, the tile's chain lengths come from the tile's
database (``--tile-database``).

It does not check signal wires above the top layer on a routed database, because sign-off's routing check
judges that, nor pin order within a bus.

SLVT share and hold buffers
---------------------------

``vt_share.py --tile INPUT --top INPUT`` reads a netlist or a database of each level. The SLVT share of cells,
without taps and fill, must be at most 32% at each level. Hold buffers are the cells whose names start with
``hold``, the prefix that ``repair_timing -hold`` gives them, and their area must stay under 8% of the cell area.
Buffers inserted for every mode are counted together, so a pass holds for each mode. The flow has no hold repair
yet, and the script says so in its output.

Reset simulation
----------------

``reset_sim.py LEVEL [--netlist NETLIST] [--tile-netlist NETLIST]`` simulates the RTL (elaborated by Yosys
into plain Verilog) and, when given, a netlist in Icarus. Every register starts unknown. ``rst_core_n`` (the
tile's ``rst_n``) is held low for 16 ``clk_core`` cycles and ``rst_reg_n`` for 4 ``clk_reg`` cycles from time
zero, as the Interface document gives their minimum lengths. ``test_mode``, ``scan_en`` and every data input are
held at 0. From the end of the core reset, for 64 cycles, no control output may be unknown:

===== ==================================================================
Level Control outputs
===== ==================================================================
tile  ``in_credit``, ``out_valid``, ``stat_malformed``
top   ``pl0_ready``, ``pl1_ready``, ``qm0_valid`` to ``qm3_valid``, ``reg_ack``
===== ==================================================================

It does not test each reset alone, in mid-traffic or from a random start. The testbench does that.

Scan shift simulation
---------------------

``scan_shift.py LEVEL INPUT [--tile INPUT]`` writes a netlist from a database, traces the chains from the SI
pins, and shifts a pseudo-random pattern (seed 7) through every chain for twice the longest chain plus 16
cycles. ``test_mode`` and ``scan_en`` are 1 and the resets inactive. The clocks run at 200 MHz, with
``clk_shift_g`` rising 1.25 g ns after ``clk_core``. Each bit must leave ``scan_out`` exactly the chain's length
later, inverted once for every ``SDFHx1`` and inverter on the way. A mismatch reports the delay and polarity that
the data does show. At the top the script needs the tile's netlist as well, and it fails with "not built" for
every chain that does not yet reach its ``scan_out``.

It does not simulate capture, or time the shift: sign-off and the flat timing judge the shift mode's timing.

Scan capture simulation
-----------------------

``scan_capture.py LEVEL INPUT [--tile INPUT]`` loads every chain, applies one capture edge, unloads the chains
and checks that every captured bit reaches ``scan_out``. It writes a netlist from each database and traces the
chains from the SI pins with the same tracing as the shift simulation. The data inputs hold a fixed random value,
``test_mode`` is 1 and the resets are inactive. The load (a pseudo-random pattern, seed 11) and the unload run on
the staggered shift clocks. Between them the testbench follows the changeover sequence of Interface, Test modes:

========= ==================================================================================
Time (ns) Event, counted from the last ``clk_core`` shift edge
========= ==================================================================================
0 to 3.75 last shift edges of ``clk_core``, ``clk_reg`` and ``clk_shift_1`` to ``clk_shift_3``
5.75      ``scan_en`` falls, within the top's 2.0 ns budget after the last ``clk_shift_3`` edge
10.0      capture edge on all five clocks together
12.0      ``scan_en`` rises
15.0      first unload edge of ``clk_core``, with ``clk_shift_g`` 1.25 g ns later
========= ==================================================================================

Just before the capture edge the testbench samples the D, SE and QN pins of every scan flop, and just after it
the flop's clock pin. A flop whose clock pulsed must capture its D value, and a flop behind a closed clock gate
keeps its loaded bit, so no logic model is needed. The check fails on any of the following:

- an edge of the sequence out of order, as the simulation records it,
- a clocked flop whose SE is not low at the capture edge, or an unknown value at a D pin,
- a flop that does not hold the bit of its shift stage just before the capture edge, counted for each phase
  group. A ``scan_en`` that falls before a late phase's last shift edge shows here, because that group then
  loads functional data,
- an unloaded bit that differs from the captured one. Each chain must give its captured bits in chain order, with
  the chain's inversions, followed by the first 16 bits shifted in after the capture.

Two exceptions follow from Specification, Scan. The scan-only flop that ends a head into a group 2 or 3 tile (a
flop whose D pin is tied) loses its captured bit in the first unload shift, so no bit is expected from it. The
last flop of a group 3 tile is expected twice, because the exit latch holds its bit for one shift. Every other
captured bit must appear exactly once. A row of its own counts the last functional head flop ahead of each group
2 or 3 tile. A bit counts as unloaded only when nothing after it in its chain misses, because equal neighbours
can hide a lost bit, and when a chain's stream runs one bit early from some point on, the script names the flop
whose bit was lost.

The check was run at commit 7e683bf on copies of the routed tile (``build/mce_tile/6_final.odb``) and of the
placed top of run D in Top placement, first pass (``build/mce_top/3_3_place.odb``, parser pins over the spine,
chains stitched as in run C), each in a single process:

=================================== ========================================== ==========================================
Figure                              Tile (``scan_capture.py tile``)            Top (``scan_capture.py top``, routed tile)
=================================== ========================================== ==========================================
chains                              4 of 946 to 947 flops                      32 of 1,136 to 1,138 flops
scan flops, all on the chains       3,785                                      36,388, with 20 scan-only flops
load and unload cycles              947 and 963                                1,138 and 1,154
flops clocked at the capture edge   881, and 2,904 held by their clock gates   18,251, and 18,137 held
captured bits unlike the loaded bit 404                                        8,805
flops not holding their loaded bit  0                                          0 in each of the four phase groups
unloaded bits wrong                 0 of 3,785, and 0 of 64 shifted-in bits    0 of 36,380 (20 scan-only flops left out,
                                                                               12 group 3 tile ends counted twice), and
                                                                               0 of 512 shifted-in bits
last head flops ahead of group 2    none                                       20 of 20 unloaded
and 3 tiles
run time                            108 s                                      1,578 s
verdict                             ``CHECK scan-capture-tile PASS``           ``CHECK scan-capture-top PASS``
=================================== ========================================== ==========================================

No captured bit was lost and no flop loaded functional data in its last shift, so the scan-only flops and the
changeover sequence work as the specification intends on these netlists.

The simulation has no cell or wire delays (register outputs switch 10 ps after their clock) and ideal clocks. It
shows the order of the changeover, not its margins, which the capture-mode timing judges. The top run used the
placed top, before its clock tree and hold repair, and must be repeated on the routed top. One pattern and one
capture edge are applied, the clock-gate enables take only the values that this pattern gives, and the captured
values are not checked against the function of the logic. The self-test plants an early fall of ``scan_en`` but
no late rise, which would show only as unloaded bits that differ.

Clock tree
----------

``clock_tree.py tile --database DATABASE [--spef SPEF]`` reports the insertion delay and skew of each clock at
the slow corner, for all registers and for the port registers, and fails when no buffer or inverter sits on a
clock net, that is when no tree has been built. Without a SPEF the wires are estimated from placement.

``clock_tree.py top`` times the top flat with the tiles' final netlists and sign-off parasitics, at the slow and
the fast corner. For each tile, the registers behind its pins and the top's registers that drive or capture them
must see the clock within 20 ps of each other. Port registers are found from the worst path through each
boundary pin, so a register that is on no worst path is left out.

Flat timing
-----------

``flat_timing.py`` reads the final netlist of each level from its sign-off output (``layout/final.v``), links
``mce_top``, reads the top's parasitics and each tile's with ``read_spef -path u_tile_N``, reads each mode's SDC
with the clocks propagated, and reports the worst setup and hold slack of every mode at the slow (SS) and fast
(FF) corner. A negative slack or a missing file fails. Drivers without parasitics are sorted into outputs with
no net, nets with no load and nets with a load, and only the last kind fails, together with partly annotated
drivers and any warning while the SPEFs are read. The clock tree's dummy loads and unused inputs have no wire, so
a SPEF cannot annotate them, and they are counted but not judged. Until the routed databases and their sign-off
outputs exist it fails with "no final netlist".

Timing views
------------

``view_accuracy.py`` states how far the hand-off timing views err. It reads the views that ``make handoff``
writes: the top's netlist with the tile's module, the top's SPEF, whose ``*DEFINE`` lines name the tile SPEF that
each tile instance takes, the tile's SPEF, and both levels' Liberty. In each mode, at the slow (SS) and the fast
(FF) corner, it times the top three ways in ``sta``:

============ ======================================================================================
Session      Contents
============ ======================================================================================
flat         the top with every tile's netlist and parasitics (``read_spef -path`` for each tile)
block        the top with the tiles by their Liberty of that mode and corner
model        the top's own Liberty, placed in a wrapper whose ports carry the top's port names
============ ======================================================================================

For every tile pin but the clock, the worst setup and hold slack of the paths through it in the block session
is compared with that in the flat session. For every top port that is wired, the slack of the paths from or to it
in the model session is compared with that in the block session. A difference is the view's slack less the
reference slack, so a positive difference means that the view is optimistic. The slacks come from the timer's
path search, one search for each pin and port, because the slack kept on a timing node read up to 52 ps away from
the paths through it. A flat session takes about 25 minutes at 4 threads, so the whole check takes about three
hours. ``--jobs`` runs several sessions at a time, each with ``--threads``.

============================================= ================================================================
Item                                          Limit
============================================= ================================================================
error of each view, mode, corner and check    optimistic by at most 10 ps, the hold slack that a tile keeps for
                                              flat timing (Specification, Timing budgets). Pessimism is
                                              reported, not judged
pins or ports untimed by the view             none that the reference times
warnings while reading parasitics             none
============================================= ================================================================

For each mode the script also reports the largest difference of each view, either way, with the check, corner
and pin. Port budgets count from the ideal clock edge in all three sessions, so that they read the same budgets,
and these slacks are not sign-off's. Every session reads the committed SDC of the mode, with ``set_driving_cell``
on every input.

The views are written with an ideal clock transition, since the constraints for them have no driving cells. The
tile's slow and typical views time its data inputs at the boundary's input slew of 100 ps, and its fast view at an
ideal edge; every data input carries that 100 ps as its ``max_transition`` (Specification, Timing budgets).
Their setup and hold checks at inputs are single values, and their clock-to-output arcs take the latest
path, also for hold. The self-test case shows both kinds of error: with a D pin at 54.5 ps of slew, the good
tile view reads 20.3 ps optimistic in setup at SS, and a driven clock port made the good views of both levels
read 13 to 17 ps optimistic.

It has not run on the design, because the top's final database does not exist yet.

Self-test
---------

``selftest.py`` runs every check on a bad input and expects the check to end with ``FAIL`` (exit 1, not 2) and
the planted rows to fail:

============ ========================================================= ===================================
Check        Bad input                                                 Rows that must fail
============ ========================================================= ===================================
floorplan    the placed tile with an outline of 1:1.3, one ingress pin outline, pin layers, ingress half,
             in the north, one pin on M3, one crossbar cell moved      crossbar strip, chain 2
             west and chain 2 cut (``plant_floorplan_faults.py``)
floorplan    the top after global placement with tile E0 turned away   E0's pins, the channel above W0
             from the spine and tiles W1 to W3 moved 15 um north
             (``plant_top_faults.py``)
chains       a chain from the top into a group 1 tile and back,        both crossings found, none with
             without and with its lockup latches                       the latches
counter      an event counter that saturates at 2^32 - 1               the wrap proof at step widths 1
             (``counter_saturating.sv``)                               and 4 (the covers must pass)
vt_share     a netlist of 80% SLVT cells with two ``hold`` buffers     SLVT share, hold buffers
reset_sim    a tile whose ``out_valid`` register has no reset          unknown control outputs after reset
scan_shift   a tile netlist whose chain 2 has a flop with SE tied low  chain 2 (chains 0, 1 and 3 must
                                                                       pass)
scan_capture four chains through tiles of groups 1, 3, 2 and 0, whose  chain 2, last head flops (chains 0,
             group 2 head has no scan-only flop                        1 and 3 must pass)
             (``capture_bad_top.v``, ``capture_bad_tile.v``)
scan_capture the same, with ``--scan-en-fall 2.0``, so that            changeover order, loaded bits of
             ``scan_en`` falls before the last shift edges of groups 2 groups 2 and 3 (groups 0 and 1 must
             and 3                                                     pass)
clock_tree   the placed tile, before its clock tree                    clock buffers on clock nets
clock_tree   the flat timing case, whose tile registers sit behind     arrival at u_tile_0's port
             four clock buffers                                        registers against the top's, at
                                                                       both corners
flat_timing  two small netlists with a 20 ps clock                     worst setup slack at both corners
flat_timing  the same netlists with one loaded net left out of each    warnings, loaded nets without
             level's SPEF and a net that the netlist lacks             parasitics, partly annotated drivers
views        the flat timing case with its views written by            tile view setup error at both
             ``plant_view_faults.py tile``: the tile's ``out_valid``   corners, tile pins untimed by the
             60 ps early and its ``in_valid`` without arcs             view (the top view must pass)
views        the same with ``plant_view_faults.py top``: the top's     top view setup error at both
             ``qm0_valid`` 60 ps early, ``pl0_valid`` without arcs     corners, top ports untimed by the
                                                                       view (the tile's hold rows and
                                                                       untimed pins must pass)
============ ========================================================= ===================================

The tile's floorplan and clock cases read its placed database (``build/mce_tile/3_place.odb``), and the top's
floorplan case reads ``build/mce_top/3_1_gpl.odb``, so both flows must have run that far. The lockup latch rule
is tested on made-up chains, because no top chain is built yet.

Testbench
---------

The top testbench (``tb/mce_tb.sv``) drives both parser links from the vector sets in ``tests/cases``, which
``model/make_vectors.py`` writes from the reference model, and checks every copy on the four queue-manager links
against the model's copies. The tile's sign-off runs the same bench with the tile tested where it stands
(``dut.u_tile_0``). Every run starts from random register contents and random inputs, then applies both resets at
their minimum length. You run it through sign-off, from the project's root:

.. code-block:: sh

   signoff run signoff/mce_top.toml -D 'tile_model=rtl/tile/*.sv' --only design,bench

Sign-off allows twelve runs. Each is named by its plusargs and ends with ``BENCH PASS`` or ``BENCH FAIL`` and the
reason.

=============================================================== ==================================================
Run                                                             Traffic and result
=============================================================== ==================================================
``+test=workload``                                              both parser links valid in every cycle, every link
                                                                ready. Fails below 4,000 copies and 2,000 headers
                                                                per 1,000 cycles in its steady window
``+test=latency``                                               24 headers into an idle engine. The first copy
                                                                must stand on its link exactly 7 cycles after the
                                                                header was accepted (bound 12), and each header
                                                                must take the tile after the one that took the
                                                                header before
``+test=directed``                                              directed headers with every map entry disabled,
                                                                with a uniform map, and tree lengths adding up to
                                                                32
``+test=random +seed=2``                                        random headers, unequal maps, three phases of
                                                                valid and ready rates
``+test=random +seed=3 +mode=capture +register_resets``         the same traffic in the capture configuration,
                                                                then the register resets
``+test=maps``                                                  disabled entries, map writes that meet copies in
                                                                flight, broadcast writes
``+test=back_to_back``                                          bursts into one tile. No link may idle once the
                                                                tile's next header is due
``+test=registers``                                             reset values, every map bit as 1 and 0, unused
                                                                addresses, counters read while counting and
                                                                cleared
``+test=core_resets +register_resets``                          core resets in mid-traffic and at every offset of
                                                                a register write, then register resets at every
                                                                offset and both resets together
``+test=fairness``                                              every link held, tile alternation in the merge,
                                                                fairness between the parser links
``+test=back_pressure``                                         back-pressure on the queue-manager links (below)
``+test=shift``                                                 register port in test mode, 0101 into every chain,
                                                                then six shifts of random data in mid-session,
                                                                each left through both resets (Shift run, below)
=============================================================== ==================================================

On the RTL and testbench of commit 5e23248, ``signoff run signoff/mce_top.toml -D 'tile_model=rtl/tile/*.sv'
--only lock,design,bench,coverage,mutants`` passed every run (runs, Credit counter guard). The workload run gave
4,000 copies and 2,000 headers per 1,000 cycles and the latency run 7 cycles. Coverage reached 100% of 374 lines
and of 168 branches. The mutants
check caught 29 of 30 mutants drawn over all modules (one more was proved equivalent) and 19 of 20 in control
logic. The two survivors are discussed below.

Checks
~~~~~~

Each check is gated only by its own condition, as the table gives. The bench sees the engine at its ports alone
(see What the testbench does not check).

========================= ======== ===================================================== ==============================
Check                     Clock    Condition                                             Active
========================= ======== ===================================================== ==============================
copies                    clk_core every field against the model, the order within its   after the first core reset
                                   header, tile number and map entry. A copy of a
                                   header accepted before a core reset, a second copy
                                   and a copy never accepted all fail
link hold                 clk_core ``qm*_valid`` and ``qm*_copy`` unchanged until the    outside a core reset
                                   transfer
``g_link[k].full_rate``   clk_core ``qm*_valid`` high at every edge with ``qm*_ready``   while the run marks the link's
                                   high                                                  row as holding copies, outside
                                                                                         a core reset
``scan_en_*``             each     ``scan_en`` exactly 0 (not 1, X or Z) at every edge   always
                                   in functional mode and in the capture run, known in
                                   shift. One check for each of the five clocks
                                   (``scan_en_core``, ``scan_en_reg``,
                                   ``scan_en_shift_1`` to ``scan_en_shift_3``)
reset outputs             clk_core ``pl*_ready`` and ``qm*_valid`` low                   from 5 edges into a core reset
register reset            clk_reg  ``reg_ack`` and ``reg_rdata`` low                     from 4 edges into a register
                                                                                         reset
register handshake        clk_reg  the four-phase order, ``reg_rdata`` changed only by   outside a register reset
                                   a read acknowledge
counters                  clk_reg  each counter read back against the bench's count      at idle, after each part of a
                                                                                         run
tile search               clk_core each header of the latency run takes the tile after   latency run, from its second
                                   the one that took the header before: on an idle       header
                                   engine every tile has credit, and the search starts
                                   after the last tile granted (Specification, Ingress
                                   steering)
========================= ======== ===================================================== ==============================

The credit counter's two immediate assertions (``credit spent with none left`` and ``credit returned beyond the
limit``) judge only once a core reset has reached the count and the tile's credit return. Power-up and a scan
shift leave the count, the tiles' ``in_credit`` registers and the reset registers at any value, so the counter
keeps a flag that simulation alone sees (it stands outside ``SYNTHESIS``). ``scan_en`` clears the flag, and it is
set once the counter's reset input has been low on two ``clk_core`` edges in a row. The assertions also skip every
edge with ``scan_en`` high, because a tile's shift clock can change its ``in_credit`` register before the
counter's first shift edge, the edge that clears the flag. The second low was loaded from
the early core reset, which each tile's reset register loads on the same edge, so the tile's credit return has
been reset as well. The flag starts at 0, so the design's assertions are on in every run from time zero, and the
bench holds none of them off. The back-pressure run also shows that every credit counter starts from
``TILE_CREDITS``: the number of headers that the engine takes with every link held depends on it, and it is
checked after the random start and again after a core reset in mid-traffic.

Shift run
~~~~~~~~~

The shift run resets the register port through the test-mode bypass and accesses it, then shifts 0101 into every
chain for 2,000 cycles at 5 ns with the four phase clocks. Each ``scan_out`` bit must either stay constant or
alternate through the last quarter of the shift (the RTL has no chains, the scanned netlist has), and the power
window of the shift variant comes from this part. The shift variant's power run passes ``+shift_only``, which
ends the run here, so that every clock keeps the shift period.

It then leaves shift in the order of Integration notes, Clocks and Resets: the clocks stop low, ``scan_en`` and
``test_mode`` fall, both resets are asserted, and ``clk_core`` (0.888 ns) and ``clk_reg`` (4 ns) run while
``rst_core_n`` is held low for 18 ``clk_core`` cycles and ``rst_reg_n`` for 6 ``clk_reg`` cycles. Headers are
offered on both parser links in the first cycle after the core reset, and a map write is made and read back in
the first cycle after the register reset, while another map entry must read 0. Every tile is then filled with the
links held and drained, and the counters are read.

The run then enters shift six more times, every second time from mid-traffic. Each shift lasts 100 to 300
``clk_core`` cycles, drawn from the seed, with random data on ``scan_in``, the parser links and the register port
and every ``qm*_ready`` high. Its clocks start at a random quarter of the 5 ns period and stop after 0, 1, 2 and 3
shift-clock edges past the last ``clk_core`` edge, in turn. Each shift is left as above and followed by checked
traffic and a counter read. No output is judged from the start of a shift until each reset has acted.

On the RTL of commit 36fa845, whose assertions a reset register alone guarded, this run fails on the second
``clk_core`` edge after the first mid-session shift with ``credit returned beyond the limit`` in
``u_ingress.g_credit[1].u_credit``, while the counter's reset input still holds the value that the shift left.
The RTL has no chains, so there a shift runs the logic on the staggered clocks with both resets held high. On the
RTL of commit b284c6a, whose flag alone guarded the assertions, the tile's netlist simulation of this run (the
tile's gatesim, with the top's RTL) fails at 243 ns with ``credit returned beyond the limit``. There tile 1's
``in_credit`` register is in a scan chain and shifts on ``clk_shift_3``, 3.75 ns after ``clk_core``, before
the counter's first shift edge clears the flag. The record of both changes is in the runs (Credit counter guard).

Back-pressure run
~~~~~~~~~~~~~~~~~

With every queue-manager link held, the engine fills up and then refuses headers. For one-copy headers the
number that it takes is fixed by its storage, so the bench checks it exactly:

================================================= ================= ===========
Place                                             Copies or headers Engine
================================================= ================= ===========
copy buffer and output register of a tile         8 + 1             72
header credits of a tile                          3                 24
merge entries of a row (E6)                       2                 8
link output register and skid entry of a row (E7) 2                 8
skid buffers of the parser links                  2 per link        4
total                                                               116
================================================= ================= ===========

Each row therefore holds 28 copies when its link is released. One entry fewer in the merge gives 112, and a merge
that writes an occupied entry or a link output that overflows takes more than 116 and then loses copies.

The run has three parts, all with every copy checked against the model:

1. After the random start, every link is held while one-copy headers are offered. The engine must take exactly
   116. All links are then released together, and each must carry a copy at each of the 28 edges that follow.
2. Sixteen-copy headers are offered on both parser links, so every row always holds copies, and
   ``g_link[k].full_rate`` is on for every link: 200 cycles with every link ready, every link held for 200 cycles
   and released, each link held alone for 200 cycles while the others run, ready toggling in every cycle (in
   phase, then staggered by one cycle between links), ready high one cycle in three and two in three, the drop
   sweep below, and random readiness at 50% and 85%.
3. Every link is held and filled with one-copy headers as in part 1 (116 taken, so every merge entry and every
   link output entry is occupied), and ``rst_core_n`` is asserted for its minimum of 16 cycles at a random
   point in the cycle. No copy of the 116 headers may appear afterwards. The engine must again take exactly 116
   with every link held, carry a copy at each of the 28 edges after the release, and then carry 1,000 copies per
   1,000 cycles on each link over 500 cycles of sixteen-copy traffic.

The specification gives no count of cycles from the release of a held link to full rate. The run measures none:
the first edge with ``qm*_ready`` high after the release carries a copy, and so does every later one while the
row holds copies.

The drop sweep lowers ``qm*_ready`` for 1 to 4 cycles after each stretch of 1 to 8 ready cycles, every
combination repeated four times, with the links staggered by one cycle. It aims the drops at cycles in which the
merge's grant register is high for a tile that holds a copy, which the bench cannot see. In a stretch of n cycles
in which a link carries a copy at every edge, the merge and the link output hold at most 4 copies between them,
so at least n - 3 of those cycles take a copy from a tile, and the grant is high for a tile with a copy in each
of them. A copy of the bench with a probe on the grant registers, run once outside sign-off on the RTL of commit
36fa845, counted 214 to 216 of the 320 ready-low cycles of the sweep on each link in a cycle in which the grant was
high for a tile holding a copy.

What the testbench does not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off design check refuses a bench that reaches inside the design (item ``bench/inside``), and the
gate-level runs of the same bench have no internal names. The bench therefore has no probe of internal signals,
and the properties below are checked at the ports instead:

- A merge entry that is written while both entries are occupied loses a copy. The model check then reports the
  next copy of that header as wrong, or the run ends with headers still open, and the held count of 116 counts
  the four entries of each row. The probed copy of the bench above found no such write in any of the twelve runs.
- The link output cannot overflow by construction: ``move`` requires the skid entry to be empty, and the skid
  entry loads only on a move. A merge that ignored this lost copies and took 598 headers in the back-pressure run
  (see the faults below).
- A drop of ``qm*_ready`` is aimed at grant cycles by the sweep above, not placed on a probed grant.
- The tile search is checked tile by tile only on an idle engine, where each header is granted alone and every
  tile has credit (the tile search check of the latency run). Where some tiles have no credit, or two headers are
  granted in one cycle, only the workload run judges it, through each tile's share of the headers and copies.

The statistics counters are 32 bits wide and wrap (Interface, Register port), but no simulation takes one across
2^32. The interface can only clear a counter, and 2^32 copies on one link take 3.8 s of ``clk_core``, more than
10 hours of simulation at the bench's speed (25,000 to 100,000 cycles per second in these runs). The largest
count in any run is below 2^15, so bits 15 to 31 of each counter and of ``reg_rdata`` are read only as 0 in
simulation.

``checks/counter_proof.py`` (``make check-counter``, part of ``make ci``) proves the counter itself with
SymbiYosys: for each step width that ``mce_statistics`` uses (1 and 4), the harness ``checks/formal/counter_wrap.sv``
asserts by k-induction that the next count is the 33-bit sum of count and step taken modulo 2^32, or zero after a
reset or a clear, from any starting state; a cover shows the wrap reachable and another a count with bits 15 to 31
all set. The self-test gives it a counter that saturates at 2^32 - 1 (``counter_saturating.sv``), and both proofs
fail. The proof covers ``mce_event_counter`` alone: the path from a counter's bits 15 to 31 through the register
read multiplexer to ``reg_rdata`` is still not exercised with a 1 by any run or proof.

The simulator of the sign-off bench (Verilator) has two states, so the X and Z arm of the ``scan_en`` checks
cannot fire in sign-off. The checks are written for a four-state simulator as well.

Surviving mutants
~~~~~~~~~~~~~~~~~

Two of the top's mutants survive every run in the mutants check on the RTL of commit 5e23248, as on that of
commit 36fa845 (numbers as that check draws them). Both are equivalent, by the following arguments, so no test can catch them:

====== ================================== ==================================================================
Mutant Change                             Why no output can change
====== ================================== ==================================================================
30     the reset term of the clock-gate   The term only makes entry 7 load the crossbar's copy at an edge
       enable of copy buffer entry 7 in   with ``rst_n`` low, and the entry has no reset value. A buffer
       tile 1 stuck at 0                  entry reaches ``out_copy`` only at an edge where ``buffer_count``
       (``mce_copy_scheduler``)           is not zero and ``read_pointer`` names it. After an edge with
                                          ``rst_n`` low the count and both pointers are zero, and the count
                                          rises only with a write at ``write_pointer``, so an entry that is
                                          read has been written since the last reset edge through the
                                          gate's other term, which the mutant keeps. At the first reset edge
                                          the value read is the one from before that edge, the same in both
                                          designs. The entry reaches no other output.
106    ``begin_access`` inverted as the   The mutant loads ``command_data`` at every edge except the one
       load condition of                  after ``begin_access``. The data is used only by the map write,
       ``command_data``                   through the configuration bus register that loads it at the
       (``mce_register_access``)          second edge after ``begin_access``, so the mutant writes the
                                          ``held_data`` of one cycle later. ``held_data`` changes only when
                                          the ``clk_reg`` side starts a request, while ``request_level`` is
                                          low. ``request_level`` was high at least 2 ``clk_core`` edges
                                          before ``begin_access`` (the synchronizer) and stays high until
                                          the acknowledge returns. A register reset can drop it earlier, but
                                          a new start then waits for the reset and 7 ``clk_reg`` cycles, at
                                          least 11 ``clk_reg`` cycles, while the synchronized request of the
                                          old one falls within 2 ``clk_core`` edges. In both modes
                                          ``held_data`` is therefore the same in the two cycles.
====== ================================== ==================================================================

The tile's mutants check, ``signoff run signoff/mce_tile.toml --only bench,mutants`` on the tile RTL of commit b7dc2bc,
left two mutants of the control draw alive with the earlier tile testbench: 30 of 30 caught over all modules and 18
of 20 in control logic. Neither is equivalent. Each changes ``out_copy`` after a reset while ``out_valid`` is still
low, and the mutants check counts an output in every cycle, valid or not:

====== ======================================== ===================================================================
Mutant Change                                   What differs at the ports
====== ======================================== ===================================================================
90     ``pick_last`` loads in every cycle, not  The head pointer returns to slot 0 on the first reset edge, so
       only on a pick (``mce_copy_scheduler``)  ``pick_last`` then takes the last flag that slot 0's remaining
                                                ports give. The copy register and the output register reload
                                                from it during the reset, so ``out_copy[3]`` differs after the
                                                reset whenever slot 0 and the last pick disagree.
100    ``rst_n`` stuck at 1 in the enable of    The input register keeps the last delivered header through the
       the input register's clock gate          reset instead of reloading from ``in_header`` and
       (``mce_tile``)                           ``in_sideband``. The slots, the copy register and the output
                                                register reload from it, so after the reset ``out_copy[271:24]``
                                                carries that header's sideband and route.
====== ======================================== ===================================================================

The tile testbench's ``+test=resets`` now ends with a part that catches both. It resets the tile with
``out_grant`` held low, sends a one-copy header and then a sixteen-copy header, and waits until picking stops for
want of tokens, after 9 picks (8 buffer entries and the output register). The one-copy header then lies finished in
slot 0, and the last pick was copy 7 of the other header, which is not its last. The tile is reset for 11 edges
with ``in_header`` and ``in_sideband`` at zero. For the 8 edges after the reset, ``out_valid`` must be low and
``out_copy`` must read zero in bits 271:16 and the descriptor of that copy in bits 15:0 (port 7, length 29, no
flags). In the same command with this part added, mutant 90 fails with ``resets: out_copy 0...071d8 after a
reset, expected 0...071d0`` (the last-copy flag set) and mutant 100 with the earlier header's sideband and route in
bits 271:24. With no mutant on, every run of both testbenches passed, and the check caught 30 of 30 over all
modules and 20 of 20 in control logic.

Note that this part checks ``out_copy`` while ``out_valid`` is low, where Interface, Tile boundary defines no
value. It holds the RTL to its own behaviour there: every gated register reloads during a reset, and the pick
register, which has no reset, keeps its last pick. A change that keeps every rule of the interface, such as a
reset on the pick register, will fail this part, and its expected value must then be changed with the RTL.

Faults that show the checks failing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each check of the back-pressure run and each changed check was seen to fail once on a bad input, a copy of the
RTL or of the bench with one change. The first two faults and the search start are also ``[[fault]]`` entries of
``signoff/mce_top.toml`` (``tests/faults/merge_credit_next_cycle.patch``,
``tests/faults/scan_en_at_register_edge.patch`` and ``tests/faults/allocator_start_after_single_grant.patch``),
which the faults check plants in a copy of the project. In ``signoff run signoff/mce_top.toml -D
'tile_model=rtl/tile/*.sv' --only faults`` on the RTL of commit 8cde2b9, with the testbench that adds the tile
search check, the bench caught all five faults of the configuration, these three with the failure lines given.

=============== ======================================= ======================== =================================================
Fault           Change                                  Run                      Failure
=============== ======================================= ======================== =================================================
late credit     the merge counts a returned credit only ``+test=workload``       ``workload: 2667 copies per 1000 cycles, below
                from the cycle after the transfer flag                           4000``
                (``link_full`` also set by
                ``link_valid & sent``)
\               \                                       ``+test=back_pressure``  ``qm0_valid low at a ready edge while its row
                                                                                 holds copies``
scan_en pulse   ``scan_en`` high for 0.1 ns around a    ``+test=random +seed=2`` ``scan_en is high outside shifting, at a clk_reg
                ``clk_reg`` edge, between ``clk_core``                           edge``. The bench of commit 36fa845 passes on
                edges                                                            the same change
first plan      the merge and link output of commit     ``+test=back_pressure``  ``112 one-copy headers taken with every link
                17b0c33 (one merge entry, ``qm*_ready``                          held, expected 116``. The workload run passes
                in the grant)                                                    on it
one entry       a grant only while the head will be     ``+test=workload``       ``workload: 2000 copies per 1000 cycles, below
                free after the next edge, so the spare                           4000``
                entry is never used
\               \                                       ``+test=back_pressure``  ``112 one-copy headers taken with every link
                                                                                 held, expected 116``
skid overflow   ``move`` ignoring the skid entry        ``+test=back_pressure``  ``598 one-copy headers taken with every link
                                                                                 held, expected 116``
credit refund   a refund in the same cycle as a         ``+test=workload``       ``credit spent with none left``
                delivery adds a credit in the credit
                counter
\               \                                       ``+test=shift``          ``credit returned beyond the limit``, in the
                                                                                 register part before the shift
search start    the assignment of ``after_first_tile``  ``+test=latency``        ``latency: header 1 took tile 0 on an idle
                removed (``mce_allocator``), so the                              engine, after tile 0, expected tile 1``. Every
                search starts at tile 0 again after                              other run passes on it
                every cycle with a single grant
=============== ======================================= ======================== =================================================
