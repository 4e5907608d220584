// Counter wrap proof

module counter_wrap_proof #(
  parameter STEP_BITS = 1
) (
  input wire                 clk,
  input wire                 reset_n,
  input wire                 clear,
  input wire [STEP_BITS-1:0] step
);

  wire [31:0] count;

  mce_event_counter #(
    .STEP_BITS (STEP_BITS)
  ) dut (
    .clk     (clk),
    .reset_n (reset_n),
    .clear   (clear),
    .step    (step),
    .count   (count)
  );

  // Expect the 33-bit sum modulo 2^32, or zero after a reset or a clear. The counter starts in any state, so
  // the proof and the covers reach the top of the range without 2^32 cycles of counting.
  wire [32:0] sum = {1'b0, count} + {{(33 - STEP_BITS){1'b0}}, step};
  reg         past_valid = 1'b0;
  reg  [31:0] expected;
  always @(posedge clk) begin
    past_valid <= 1'b1;
    expected   <= (!reset_n || clear) ? 32'd0 : sum[31:0];
  end

  always @(*) begin
    if (past_valid) begin
      assert (count == expected);
    end
  end

  // Reach the wrap and a count with bits 15 to 31 set
  always @(posedge clk) begin
    if (reset_n && !clear) begin
      cover (sum[32]);
    end
    cover (past_valid && count[31:15] == 17'h1ffff);
  end

endmodule
