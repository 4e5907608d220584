// Event counter

module mce_event_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 clear,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          count
);

  // Count and wrap, clear on a write
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      count <= '0;
    end else begin
      count <= count + 32'(step);
    end
  end

endmodule
