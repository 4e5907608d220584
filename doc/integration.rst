Integration notes
=================

You place ``mce_top`` once for each pipeline pair as a hard macro. It contains its eight ``mce_tile`` partitions
and needs nothing from the chip except its clocks, resets and test controls, the two parser links, the four
queue-manager links, the register port and the supply bumps above it. Its ports and their behaviour are defined in
the Interface document, and its budgets, floorplan and clocking in the Specification. These notes cover what you
must do around the block.

On the final databases of release 1.0 (commit ``49037bb``, run N), ``signoff run --release`` ends SIGNOFF PASS
at both levels in both variants, but two of the project's own checks still miss (Open items below) and no
uninterrupted ``make signoff`` from an empty build folder has run to its end. The design is therefore not signed
off, and the README's Status section gives its current status. Every view of the Hand-off views section was built
from the released databases.

Placing the block
-----------------

The die is 189.648 um wide and 332.640 um tall, with the core 1.08 um inside
each edge. The outline was fixed at RTL freeze. It holds two columns of four tiles (67.446 x 74.250 um each, tile
pass 2, run C) on either side of a north-south spine, with ingress on the south edge and egress on the north
edge. The block is analysed only as built (R0). Mirroring it about either axis swaps the VDD and VSS bumps of its
IR model (Power grid and bumps below), and rotating it turns its layer directions, so neither has been checked.

Every signal pin is on the south or the north edge. Pins alternate between M5 and M7 and reach 0.4 um into the
die. The positions below were measured on the top floorplan of top pass 4, run L, and they
follow from the die width alone.

=============================================================== ===== ===== =================
Ports                                                           Edge  Pins  x (um)
=============================================================== ===== ===== =================
``scan_in``                                                     south 32    51.7 to 57.5
register port (``reg_*``)                                       south 75    57.7 to 69.0
parser link 0 (``pl0_*``)                                       south 274   70.1 to 92.8
``clk_core``, ``clk_reg``, ``clk_shift_1`` to ``clk_shift_3``,  south 9     93.0 to 96.6
``rst_core_n``, ``rst_reg_n``, ``test_mode``, ``scan_en``
parser link 1 (``pl1_*``)                                       south 274   96.9 to 119.5
``scan_out``                                                    south 32    120.6 to 126.5
queue-manager link 0 (``qm0_*``)                                north 274   2.1 to 45.3
queue-manager link 1 (``qm1_*``)                                north 274   49.5 to 92.8
queue-manager link 2 (``qm2_*``)                                north 274   96.9 to 140.2
queue-manager link 3 (``qm3_*``)                                north 274   144.3 to 187.6
=============================================================== ===== ===== =================

The block uses every layer from M1 to M9 over its core: the tiles route M1 to M6, the top's signals reach M7, and
the grid takes M8 and M9. Treat the outline as a routing blockage on all nine layers. Nothing of yours may cross
it except the bump connections onto its M9 straps. Leave room to route to the 696 pins on the south edge and the
1,096 on the north edge, and place the parser and the queue manager so that each link meets its budget (Port
budgets below).

Power grid and bumps
--------------------

The tile's grid is M1 and M2 rails with M5 and M6 straps, and its supply pins are its M6 straps. The top's grid is
an M8 and M9 mesh with a 0.64 um M8 strap and a 1.5 um M9 strap of each rail every 5 um, aligned with the bump
array. Via stacks join it to every tile M6 strap that it crosses and to the spine's own M5 and M6 straps. M7
carries only their landings.

The block's IR analysis models bumps on a 50 um array centred on the die, with a bump row and a bump column 25 um
either side of the die's centre lines. On the 189.648 um width, bump columns therefore lie at x = 19.824 + 50 i um
(i = 0 to 3), and rows at
y = 41.320 + 50 j um (j = 0 to 5). VDD and VSS alternate in
both directions, and the lowest bump of the westmost column is VDD. That gives 12 VDD and 12 VSS bumps on the
block. Each bump feeds the M9 straps of its rail inside a 20 um square pad centred on it, and nothing else feeds
the grid. You must place the block so that your bump array falls exactly where this model puts it, and connect no
other supply to the block.

The specification holds the static drop from bump to cell within 3% of the supply at 1.25 times the measured power
of each workload. Static drop scales with current, so the drop at measured power must stay under 2.4%. The
Specification (Power grid and IR drop) shares this as 0.6% inside the tile and 1.8% in the top, and the two
levels' drops add. The block therefore takes the whole 3%. The drop in the package and in your bump connections
comes on top of it, and you must budget that yourself. The percentages are of the 0.7 V supply that sign-off's
drop analysis gives.

======== ==== ================= ================================ ========================================
Workload Rail Tile              Top                              Both levels at 1.25 times power, against 3%
======== ==== ================= ================================ ========================================
func     VDD  0.52 mV, 0.074%   10.1 mV, 1.45%                   1.90%
func     VSS  0.55 mV, 0.078%   10.3 mV, 1.47%                   1.93%
shift    VDD  0.43 mV, 0.061%   4.86 mV, 0.69%                   0.95%
shift    VSS  0.37 mV, 0.053%   4.48 mV, 0.64%                   0.87%
======== ==== ================= ================================ ========================================

The last column is 1.25 times the sum of the two levels' drops. The top's figures are sign-off's on run N
(release 1.0), and the tile's those of clean run 2's tile sign-off, whose tile database is byte for byte run N's:
the tile at 4.10 mW (functional workload) and 1.97 mW (shift workload), the top at 65.9 mW and 35.5 mW, which
include the eight tiles. The functional workload is four full-width copies out in every cycle, and the shift
workload an alternating pattern in every chain with all four phases running. The IR maps in runs/release (top)
and runs/clean_run (tile) show each rail with its bump pads (top) or supply pins (tile) and the worst node, drawn
by ``flow/common/ir_map.py`` from sign-off's voltage files of those runs.

Clocks
------

``clk_core`` and ``clk_reg`` are asynchronous to each other in functional mode, and the block synchronizes every
crossing between them. The register port is synchronous to ``clk_reg`` and every other signal port to
``clk_core``. Every output is driven from a register. The block generates no clock or phase of its own, so your
test clock controller supplies every test clock.

=============== ============================ ================================= ============================
Clock           Functional                   Shift                             Capture
=============== ============================ ================================= ============================
``clk_core``    1.125 GHz (0.888 ns)         200 MHz, rising at 0 ns           200 MHz, rising at 0 ns
``clk_reg``     250 MHz, asynchronous        200 MHz, rising at 0 ns           200 MHz, rising at 0 ns
``clk_shift_1`` not used                     200 MHz, rising at 1.25 ns        200 MHz, rising at 0 ns
``clk_shift_2`` not used                     200 MHz, rising at 2.5 ns         200 MHz, rising at 0 ns
``clk_shift_3`` not used                     200 MHz, rising at 3.75 ns        200 MHz, rising at 0 ns
=============== ============================ ================================= ============================

Every clock has a 50% duty cycle. The tiles of phase group g run on ``clk_shift_g`` in both test modes, and the
top's own registers and the group 0 tile on ``clk_core``. The groups are tile 3 (group 0), tiles 0 and 6
(group 1), tiles 2 and 4 (group 2) and tiles 1, 5 and 7 (group 3).

Your test clock controller must:

- hold ``test_mode`` at 0 in functional mode and at 1 in shift and capture, and change it only while all five
  clocks are stopped low, because each tile's clock mux is a plain AND-OR gate and would pass a glitch; the engine
  keeps its state,
- run ``clk_reg`` in phase with ``clk_core`` in both test modes, because the scan chains cross between their
  registers,
- keep the changeover between shift and capture below,
- hold both resets high in shift.

The top's tree delays ``clk_reg`` at its pin until its registers see the same arrival as those of ``clk_core``.
The insertion delay from the ``clk_core`` pin to the top's port registers is
474.2 ps at SS (the mean over the 2,228 port registers in sign-off of run N; 361.0 ps at TT and 297.7 ps
at FF).
Balance your clock tree so that the registers at the other end of each link see their clock at that arrival,
because the port budgets count from it (Port budgets below).

The block's timing defines the five clocks at its pins with the waveforms above and propagates them through its
own trees, with the specification's uncertainty (25 ps for setup, 8 ps for hold) and 5% OCV. No margin is kept
for skew between the pins. In capture mode the functional paths between the top's registers and the tiles of
groups 1 to 3 run from the ``clk_core`` pin to a ``clk_shift_g`` pin, so any skew that your network puts between
those pins adds to those paths, and your own timing of the block must include it.

Shift and capture
-----------------

The 32 scan chains run from ``scan_in[i]`` to ``scan_out[i]``, and chain i passes through tile i / 4. Each chain
is a head segment of top flops, an entry lockup latch, one of the tile's four chains, an exit lockup latch and a
tail segment. A chain holds
1,170 to 1,172 flops (project checks on run N), so one load takes 5.86 us at 200 MHz.
A bit is inverted at every flop, and the latches do not invert. A chain through a group 2 tile has one shift
stage fewer than it has flops, and every other chain as many stages as flops. Take the stage count of each chain
from Specification, Scan (First shift after capture), when you set up the pattern generator.

Between the last shift edge and the capture edge the controller must keep the order of Interface, Test modes.
Times below run from the last shift edge of ``clk_core``.

================================= ====================================================================
Time                              Event
================================= ====================================================================
0 ns                              last shift edge of ``clk_core`` and ``clk_reg``
1.25, 2.5 and 3.75 ns             last shift edges of ``clk_shift_1``, ``clk_shift_2`` and
                                  ``clk_shift_3``
after 3.75 ns                     ``scan_en`` falls, at most 2.0 ns after the ``clk_core`` reference
                                  edge one period before the capture edge
8.75 ns or later                  capture edge on all five clocks together, at least one 5 ns period
                                  after the last ``clk_shift_3`` edge
up to 2.0 ns after capture        ``scan_en`` rises again
at least 5 ns after capture       first shift edge of the unload
================================= ====================================================================

``scan_en`` must stay high until the last ``clk_shift_3`` edge, or group 3 would load functional data in its last
shift. With the capture edge on the next ``clk_core`` period (10 ns), for example, ``scan_en`` falls between
3.75 and 7.0 ns. It also drives every clock gate's test enable, so in capture every gated register loads only
under its functional enable (Specification, Scan).

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asynchronous and active low. You can assert them at any time and in any order.
Each is synchronized inside the block and clears its registers synchronously, so its clock must run while it is
low.

================ ============================= ==========================================================
Reset            Minimum low time              Clears
================ ============================= ==========================================================
``rst_core_n``   16 ``clk_core`` cycles        parser-link buffers, the eight tiles, the copy merges and
                 (14.2 ns in functional mode)  port maps, the link output registers, the counters and the
                                               core side of the register handshake
``rst_reg_n``    4 ``clk_reg`` cycles (16 ns)  the ``clk_reg`` side of the register handshake and
                                               ``reg_rdata``
================ ============================= ==========================================================

For a clean start, assert both and release them in either order once both lengths have passed. A register request
raised after ``rst_reg_n`` is released is acknowledged up to 10 ``clk_reg`` cycles later than on an idle port, and
up to 7 in test mode. In test mode the resets bypass their synchronizers. Hold them high in shift. In capture they
are timed as inputs with the budgets below.

While the core domain is in reset and until every stage behind each link has left it, ``pl*_ready`` and
``qm*_valid`` stay low. Headers accepted and copies in flight up to the edge on which the core logic enters reset
are lost, so the queue manager can hold copies of a header whose last copy never comes. You must give the queue
manager the engine's core reset, or an event derived from it, so that it releases the packet bodies that it holds
for such headers. No copy of a header accepted before the reset leaves after it.

A core reset also clears every port map entry to disabled, queue 0. Copies that leave before the maps are written
again carry the discard flag, so software must program the maps after every core reset before it lets traffic in.
A reset of the register domain alone leaves the links and the maps undisturbed, except that a map write in
progress at that moment may or may not take effect.

Port budgets
------------

Sign-off timed the block with the delays below outside it, at 0 ps minimum for hold. The delays count from the
mean arrival of the clock at the block's port registers, not from its clock pin, so they hold only with your
registers clocked at that arrival (Clocks above). Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output
loaded with 5 fF. The links and the register port keep their functional budgets in shift and capture.

========================== =========== =============== ========================= ==========================
Ports                      Clock       Modes           Input delay outside       Output delay outside
========================== =========== =============== ========================= ==========================
``pl*``                    clk_core    all             355 ps                    355 ps
``qm*``                    clk_core    all             445 ps                    445 ps
``reg_*``                  clk_reg     all             1.8 ns                    1.8 ns
``scan_in``, ``scan_out``  clk_core    all             355 ps                    355 ps
``scan_en``                clk_core    capture         2.0 ns                    -
``rst_core_n``             clk_core    capture         2.0 ns                    -
``rst_reg_n``              clk_reg     capture         2.0 ns                    -
========================== =========== =============== ========================= ==========================

``test_mode`` is static in every mode. ``scan_en`` and the resets have a budget only in capture, because
``scan_en`` is held in the other modes, and the resets are held high in shift and asynchronous in functional mode.

``qm*_ready`` is captured only by the link output registers in the north band, next to the queue-manager pins,
and never reaches the copy merges beside the rows (Specification, Flow control between E6 and E7).

Register map and port maps
--------------------------

The register map is defined in Interface, Register port. An access is a four-phase handshake on ``clk_reg`` and
takes about 9 ``clk_reg`` cycles, an estimate from the register count (Specification, Register block).

Program the maps through the broadcast addresses ``MAP_ALL``, one write for each of the 16 ports. The tile that
serves a header is chosen by the block from the traffic of the moment, so a port reaches one queue only if all
eight tile maps hold the same entry for it. The per-tile addresses exist for diagnosis. Reading a broadcast
address returns the entry of tile 0, so it does not show whether the eight maps agree.

A write counts for every copy that enters the copy merge after ``reg_ack`` rises. If you change an entry while
traffic runs, the copies of one header can straddle the write, and some of them can go to the old queue and some
to the new one. Stop the traffic of the affected ports, or accept that split, when you reprogram in service.

Latency and throughput
----------------------

On an idle engine the first copy of a header reaches its queue-manager link 7 ``clk_core`` cycles after the
header was accepted, inside the queue manager's bound of 12 (Specification, Pipeline and latency). Contention on a
link or a tile adds to that figure. With every queue-manager link ready, the engine sustains two headers in and
four copies out per cycle at two copies per header. Copies of one header leave in ascending port order on one
link, and copies of different headers in any order.

Hand-off views
--------------

``make handoff`` builds every view of both levels from their final databases into ``build/handoff/mce_tile/``
and ``build/handoff/mce_top/``. It starts no flow. It fails when a final database or a view that the flows
write is missing, empty or older than the database it comes from, and when any view fails the checks in the
third column. ``make handoff-tile`` builds the tile's views alone. Each folder gets a ``MANIFEST.txt`` that gives
the commit, the checksum of the final database and of every view, and what was found in each view.

Functional views carry no mode in their names (``mce_tile_slow.lib``), so that a top reads them by corner alone.
The test modes carry it (``mce_tile_shift_slow.lib``). Every Liberty view is written in a session with one mode
and one corner loaded, from the mode's constraints without ``set_driving_cell``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 40 20

   * - File
     - Make target
     - Checked with
     - Released view built by
   * - ``mce_tile/mce_tile.gds``
     - ``make handoff-tile`` (copy of the tile flow's ``6_final.gds``)
     - ``flow/handoff/views.py``: one top cell ``mce_tile``, 67.446 x 74.250 um, 204,217 shapes. DRC and LVS:
       sign-off of each tile variant
     - ``make handoff`` at commit 4963095 on run N, from ``build/mce_tile/6_final.odb`` (sha256 463a4c708bc29211)
   * - ``mce_tile/mce_tile.lef``
     - ``make handoff-tile`` (copy of ``make tile-abstract``'s LEF)
     - ``views.py``: 560 signal pins, all on the west (spine) edge on M4 and M6, VDD and VSS pins on the M6
       straps (14 each), obstructions M1 to M6. Pins against the Liberty and model: sign-off's macro check at
       the top
     - as above
   * - ``mce_tile/mce_tile_{slow,typical,fast}.lib``, ``mce_tile_shift_*.lib``, ``mce_tile_capture_*.lib``
     - ``make handoff-tile`` (copies of ``make tile-abstract``'s views)
     - ``views.py``: library named after the file, cell ``mce_tile``, the corner's nominal voltage and
       temperature (0.63 V 100 C, 0.70 V 25 C, 0.77 V 0 C), setup, hold and clock-to-output arcs (func 279,
       279 and 268; shift 3, 3 and 3; capture 280, 280 and 268). Accuracy: ``make check-views`` (View
       accuracy below)
     - as above
   * - ``mce_tile/mce_tile.v``
     - ``make handoff-tile`` (copy of ``6_final.v``)
     - ``views.py``: one module ``mce_tile``
     - as above
   * - ``mce_tile/mce_tile_sim.v``
     - ``make handoff-tile`` (copy of ``mce_tile_model.v``)
     - ``views.py``: one module ``mce_tile``, no decap, fill or tap cells. The top's gate simulation in sign-off
       reads it
     - as above
   * - ``mce_tile/mce_tile.spef``
     - ``make handoff-tile`` (copy of ``6_final.spef``)
     - ``views.py``: ``*DESIGN "mce_tile"``, 17,132 nets
     - as above
   * - ``mce_tile/mce_tile_{func,shift,capture}.sdc``
     - ``make handoff-tile`` (``flow/handoff/sdc.tcl``)
     - Written flat by ``write_sdc`` from the committed constraints on the final database, then read back there:
       each gives the committed constraints' worst slack at SS (func +20.58 and +34.05 ps, shift +4,136.52 and
       +36.49 ps, capture +134.51 and +34.05 ps, setup and hold)
     - as above
   * - ``mce_top/mce_top.gds``
     - ``make handoff`` (copy of the top flow's ``6_final.gds``)
     - ``views.py``: one top cell ``mce_top``, 189.648 x 332.640 um, eight ``mce_tile`` instances with the tile's
       layout. DRC and LVS: sign-off of each top variant
     - ``make handoff`` at commit 4963095 on run N, from ``build/mce_top/6_final.odb`` (sha256 115228eab0981c8f)
   * - ``mce_top/mce_top.lef``
     - ``make handoff`` (``flow/handoff/top_lef.tcl``)
     - ``views.py``: 1,792 signal pins (696 south, 1,096 north) up to M7, VDD and VSS pins on the M9 straps
       that the bumps feed (37 and 36), obstructions M1 to M9
     - as above
   * - ``mce_top/mce_top_{slow,typical,fast}.lib``, ``mce_top_shift_*.lib``, ``mce_top_capture_*.lib``
     - ``make handoff`` (``flow/handoff/liberty.tcl``)
     - ``views.py`` as for the tile: func 603, 601 and 1,151 arcs; shift 12, 12 and 7; capture 608, 608 and
       1,151. Accuracy: ``make check-views`` (View accuracy below)
     - as above
   * - ``mce_top/mce_top.v``
     - ``make handoff`` (the top's ``6_final.v`` with the tile's module)
     - ``views.py``: modules ``mce_top`` and ``mce_tile``, eight tile instances
     - as above
   * - ``mce_top/mce_top.spef``
     - ``make handoff`` (the top's ``6_final.spef`` with a ``*DEFINE`` line for each tile instance)
     - ``views.py``: ``*DESIGN "mce_top"``, each of the eight tile instances defined to take ``mce_tile``, the
       design of ``mce_tile.spef``. ``make check-views`` reads the tile's parasitics by these lines
     - as above
   * - ``mce_top/mce_top_{func,shift,capture}.sdc``
     - ``make handoff`` (``flow/handoff/sdc.tcl``)
     - Read back on the final database with the tiles' slow views: func 0.00 and +32.71 ps, shift 0.00 and
       +38.13 ps, capture 0.00 and +31.36 ps of setup and hold at SS, the committed constraints' own figures
     - as above

``make handoff`` built the 17 tile views and the 16 top views at commit 4963095 from run N's final databases and
passed (runs/release gives both ``MANIFEST.txt`` files, with every view's checksum and findings). The hand-off
scripts and the flows have not changed since. The tile's database is the one that clean run 2 rebuilt from an
empty folder, byte for byte, and its SDC sessions time func at +20.58 ps of setup at SS, sign-off's figure.

View accuracy
~~~~~~~~~~~~~

``make check-views`` times the top three ways in every mode at SS and FF (Project checks, Timing views): flat,
with each tile's netlist and parasitics; as a block, with the tiles by their Liberty; and as a model, by the top's
own Liberty. A positive difference means that the view reads more slack than its reference, so that it is
optimistic. The check fails on the project's limit of 10 ps of optimism:

======== ================================================== ==================================================
Mode     Tile's Liberty against flat timing                 Top's Liberty against the top's timing at its ports
======== ================================================== ==================================================
func     50.6 ps optimistic (hold at SS, ``u_tile_2/``      472.4 ps optimistic (setup at SS, ``rst_core_n``);
         ``in_header[217]``); at FF 14.1 ps (setup) and     at FF 298.7 ps (setup, ``rst_core_n``) and
         13.6 ps (hold); pessimistic by up to 18.4 ps       23.5 ps (hold, ``scan_in[11]``)
shift    49.8 ps optimistic (hold at SS, ``u_tile_7/``      41.9 ps optimistic (hold at SS, ``scan_in[11]``)
         ``in_valid``); at FF 12.1 and 12.0 ps
capture  53.8 ps optimistic (setup at FF, ``u_tile_2/``     52.5 ps optimistic (hold at SS, ``scan_en``)
         ``scan_en``); 50.6 ps (hold at SS)
======== ================================================== ==================================================

The figures come from ``checks/view_accuracy.py --threads 2 --jobs 4`` on those views (18 timing sessions,
about 1.5 hours; runs/release/view_accuracy.txt). No tile pin or top port is timed by the reference and not by
the view, and no parasitics were left unread. Use the views with these errors in mind: where your own timing of the block
relies on them, keep at least the margin above on the paths named, or time the block flat with ``mce_top.v``,
``mce_top.spef`` and ``mce_tile.spef``, as the check's flat session does.

Two causes account for most of the error, traced by ``sta`` sessions on run N's views
(runs/release/view_accuracy_causes.txt):

- The views carry no on-chip variation. ``write_timing_model`` writes each arc at nominal delay and leaves the
  constraints' ``set_timing_derate`` (5% OCV) out, while the block's own timing derates every path. The top's
  Liberty gives ``scan_en`` in capture a hold arc of 55.5 ps to ``clk_core``; timed without the derate, the worst
  register behind it reads -71.9 ps of slack against the view's -69.3 ps, and with it -121.7 ps, so the derate
  gives 49.8 ps of the 52.5 ps.
- The tile's slow and typical views time every data input at a 100 ps input slew (the Specification's tile
  budget), which is pessimistic for setup and optimistic for hold where the top drives a tile input faster than
  that. At ``u_tile_2/in_header[217]`` the top delivers 16.5 ps; the view's hold arc is 10.4 ps, the tile alone
  gives 33.4 ps at 16.5 ps without the derate and 49.4 ps with it: 23.0 ps of the 50.6 ps come from the slew,
  16.0 ps from the derate, and 11.6 ps remain, not split further.

Where you time the block by its views, add the 5% yourself on each arc: about 5% of the clock insertion and the
data delay inside the level (up to about 50 ps for hold at SS at the top's ports, against 474.2 ps of insertion).

The top's own Liberty is optimistic at ``rst_core_n`` by the clock's insertion delay. It gives each reset a setup
arc to its clock pin, into which the insertion is folded (``rst_core_n``: -191.9 ps rising at SS, in
``mce_top_slow.lib``), while the block's constraints budget the resets by ``set_max_delay -ignore_clock_latency
888`` from the port (``mce_top_func.sdc``), which counts from the pin without the insertion. Read through the view,
that budget gains the insertion: 472.4 ps at SS and 298.7 ps at FF, against 474.2 ps and 297.7 ps of mean
insertion to the port registers (the check's logs on run N, sessions func_SS and func_FF). Time the resets against
the view's arcs with your clock at the block's pin, or against the 888 ps budget on the netlist, not by the
budget on the view.

Open items
----------

The items below are those that ``signoff/pending`` lists for release 1.0. The sign-off command itself passes at
both levels in both variants, release bars included.

======================== =====================================================================================
Key                      Figure (run N)
======================== =====================================================================================
``clock-tree-top``       ``checks/clock_tree.py``: each tile's port registers and the top registers beside them
                         spread 18.7 to 49.4 ps at SS (1 of 8 tiles within 20 ps) and 20.7 to 49.3 ps at FF (0
                         of 8) against 20 ps; the tile means lie from 10.6 ps before to 13.5 ps after the top's
                         at SS. The spread is the top's own clock-gated trees beside each tile. Flat timing,
                         which includes this skew, passes in every mode at both corners (hold at FF +2.5 ps in
                         capture at the least)
``view-accuracy``        ``checks/view_accuracy.py``: the views are optimistic by more than 10 ps in every mode
                         (View accuracy above): the tile's Liberty by up to 50.6 ps (hold at SS) and 14.1 ps at
                         FF, the top's own Liberty by up to 472.4 ps at ``rst_core_n`` and 52.5 ps at
                         ``scan_en``
======================== =====================================================================================
