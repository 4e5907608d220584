// Multicast engine top

module mce_top
  import mce_pkg::*;
(
  // Clocks and resets
  input  logic                       clk_core,
  input  logic                       clk_reg,
  input  logic                       clk_shift_1,
  input  logic                       clk_shift_2,
  input  logic                       clk_shift_3,
  input  logic                       rst_core_n,
  input  logic                       rst_reg_n,

  // Test
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,

  // Parser links
  input  logic                       pl0_valid,
  output logic                       pl0_ready,
  input  logic [HEADER_BITS-1:0]     pl0_header,
  input  logic [SIDEBAND_BITS-1:0]   pl0_sideband,
  input  logic                       pl1_valid,
  output logic                       pl1_ready,
  input  logic [HEADER_BITS-1:0]     pl1_header,
  input  logic [SIDEBAND_BITS-1:0]   pl1_sideband,

  // Queue-manager links
  output logic                       qm0_valid,
  input  logic                       qm0_ready,
  output logic [COPY_BITS-1:0]       qm0_copy,
  output logic                       qm1_valid,
  input  logic                       qm1_ready,
  output logic [COPY_BITS-1:0]       qm1_copy,
  output logic                       qm2_valid,
  input  logic                       qm2_ready,
  output logic [COPY_BITS-1:0]       qm2_copy,
  output logic                       qm3_valid,
  input  logic                       qm3_ready,
  output logic [COPY_BITS-1:0]       qm3_copy,

  // Register port
  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [7:0]                 reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata
);

  localparam int ENTRY_BITS = HEADER_BITS + SIDEBAND_BITS;

  logic [5:0]                core_reset_n;
  logic                      reg_reset_n;
  logic [TILES-1:0]          tile_clk;
  logic [TILES-1:0]          tile_reset_n;
  logic [TILES-1:0]          tile_valid;
  logic [TILES-1:0]          tile_select_link_0;
  logic [TILES-1:0]          tile_select_link_1;
  logic [ENTRY_BITS-1:0]     link_0_head;
  logic [ENTRY_BITS-1:0]     link_1_head;
  logic [HEADER_BITS-1:0]    tile_header [TILES];
  logic [SIDEBAND_BITS-1:0]  tile_sideband [TILES];
  logic [TILES-1:0]          tile_credit;
  logic [TILES-1:0]          tile_out_valid;
  logic [COPY_BITS-1:0]      tile_out_copy [TILES];
  logic [TILES-1:0]          tile_out_grant;
  logic [TILES-1:0]          tile_malformed;
  logic [PARSER_LINKS-1:0]   accepted;
  logic [QM_LINKS-1:0]       sent;
  logic                      config_write;
  logic [7:0]                config_address;
  logic [MAP_ENTRY_BITS-1:0] config_data;
  logic [MAP_ENTRY_BITS-1:0] map_read_data [ROWS];
  logic [QM_LINKS-1:0]       link_valid;
  logic [QM_LINKS-1:0]       link_ready;
  logic [COPY_BITS-1:0]      link_copy [QM_LINKS];

  // Synchronize resets, select tile clocks
  // Copies of the core reset: ingress, rows 0 to 3, register block
  mce_clock_reset #(
    .CORE_RESET_COPIES (6)
  ) u_clock_reset (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .clk_shift_1  (clk_shift_1),
    .clk_shift_2  (clk_shift_2),
    .clk_shift_3  (clk_shift_3),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .test_mode    (test_mode),
    .core_reset_n (core_reset_n),
    .reg_reset_n  (reg_reset_n),
    .tile_clk     (tile_clk),
    .tile_reset_n (tile_reset_n)
  );

  // Steer headers to the tiles
  mce_ingress u_ingress (
    .clk                (clk_core),
    .reset_n            (core_reset_n[0]),
    .scan_en            (scan_en),
    .pl0_valid          (pl0_valid),
    .pl0_ready          (pl0_ready),
    .pl0_header         (pl0_header),
    .pl0_sideband       (pl0_sideband),
    .pl1_valid          (pl1_valid),
    .pl1_ready          (pl1_ready),
    .pl1_header         (pl1_header),
    .pl1_sideband       (pl1_sideband),
    .tile_valid         (tile_valid),
    .tile_select_link_0 (tile_select_link_0),
    .tile_select_link_1 (tile_select_link_1),
    .link_0_head        (link_0_head),
    .link_1_head        (link_1_head),
    .tile_credit        (tile_credit),
    .accepted           (accepted)
  );

  // Place the tiles, each behind its link select
  for (genvar t = 0; t < TILES; t++) begin : g_link_select
    mce_link_select u_link_select (
      .select_link_0 (tile_select_link_0[t]),
      .select_link_1 (tile_select_link_1[t]),
      .link_0_data   (link_0_head),
      .link_1_data   (link_1_head),
      .header        (tile_header[t]),
      .sideband      (tile_sideband[t])
    );
  end

  mce_tile u_tile_0 (
    .clk            (tile_clk[0]),
    .rst_n          (tile_reset_n[0]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (),
    .in_valid       (tile_valid[0]),
    .in_header      (tile_header[0]),
    .in_sideband    (tile_sideband[0]),
    .in_credit      (tile_credit[0]),
    .out_valid      (tile_out_valid[0]),
    .out_copy       (tile_out_copy[0]),
    .out_grant      (tile_out_grant[0]),
    .stat_malformed (tile_malformed[0])
  );

  mce_tile u_tile_1 (
    .clk            (tile_clk[1]),
    .rst_n          (tile_reset_n[1]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (),
    .in_valid       (tile_valid[1]),
    .in_header      (tile_header[1]),
    .in_sideband    (tile_sideband[1]),
    .in_credit      (tile_credit[1]),
    .out_valid      (tile_out_valid[1]),
    .out_copy       (tile_out_copy[1]),
    .out_grant      (tile_out_grant[1]),
    .stat_malformed (tile_malformed[1])
  );

  mce_tile u_tile_2 (
    .clk            (tile_clk[2]),
    .rst_n          (tile_reset_n[2]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (),
    .in_valid       (tile_valid[2]),
    .in_header      (tile_header[2]),
    .in_sideband    (tile_sideband[2]),
    .in_credit      (tile_credit[2]),
    .out_valid      (tile_out_valid[2]),
    .out_copy       (tile_out_copy[2]),
    .out_grant      (tile_out_grant[2]),
    .stat_malformed (tile_malformed[2])
  );

  mce_tile u_tile_3 (
    .clk            (tile_clk[3]),
    .rst_n          (tile_reset_n[3]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (),
    .in_valid       (tile_valid[3]),
    .in_header      (tile_header[3]),
    .in_sideband    (tile_sideband[3]),
    .in_credit      (tile_credit[3]),
    .out_valid      (tile_out_valid[3]),
    .out_copy       (tile_out_copy[3]),
    .out_grant      (tile_out_grant[3]),
    .stat_malformed (tile_malformed[3])
  );

  mce_tile u_tile_4 (
    .clk            (tile_clk[4]),
    .rst_n          (tile_reset_n[4]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (),
    .in_valid       (tile_valid[4]),
    .in_header      (tile_header[4]),
    .in_sideband    (tile_sideband[4]),
    .in_credit      (tile_credit[4]),
    .out_valid      (tile_out_valid[4]),
    .out_copy       (tile_out_copy[4]),
    .out_grant      (tile_out_grant[4]),
    .stat_malformed (tile_malformed[4])
  );

  mce_tile u_tile_5 (
    .clk            (tile_clk[5]),
    .rst_n          (tile_reset_n[5]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (),
    .in_valid       (tile_valid[5]),
    .in_header      (tile_header[5]),
    .in_sideband    (tile_sideband[5]),
    .in_credit      (tile_credit[5]),
    .out_valid      (tile_out_valid[5]),
    .out_copy       (tile_out_copy[5]),
    .out_grant      (tile_out_grant[5]),
    .stat_malformed (tile_malformed[5])
  );

  mce_tile u_tile_6 (
    .clk            (tile_clk[6]),
    .rst_n          (tile_reset_n[6]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (),
    .in_valid       (tile_valid[6]),
    .in_header      (tile_header[6]),
    .in_sideband    (tile_sideband[6]),
    .in_credit      (tile_credit[6]),
    .out_valid      (tile_out_valid[6]),
    .out_copy       (tile_out_copy[6]),
    .out_grant      (tile_out_grant[6]),
    .stat_malformed (tile_malformed[6])
  );

  mce_tile u_tile_7 (
    .clk            (tile_clk[7]),
    .rst_n          (tile_reset_n[7]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (),
    .in_valid       (tile_valid[7]),
    .in_header      (tile_header[7]),
    .in_sideband    (tile_sideband[7]),
    .in_credit      (tile_credit[7]),
    .out_valid      (tile_out_valid[7]),
    .out_copy       (tile_out_copy[7]),
    .out_grant      (tile_out_grant[7]),
    .stat_malformed (tile_malformed[7])
  );

  // Merge each row onto its queue-manager link
  assign link_ready = {qm3_ready, qm2_ready, qm1_ready, qm0_ready};

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    mce_copy_merge #(
      .ROW (r)
    ) u_copy_merge (
      .clk              (clk_core),
      .reset_n          (core_reset_n[1 + r]),
      .scan_en          (scan_en),
      .west_delivered   (tile_valid[r]),
      .east_delivered   (tile_valid[ROWS + r]),
      .west_valid       (tile_out_valid[r]),
      .west_copy        (tile_out_copy[r]),
      .west_grant       (tile_out_grant[r]),
      .east_valid       (tile_out_valid[ROWS + r]),
      .east_copy        (tile_out_copy[ROWS + r]),
      .east_grant       (tile_out_grant[ROWS + r]),
      .config_write     (config_write),
      .config_address   (config_address),
      .config_data      (config_data),
      .config_read_data (map_read_data[r]),
      .link_valid       (link_valid[r]),
      .link_ready       (link_ready[r]),
      .link_copy        (link_copy[r]),
      .sent             (sent[r])
    );
  end

  assign qm0_valid = link_valid[0];
  assign qm0_copy = link_copy[0];
  assign qm1_valid = link_valid[1];
  assign qm1_copy = link_copy[1];
  assign qm2_valid = link_valid[2];
  assign qm2_copy = link_copy[2];
  assign qm3_valid = link_valid[3];
  assign qm3_copy = link_copy[3];

  // Serve the register port
  mce_register_block u_register_block (
    .clk_reg        (clk_reg),
    .reg_reset_n    (reg_reset_n),
    .clk_core       (clk_core),
    .core_reset_n   (core_reset_n[5]),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .config_write   (config_write),
    .config_address (config_address),
    .config_data    (config_data),
    .map_read_data  (map_read_data),
    .accepted       (accepted),
    .sent           (sent),
    .malformed      (tile_malformed)
  );

  // Leave the scan outputs low until the chains are stitched
  assign scan_out = '0;

endmodule
