// Tile credit counter

module mce_credit_counter
  import mce_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic spend,
  input  logic refund,
  output logic available
);

  localparam int COUNT_BITS = $clog2(TILE_CREDITS + 1);

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_spent;
  logic [COUNT_BITS-1:0] count_kept;

  // Prepare both outcomes
  // The spend comes late from the allocator, so it only selects between them.
  assign count_spent = refund ? count : count - 1'b1;
  assign count_kept = refund ? count + 1'b1 : count;

  // Count the tile's free header slots
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= COUNT_BITS'(TILE_CREDITS);
    end else if (spend) begin
      count <= count_spent;
    end else begin
      count <= count_kept;
    end
  end

  assign available = count != '0;

  // Check the credit bounds
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(spend && count == '0)) else $error("credit spent with none left");
      assert (!(refund && !spend && count == COUNT_BITS'(TILE_CREDITS))) else $error("credit returned beyond the limit");
    end
  end

endmodule
