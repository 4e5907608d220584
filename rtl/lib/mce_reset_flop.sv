// Reset distribution flop

module mce_reset_flop (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic reset_in;

  // Invert ahead of the flop
  // The kit flop has only QN. Using a kit cell also keeps synthesis from merging the copies, each of which is placed beside the logic that it resets.
  INVx1_ASAP7_75t_R u_inverter (
    .A (reset_in_n),
    .Y (reset_in)
  );

  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK (clk),
    .D   (reset_in),
    .QN  (reset_out_n)
  );

endmodule
