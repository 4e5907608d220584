// Tile netlist whose chain 2 has a flop with its scan enable tied low
module mce_tile (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire low;
  wire [11:0] q;

  TIELOx1_ASAP7_75t_R u_tie (.L(low));
  SDFHx1_ASAP7_75t_R u_flop_0_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(q[0]));
  SDFHx1_ASAP7_75t_R u_flop_0_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q[0]), .QN(q[1]));
  SDFHx1_ASAP7_75t_R u_flop_0_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(q[1]), .QN(q[2]));
  assign scan_out[0] = q[2];
  SDFHx1_ASAP7_75t_R u_flop_1_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(q[3]));
  SDFHx1_ASAP7_75t_R u_flop_1_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q[3]), .QN(q[4]));
  SDFHx1_ASAP7_75t_R u_flop_1_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(q[4]), .QN(q[5]));
  assign scan_out[1] = q[5];
  SDFHx1_ASAP7_75t_R u_flop_2_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(q[6]));
  SDFHx1_ASAP7_75t_R u_flop_2_1 (.CLK(clk), .D(low), .SE(low), .SI(q[6]), .QN(q[7]));
  SDFHx1_ASAP7_75t_R u_flop_2_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(q[7]), .QN(q[8]));
  assign scan_out[2] = q[8];
  SDFHx1_ASAP7_75t_R u_flop_3_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(q[9]));
  SDFHx1_ASAP7_75t_R u_flop_3_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q[9]), .QN(q[10]));
  SDFHx1_ASAP7_75t_R u_flop_3_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(q[10]), .QN(q[11]));
  assign scan_out[3] = q[11];
endmodule
