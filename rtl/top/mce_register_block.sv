// Register block

module mce_register_block
  import mce_pkg::*;
(
  input  logic                      clk_reg,
  input  logic                      reg_reset_n,
  input  logic                      clk_core,
  input  logic                      core_reset_n,
  input  logic                      scan_en,

  // Register port
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [7:0]                reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,

  // Configuration bus
  output logic                      config_write,
  output logic [7:0]                config_address,
  output logic [MAP_ENTRY_BITS-1:0] config_data,
  input  logic [MAP_ENTRY_BITS-1:0] map_read_data [ROWS],

  // Events
  input  logic [PARSER_LINKS-1:0]   accepted,
  input  logic [QM_LINKS-1:0]       sent,
  input  logic [TILES-1:0]          malformed
);

  logic                      request_level;
  logic                      request_synced;
  logic                      acknowledge_level;
  logic                      acknowledge_synced;
  logic                      held_write;
  logic [7:0]                held_address;
  logic [MAP_ENTRY_BITS-1:0] held_data;
  logic [31:0]               read_data;
  logic [6:0]                counter_clear;
  logic [31:0]               counter_value [7];

  // Run the port on clk_reg
  mce_register_port u_port (
    .clk                (clk_reg),
    .reset_n            (reg_reset_n),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .request_level      (request_level),
    .held_write         (held_write),
    .held_address       (held_address),
    .held_data          (held_data),
    .acknowledge_synced (acknowledge_synced),
    .read_data          (read_data)
  );

  // Cross the request into clk_core
  mce_sync u_request_sync (
    .clk      (clk_core),
    .data_in  (request_level),
    .data_out (request_synced)
  );

  // Cross the acknowledge into clk_reg
  mce_sync u_acknowledge_sync (
    .clk      (clk_reg),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_synced)
  );

  // Perform the access on clk_core
  mce_register_access u_access (
    .clk               (clk_core),
    .reset_n           (core_reset_n),
    .request_synced    (request_synced),
    .held_write        (held_write),
    .held_address      (held_address),
    .held_data         (held_data),
    .acknowledge_level (acknowledge_level),
    .read_data         (read_data),
    .config_write      (config_write),
    .config_address    (config_address),
    .config_data       (config_data),
    .map_read_data     (map_read_data),
    .counter_clear     (counter_clear),
    .counter_value     (counter_value)
  );

  // Count the events
  mce_statistics u_statistics (
    .clk       (clk_core),
    .reset_n   (core_reset_n),
    .accepted  (accepted),
    .sent      (sent),
    .malformed (malformed),
    .clear     (counter_clear),
    .count     (counter_value)
  );

endmodule
