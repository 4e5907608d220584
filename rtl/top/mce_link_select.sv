// Tile input link select

module mce_link_select
  import mce_pkg::*;
(
  input  logic                                 select_link_0,
  input  logic                                 select_link_1,
  input  logic [HEADER_BITS+SIDEBAND_BITS-1:0] link_0_data,
  input  logic [HEADER_BITS+SIDEBAND_BITS-1:0] link_1_data,
  output logic [HEADER_BITS-1:0]               header,
  output logic [SIDEBAND_BITS-1:0]             sideband
);

  // Pass the granted link's head
  assign {sideband, header} = ({HEADER_BITS+SIDEBAND_BITS{select_link_0}} & link_0_data) | ({HEADER_BITS+SIDEBAND_BITS{select_link_1}} & link_1_data);

endmodule
