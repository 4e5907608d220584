// Two-register tile whose SPEF misses the net held and names a net the netlist lacks
module mce_tile (clk, in_valid, out_valid);
  input clk;
  input in_valid;
  output out_valid;
  wire held;
  wire clock_1;
  wire clock_2;
  wire clock_3;
  wire clock_late;
  wire spare_low;
  BUFx2_ASAP7_75t_R u_clock_0 (.A(clk), .Y(clock_1));
  BUFx2_ASAP7_75t_R u_clock_1 (.A(clock_1), .Y(clock_2));
  BUFx2_ASAP7_75t_R u_clock_2 (.A(clock_2), .Y(clock_3));
  BUFx2_ASAP7_75t_R u_clock_3 (.A(clock_3), .Y(clock_late));
  INVx2_ASAP7_75t_R clkload0 (.A(clock_late));
  TIELOx1_ASAP7_75t_R u_spare_tie (.L(spare_low));
  DFFHQNx1_ASAP7_75t_R u_input (.CLK(clock_late), .D(in_valid), .QN(held));
  DFFHQNx1_ASAP7_75t_R u_output (.CLK(clock_late), .D(held), .QN(out_valid));
endmodule
