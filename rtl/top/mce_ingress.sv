// Ingress steering

module mce_ingress
  import mce_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,

  // Parser links
  input  logic                                 pl0_valid,
  output logic                                 pl0_ready,
  input  logic [HEADER_BITS-1:0]               pl0_header,
  input  logic [SIDEBAND_BITS-1:0]             pl0_sideband,
  input  logic                                 pl1_valid,
  output logic                                 pl1_ready,
  input  logic [HEADER_BITS-1:0]               pl1_header,
  input  logic [SIDEBAND_BITS-1:0]             pl1_sideband,

  // Tile ingress
  output logic [TILES-1:0]                     tile_valid,
  output logic [TILES-1:0]                     tile_select_link_0,
  output logic [TILES-1:0]                     tile_select_link_1,
  output logic [HEADER_BITS+SIDEBAND_BITS-1:0] link_0_head,
  output logic [HEADER_BITS+SIDEBAND_BITS-1:0] link_1_head,
  input  logic [TILES-1:0]                     tile_credit,

  // Statistics
  output logic [PARSER_LINKS-1:0]              accepted
);

  logic             request_0;
  logic             request_1;
  logic             grant_0;
  logic             grant_1;
  logic [TILES-1:0] available;
  logic [TILES-1:0] deliver;
  logic [TILES-1:0] from_link_1;

  // Buffer each parser link
  mce_ingress_buffer u_buffer_0 (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .link_valid (pl0_valid),
    .link_ready (pl0_ready),
    .link_data  ({pl0_sideband, pl0_header}),
    .request    (request_0),
    .granted    (grant_0),
    .head_data  (link_0_head),
    .accepted   (accepted[0])
  );

  mce_ingress_buffer u_buffer_1 (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .link_valid (pl1_valid),
    .link_ready (pl1_ready),
    .link_data  ({pl1_sideband, pl1_header}),
    .request    (request_1),
    .granted    (grant_1),
    .head_data  (link_1_head),
    .accepted   (accepted[1])
  );

  // Count credits per tile
  for (genvar t = 0; t < TILES; t++) begin : g_credit
    mce_credit_counter u_credit (
      .clk       (clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .delivered (tile_valid[t]),
      .refund    (tile_credit[t]),
      .available (available[t])
    );
  end

  // Allocate tiles to the link heads
  mce_allocator u_allocator (
    .clk         (clk),
    .reset_n     (reset_n),
    .available   (available),
    .request_0   (request_0),
    .request_1   (request_1),
    .grant_0     (grant_0),
    .grant_1     (grant_1),
    .deliver     (deliver),
    .from_link_1 (from_link_1)
  );

  // Register the allocation with the heads
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_valid <= '0;
    end else begin
      tile_valid <= deliver;
    end
  end

  // Keep both selects as flops, one hot, so each link select is a plain AND-OR
  always_ff @(posedge clk) begin
    tile_select_link_0 <= deliver & ~from_link_1;
    tile_select_link_1 <= from_link_1;
  end

endmodule
