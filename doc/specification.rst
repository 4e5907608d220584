Specification
=============

The multicast engine turns parsed headers into copies for one pipeline pair of the switch. Two parser links
deliver headers at the south edge of the block, eight identical tiles each turn one header at a time into its
copies, and four queue-manager links carry the copies out at the north edge. Packet bodies never enter the
engine. The ports, formats, register map, resets, test modes and the tile boundary are defined in the
Interface document, and this specification refers to it by section (for example Interface, Register port).

The engine is built at two levels. ``mce_tile`` is a hardened partition placed eight times (``u_tile_0`` to
``u_tile_7``), and ``mce_top`` holds the tiles together with the top's own logic. There are no memory macros.
Every storage element is a flip-flop, and every flip-flop is on a scan chain.

Units
-----

=========== ================= ==================================================================================
Level       Unit              Function
=========== ================= ==================================================================================
mce_top     ingress steering  Takes a header from each parser link into a skid buffer, keeps a credit counter
                              for each tile, and grants each valid link a different tile that has credit
mce_tile    field extractor   Decodes the descriptor, counts and checks the field, and keeps bytes 3 to 31 of
                              the header in one of two header slots
mce_tile    offset decoder    Forms the prefix sum over the child lengths, giving each child's start and size.
                              Works beside the extractor in the same stage
mce_tile    copy scheduler    Picks and clears the lowest remaining port of the current header, one port per
                              cycle, owns the copy buffer and returns a credit when a header slot frees
mce_tile    rewrite crossbar  Shifts the slot's 29 bytes left by the child's start, clears the bytes from its
                              size on and writes the tile's part of the descriptor
mce_top     copy merge        One for each queue-manager link. Grants one of its row's two tiles, applies the
                              port map of that tile and writes the queue identifier, tile number and discard flag
mce_top     register block    Runs the register port on ``clk_reg``, carries each access into ``clk_core``,
                              holds the counters and writes the port maps over a configuration bus
mce_top     clock and reset   Synchronizes both resets and selects the clock of each tile in test mode
=========== ================= ==================================================================================

Ingress steering
~~~~~~~~~~~~~~~~

Each parser link has a two-entry skid buffer in the south band, a head register and a skid entry.
``pl*_ready`` is a register that is high when the skid entry will be empty after the edge.
The allocator looks at both skid buffers in each cycle and grants each valid link a different tile whose credit
counter is not zero. The granted header goes from the skid buffer straight to the tile's input register. The only
logic on the way is a 2:1 link select placed beside each tile, so no feed register sits between the south band
and a tile.

When both links hold a header and only one tile has credit, the link that is refused keeps priority until it is
granted. The search for tiles starts after the last tile granted, or after the second tile found when the
allocator granted two in one cycle, so headers go round all eight tiles. Priority that alternated in every cycle
would let a ready pattern that frees one credit every second cycle grant the same link every time, so it changes
only on a refused grant.

After reset the top holds ``TILE_CREDITS`` credits for each tile (``mce_pkg``, 3). A credit is spent for each header
delivered with ``in_valid`` and returned for each cycle in which ``in_credit`` is high.

Tile
~~~~

A header is captured in the tile's input register at the spine edge and moves into an empty header slot on the
next edge. The extractor decodes the kind, counts the port set (n) and checks the field. The offset decoder forms
the prefix sums P(k) = L(0) + ... + L(k-1) of the 16 length bytes in a tree of 5-bit adders, and each slot keeps
the start of child k as n + P(k), counted from header byte 3, with its size L(k). The slot holds header bytes 3 to
31 unshifted, so the crossbar removes the tree field and places the subtree with a single shift. A bitmap copy
takes start 0 and size 29.

Two slots are needed because the scheduler must move from the last pick of one header to the first pick of the
next without a bubble. A slot's valid clears on the edge of its last pick, but its data stays until the slot is
loaded again, and the crossbar reads it in the cycle after the pick, before that can happen. The next header can
therefore enter the slot one cycle after the last pick, and one-copy headers also follow each other without a
bubble.

The copy scheduler reads the slot that its head pointer names and, in one cycle, picks the lowest remaining port
and clears it. Each pick takes a token from a count that starts at ``COPY_BUFFER_ENTRIES`` + 1, the buffer
entries and the output register, and each copy that moves to the merge returns one in the same cycle. Picking
stops while no token is left, so the buffer never overflows. A token returns 3 cycles after its pick, so 3 tokens
already sustain one copy per cycle, and every depth that the package allows (2 to 8) keeps full throughput.
``COPY_BUFFER_ENTRIES`` is 8 in ``mce_pkg``. The last pick of a header clears its slot and raises ``in_credit``
for one cycle. Copies of one header leave in ascending port order, and a tile's headers leave in arrival order.

A malformed header takes exactly one pick. It produces the single copy defined in Interface, Copies of a header,
and raises ``stat_malformed`` for one cycle. A header that was dropped with no copy at all would leave the
packet body in the queue manager, because no copy would carry the last-copy flag.

The rewrite crossbar is a 29-byte shifter driven by the picked child's start and size, 232 bits wide. It is the
congestion hot spot of the tile, and the floorplan below gives it a region of lower placement density.

Copy merge and port maps
~~~~~~~~~~~~~~~~~~~~~~~~

The merge of link k sits on the spine beside row k and serves tile k and tile 4+k. It holds two entries that work
first in, first out: the merge register (E6, the head) and a spare entry behind it, both 272 bits. It grants one
of the two tiles a cycle ahead (``out_grant`` is a register), and only when its two entries will have room on the
edge after next (see Flow control between E6 and E7). The grant goes to the tile that holds a copy which is not
being taken in this cycle. When both hold one, it goes to the tile not served last, and when neither does, to the
tile of the row that last received a header.

The two port maps of the row sit beside the merge, so a map lookup never crosses the spine. Both maps are read in
parallel with the logical port of each tile's output register, and the grant selects one entry. The merge writes
the queue identifier from the entry, the tile number, and sets the discard flag when the entry is disabled or
the tile set it. A malformed copy carries port 0 and a set discard flag, so it takes port 0's queue and stays
discarded with no logic of its own. The merge never removes a copy.

The link output register and its skid entry form E7. ``qm*_valid`` and ``qm*_copy`` are registers, and with
``qm*_ready`` high the skid entry stays empty and the link carries one copy per cycle. The merge keeps each
tile's order, so the copies of one header leave in the order in which their tile made them.

Flow control between E6 and E7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``qm*_ready`` arrives 445 ps into the cycle at the north edge (Timing budgets below), so it reaches only the
link output's registers in the north band: the output register, the skid entry, their valid flags and the
transfer flag (``sent``, link valid and ready of the last cycle). The merge beside its row learns of space in E7
from these registers, never from the port. E7 has two entries, and the merge holds their credits. With o
entries of E7 occupied at the start of a cycle and the transfer flag s of that cycle, the credits held are
c = 2 - o - s, so the credit available in the cycle, the count plus the transfer flag that arrives in it, is
c + s = 2 - o. The merge uses that figure in its registered form: a copy moves from the head into E7 while the
skid entry is empty (o below 2), with no register between E6 and E7 and none on the wire that carries the skid
entry's flag. A move recycles its credit two cycles later (transfer on the next edge, flag in the cycle after),
which the two E7 entries cover exactly.

The grant for the next cycle is decided without this cycle's ``qm*_ready``. A copy granted now is taken on the
edge after next, into the head or the spare, so the merge grants only while the spare will be free after the next
edge. That depends on this cycle's move, and so on the credit available in this cycle. Because the grant cannot
count the space that a move in the next cycle frees, an entry is granted again two cycles after it was filled,
and the second merge entry keeps one copy per cycle on each link. The merge never takes a copy while its spare
is occupied. The loop has no cycle to spare: a register between E6 and E7 or on the flag's wire would need a
third E7 entry, and a merge that counted the flag only from the next cycle would carry 2 copies every 3 cycles.

This replaces the first plan, in which ``qm*_ready`` reached the merge's grant through the skid logic and ran
about 230 um down the spine to row 0: the first routed top (top pass 3, run K) gave setup -31.6 ps at the slow
corner on that path. The change is visible at no port.

Register block
~~~~~~~~~~~~~~

The register port is a four-phase handshake on ``clk_reg`` (Interface, Register port). When a request starts,
the ``clk_reg`` side holds the command (write, address and the 9 data bits that a map entry uses) in registers
without reset and raises a request level. The level crosses into ``clk_core`` through a two-flop synchronizer.
The core side samples the held command once, performs the access in four steps and raises an acknowledge level,
which crosses back through a second two-flop synchronizer. The ``clk_reg`` side then raises ``reg_ack`` and, for
a read, loads ``reg_rdata``. Each level falls the same way once ``reg_req`` is low. A full access takes about 9
``clk_reg`` cycles (36 ns, estimate from the register count of the two sides).

The command registers are loaded only when a request starts, and never during a reset, so the core never samples
a command that is changing. A map write reaches its entry one cycle before the core raises its acknowledge level.

Port-map writes travel on an 18-wire ``clk_core`` configuration bus (write strobe, address and data), registered
in the south band and again beside each row. Reads return a 9-bit registered value from each row, zero from the
rows that are not addressed, and the register block ORs them. A broadcast write loads the entry in both maps of
every row.

Clock and reset
~~~~~~~~~~~~~~~

Each reset has a two-flop synchronizer with a bypass that ``test_mode`` selects. The clock of a tile in phase
groups 1 to 3 comes from a clock mux that gives ``clk_core`` in functional mode and the group's shift clock in
test mode. The group 0 tile takes ``clk_core`` directly.
Clock gates, clock muxes and synchronizers are wrappers around kit cells. No ASAP7 scan flop has an asynchronous
reset, so every register has a synchronous reset or none. A clock gate's enable includes its domain's reset, so
that a gated register also clears.

Pipeline and latency
--------------------

Every data signal that crosses a tile edge is launched by a register on one side and captured by a register on
the other, with at most the link select between them. Ingress uses credits and egress a registered grant, so no
combinational handshake crosses a partition edge. Clocks, ``scan_en`` and the scan ports are the only
exceptions.

==== ============================================================== ===== ==================== =====
Edge Register                                                       Level Place                Cycle
==== ============================================================== ===== ==================== =====
E0   parser-link skid buffer takes the header, allocator select     top   south band           0
E1   tile input register, fed through the link select               tile  spine edge           1
E2   header slot: extractor and decoder results                     tile                       2
E3   pick register: port, start, size, flags                        tile                       3
E4   rewritten copy                                                 tile  far side             4
E5   tile output register, copy buffer bypassed when empty          tile  spine edge           5
E6   merge register (two entries): queue, tile number and discard   top   spine beside the row 6
E7   link output register and skid entry, copy on ``qm*_copy``      top   north band           7
==== ============================================================== ===== ==================== =====

The allocator grants a header on the edge that accepts it, when a tile has credit. A merge with no copy waiting
points its grant at the tile of its row that last received a header, so on an idle engine the copy moves into
E6 on the edge after E5 whichever tile made it. The first copy of a header therefore stands on its queue-manager
link after E7, 7 ``clk_core`` cycles after the edge that accepted the header. An idle engine has nothing in
flight when the header is accepted, and accepts no other header before its first copy stands on its link. A
header for the other tile of its row accepted up to 3 cycles after it adds a cycle. The bound is 12 cycles (Interface,
Queue-manager links), so 5 cycles are spare. A spare cycle may become a register stage on ingress if placed
timing needs one, never between E6 and E7 or on their flag's wire (see Flow control between E6 and E7). The testbench run ``+test=latency`` measures it over 24 headers, three on each tile, and gives 7 in the bench check of
``signoff run signoff/mce_top.toml --only design,bench``.

Throughput
----------

Link k carries the copies of tile k and tile 4+k only. At two copies per header, two headers per cycle give four
copies per cycle, exactly one on each link, so the links set the throughput. A tile can make one copy per cycle,
so one tile of a row could fill its link. Spread evenly, each tile makes 0.5 copies per cycle and takes one
header every 4 cycles, half its capacity. With every link ready, the engine carries 4 copies and 2 headers per cycle. The workload
run of the testbench (``+test=workload``) measures both figures and gives 4,000 copies and 2,000 headers per
1,000 cycles in the same bench check.

The allocator searches for tiles with credit round the eight tiles, starting after the last tile that it
granted, or after the second tile found when it granted two in one cycle. It gives the first tile found to the
link with priority and the second to the other link. Under full load the headers are therefore spread over all
eight tiles, and every tile stays near half its copy rate. A tile whose link is busy fills its copy buffer, stops
picking and returns no credit, so the search passes it by.

A tile holds ``TILE_CREDITS`` (3) headers from its input register on: the input register and the two slots. A
credit returns on the edge of a header's last pick, and the next header on that credit reaches the input register
4 + c cycles after the first one did, for a header of c copies. The top's share of that loop is the credit
counter's register, the grant at E0 and the step from E0 to E1. The allocator holds back the credit of a grant
made on the previous edge until the counter has charged it, so a tile never receives more headers than it has
places.

================================= ===================================================================
Case                              Result
================================= ===================================================================
two-copy headers, one per 4       a credit is held 6 cycles, so 2 credits are enough
cycles (the workload)
two-copy headers back to back     3 headers in 6 cycles, one copy per cycle
one-copy headers back to back     3 headers in 5 cycles after the first three, which leave on
                                  consecutive cycles
================================= ===================================================================

The third credit is the input register itself. It also lets a tile take a header while both of its slots are
busy.

Clocks and phase groups
-----------------------

The clocks and their waveforms in each mode are given in Interface, Test modes. In functional mode ``clk_core``
has a period of 0.888 ns and ``clk_reg`` 4.0 ns, asynchronous to it. In shift mode all clocks run at 200 MHz
and ``clk_shift_g`` rises 1.25 g ns after ``clk_core``, so the tiles of the four phase groups switch a quarter
period apart and the peak shift current is spread over the bumps.

The top's own flops always run on ``clk_core`` and count as group 0. Tiles are assigned to groups so that the
largest group's flop count is as small as possible, and a group's tiles are kept apart where the counts allow.
The assignment is ``TILE_PHASE_GROUP`` in ``mce_pkg``.

===== =============== ==================== ================== ================
Group Shift clock     Tiles (instance)     Flops, planned     Flops, synthesis
===== =============== ==================== ================== ================
0     ``clk_core``    top, W3 (3)          9,500 (estimate)   9,952
1     ``clk_shift_1`` W0, E2 (0, 6)        7,000 (estimate)   7,768
2     ``clk_shift_2`` E0, W2 (4, 2)        7,000 (estimate)   7,768
3     ``clk_shift_3`` W1, E1, E3 (1, 5, 7) 10,500 (estimate)  11,652
===== =============== ==================== ================== ================

The synthesis column takes 6,068 top flops and 3,884 flops per tile, 37,140 in all, from the first synthesis of
each level (``make top-synth`` and ``make tile-synth``). It leaves out the 20 scan-only flops of the top (see
Scan), which belong to group 0. Tiles come in whole units, so with the top in group 0 no assignment does better
than three tiles in the largest group, 11,652 flops or 31% of all flops. Putting the top alone in group 0 gives
the same largest group, so the assignment in ``mce_pkg`` stands. No two tiles of one group are neighbours in a
column. The counts are checked again on the final netlists.

Scan
----

Chains
~~~~~~

Synthesis maps to plain flops. After the floorplan, every flop is replaced with ``SDFHx1``, and after global
placement the chains are stitched in placement order. ``SDFHx1`` has only a QN output, so a chain inverts at
every flop.

Each tile has 4 chains, equal within 5% of their flop count. The top has 32 chains, each built as follows:

1. a head segment of top flops from ``scan_in[i]``,
2. an entry lockup latch,
3. one tile chain,
4. an exit lockup latch,
5. a tail segment of top flops to ``scan_out[i]``.

Every top scan port is therefore timed against ``clk_core`` in shift mode. The first and last 12 flops of each
chain are the ``clk_core`` flops nearest the chain's ports, taken from the whole top before the other flops are
shared out, and walked from the port, so that a port meets a flop close to it and on its own clock. Each chain's
first and last top flop must lie within 50 um of its port. Taken among the chain's own flops beside its tile,
chain 24 ended in the north band about 300 um from ``scan_out[24]`` at the south edge (top pass 3, run K). The
rest of each segment is walked from the tile's pin. The head and tail segments are sized so that
the 32 chains are equal within 5%. With the counts of the first synthesis a chain holds 971 tile flops
(the tile's stitch after global placement gives four chains of exactly 971) and about 190 top flops, about 1,160
in all (estimate), so one load takes about 5.8 us at 200 MHz.

Lockup latches
~~~~~~~~~~~~~~

Each lockup latch is clocked by the launching side. The entry latch runs on ``clk_core``. The exit latch runs on
the tile's own clock branch in the top, taken where the branch enters the tile's clock pin, so it switches one
tile insertion delay (t_ins) ahead of the tile's flops. ``DLLx1`` is open while its clock is low and ``DHLx1``
while it is high. Group 2 takes ``DHLx1`` in both directions, because a ``DLLx1`` there would open on the
capturing edge.

The table works every crossing through with ideal clocks in shift mode, where the edges are at 0, 1.25, 2.5 and
3.75 ns in a 5 ns period. The setup margin runs from the moment the latch output can last have changed to the
capture edge, and the hold margin from the capture edge to the moment it can next change. Cell delays, skew and
uncertainty come off these figures in sign-off's shift-mode timing. On run N (release 1.0) it leaves no negative
slack at either level, with setup 0.0 ps at SS and hold +7.0 ps at FF in the top, and flat timing across both
levels gives the same figures.

===== ========= ======== =============== ====== ======== ============= ============= ====================
Group Direction Latch    Open (ns)       Launch Capture  Setup (ns)    Hold (ns)     Bit captured
===== ========= ======== =============== ====== ======== ============= ============= ====================
0     entry     DLLx1    2.5 to 5.0      0      5.0      2.5           2.5           previous
1     entry     DLLx1    2.5 to 5.0      0      1.25     3.75          1.25          previous
2     entry     DHLx1    0 to 2.5        0      2.5      2.5           2.5           same shift
3     entry     DLLx1    2.5 to 5.0      0      3.75     1.25          3.75          same shift
0     exit      DLLx1    2.5 to 5.0      0      5.0      2.5 + t_ins   2.5 - t_ins   previous
1     exit      DLLx1    3.75 to 6.25    1.25   5.0      1.25 + t_ins  3.75 - t_ins  previous
2     exit      DHLx1    2.5 to 5.0      2.5    5.0      2.5           2.5           previous
3     exit      DLLx1    1.25 to 3.75    3.75   5.0      3.75 + t_ins  1.25 - t_ins  held one shift
===== ========= ======== =============== ====== ======== ============= ============= ====================

Launch and capture are the rising edges of the launching and capturing flops. The open window of an exit latch
is given before the t_ins shift. "Previous" means that the capturing flop takes the bit that the launching flop
held before its own edge, which is normal shifting.

The path into each latch also needs margin at the latch's closing edge. An entry latch closes on the head flop's
own ``clk_core`` edge (or 2.5 ns after it for ``DHLx1``), which is an ordinary hold check inside the top's tree.
An exit ``DLLx1`` closes on the edge on which the tile launches its next bit. Because its clock is taken ahead of
the tile's insertion delay, it closes t_ins before that bit can leave the tile. Without that, the latch and the
tile's last flop would switch on the same edge in two different trees, and the latch would gain nothing against
their skew. At the group 2 exit the ``DHLx1`` closes 2.5 ns before the tile's next edge.

The smallest margin is 1.25 ns at the group 1 and group 3 entries and at the group 1 exit, and 1.25 ns less t_ins
for hold at the group 3 exit.

The exit latch of group 3 is closed from 3.75 ns to 6.25 ns, across the tail flop's edge at 5.0 ns, so it holds a
bit of its own for one shift. Between 3.75 ns and 5.0 ns the tile's last flop, the latch and the first tail flop
hold three different bits. A chain through a group 3 tile therefore has one shift stage more than its flops, and
after a capture the unload shows the tile's last captured bit twice. No captured bit is lost.

First shift after capture
~~~~~~~~~~~~~~~~~~~~~~~~~

At the entry of a group 2 or group 3 tile, the tile's first flop captures the head flop's new bit, launched on
``clk_core`` earlier in the same shift (the "same shift" rows above). In steady shifting this only makes the head
flop and the tile's first flop act as one stage. After a capture, however, the head flop's captured bit is
overwritten on the first ``clk_core`` shift edge before the tile's first flop can take it, so that bit is never
observed, and the two flops can never be loaded with different values. This affects the 20 chains that pass
through tiles of groups 2 and 3. No latch on ``clk_core`` can avoid it, because the head flop's previous bit is
gone at 0 ns and a latch on a 50% clock holds for at most 2.5 ns.

The rule is therefore that every head segment that enters a group 2 or group 3 tile ends in a scan-only flop on
``clk_core``, placed ahead of the entry latch. Its captured value carries no functional state, so losing it is
harmless, and the last functional head flop shifts normally into it. That adds 20 scan-only flops to the top.

The shift simulation of the final netlists must expect these shift stages in a chain:

===== =====================================================
Group Shift stages
===== =====================================================
0     flops of the chain
1     flops of the chain
2     flops of the chain, including the scan-only flop, less 1
3     flops of the chain, including the scan-only flop
===== =====================================================

A bit reaches ``scan_out`` inverted once for every flop that it passes, and the latches do not invert.

Changeover between shift and capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The test controller must keep the changeover sequence in Interface, Test modes. It is needed because the shift
edges are staggered. The last shift edge of group 3 comes 3.75 ns after that of ``clk_core``, so ``scan_en`` must
stay high until then, or group 3 would load functional data in its last shift. ``clk_shift_3`` is high until
6.25 ns, and the capture edge needs all five clocks to rise together, so it cannot come before the next full
period of ``clk_shift_3`` (8.75 ns).

``scan_en`` is timed in capture mode as an input of ``clk_core`` at 200 MHz, at both levels, with the capture
edge one period after the edge that launches it. The controller must therefore lower ``scan_en`` within the
top's budget (see Timing budgets) after the last ``clk_shift_3`` shift edge, and raise it again within the same
budget after the capture edge, with the first shift edge of the unload at least one period after the capture
edge. The tile's ``scan_en`` port also drives every clock gate's test enable, so in capture every gated register
loads only under its functional enable, and the gate enables are timed in that mode.

Resets
------

Each reset is synchronized in the top by two flops without reset, and ``test_mode`` selects the raw reset
instead. The ``clk_core`` synchronizer feeds 14 reset registers, one for each of the six top units (ingress, the
four rows and the register block) and one boundary register for each tile, all loaded on the same edge. The top
and the tiles therefore enter and leave reset on the same edge. The ``clk_reg`` logic takes its synchronizer
output directly. What each reset clears is listed in Interface, Resets.

A reset of the ``clk_core`` domain alone clears the skid buffers, the credit counters, all eight tiles, the
merges, the port maps, the link output registers, the counters and the core side of the register handshake.
``pl*_ready``, ``qm*_valid`` and the core's acknowledge level go low on the edge on which their logic enters
reset, and not earlier from the raw reset, because that would change them in mid-cycle at a neighbour's
synchronous input. The credit counters return to ``TILE_CREDITS`` on the same edge on which the tiles reset, and
``in_credit`` is a tile register cleared on that edge, so no credit is returned during or just after a reset. A
register request that the core has not performed when it enters reset is held in the ``clk_reg`` domain and
performed after the core leaves reset, as is one that it performed but whose acknowledge the reset cut off.

A reset of the ``clk_reg`` domain alone clears the request and acknowledge registers of the ``clk_reg`` side and
``reg_rdata``. It does not touch the parser or queue-manager links.

Each minimum length covers the time to enter reset everywhere and the handshake that the reset must let finish.

============== ============================================================== ==========================
Reset          Term                                                           Length
============== ============================================================== ==========================
``rst_core_n`` synchronizer, one more edge if the first sample is metastable  3 ``clk_core`` edges
``rst_core_n`` reset register of each unit and tile boundary register         1 edge
``rst_core_n`` every register clears (synchronous reset, gates enabled)       1 edge
``rst_core_n`` held in reset, of the 16-cycle minimum                         at least 11 edges
``rst_reg_n``  synchronizer, one more edge if the first sample is metastable  3 ``clk_reg`` edges
``rst_reg_n``  core side finishes an access in progress and drops its         about 11.6 ns, against
               acknowledge level                                              24 ns before a new request
``rst_reg_n``  test mode only: the synchronizer is bypassed and ``clk_core``  up to 5 ``clk_reg`` cycles
               runs at the ``clk_reg`` rate, so the acknowledge of a cut-off  after a 4-cycle reset,
               access reaches the port late                                   against a wait of 7
============== ============================================================== ==========================

Two hazards set the rest. If the core acknowledged a read just before its reset, the ``clk_reg`` side can still
sample the read data up to 2 ``clk_reg`` cycles (8 ns) later. The read data register has no reset and is written
again only after the core leaves reset and repeats the access, which comes at least 18 ``clk_core`` edges (16 ns)
after the reset was asserted, so the sample is stable. If ``rst_reg_n`` falls during an access, the request
level has already been high for at least one ``clk_reg`` cycle, more than 4 ``clk_core`` cycles, so the core
sees it and completes it. The ``clk_reg`` side cannot start a new request until 4 cycles of reset and the release
through its synchronizer have passed (24 ns), and a new start also waits for the synchronized acknowledge to be
low. In test mode neither margin holds: the reset skips its synchronizer and the two clocks run at one rate, so
the acknowledge of an access that the reset cut off can reach the port up to 5 cycles after a 4-cycle reset,
where a new request would take it for its own. The port therefore waits 7 ``clk_reg`` cycles after a register
reset before it starts a request. The run ``+test=random +seed=3 +mode=capture +register_resets`` covers it, and
failed on the port without the wait (first read after a reset 0x119, the entry written just before it 0x161).

When both resets are asserted together, the core ignores the request while it is in reset and performs the
request that is held when it leaves reset, if any. The testbench run ``+test=core_resets +register_resets``
applies each reset at its minimum length, alone and together, in mid-traffic and over every cycle of a register
access.

Floorplan
---------

Tile
~~~~

The tile outline has a width to height ratio of 1 to 1.1, with the longer edge facing the spine. Its utilization
is the share of the core that the routed tile's cells take (cells, taps, clock tree and repair buffers, without
fill), and it must read 54% within one point. The outline is fixed at RTL freeze from the routed cell area of
the first full pass. Until then it is sized as follows. The plan column rests on the planned cell count, and
the synthesis column on the first synthesis of the tile (``make tile-synth``, 15,296 cells, 2,150 um2 of
``DFFHQNx1``-based cells).

====================== ============================================ ==================== ====================
Quantity               Derivation                                   Plan                 First synthesis
====================== ============================================ ==================== ====================
placed cell area       cells, with every flop swapped to ``SDFHx1`` 3,400 um2            2,430 um2
routed cell area       placed area plus about 12% for tree, repair  3,800 um2            2,720 um2
                       and hold buffers
core area              routed area / 0.54                           7,000 um2            5,040 um2
outline                w x 1.1 w = core area                        80 x 88 um           68 x 75 um
pin density            560 pins on the long edge                    6.4 per um           7.5 per um
====================== ============================================ ==================== ====================

All figures in the table are estimates. The tile flow takes the growth as 8.5%, the growth from placement to
routing in tile pass 1, and the outline fixed at RTL freeze has a core of 66.366 x 73.170 um (4,856 um2), which
the routed tile of run N fills to 54.2%. The 560 pins are the 549 data and status ports, ``clk``, ``rst_n``,
``scan_en`` and the eight scan ports. Every other M4 track (48 nm pitch) and every other M6 track (64 nm) gives
18.2 pin tracks per um along the edge.

All 560 pins sit on the spine edge on M4 and M6, ingress in the half nearer the south and egress in the half
nearer the north, in bit order, so that the top's link selects and merge registers line up with them. At 7.5
pins per um they use about 41% of the pin tracks.

Data enters at the spine edge and flows away from it through the extractor and the decoder. It turns in the
rewrite crossbar at the far side and returns through the copy buffer to the output registers at the spine edge.
The crossbar region has a lower placement density, because it is the congestion hot spot.

Top
~~~

Two columns of four tiles flank a north-south spine. The tile's pins are on its west edge, so the west column is
mirrored about the vertical axis (MY) and the east column is placed as drawn, and every tile's pin edge faces the
spine. Tile t sits in column t / 4 and row t mod 4 (Interface, Tile boundary). Channels
between tiles of one column are at most 12 um wide. The parser-link skid buffers, the allocator, the register
block and the clock and reset unit sit at the foot of the spine, from the die's south edge up to 38% of the
first tile row, with the parser pins under them: link 0 under the western half of the spine, link 1 under the
eastern half, and the clocks, resets and test ports between the two. The register port and ``scan_in`` sit just
west of the spine on the south edge, and ``scan_out`` just east of it. The full-width band along the south edge
keeps its rows, but holds only repair buffers. Spread over that band, the south unit's wires ran along it and
detoured over the tiles, which leave the top no horizontal layer (Top placement and layout, second pass, in the
runs). A north band holds the link output registers and the queue-manager pins. Each link select sits beside
the input pins of the tile that it feeds. Top signals may run on M7 over the tiles, whose routing ends at M6.

============================ =========================================== ================= =================
Quantity                     Derivation                                  Plan              First floorplan
============================ =========================================== ================= =================
densest spine cut            2 x 273 ingress and 3 x 273 egress bits,    about 1,500       1,465 tracks
                             plus configuration bus, scan, clock,
                             credit and grant wires
usable vertical tracks       M3, M5 and M7                               about 29 per um   29.3 per um
spine width                  cut / usable tracks, plus straps            about 55 um       50.4 um
outline                      two tile columns, the spine, channels and   220 x 404 um      219.0 x 393.7 um
                             the south and north bands
============================ =========================================== ================= =================

The ingress bits pass every cut, and the egress links of rows 0 to 2 pass the cut below row 3, which makes it the
densest. The port maps sit beside each merge, so the 1,024 map bits never run up the spine. The first floorplan
column comes from the first run of the top floorplan (``make top-floorplan``), which placed a provisional tile of
82.2 x 90.2 um and gave bands of 9.2 um (south) and 13.0 um (north) and channels of 2.2 um. The outline shrinks
once the tile outline of the first full pass replaces the provisional one.

The first synthesis of the top (``make top-synth``) gives 24,257 cells and 6,068 flops, 3,421 um2, against the
planned 14,000 cells and about 6,000 flops. The specification's ceiling of 28,000 cells applies to the
synthesized netlist, so the spine repeaters and hold buffers that placement and repair add do not count against
it. Of the flops, 1,521 sit in the south band, 2,180 in the north band and about 630 beside each merge. The
merge's spare entry (Flow control between E6 and E7) adds 272 flops beside each merge, 1,088 in all, after that
synthesis; the top's synthesis on that RTL gives 26,448 cells and 7,175 flops, 3,903 um2 (top pass 4).

Two planned structures are buffered at placement rather than left to repair on the routed top. Each merge
output whose loads in the north band lie more than 100 um away gets a repeater every 100 um on the line from
the merge register to those loads, and the scan enable is built as a clustered tree of four levels with a
repeater every 40 um on its upper wires and two delay cells at its top for capture hold. On the first routed top
(top pass 3, run K) the merge outputs read up to 707.5 ps of slew at SS and the tree's upper inputs 610.2 ps at
TT. Shorter spacing on the merge outputs raised the placed congestion (70 um gave 1,495 global-route overflows
against 289 at 100 um, top pass 4).

Power grid and IR drop
----------------------

The tile's grid is M1 and M2 rails with M5 and M6 straps, and its supply pins are the M6 straps. The top's grid
is an M8 and M9 mesh aligned with the bump array, with via stacks through M7 onto every tile M6 strap that it
crosses and onto the spine's own M5 and M6 straps. M7 carries only the grid's via landings.

Each rail has an M8 strap of 0.64 um and an M9 strap of 1.5 um every 5 um, so a 20 um bump pad covers four or
five M9 straps of its rail. The spine's M6 strap pairs sit between the M8 straps, so that every crossing of an
M5 and an M8 strap of one rail gets its via stack. With the M6 pairs on their own 5.4 um pitch, an M6 strap of
the other rail lay under the M8 strap at about half of the crossings, the stacks there were left out, and bands
of the spine 40 um tall were fed through the 0.12 um M5 straps alone (4.14% of drop in top pass 2, run G). The
stack widths keep each via landing within the layer's maximum width: 0.624 um on M6, and 0.630 um on M7 over the
tiles, where each stack has four columns of cuts.

Bumps sit on a 50 um array with VDD and VSS alternating in both directions, so the nearest bumps of one rail are
70.7 um apart on the diagonal. Each bump is modelled as the M9 strap points inside a 20 um square pad centred on
it, and nothing else feeds the grid. On the die of 189.648 x 333.720 um (top pass 2, run G) the array, centred on the die, puts 12
VDD and 12 VSS bumps whose pads lie on the block (``make top-bumps``).

The drops of the two levels add, and the static drop must stay within 3% at 1.25 times the measured power of
each workload. Static drop scales with current, so the drop at measured power must stay under 3% / 1.25 = 2.4%
in total. It is shared as 0.6% inside the tile and 1.8% in the top, on both rails, in both workloads. The tile
takes the smaller share so that its grid can stay light where routing is scarce, and the top's grid gets its
strength from M8 and M9, which nothing else uses.

=========== ======== =====================================================================================
Workload    Mode     Activity
=========== ======== =====================================================================================
functional  func     both parser links valid in every cycle, every queue-manager link ready, two full-width
                     copies per header, random route bytes, sustained
shift       shift    ``scan_en`` high, an alternating 0101 pattern into every chain, all four phases running
=========== ======== =====================================================================================

Timing budgets
--------------

The top's port budgets are the specification's limits, applied to both directions of each link.

====================== ========== ===================================================
Ports                  Clock      Delay outside the engine
====================== ========== ===================================================
``pl*``                clk_core   355 ps
``qm*``                clk_core   445 ps
``reg_*``              clk_reg    1.8 ns
``scan_en`` (capt.)    clk_core   2.0 ns, which leaves 3.0 ns for the enable tree
``rst_core_n`` (capt.) clk_core   2.0 ns, because the test-mode bypass takes it past the synchronizer
``rst_reg_n`` (capt.)  clk_reg    2.0 ns, for the same reason
====================== ========== ===================================================

The capture-mode budgets (capt.) are the project's own, at 200 MHz. The tile's budgets follow from its registered
boundary.

====================== ===================================================================================
Tile ports             Budget
====================== ===================================================================================
inputs                 arrive up to 500 ps after the clock, because they come from E0 in the south band, up
                       to about 350 um away
``out_grant``          is held to the same 500 ps as the other inputs, although the merge register that drives
                       it is within 20 um. Inside the tile it feeds the pick enable and the clock-gate enables of
                       the output register and the buffer entries, about 5 gate levels and 60 loads, and the
                       placed tile meets that budget (tile trial run, +33 ps on this path)
outputs                leave within 250 ps of the clock, because the merge register is within 20 um
input slew             at most 100 ps at every data input. The tile's Liberty views carry it as each data
                       input's ``max_transition``, so that the top's repair and sign-off hold it; the slow and
                       typical views time the inputs at 100 ps (the latest arrival inside the tile), the fast
                       view at an ideal edge (the earliest). Top pass 5 (run M) drove two tile inputs at 185 ps
                       from the top's gates while the views assumed an ideal edge, and flat timing then read
                       -34.5 ps of setup at SS that the top's own timing did not show
clock                  the top's tree delivers each tile's clock pin early by the clock arrival at the tile's
                       port registers (its mean, measured on the tile's extracted wires), against the mean
                       arrival at the top registers that drive or capture that tile's pins, so that those
                       top registers and the tile's port registers see the same arrival within 20 ps
``scan_en`` (capture)  arrives up to 3.5 ns after the clock: the top's 2.0 ns and 1.5 ns for its part of the
                       enable tree
hold                   at least 10 ps of hold slack in the tile's own run, because hold inside a block reads
                       worse when it is timed flat
====================== ===================================================================================

Clock uncertainty is 25 ps for setup and 8 ps for hold. Setup is timed at the slow corner (SS, 0.63 V, 100 C)
with OCV, and hold at the fast corner as well. Flat timing across both levels is the final judge.

``clk_reg`` is asynchronous to ``clk_core`` in functional mode, but the tester pulses both together in shift
and capture, and the scan chains cross between their registers. The top's tree therefore delays ``clk_reg`` at
its port until its registers arrive with those of ``clk_core``. Without that, the two trees stood 390 ps apart,
the hold repair of the test modes put chains of 25 delay cells on the crossing links, and those missed the
functional mode's one-period crossing bound by 320 ps (top pass 2, run G).

The tree builder puts the ungated registers of ``clk_core`` (576 in the top, most of them in the ingress and
register blocks, the rest control registers along the spine) on a tree of their own behind a chain of delay
buffers, with few taps far apart. The top's tree takes delay buffers off that chain while its registers arrive
more than 12 ps after the others, and feeds each of its leaves that is still more than 8 ps late from the nearest
earlier buffer of the ungated tree, through a chain of small buffers beside the leaf, corrected a buffer at a
time. On the placed top of run M this took one delay buffer off and fed 10 leaves through 1 to 5 buffers each;
the latest ungated register then arrived 25.5 ps after the mean of the others, where leaves beside row 1 had been
85 ps late on 86 to 118 um of wire (top pass 5, run M; top pass 4, run L).

The registers that capture the tiles' outputs are repaired for hold in the flow's last ECO with 18 ps of clock
uncertainty instead of 8 ps, because flat timing reads hold there 4 to 6 ps worse than timing against the tile's
views (top pass 4, run L: -6.4 ps in capture mode at FF, where the views met hold).

In shift mode the hold risk is at the fast corner on the Q to SI paths inside each group, a few picoseconds of
data delay against the skew of the tree. Each level keeps its hold buffers under 8% of its cell area in each
mode, so the tree is balanced first and hold is repaired second. For the tile that allows about 220 um2 of the
2,720 um2 routed area estimated above, about 3,700 ``HB1xp67`` cells or one for each flop (estimate). For the top,
8% of about 3,860 um2 (its synthesized area with ``SDFHx1`` flops) allows about 5,300 ``HB1xp67`` cells, 0.9 for
each flop (estimate). The budget grows with the routed area, so these figures are lower bounds.

Sizes at first synthesis
------------------------

========= ========= ========= ========= ========= =========== ======== ============
Level     Cells,    Cells,    Flops,    Flops,    Cell area   Clock    SLVT share
          planned   synthesis planned   synthesis (um2)       gates    of cells
========= ========= ========= ========= ========= =========== ======== ============
mce_tile  25,000    15,296    3,500     3,884     2,150       15       21.8%
mce_top   14,000    24,257    6,000     6,068     3,421       146      19.7%
========= ========= ========= ========= ========= =========== ======== ============

The synthesis figures come from the first synthesis of each level in the flow (``make tile-synth`` and
``make top-synth``), before the swap to scan flops. The top's figures leave out the eight tiles. The tile is
smaller than planned because nothing was added to reach a size. Its copy buffer was set to 8 entries, the
largest depth allowed, and each entry costs about 260 flops and 300 cells. The top is 73% above its planned cell
count and within the specification's ceiling of 28,000, which the synthesized netlist is held to. The SLVT share of both levels is within the
specification's 32%.
