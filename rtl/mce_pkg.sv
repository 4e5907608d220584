// Multicast engine package

package mce_pkg;

  // Header and copy sizes
  localparam int HEADER_BITS = 256;
  localparam int HEADER_BYTES = 32;
  localparam int SIDEBAND_BITS = 16;
  localparam int COPY_BITS = 272;
  localparam int ROUTE_BYTES = 29;
  localparam int DESCRIPTOR_BITS = 24;
  localparam int PORTS = 16;
  localparam int PORT_BITS = 4;

  // Engine structure
  localparam int TILES = 8;
  localparam int ROWS = 4;
  localparam int QM_LINKS = 4;
  localparam int PARSER_LINKS = 2;
  localparam int TOP_SCAN_CHAINS = 32;
  localparam int TILE_SCAN_CHAINS = 4;

  // Copy buffer depth per tile, 2 to 8
  localparam int COPY_BUFFER_ENTRIES = 8;

  // Headers a tile can hold from its input register on
  localparam int TILE_CREDITS = 3;

  // Descriptor kinds in byte 0, bits 7:6
  localparam logic [1:0] KIND_BITMAP = 2'b01;
  localparam logic [1:0] KIND_TREE = 2'b10;

  // Copy descriptor fields, bits of the 272-bit copy
  localparam int COPY_SIDEBAND_LSB = 256;
  localparam int COPY_ROUTE_LSB = 24;
  localparam int DESC_QUEUE_LSB = 16;
  localparam int DESC_PORT_LSB = 12;
  localparam int DESC_TILE_LSB = 9;
  localparam int DESC_LENGTH_LSB = 4;
  localparam int DESC_LAST = 3;
  localparam int DESC_FIRST = 2;
  localparam int DESC_MALFORMED = 1;
  localparam int DESC_DISCARD = 0;

  // Port map entry: bit 8 enable, bits 7:0 queue
  localparam int QUEUE_BITS = 8;
  localparam int MAP_ENTRY_BITS = 9;

  // Register map
  localparam logic [7:0] REG_MAP_BROADCAST = 8'h80;
  localparam logic [7:0] REG_HEADERS_LINK0 = 8'h90;
  localparam logic [7:0] REG_HEADERS_LINK1 = 8'h91;
  localparam logic [7:0] REG_COPIES_LINK0 = 8'h92;
  localparam logic [7:0] REG_COPIES_LINK1 = 8'h93;
  localparam logic [7:0] REG_COPIES_LINK2 = 8'h94;
  localparam logic [7:0] REG_COPIES_LINK3 = 8'h95;
  localparam logic [7:0] REG_MALFORMED = 8'h96;

  // Shift phase group of each tile, 0 runs on clk_core
  localparam logic [1:0] TILE_PHASE_GROUP [TILES] = '{
    2'd1,  // tile 0, W0
    2'd3,  // tile 1, W1
    2'd2,  // tile 2, W2
    2'd0,  // tile 3, W3
    2'd2,  // tile 4, E0
    2'd3,  // tile 5, E1
    2'd1,  // tile 6, E2
    2'd3   // tile 7, E3
  };

endpackage
