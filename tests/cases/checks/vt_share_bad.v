// SLVT-heavy netlist with hold buffers
module mce_tile (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  INVx1_ASAP7_75t_SL u_inv_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv_1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buffer (.A(n2), .Y(n3));
  BUFx12f_ASAP7_75t_SL hold12 (.A(n3), .Y(n4));
  BUFx12f_ASAP7_75t_SL hold13 (.A(n4), .Y(y));
endmodule
