// Two-register tile for the flat timing check
module mce_tile (clk, in_valid, out_valid);
  input clk;
  input in_valid;
  output out_valid;
  wire held;
  DFFHQNx1_ASAP7_75t_R u_input (.CLK(clk), .D(in_valid), .QN(held));
  DFFHQNx1_ASAP7_75t_R u_output (.CLK(clk), .D(held), .QN(out_valid));
endmodule
