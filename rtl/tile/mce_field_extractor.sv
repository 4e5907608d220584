// Field extractor

module mce_field_extractor
  import mce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Input register
  input  logic [HEADER_BITS-1:0]   header,
  input  logic [SIDEBAND_BITS-1:0] sideband,
  input  logic [PORTS:1]           length_over,

  // Decoded field
  output logic [PORTS-1:0]         field_ports,
  output logic                     field_bitmap,
  output logic                     field_malformed,
  output logic [4:0]               port_count,

  // Slot load
  input  logic                     load,
  input  logic                     load_slot,

  // Held headers
  output logic [1:0][ROUTE_BYTES*8-1:0] slot_route,
  output logic [1:0][SIDEBAND_BITS-1:0] slot_sideband
);

  logic [1:0]               kind;
  logic                     tree;
  logic [7:0][1:0]          pair_count;
  logic [3:0][2:0]          quad_count;
  logic [1:0][3:0]          octet_count;
  logic                     length_error;

  // Decode descriptor
  assign kind = header[HEADER_BITS-1 -: 2];
  assign field_ports = header[HEADER_BITS-9 -: PORTS];
  assign field_bitmap = kind == KIND_BITMAP;
  assign tree = kind == KIND_TREE;

  // Count port set
  for (genvar i = 0; i < 8; i++) begin : g_pair
    assign pair_count[i] = {1'b0, field_ports[2*i]} + {1'b0, field_ports[2*i+1]};
  end

  for (genvar i = 0; i < 4; i++) begin : g_quad
    assign quad_count[i] = {1'b0, pair_count[2*i]} + {1'b0, pair_count[2*i+1]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_octet
    assign octet_count[i] = {1'b0, quad_count[2*i]} + {1'b0, quad_count[2*i+1]};
  end

  assign port_count = {1'b0, octet_count[0]} + {1'b0, octet_count[1]};

  // Check child lengths
  always_comb begin
    length_error = 1'b0;
    for (int m = 1; m <= PORTS; m++) begin
      if (port_count == 5'(m)) begin
        length_error = length_over[m];
      end
    end
  end

  assign field_malformed = !(field_bitmap || tree) || field_ports == '0 || (tree && length_error);

  // Hold two headers
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic                     slot_clk;
    logic [ROUTE_BYTES*8-1:0] route;
    logic [SIDEBAND_BITS-1:0] route_sideband;

    mce_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((load && load_slot == 1'(s)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      route <= header[ROUTE_BYTES*8-1:0];
      route_sideband <= sideband;
    end

    assign slot_route[s] = route;
    assign slot_sideband[s] = route_sideband;
  end

endmodule
