// Tile allocator

module mce_allocator
  import mce_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic [TILES-1:0] available,
  input  logic             request_0,
  input  logic             request_1,
  output logic             grant_0,
  output logic             grant_1,
  output logic [TILES-1:0] deliver,
  output logic [TILES-1:0] from_link_1
);

  logic [TILES-1:0] first_tile;
  logic [TILES-1:0] second_tile;
  logic [TILES-1:0] after_first;
  logic             have_first;
  logic             have_second;
  logic             priority_1;
  logic             link_0_first;
  logic             link_1_first;
  logic [TILES-1:0] tile_0;
  logic [TILES-1:0] tile_1;

  // Find the two lowest tiles with credit
  // Only registered state feeds this, so the late link requests pass just the selects below.
  assign first_tile = available & ~(available - 1'b1);
  assign after_first = available & ~first_tile;
  assign second_tile = after_first & ~(after_first - 1'b1);
  assign have_first = |available;
  assign have_second = |after_first;

  // Give the first tile to the link with priority
  assign link_0_first = ~request_1 | ~priority_1;
  assign link_1_first = ~request_0 | priority_1;
  assign tile_0 = link_0_first ? first_tile : second_tile;
  assign tile_1 = link_1_first ? first_tile : second_tile;
  assign grant_0 = request_0 & (link_0_first ? have_first : have_second);
  assign grant_1 = request_1 & (link_1_first ? have_first : have_second);

  // Mark each tile's delivery
  assign deliver = ({TILES{grant_0}} & tile_0) | ({TILES{grant_1}} & tile_1);
  assign from_link_1 = {TILES{grant_1}} & tile_1;

  // Keep priority with a refused link
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_1 <= 1'b0;
    end else if (request_0 && request_1 && (grant_0 != grant_1)) begin
      priority_1 <= grant_0;
    end
  end

endmodule
