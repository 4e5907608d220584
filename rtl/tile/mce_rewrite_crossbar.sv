// Rewrite crossbar

module mce_rewrite_crossbar
  import mce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Held headers
  input  logic [1:0][ROUTE_BYTES*8-1:0] slot_route,
  input  logic [1:0][SIDEBAND_BITS-1:0] slot_sideband,

  // Pick register
  input  logic                     pick_valid,
  input  logic                     pick_slot,
  input  logic [PORT_BITS-1:0]     pick_port,
  input  logic [4:0]               pick_start,
  input  logic [4:0]               pick_size,
  input  logic                     pick_first,
  input  logic                     pick_last,
  input  logic                     pick_malformed,

  // Rewritten copy
  output logic                     copy_valid,
  output logic [COPY_BITS-1:0]     copy
);

  logic [ROUTE_BYTES*8-1:0] source;
  logic [SIDEBAND_BITS-1:0] sideband;
  logic [ROUTE_BYTES*8-1:0] shifted;
  logic [ROUTE_BYTES*8-1:0] route;
  logic [DESCRIPTOR_BITS-1:0] descriptor;

  // Select subtree bytes
  assign source = pick_slot ? slot_route[1] : slot_route[0];
  assign shifted = source << {pick_start, 3'b000};

  // Clear bytes past the subtree
  for (genvar b = 0; b < ROUTE_BYTES; b++) begin : g_byte
    assign route[(ROUTE_BYTES-b)*8-1 -: 8] = 5'(b) < pick_size ? shifted[(ROUTE_BYTES-b)*8-1 -: 8] : 8'h00;
  end

  // Write descriptor, merge fields left at zero
  always_comb begin
    descriptor = '0;
    descriptor[DESC_PORT_LSB +: PORT_BITS] = pick_port;
    descriptor[DESC_LENGTH_LSB +: 5] = pick_size;
    descriptor[DESC_LAST] = pick_last;
    descriptor[DESC_FIRST] = pick_first;
    descriptor[DESC_MALFORMED] = pick_malformed;
    descriptor[DESC_DISCARD] = pick_malformed;
  end

  // Copy register
  logic copy_clk;

  mce_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (pick_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  assign sideband = pick_slot ? slot_sideband[1] : slot_sideband[0];

  always_ff @(posedge copy_clk) begin
    copy <= {sideband, route, descriptor};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= pick_valid;
    end
  end

endmodule
