// Tile credit counter

module mce_credit_counter
  import mce_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic delivered,
  input  logic refund,
  output logic available
);

  localparam int COUNT_BITS = $clog2(TILE_CREDITS + 1);

  logic [COUNT_BITS-1:0] count;

  // Count the tile's free header slots
  // A header is charged in the cycle after its grant, when it is in the tile's input register, so the late parser-link valid never reaches the counter.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= COUNT_BITS'(TILE_CREDITS);
    end else if (delivered && !refund) begin
      count <= count - 1'b1;
    end else if (refund && !delivered) begin
      count <= count + 1'b1;
    end
  end

  // Hold back the credit of a delivery not yet charged
  assign available = delivered ? (count > COUNT_BITS'(1)) : (count != '0);

  // Check the credit bounds
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(delivered && count == '0)) else $error("credit spent with none left");
      assert (!(refund && !delivered && count == COUNT_BITS'(TILE_CREDITS))) else $error("credit returned beyond the limit");
    end
  end

endmodule
