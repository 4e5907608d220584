// Multicast engine tile

module mce_tile
  import mce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,

  // Ingress from the top
  input  logic                        in_valid,
  input  logic [HEADER_BITS-1:0]      in_header,
  input  logic [SIDEBAND_BITS-1:0]    in_sideband,
  output logic                        in_credit,

  // Egress to the copy merge
  output logic                        out_valid,
  output logic [COPY_BITS-1:0]        out_copy,
  input  logic                        out_grant,

  // Status
  output logic                        stat_malformed
);

  // Input register
  logic                     header_valid;
  logic [HEADER_BITS-1:0]   header;
  logic [SIDEBAND_BITS-1:0] sideband;
  logic                     header_load;
  logic                     input_clk;

  mce_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    header <= in_header;
    sideband <= in_sideband;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else if (in_valid) begin
      header_valid <= 1'b1;
    end else if (header_load) begin
      header_valid <= 1'b0;
    end
  end

  // Field extractor and offset decoder
  logic [PORTS:1]           length_over;
  logic [PORTS-1:0]         field_ports;
  logic                     field_bitmap;
  logic                     field_malformed;
  logic [4:0]               port_count;
  logic                     load_slot;
  logic [1:0][ROUTE_BYTES*8-1:0] slot_route;
  logic [1:0][SIDEBAND_BITS-1:0] slot_sideband;
  logic                     select_slot;
  logic [PORT_BITS-1:0]     select_position;
  logic [4:0]               child_start;
  logic [4:0]               child_size;

  mce_field_extractor u_field_extractor (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .header          (header),
    .sideband        (sideband),
    .length_over     (length_over),
    .field_ports     (field_ports),
    .field_bitmap    (field_bitmap),
    .field_malformed (field_malformed),
    .port_count      (port_count),
    .load            (header_load),
    .load_slot       (load_slot),
    .slot_route      (slot_route),
    .slot_sideband   (slot_sideband)
  );

  mce_offset_decoder u_offset_decoder (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lengths         (header[ROUTE_BYTES*8-1 -: PORTS*8]),
    .port_count      (port_count),
    .length_over     (length_over),
    .load            (header_load),
    .load_slot       (load_slot),
    .select_slot     (select_slot),
    .select_position (select_position),
    .child_start     (child_start),
    .child_size      (child_size)
  );

  // Copy scheduler
  logic                   pick_valid;
  logic                   pick_slot;
  logic [PORT_BITS-1:0]   pick_port;
  logic [4:0]             pick_start;
  logic [4:0]             pick_size;
  logic                   pick_first;
  logic                   pick_last;
  logic                   pick_malformed;
  logic                   copy_valid;
  logic [COPY_BITS-1:0]   copy;

  mce_copy_scheduler u_copy_scheduler (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .header_valid    (header_valid),
    .field_ports     (field_ports),
    .field_bitmap    (field_bitmap),
    .field_malformed (field_malformed),
    .header_load     (header_load),
    .load_slot       (load_slot),
    .select_slot     (select_slot),
    .select_position (select_position),
    .child_start     (child_start),
    .child_size      (child_size),
    .pick_valid      (pick_valid),
    .pick_slot       (pick_slot),
    .pick_port       (pick_port),
    .pick_start      (pick_start),
    .pick_size       (pick_size),
    .pick_first      (pick_first),
    .pick_last       (pick_last),
    .pick_malformed  (pick_malformed),
    .copy_valid      (copy_valid),
    .copy            (copy),
    .out_valid       (out_valid),
    .out_copy        (out_copy),
    .out_grant       (out_grant),
    .in_credit       (in_credit),
    .stat_malformed  (stat_malformed)
  );

  // Rewrite crossbar
  mce_rewrite_crossbar u_rewrite_crossbar (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slot_route      (slot_route),
    .slot_sideband   (slot_sideband),
    .pick_valid      (pick_valid),
    .pick_slot       (pick_slot),
    .pick_port       (pick_port),
    .pick_start      (pick_start),
    .pick_size       (pick_size),
    .pick_first      (pick_first),
    .pick_last       (pick_last),
    .pick_malformed  (pick_malformed),
    .copy_valid      (copy_valid),
    .copy            (copy)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
