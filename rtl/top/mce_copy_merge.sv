// Copy merge of one row

module mce_copy_merge
  import mce_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  // Deliveries to the row's tiles
  input  logic                      west_delivered,
  input  logic                      east_delivered,

  // West tile
  input  logic                      west_valid,
  input  logic [COPY_BITS-1:0]      west_copy,
  output logic                      west_grant,

  // East tile
  input  logic                      east_valid,
  input  logic [COPY_BITS-1:0]      east_copy,
  output logic                      east_grant,

  // Configuration bus
  input  logic                      config_write,
  input  logic [7:0]                config_address,
  input  logic [MAP_ENTRY_BITS-1:0] config_data,
  output logic [MAP_ENTRY_BITS-1:0] config_read_data,

  // Queue-manager link
  output logic                      link_valid,
  input  logic                      link_ready,
  output logic [COPY_BITS-1:0]      link_copy,

  // Statistics
  output logic                      sent
);

  logic                      take;
  logic                      move;
  logic                      merge_valid;
  logic                      merge_next_valid;
  logic                      merge_load;
  logic [COPY_BITS-1:0]      merge_copy;
  logic                      spare_valid;
  logic                      spare_next_valid;
  logic                      spare_load;
  logic [COPY_BITS-1:0]      spare_copy;
  logic                      link_full;
  logic [COPY_BITS-1:0]      source_copy;
  logic [COPY_BITS-1:0]      mapped_copy;
  logic [MAP_ENTRY_BITS-1:0] entry;
  logic [MAP_ENTRY_BITS-1:0] west_entry;
  logic [MAP_ENTRY_BITS-1:0] east_entry;
  logic                      skid_valid;
  logic                      grant_allowed;
  logic                      west_sure;
  logic                      east_sure;
  logic                      pick_east;
  logic                      last_east;
  logic                      expect_east;
  logic                      merge_clk;
  logic                      spare_clk;

  // Take the granted tile's copy
  assign take = (west_grant & west_valid) | (east_grant & east_valid);
  assign source_copy = ({COPY_BITS{west_grant}} & west_copy) | ({COPY_BITS{east_grant}} & east_copy);

  // Look up both tiles' entries, then pick the granted one
  // Both lookups start from the tile output registers, so the grant only drives the last select.
  mce_port_map #(
    .ROW (ROW)
  ) u_port_map (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .config_write   (config_write),
    .config_address (config_address),
    .config_data    (config_data),
    .read_data      (config_read_data),
    .west_port      (west_copy[DESC_PORT_LSB +: PORT_BITS]),
    .east_port      (east_copy[DESC_PORT_LSB +: PORT_BITS]),
    .west_entry     (west_entry),
    .east_entry     (east_entry)
  );

  assign entry = east_grant ? east_entry : west_entry;

  // Write the descriptor's merge fields
  assign mapped_copy = {
    source_copy[COPY_BITS-1:DESC_QUEUE_LSB+QUEUE_BITS],
    entry[QUEUE_BITS-1:0],
    source_copy[DESC_PORT_LSB +: PORT_BITS],
    east_grant,
    2'(ROW),
    source_copy[DESC_TILE_LSB-1:DESC_DISCARD+1],
    source_copy[DESC_DISCARD] | ~entry[QUEUE_BITS]
  };

  // Two merge entries, first in, first out: the merge register (the head) and a spare entry behind it
  // The link output (E7) has two entries. Its registered state stands for the credits that the merge holds:
  // with o entries occupied and the transfer flag s of this cycle, count + s = 2 - o, so a move is allowed
  // while the skid entry is empty, and qm*_ready reaches no register outside the north band.
  assign link_full = skid_valid;
  assign move = merge_valid & ~link_full;

  // The head takes the spare's copy when the spare is occupied, otherwise the tile's copy
  assign merge_load = merge_valid ? (move & (spare_valid | take)) : take;
  // The merge never takes a copy while the spare is occupied, because the grant waits for a free spare
  assign spare_load = take & merge_valid & ~move;
  assign merge_next_valid = take | spare_valid | (merge_valid & ~move);
  assign spare_next_valid = (spare_valid | take) & merge_valid & ~move;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      merge_valid <= merge_next_valid;
      spare_valid <= spare_next_valid;
    end
  end

  mce_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  mce_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (spare_valid) begin
      merge_copy <= spare_copy;
    end else begin
      merge_copy <= mapped_copy;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_copy <= mapped_copy;
  end

  // Register the link output
  mce_link_output u_link_output (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .move            (move),
    .merge_copy      (merge_copy),
    .skid_valid      (skid_valid),
    .link_valid      (link_valid),
    .link_ready      (link_ready),
    .link_copy       (link_copy),
    .sent            (sent)
  );

  // Grant a cycle ahead, only while the spare will be free after the next edge
  // A copy granted now is taken on the edge after next, into the head or the spare. The grant cannot count the
  // space that a move in the next cycle frees, so an entry is granted again two cycles after it was filled,
  // and the two entries keep one copy per cycle. qm*_ready reaches the grant only through registers.
  assign grant_allowed = ~spare_next_valid;

  // Prefer a tile that will still hold its copy
  // A tile being taken now may or may not have another copy, so it goes after one that surely has.
  // With neither tile holding a copy the tile that last received a header is granted, ready for its first copy.
  assign west_sure = west_valid & ~west_grant;
  assign east_sure = east_valid & ~east_grant;
  assign pick_east = (east_sure & (~west_sure | ~last_east)) | (~west_sure & ~east_sure & ((east_valid & east_grant) | (~(west_valid & west_grant) & expect_east)));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_grant <= 1'b0;
      east_grant <= 1'b0;
      last_east <= 1'b0;
      expect_east <= 1'b0;
    end else begin
      west_grant <= grant_allowed & ~pick_east;
      east_grant <= grant_allowed & pick_east;
      if (take) begin
        last_east <= east_grant;
      end
      if (west_delivered != east_delivered) begin
        expect_east <= east_delivered;
      end
    end
  end

endmodule
