Interface
=========

The multicast engine takes parsed headers from two parser links, makes one copy of each header for every port that its route names, and hands the copies to the queue manager over four links. Every port is synchronous to ``clk_core`` except the register port, which runs on ``clk_reg``, and the asynchronous resets. A transfer on a valid/ready link takes place on a rising edge of ``clk_core`` at which both valid and ready are high.

Ports of mce_top
----------------

======================== ===== ========= ==========================================================
Port                     Width Direction Description
======================== ===== ========= ==========================================================
``clk_core``             1     in        Core clock, 1.125 GHz in functional mode
``clk_reg``              1     in        Register port clock, 250 MHz, asynchronous to ``clk_core``
``clk_shift_1``          1     in        Shift clock of phase group 1, used only when ``test_mode`` is 1
``clk_shift_2``          1     in        Shift clock of phase group 2
``clk_shift_3``          1     in        Shift clock of phase group 3
``rst_core_n``           1     in        Asynchronous reset of the ``clk_core`` domain, active low
``rst_reg_n``            1     in        Asynchronous reset of the ``clk_reg`` domain, active low
``test_mode``            1     in        Static: 0 in functional mode, 1 in shift and capture
``scan_en``              1     in        Scan enable: 0 in functional mode, 1 in shift
``scan_in``              32    in        Scan chain inputs
``scan_out``             32    out       Scan chain outputs
``pl0_valid``            1     in        Parser link 0 holds a header
``pl0_ready``            1     out       The engine accepts a header on parser link 0
``pl0_header``           256   in        Header, byte 0 in bits 255:248
``pl0_sideband``         16    in        Sideband, copied unchanged into every copy
``pl1_*``                                Parser link 1, as parser link 0
``qm0_valid``            1     out       Queue-manager link 0 holds a copy
``qm0_ready``            1     in        The queue manager accepts a copy on link 0
``qm0_copy``             272   out       Copy
``qm1_*`` to ``qm3_*``                   Queue-manager links 1 to 3, as link 0
``reg_req``              1     in        Register request, four-phase
``reg_write``            1     in        1 for a write, 0 for a read
``reg_addr``             8     in        Register address
``reg_wdata``            32    in        Write data
``reg_ack``              1     out       Register acknowledge, four-phase
``reg_rdata``            32    out       Read data
======================== ===== ========= ==========================================================

Parser links
------------

``pl*_ready`` and every other output of the engine is driven from a register, apart from the constant bits of ``qm*_copy`` (Queue-manager links). The engine samples ``pl*_header`` and ``pl*_sideband`` only on an edge where ``pl*_valid`` and ``pl*_ready`` are both high. The parser may raise or lower ``pl*_valid`` in any cycle. The engine never relies on a header being held after a cycle in which it was not accepted.

Each accepted header goes to one of the eight tiles. The choice of tile is free and depends on other traffic. When both links hold a header and only one of them can be placed in a tile, the link that was refused keeps priority until it has been granted, so neither link can be starved by the other.

Header format
-------------

A header is 32 bytes. Byte 0 is ``header[255:248]`` and byte k is ``header[255-8k:248-8k]``. The field of the current hop always starts at byte 0.

=========== ========================= ==================================================================
Bytes       Field                     Meaning
=========== ========================= ==================================================================
0, bits 7:6 kind                      01 bitmap, 10 tree, 00 and 11 malformed
0, bits 5:0 not used                  ignored by the engine
1 and 2     port set                  byte 1 holds ports 15 to 8 (bit 7 is port 15), byte 2 ports 7 to 0
3 to 2+n    child lengths (tree only) one byte for each of the n ports in the port set, in ascending
                                      port order: the length in bytes of that child's subtree
=========== ========================= ==================================================================

The port set is therefore the 16-bit value ``header[247:232]``, with bit i naming port i.

A bitmap field is 3 bytes long. Every copy of a bitmap header carries bytes 3 to 31, 29 bytes.

A tree field is 3+n bytes long, where n is the number of ports in the port set (1 to 16). The subtree of the child at position k (k = 0 for the lowest port) starts at byte 3 + n + L(0) + ... + L(k-1) and is L(k) bytes long, where L(k) is its length byte. A subtree of length 0 is legal. Bytes beyond the last subtree are ignored.

A header is malformed when its kind is 00 or 11, when its port set is empty, or, for a tree, when L(0) + ... + L(n-1) is greater than 29 - n.

Copy format
-----------

================ ======================================================================================
Bits             Field
================ ======================================================================================
271:256          sideband, as received with the header
255:24           route: the rewritten header, at most 29 bytes, left-aligned (first byte in 255:248), zero-filled
23:16            queue identifier, from the port map entry
15:12            logical port
11:9             tile number (0 to 7) of the tile that made the copy
8:4              route length in bytes, 0 to 29
3                last-copy flag: this is the last copy of its header
2                first-copy flag: this is the first copy of its header
1                malformed flag: the header was malformed
0                discard flag: the port map entry is disabled, or the header was malformed
================ ======================================================================================

For a bitmap header the route is bytes 3 to 31 of the header and its length is 29. For a tree header the route of the copy for the child at position k is the L(k) bytes of that child's subtree, and its length is L(k).

Copies of a header
------------------

A well-formed header produces exactly one copy for each port in its port set. The copies leave on one queue-manager link, in ascending port order. The first copy has the first-copy flag and the last copy has the last-copy flag; a header with one port gives one copy with both.

A malformed header produces exactly one copy, so that the queue manager still sees a last copy and can release the packet body. That copy has an all-zero route, route length 0, logical port 0, the first-copy, last-copy, malformed and discard flags set, and the queue identifier of port 0's map entry. The header is also counted in the malformed counter.

A disabled port map entry never removes a copy. It sets the discard flag.

Copies of different headers may leave in any order, on the same link or on different links. The queue manager identifies the packet by the sideband.

Queue-manager links
-------------------

``qm*_valid`` and ``qm*_copy`` are driven from registers, except the two bits of ``qm*_copy`` that carry the tile's row (constant on each link), which are tied. Once ``qm*_valid`` is high it stays high, and ``qm*_copy`` stays unchanged, until the edge on which ``qm*_ready`` is high. The queue manager may change ``qm*_ready`` in any cycle.

Link k carries the copies of the two tiles in row k: tile k (west column) and tile 4+k (east column). With every link ready, every link can carry one copy per cycle.

From the edge that accepts a header on an idle engine to the edge after which its first copy stands on a queue-manager link takes at most 12 ``clk_core`` cycles. The specification gives the exact figure.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``:

1. The requester sets ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, then raises ``reg_req``. These stay unchanged while ``reg_req`` is high.
2. The engine performs the access in the ``clk_core`` domain and raises ``reg_ack``. For a read, ``reg_rdata`` holds the data from the edge on which ``reg_ack`` rises.
3. The requester lowers ``reg_req``.
4. The engine lowers ``reg_ack``. The requester may raise ``reg_req`` again from the cycle after it sees ``reg_ack`` low.

``reg_rdata`` is zero after ``rst_reg_n`` and holds the data of the last completed read until the next read completes.

A write has taken effect for every copy that enters the copy merge after ``reg_ack`` rises.

================ ========== ======= =================================================================
Address          Name       Access  Contents
================ ========== ======= =================================================================
0x00 to 0x7F     MAP        RW      Port map entry of tile ``addr[6:4]``, port ``addr[3:0]``
0x80 to 0x8F     MAP_ALL    W, R    Write: the entry of port ``addr[3:0]`` in all eight maps at once. Read: that entry of tile 0
0x90             HDR_PL0    R, W0   Headers accepted on parser link 0
0x91             HDR_PL1    R, W0   Headers accepted on parser link 1
0x92 to 0x95     COPY_QM    R, W0   Copies sent on queue-manager links 0 to 3
0x96             MALFORMED  R, W0   Malformed headers, all tiles
other                       R       Read as zero, writes ignored
================ ========== ======= =================================================================

A port map entry has the enable in bit 8 and the queue identifier in bits 7:0. Bits 31:9 read as zero and are ignored on a write. After ``rst_core_n`` every entry is 0: disabled, queue 0.

The counters are 32 bits wide and wrap. Any write to a counter (W0) clears it. A read returns the count at some cycle between the request and the acknowledge.

Every access is acknowledged, including one to an unused address.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asserted asynchronously and released asynchronously. Each is synchronized in the engine, and every register is reset synchronously.

================ ============================ ====================================================================
Reset            Minimum low time             What it clears
================ ============================ ====================================================================
``rst_core_n``   16 ``clk_core`` cycles       Parser-link buffers, all eight tiles, the copy merges and port maps,
                                              the link output registers, the counters and the core side of the
                                              register handshake
``rst_reg_n``    4 ``clk_reg`` cycles         The ``clk_reg`` side of the register handshake and ``reg_rdata``
================ ============================ ====================================================================

``pl*_ready`` and ``qm*_valid`` go low on the ``clk_core`` edge on which the core logic enters reset, and stay low until every stage behind them has left reset. Headers accepted and copies in flight up to the edge on which the core logic enters reset are lost. The queue manager can therefore see some copies of a header without its last copy, and must release packet bodies that it holds for such headers when it sees the engine's reset.

A register request that arrives while the core domain is in reset waits, and is performed after the core domain leaves reset. A request that the core has not performed when it enters reset completes after it leaves reset. One that it has performed is acknowledged, even during the reset, and a map write performed that way is cleared by the reset; if the reset cuts off its acknowledge, it is performed again after the reset.

From the ``clk_reg`` edge on which the register domain enters reset, up to 4 edges after ``rst_reg_n`` falls, until the release, ``reg_ack`` is low and requests are ignored. A request raised before that edge counts as one in progress. A write that is in progress at that edge may or may not take effect, and is settled before the next access is acknowledged. After ``rst_reg_n`` is released the requester starts with ``reg_req`` low. A request raised after ``rst_reg_n`` is released is acknowledged up to 10 ``clk_reg`` cycles later than on an idle port, and up to 7 in test mode. A reset of the register domain alone does not disturb traffic on the parser and queue-manager links.

Test modes
----------

============= ============= =========== =========================================================================
Mode          ``test_mode`` ``scan_en`` Clocks
============= ============= =========== =========================================================================
func          0             0           ``clk_core`` 1.125 GHz, ``clk_reg`` 250 MHz, shift clocks unused
shift         1             1           all five at 200 MHz; ``clk_shift_g`` rises 1.25 g ns after ``clk_core``
capture       1             timed       all five at 200 MHz, rising together
============= ============= =========== =========================================================================

In capture mode the engine works as in functional mode at 200 MHz, for any number of cycles.

In shift mode the tiles of phase group g run on ``clk_shift_g`` and the top's own registers and the tiles of group 0 on ``clk_core``. The resets are held high in shift mode.

Clock gates take their test enable from ``scan_en``, so in capture mode every gated register loads only under its functional enable.

Between the last shift cycle and the capture cycle the test controller must keep this order: every clock completes its last shift edge (``clk_shift_3`` last, 3.75 ns after ``clk_core``); ``scan_en`` falls after that edge and has settled before the capture edge; the capture edge comes on all clocks together, at least one 5 ns period after the last ``clk_shift_3`` rising edge; ``scan_en`` rises again before the first shift edge of the unload.

Tile boundary
-------------

The tile ``mce_tile`` is a hardened partition placed eight times (``u_tile_0`` to ``u_tile_7``). Tile t sits in column t / 4 (0 west, 1 east) and row t mod 4 (0 south).

=================== ===== ========= =============================================================
Port                Width Direction Description
=================== ===== ========= =============================================================
``clk``             1     in        Tile clock: ``clk_core``, or its group's shift clock in test mode
``rst_n``           1     in        Synchronous reset, active low, from a register in the top
``scan_en``         1     in        Scan enable and clock-gate test enable
``scan_in``         4     in        Scan chain inputs
``scan_out``        4     out       Scan chain outputs
``in_valid``        1     in        A header is delivered this cycle
``in_header``       256   in        Header
``in_sideband``     16    in        Sideband
``in_credit``       1     out       One header slot has been freed
``out_valid``       1     out       The tile's output register holds a copy
``out_copy``        272   out       Copy; bits 23:16, 11:9 and the map part of bit 0 are written by the merge
``out_grant``       1     in        The merge takes the copy in this cycle if ``out_valid`` is high
``stat_malformed``  1     out       A malformed header was found, one cycle for each
=================== ===== ========= =============================================================

Every output of the tile is driven from a register, and every input is captured in a register, so no combinational path crosses the tile edge.

Ingress uses credits. After reset the top holds ``TILE_CREDITS`` credits for each tile. It spends one for each header that it delivers with ``in_valid``, and regains one for each cycle in which ``in_credit`` is high. The tile never receives more headers than it has slots for.

Egress uses a registered grant. A copy moves from the tile to the merge on an edge at which ``out_valid`` and ``out_grant`` are both high. ``out_grant`` is a register in the merge. ``out_valid`` and ``out_copy`` stay unchanged until the copy moves. The tile writes bits 271:24, the logical port, the route length, the first-copy, last-copy and malformed flags, and bit 0 as its own malformed flag. Bits 23:16 and 11:9 are zero at the tile's output. The merge writes the queue identifier and the tile number, and sets bit 0 when the map entry is disabled.
