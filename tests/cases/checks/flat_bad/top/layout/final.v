// Top around one two-register tile, for the flat timing and clock checks
// The spare input loads nothing, so it has no parasitics
module mce_top (clk_core, pl0_valid, spare_in, qm0_valid);
  input clk_core;
  input spare_in;
  input pl0_valid;
  output qm0_valid;
  wire launched;
  wire returned;
  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk_core), .D(pl0_valid), .QN(launched));
  mce_tile u_tile_0 (.clk(clk_core), .in_valid(launched), .out_valid(returned));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk_core), .D(returned), .QN(qm0_valid));
endmodule
