Design review
=============

The plan of the engine was checked by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the tile edge and the corners, the clock, scan and power plans, and the
design's own hazards. Each row below is a fault that such a case showed, with the change that the specification
or the Interface document now carries. Testbench runs are named by their plusargs. In the bench check of
``signoff run signoff/mce_top.toml --only design,bench,coverage,mutants`` every run of the top testbench named
below passed, and the runs of the tile testbench (``mce_tile_tb``) passed in the coverage and mutant checks of
``signoff run signoff/mce_tile.toml --only design,bench,coverage,mutants``. Layout runs are named as in the runs'
table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A bitmap header names ports 2 and 5 and entry 5 of the tile's map is disabled. The merge dropped copy 5,
       which carried the last-copy flag, so the packet body was never released. A header with every port
       disabled produced nothing.
     - serious
     - The merge never removes a copy. A disabled entry sets the discard flag.
     - ``+test=maps`` (disabled last port, every port disabled, map writes meeting copies in flight)
   * - R2
     - A tile alone on its link gets bitmap headers {0, 1} and {2, 3}. Picking ports 1 and 2 in consecutive
       cycles needed the second header loaded while the crossbar still read the first one's remainder, so
       either copy 1 was corrupted or a bubble cut the tile to 2 copies in 3 cycles.
     - moderate
     - The field extractor holds two headers.
     - ``+test=back_to_back`` of the tile testbench: bursts of three one-copy headers and of two-copy headers
       into an idle tile with ``out_grant`` held high leave on consecutive cycles, two-copy headers sent as fast
       as credits allow give one copy per cycle (2,000 copies in 2,000 cycles), and a due copy stands at every
       edge. ``+test=back_to_back`` of the top testbench checks that no link idles between two headers of one
       tile once the second is due. The tile testbench runs in the coverage and mutant checks only
   * - R3
     - All eight tiles share one netlist with no index input, so every tile wrote the same tile number.
     - moderate
     - The merge writes the tile number with the queue identifier and the discard flag.
     - every testbench run, which checks each copy's tile number against the reference model
   * - R4
     - Port 4 maps to queue 9 in one tile and queue 12 in another. The tile choice depends on other traffic, so
       one header reached either queue and the outcome was not stated.
     - moderate
     - The Interface states that the tile choice is free and that a port reaches one queue only if all eight
       maps agree. A broadcast address writes all eight maps.
     - ``+test=maps`` (unequal maps, broadcast writes), ``+test=registers``
   * - R5
     - With the port maps in the south band, 1,024 map bits raised the spine cut to about 1,700 tracks, and a
       lookup from row 3 took about 960 ps against 888 ps.
     - serious
     - Each row's two maps sit beside its merge and are written over a narrow configuration bus. The spine cut
       is about 1,500 tracks (Specification, Floorplan).
     - the top's setup at SS in sign-off and flat timing of run N (release 1.0), 0.0 ps in every mode
   * - R6
     - Feed registers and per-tile egress skids gave the top about 10,900 flops, about 19,000 cells against
       14,000, and phase 0 switched about half of all flops.
     - serious
     - Tiles are fed through a link select and drained by a registered grant. Phase groups are assigned by flop
       count with the top in group 0.
     - cell and flop counts at the first synthesis (Specification, Sizes at first synthesis), and the flops of
       each phase group on the final netlists of run N (release 1.0) in its load, capture and unload
       simulation: 10,980 in group 0, 7,570 in groups 1 and 2 and 11,355 (30.3%) in group 3
   * - R7
     - A ``DLLx1`` entry latch on ``clk_core`` opened at 2.5 ns, on group 2's capture edge. At a group 0 exit a
       latch on ``clk_core`` closed on the tile's launching edge in another tree. Both had no hold margin.
     - serious
     - Each latch is clocked by the launching side, group 2 takes ``DHLx1`` both ways, and the exit latch clock
       is taken ahead of the tile's insertion delay (Specification, Scan).
     - shift-mode timing at SS and FF in sign-off of run N (release 1.0) at both levels and flat, with no negative
       slack, and the scan shift simulation of run N's final netlists
   * - R8
     - ``scan_en`` was held constant in every mode, so the net to every SE pin was never timed.
     - serious
     - ``scan_en`` is timed in capture as an input of ``clk_core`` at both levels.
     - capture-mode timing at both levels in sign-off of run N (release 1.0), with no negative slack, and the
       early runs of ``make ci`` (Runs, New-user check)
   * - R9
     - During a core reset a copy-buffer flop behind a clock gate saw no clock, kept its value and raised
       ``out_valid`` for a stale copy after reset.
     - moderate
     - Every clock gate's enable includes its domain's reset.
     - four-state reset simulation on the RTL and on the final netlists of run N (release 1.0), with no unknown
       control output in 192 samples of the tile and 448 of the top, ``+test=core_resets``
   * - R10
     - After ``rst_core_n`` fell, ``pl*_ready`` and ``qm*_valid`` stayed active for several cycles, and the tiles
       entered reset one edge after the top, so a returned credit could land in a counter just cleared.
     - moderate
     - Top and tiles take reset on the same edge, handshake outputs clear on that edge, and credit counters
       restart only when both sides have left reset. Forcing outputs low from the raw reset was not taken,
       because it would change them in mid-cycle at a neighbour's synchronous input.
     - ``+test=core_resets +register_resets``
   * - R11
     - 3,400 um2 of placed cells in a 6,300 um2 core reads 54%, but tree, repair and hold buffers add 8 to 24%,
       so the routed tile would read 58 to 67%.
     - moderate
     - Utilization is read on the routed tile and must be 54% within one point. The outline is fixed at RTL
       freeze from the first full pass.
     - utilization of the routed tile in sign-off of run N (release 1.0), 54.2%
   * - R12
     - The stated reason for the IR split read as if the tile took the larger share of area.
     - minor
     - Reworded. The tile takes the smaller share of the drop so that its grid stays light. The figures are
       unchanged.
     - IR check of each level against 0.6% and 1.8% in sign-off of run N (release 1.0), in both workloads: tile
       at most 0.078%, top at most 1.47%
   * - R13
     - A malformed header was dropped with no copy, so no last copy reached the queue manager and the packet body
       leaked.
     - serious
     - A malformed header gives exactly one copy with the last, first, malformed and discard flags and an empty
       route.
     - ``+test=directed``, ``+test=random +seed=2``, ``+test=random +seed=3 +mode=capture``
   * - R14
     - With link priority alternating in every cycle, a ready pattern that frees one credit every second cycle
       grants the same link each time and starves the other.
     - moderate
     - The refused link keeps priority until it is granted.
     - ``+test=fairness``
   * - R15
     - At the entry of a group 2 or 3 tile, the tile's first flop takes the head flop's new bit in the same
       shift, so the head flop's captured bit is lost and the two cannot be loaded apart (20 of 32 chains).
     - serious
     - Each head segment into group 2 or 3 ends in a scan-only flop on ``clk_core`` ahead of the entry latch.
     - load, capture and unload simulation of run N's final netlists (release 1.0): 20 of 20 head flops ahead
       of group 2 and 3 tiles unloaded
   * - R16
     - ``test_mode`` forced every clock gate open, so gate enables were never exercised or timed in capture.
     - moderate
     - The gates take their test enable from ``scan_en``, which is low in capture, and the enables are timed in
       that mode.
     - ``+test=random +seed=3 +mode=capture``: full traffic with ``test_mode`` high, ``scan_en`` low and all five
       clocks at 5 ns in phase, with every copy, map entry and counter checked. With the gates' test enable tied
       to ``test_mode`` in a copy of the RTL this run fails while the functional runs pass. Sign-off of run N
       (release 1.0) times the gate enables in capture mode at both levels with no negative slack
   * - R17
     - ``scan_en`` was timed only against phase 0, and nothing ordered the last shift edges against the capture
       edge, so group 3 could load functional data on its last shift.
     - serious
     - The changeover sequence in Interface, Test modes.
     - load, capture and unload simulation of run N's final netlists (release 1.0): the changeover in the order
       of Interface, Test modes, and every flop of the group 3 tiles holds its loaded bit until capture
   * - R18
     - The ``DLLx1`` at a group 3 exit is closed across the tail flop's edge, so it holds a bit of its own. A
       chain through group 3 has one shift stage more than its flops, and the unload repeats the tile's last
       captured bit.
     - minor
     - None. No bit is lost and the hold margin stays 1.25 ns less the tile's insertion delay. The shift
       simulation counts the extra stage (Specification, Scan).
     - scan shift simulation of run N's final netlists (release 1.0), 32 chains
   * - R19
     - An allocator that always chose the lowest-numbered tile with credit put the sustained workload on the four
       west tiles at one copy per cycle and left the east tiles idle, so the even spread that the throughput
       derivation and the functional power workload assume did not occur.
     - minor
     - The search for a tile starts after the last tile granted, or after the second tile found when the
       allocator granted two in one cycle, so headers go round all eight tiles.
     - ``+test=workload``: 4,000 copies and 2,000 headers per 1,000 cycles, and every tile takes headers and
       sends between half and one and a half times an even share of the copies (500 headers and 1,000 copies
       each in the 2,000-cycle window). ``+test=latency``: on an idle engine each header takes the tile after
       the one that took the header before
   * - R20
     - In test mode a register reset that cut off a write let the core's acknowledge of that write arrive after the
       reset, where the next request took it for its own: the first read after the reset returned 0x119, the value
       before the write, and the core never performed the read.
     - moderate
     - The register port waits 7 ``clk_reg`` cycles after a register reset before it starts a request (the
       acknowledge arrives up to 5 cycles after a 4-cycle reset).
     - ``+test=random +seed=3 +mode=capture +register_resets``, which reads each entry twice after every register
       reset
   * - R21
     - ``qm*_ready`` arrives 445 ps into the cycle and reached the merge's grant through the link output's skid
       logic, about 230 um down the spine to row 0. The first routed top (top pass 3, run K) missed setup at the
       slow corner by 31.6 ps on that path, and placement and repair on the routes could not close it.
     - serious
     - ``qm*_ready`` reaches only the link output's registers in the north band. The merge learns of space in
       E7 from those registers and holds two entries (Specification, Flow control between E6 and E7).
     - the review of the change below; ``+test=back_pressure``, in which every link must carry a copy at every
       ready edge through held, toggling and random ready patterns and a core reset with every entry full;
       placed and routed timing of the top (top pass 4)
   * - R22
     - With every link ready, a register between E6 and E7 or a merge that counted a returned credit only from the
       next cycle recycles each credit in three cycles, so each link carries 2 copies every 3 cycles (2.67
       copies and 1.33 headers per cycle instead of 4 and 2).
     - serious
     - The credit available in a cycle is the count plus the transfer flag of that cycle, for the move and the
       grant, and nothing sits between E6 and E7 or on the flag's wire.
     - ``+test=workload`` (4,000 copies and 2,000 headers per 1,000 cycles, and a failure below either), and
       ``+test=back_pressure``, which fails on a merge that counts a returned credit a cycle late (Checks,
       Testbench)
   * - R23
     - In the first form of the change the grant also waited for "the head will surely move in the next cycle"
       when both merge entries were to be occupied. That never coincides: the spare fills only on a cycle without
       a move, so the term never decided, and it took ``link_valid`` from the north band to the grant flops for
       nothing. The dead branches could only give mutants that no test kills.
     - minor
     - The grant waits only for a free spare after the next edge, and the merge never takes a copy while its
       spare is occupied. The specification says so.
     - an unbounded proof of the merge alone (below)

Flow control between E6 and E7
------------------------------

The change of R21 was reviewed apart from its design, with the requirements, the specification and the change
as the only inputs. The cases were worked cycle by cycle on the merge of one row with behavioural tiles and a
queue manager driving the ready patterns, and on the whole top in its testbench. The merge's properties were
proved without a bound on its RTL (``sby`` with the ``abc pdr`` engine, ``scan_en`` at 0, no map writes, a
3-bit tag and the tile bit tracked for each copy): no overflow of either merge entry or of E7, the two grants
never high together, copies leaving in the order taken with no loss or duplicate, the link holding a copy until
ready, and an explicit counter (2 at reset, less each move, plus each transfer flag) equal to 2 less the E7
occupancy less the transfer flag, with a credit behind every move. The same properties failed on four
deliberately broken merges (a grant that is always allowed, a grant that looks only at this cycle's move, a head
that ignores the spare, an E7 that never fills). The merge bench, the proof and the cone trace were run outside
the repository; the whole-top runs are the bench check of ``signoff run signoff/mce_top.toml``.

==================================== ========================================================================
Case                                 Result
==================================== ========================================================================
every link ready                     one copy per cycle per link: 1,000 transfers in 1,000 cycles on the
                                     merge; 4,000 copies and 2,000 headers per 1,000 cycles on the top
ready low for 50 cycles, released    a transfer on the release edge and on every edge after it (200 in the 200
                                     cycles after release), with no loss, no duplicate and order kept
ready toggling every cycle           500 transfers in the 500 ready-high cycles of 1,000; random ready of 10% to
                                     99% over 30 runs missed no ready-high cycle
ready dropped in a grant's cycle     the granted copy lands in the spare; 500 transfers in 500 ready-high cycles
``clk_core`` reset in mid-traffic    merge, link output and tiles enter and leave reset on the same edge; the
                                     credits are the E7 valid flags, so no count can restart out of step; one
                                     transfer per cycle after the restart
first-copy latency                   7 cycles on the top (bound 12); the merge adds 2 edges, 3 when its grant
                                     points at the other tile, as after a header for that tile
reachable states                     8 combinations of the four valid flags, 217 control states, none with an
                                     overflow
``qm*_ready`` cone                   no combinational path from ``qm*_ready`` to the grants, the merge's valid
                                     flags or its clock-gate enables; before the change it reached both grants
==================================== ========================================================================

The review found one fault (R23), and the change was reduced as it proposed; the proof passes on the reduced
merge. It measured no timing. The path from ``skid_valid`` in the north band through the move to the merge's
clock-gate enables beside each row is new, and a clock-gate enable has less of the cycle than a register input.
