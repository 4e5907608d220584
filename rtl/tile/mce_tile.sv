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

endmodule
