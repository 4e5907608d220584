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

endmodule
