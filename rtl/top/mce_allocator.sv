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
  logic [TILES-1:0] first_upper;
  logic [TILES-1:0] second_upper;
  logic [TILES-1:0] start_mask;
  logic [TILES-1:0] after_first_tile;
  logic [TILES-1:0] after_second_tile;
  logic             have_first;
  logic             have_second;
  logic             priority_1;
  logic [TILES-1:0] both_deliver;
  logic [TILES-1:0] both_from_link_1;
  logic             both_grant_0;
  logic             both_grant_1;

  // Find the next two tiles with credit, counting round from the start mask
  // Spreading headers round the tiles keeps every tile near half its copy rate under full load.
  assign first_upper = available & start_mask;
  assign first_tile = (|first_upper) ? (first_upper & ~(first_upper - 1'b1)) : (available & ~(available - 1'b1));
  assign after_first = available & ~first_tile;
  assign second_upper = after_first & start_mask;
  assign second_tile = (|second_upper) ? (second_upper & ~(second_upper - 1'b1)) : (after_first & ~(after_first - 1'b1));
  assign have_first = |available;
  assign have_second = |after_first;

  // Mark the tiles after each candidate
  assign after_first_tile = ~(first_tile | (first_tile - 1'b1));
  assign after_second_tile = ~(second_tile | (second_tile - 1'b1));

  // Prepare the outcome for two requests
  // The link with priority takes the first tile and the other link the second.
  // Only registered state feeds these, so the late link requests pass just the selects below.
  assign both_deliver = first_tile | second_tile;
  assign both_from_link_1 = priority_1 ? first_tile : second_tile;
  assign both_grant_0 = priority_1 ? have_second : have_first;
  assign both_grant_1 = priority_1 ? have_first : have_second;

  // Select by the requests
  assign grant_0 = request_0 & (request_1 ? both_grant_0 : have_first);
  assign grant_1 = request_1 & (request_0 ? both_grant_1 : have_first);
  assign deliver = (request_0 & request_1) ? both_deliver : ({TILES{request_0 | request_1}} & first_tile);
  assign from_link_1 = {TILES{request_1}} & (request_0 ? both_from_link_1 : first_tile);

  // Keep priority with a refused link
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_1 <= 1'b0;
    end else if (request_0 && request_1 && (grant_0 != grant_1)) begin
      priority_1 <= grant_0;
    end
  end

  // Start after the last tile granted
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_mask <= '1;
    end else if (grant_0 && grant_1) begin
      start_mask <= after_second_tile;
    end else if (grant_0 || grant_1) begin
      start_mask <= after_first_tile;
    end
  end

endmodule
