// Tile credit counter

module mce_credit_counter
  import mce_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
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

`ifndef SYNTHESIS

  // Judge the credit bounds only after a reset
  // Power-up and a scan shift leave the count, the tile's credit return and both reset registers at any value, so
  // one low edge of reset_n proves nothing. Two in a row mean that the tile's reset register, which loads the same
  // source, has cleared the credit return as well. The flags serve only the assertions and stay out of synthesis.
  logic reset_seen = 1'b0;
  logic bounds_valid = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= !reset_n && !scan_en;
    if (scan_en) begin
      bounds_valid <= 1'b0;
    end else if (!reset_n && reset_seen) begin
      bounds_valid <= 1'b1;
    end
  end

  // Check the credit bounds
  // Skip every edge with scan_en high. A tile's shift clock can shift its credit return before the counter's first
  // shift edge, and only that edge clears the flag.
  always_ff @(posedge clk) begin
    if (bounds_valid && reset_n && !scan_en) begin
      assert (!(delivered && count == '0)) else $error("credit spent with none left");
      assert (!(refund && !delivered && count == COUNT_BITS'(TILE_CREDITS))) else $error("credit returned beyond the limit");
    end
  end

`endif

endmodule
