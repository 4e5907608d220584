// Saturating event counter

module mce_event_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 clear,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          count
);

  logic [32:0] sum;
  assign sum = {1'b0, count} + 33'(step);

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      count <= '0;
    end else begin
      count <= sum[32] ? 32'hffffffff : sum[31:0];
    end
  end

endmodule
