Credit counter guard
====================

The only RTL change after the freeze at commit ``36fa845``. It touches no cell: the top's synthesized netlist is
byte for byte the same, so the released layout (run N) stands.

Cause
-----

Leaving scan shift in the legal order (clocks stopped, ``scan_en`` and ``test_mode`` to 0, both resets asserted,
each clock run while its reset is low) fired the credit counter's immediate assertion ``credit returned beyond
the limit`` on one of the first ``clk_core`` edges, before the synchronized reset had reached the ingress unit.
Both assertions of ``mce_credit_counter`` were guarded only by the counter's ``reset_n``, the output of a reset
register. That register, the count and the tiles' ``in_credit`` registers hold any value after power-up or a
shift, so ``reset_n`` could read 1 with the count at ``TILE_CREDITS`` and ``in_credit`` high. The top testbench
had hidden this by switching the design's immediate assertions off from time zero and from the start of each
shift until a core reset had acted.

The testbench's shift run now leaves shift in that order after the 0101 shift and after six shifts of random data
in mid-session, with the design's assertions on throughout (doc/checks.rst, Shift run). On the RTL of commit
``36fa845`` with the testbench of commit ``5e23248``,
``signoff run signoff/mce_top.toml -D 'tile_model=rtl/tile/*.sv' --only design,bench`` gave::

   FAIL  bench        18 of 19 items passed, 60 s
           fail run/test=shift: %Error: mce_credit_counter.sv:36: Assertion failed in
           mce_tb.dut.u_ingress.g_credit[1].u_credit: credit returned beyond the limit

   shift 1 of 6: 245 cycles of random data, entered from idle, clocks started at quarter 1 and stopped after 0 shift-clock edges past clk_core
   shift: both resets asserted with the clocks stopped, clk_core and clk_reg started at 13455080
   [13456000] %Error: mce_credit_counter.sv:36: Assertion failed in mce_tb.dut.u_ingress.g_credit[1].u_credit: credit returned beyond the limit

The other eleven runs passed, since sign-off starts the RTL with every register at 0. From random initial
states (``random_starts.txt``) the same RTL failed 37 of 48 runs, most at time zero, with one of the two
assertions.

Fix
---

Commit ``b284c6a``. The assertions judge only while a flag is set that ``scan_en`` clears and that is set once the
counter's ``reset_n`` has been low on two ``clk_core`` edges in a row. The second low was loaded from the early
core reset, which each tile's reset register loads on the same edge, so the count, ``tile_valid`` and the tile's
``in_credit`` have all been reset. One low edge is not enough, because the unit's and the tile's reset registers
start from independent values. The flag starts at 0, which covers time zero, so the testbench no longer holds any
assertion off (commits ``d9664ff`` and ``5e23248``). The counter takes ``scan_en`` from the ingress unit.

The flags and the assertions stand outside ``SYNTHESIS``. With the flags visible to synthesis they were removed
as unloaded, but the renumbering moved ABC's mapping:

=================================================== ================== ======================== ==================
Top synthesis (``make top-synth``)                  RTL                ``1_synth.v`` sha256     RVT cells
=================================================== ================== ======================== ==================
frozen RTL                                          ``36fa845``        ``574c47c3be869afd``     14,342
guard visible to synthesis                          trial              ``9774d05dae9f4272``     14,796
guard outside ``SYNTHESIS`` (with the tile's views) ``b284c6a``        ``574c47c3be869afd``     14,342
=================================================== ================== ======================== ==================

Sign-off's design check passes on it (``rtl/tool_switches``: 0 places where one tool reads other code than
another, assertions aside).

Runs after the fix
------------------

=============================================================== ===============================================
Run                                                             Result
=============================================================== ===============================================
tile flow, ``make tile-final tile-abstract`` from an empty      27 minutes; ``6_final.odb`` sha256
folder (tile inputs of commit ``b284c6a``)                      ``463a4c708bc29211`` and ``6_final.v``
                                                                ``464b76e997c0d18f``, both run N's
tile sign-off, func (``signoff run signoff/mce_tile.toml``)     SIGNOFF PASS, 28 passed: equiv and rtl pass,
                                                                setup +20.6 ps at SS, hold +15.8 / +15.8 /
                                                                +15.6 ps at FF (func, shift, capture), IR
                                                                0.078%, 4.10 mW, utilization 54.2%, lines and
                                                                branches 100%, mutants 30 of 30 and 20 of 20
tile sign-off, shift                                            SIGNOFF PASS, 28 passed: the same timing, IR
                                                                0.061%, 1.97 mW
top, ``--only lock,design,bench,coverage,mutants`` with the     SIGNOFF PARTIAL, 5 of 5 passed: 12 runs pass,
tile's RTL (commit ``5e23248``)                                 lines 374 of 374, branches 168 of 168, mutants
                                                                29 of 30 (one more proved equivalent) and 19 of
                                                                20
top, the same with ``-D tile_model=`` the routed tile's         SIGNOFF PARTIAL, 5 of 5 passed, the same figures.
netlist                                                         The bench compiles the tile's RTL in either run,
                                                                so this run repeated the one above
top, ``--only faults`` (commit ``5e23248``)                     4 of 4 faults caught (``tests/faults``)
the credit refund fault (doc/checks.rst, Faults) planted        11 of 12 runs fail, 9 of them on a guarded
in a copy of commit ``5e23248``, ``--only design,bench``        assertion (workload: ``credit spent with none
                                                                left``), so the guard still lets them judge
random initial states, every run at four seeds                  48 of 48 pass (``random_starts.txt``)
four-state reset simulation of the top's RTL                    0 unknown control outputs in 448 samples
(``checks/reset_sim.py top``, commit ``b284c6a``)
=============================================================== ===============================================

Top flow after the fix
----------------------

``make signoff-top-build`` ran from 12:19 to 16:34 (4 hours 15 minutes, ``top_steps.txt``) at the inputs of
commit ``2b72d82``, in the build folder that held the tile above and the top's ``1_synth.v``. The tile's
``2_floorplan`` stage ran again, because a comment of ``flow/tile/floorplan.py`` had changed, and its output was
the same, so no later tile stage ran. The top's stages ran as in run N:

================================ =========================================================================
Stage                            Result
================================ =========================================================================
``5_1_grt``                      overflow 23 after 30 rounds, as in run N
``5_2_drt``                      41 minutes, 4 router markers, as in run N
``5_3_eco`` to ``5_6_clock``     the routes of ``5_3_eco`` (twice), ``5_4_eco2`` and ``5_5_hold`` (once each)
                                 stopped at a pin without access (DRT-1231) and then ran through, that of
                                 ``5_6_clock`` at the first attempt; 3, 3, 2 and 2 router markers
``5_7_hold``, ``5_8_hold``       22 clock leaf buffers moved, 0 router markers; the last hold judge gives
                                 hold +7.0 ps at FF and setup 0.0 ps at SS in func, shift and capture, as
                                 run N's sign-off
``6_final``                      ``6_final.odb`` sha256 ``597db9e495ad609f`` and ``6_final.gds``
                                 ``b14785633500b03c``, against run N's ``115228eab0981c8f`` and
                                 ``ebbc41f17412be06``: the bytes differ, as clean run 2's did from
                                 ``5_7_hold`` on (runs/release), while the GDS has run N's size to the byte
================================ =========================================================================

``signoff run signoff/mce_top.toml -D variant=func|shift`` on this layout, both variants side by side from 16:37,
at commit ``e57035b``:

========================== =================================================================================
Variant                    Result
========================== =================================================================================
func                       SIGNOFF PASS, 32 passed: equiv (7,175 registers and 1,127 outputs proved equal to
                           the synthesized netlist), rtl (7,294 registers' next states and 1,127 outputs
                           proved equal to the RTL of commit ``b284c6a``), gatesim, bench, coverage 100%,
                           mutants 29 of 30 and 19 of 20, faults 4 of 4, setup 0.0 ps, hold +6.989 ps, cell
                           area 6,355.9 um2, wire length 905,414 um, 65.91 mW, IR 1.447% VDD and 1.468% VSS.
                           Every one of these figures is run N's
shift, first run           SIGNOFF FAIL, 29 passed, the equiv, rtl and gatesim checks among them. power
                           failed (``the workload test=shift runs clk_core at 0.888 ns, and the mode shift
                           signs it off at 5 ns``, and the same for ``clk_reg`` at 4 ns), and ir and record
                           failed with it
shift, power and IR again  ``--only design,bench,power,ir`` after commit ``15f901a`` (the shift variant's power
                           run passes ``+shift_only``, which ends the shift run after its 0101 shift): power 7
                           of 7, 35.51 mW with every clock at 5 ns, IR 0.695% VDD and 0.639% VSS, as run N's
shift, whole run again     SIGNOFF PASS, 32 passed (commit ``15f901a``): equiv, rtl and gatesim as above, power
                           35.51 mW, IR 0.695% VDD and 0.639% VSS, as run N's
========================== =================================================================================

The first shift run showed that the new shift run had broken the shift variant's power check, since its return
to functional mode runs ``clk_core`` and ``clk_reg`` at their functional periods. The release's shift run had kept
every clock at 5 ns.

The first shift edge
--------------------

``make -j2 signoff`` from an empty build folder at commit ``1917a1a`` ran the tile's sign-off with the testbench of
commit ``5e23248``, which the tile's sign-off above had not yet used. Both variants failed gatesim, the simulation
of the tile's routed netlist inside the top's RTL, in the shift run at every seed::

   FAIL  gatesim      23 of 24 items passed, 637 s
           fail final/test=shift: fails from seed1, seed2, seed3, ones: %Error: mce_credit_counter.sv:55: Assertion
           failed in mce_tb.dut.u_ingress.g_credit[1].u_credit: credit returned beyond the limit

The assertion fired on the first ``clk_core`` edge with ``scan_en`` high (243 ns), before the shift of 0101. Tile
1 is in phase group 3, so its ``in_credit`` register, a scan flop in the netlist, shifts on ``clk_shift_3``
3.75 ns after ``clk_core``. It had loaded its scan input before the counter's first shift edge, and that edge
still judged, because only it clears the flag. The tile's RTL has no chain, so the RTL runs could not show this.

Commit ``8cde2b9`` makes the assertions skip every edge with ``scan_en`` high. It stands outside ``SYNTHESIS``, and
``make top-synth`` gave ``1_synth.v`` sha256 ``574c47c3be869afd`` again. With it, the tile's shift sign-off
passed gatesim and then failed power, as the top's had (``the workload test=shift runs clk at 0.888 ns``), so
commit ``e814a53`` gives the tile's shift variant ``+shift_only`` too. The check lines of the four sign-off runs below are in ``signoff_8cde2b9.txt``.

=============================================================== ===============================================
Run (tile and top final databases of this record)               Result
=============================================================== ===============================================
random initial states with the tile's routed netlist, every     guard of ``b284c6a``: 44 of 48 pass, the four
run at four seeds (``random_starts.sh`` on the tile gatesim's   shift runs fail at 243 ns as above; guard of
bench, ``random_starts_netlist.txt``)                           ``8cde2b9``: 48 of 48 pass
random initial states with the tile's RTL (the top func         48 of 48 pass
sign-off's bench, commit ``e814a53``)
tile sign-off, func (the guard of ``8cde2b9``)                  SIGNOFF PASS, 28 passed: gatesim 24 of 24,
                                                                setup +20.6 ps, hold +15.6 ps, 4.10 mW, IR
                                                                0.078%, mutants 100% and 90% (control)
tile sign-off, shift (commit ``e814a53``)                       SIGNOFF PASS, 28 passed: gatesim 24 of 24,
                                                                1.96 mW, IR 0.061%
top sign-off, func (commit ``e814a53``)                         SIGNOFF PASS, 32 passed: equiv and rtl against
                                                                the RTL of ``8cde2b9``, gatesim 24 of 24, setup
                                                                0.0 ps, hold +6.989 ps, 65.91 mW, IR 1.468%,
                                                                mutants 29 of 30 and 19 of 20, faults 4 of 4
top sign-off, shift, first run (commit ``e814a53``)             SIGNOFF FAIL: power, ir, levels and record
                                                                stopped on ``there is no file
                                                                build/signoff/mce_tile-shift/report.json``,
                                                                because the tile's shift sign-off had been
                                                                started again at the same time in that folder
top sign-off, shift, again after the tile's                     SIGNOFF PASS, 32 passed: 35.49 mW (the tiles'
                                                                share from their ``+shift_only`` run), IR
                                                                0.695%
four-state reset simulation of the top's RTL                    0 unknown control outputs in 448 samples
(``checks/reset_sim.py top``, RTL of ``8cde2b9``)
=============================================================== ===============================================

Not run
-------

The rebuilt top is not byte for byte run N's, so its equiv and rtl checks prove the rebuilt netlist, not run N's.
Run N's netlist rests on the synthesis table above: the top's synthesized netlist of commit ``b284c6a`` is byte
for byte that of the frozen RTL, from which run N's flow started, and run N's equiv and rtl checks passed at
release. The rebuilt top's cell area, wire length, slack, power and IR drop are run N's.

The top's bench compiles the tile's RTL, and the top's netlist simulation has no assertions, so only the tile's
gatesim judges the credit counter's assertions against the tile's scan chains. The tile's sign-off in the table
after the first fix ran before commit ``5e23248``, and so missed the first shift edge.

The shift run now simulates about 22,000 ``clk_core`` cycles instead of about 3,350. Its netlist simulation passed
in gatesim on the rebuilt top (24 of 24 items in each variant). Sign-off's RTL runs start every register at 0, so
only the random-start runs of this record judge the guard at time zero, and they ran outside sign-off. The mutants
check reads the RTL without assertions, so no mutant reaches the guard.