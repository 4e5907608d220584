// Two-flop synchronizer

module mce_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // The kit flop has only QN, so the two stages invert twice and the output keeps the input's polarity.
  logic first_inverted;

  // Sample into the first stage
  DFFHQNx1_ASAP7_75t_R u_first (
    .CLK (clk),
    .D   (data_in),
    .QN  (first_inverted)
  );

  // Resolve in the second stage
  DFFHQNx1_ASAP7_75t_R u_second (
    .CLK (clk),
    .D   (first_inverted),
    .QN  (data_out)
  );

endmodule
