// Clock multiplexer

module mce_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic muxed_clk
);

  logic select_functional;

  // Invert the select
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select_test),
    .Y (select_functional)
  );

  // Choose one clock
  AO22x1_ASAP7_75t_R u_select (
    .A1 (functional_clk),
    .A2 (select_functional),
    .B1 (test_clk),
    .B2 (select_test),
    .Y  (muxed_clk)
  );

endmodule
