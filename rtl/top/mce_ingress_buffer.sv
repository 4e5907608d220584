// Parser link skid buffer

module mce_ingress_buffer
  import mce_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,

  // Parser link
  input  logic                                 link_valid,
  output logic                                 link_ready,
  input  logic [HEADER_BITS+SIDEBAND_BITS-1:0] link_data,

  // Allocator
  output logic                                 request,
  input  logic                                 granted,
  output logic [HEADER_BITS+SIDEBAND_BITS-1:0] head_data,

  // Statistics
  output logic                                 accepted
);

  localparam int ENTRY_BITS = HEADER_BITS + SIDEBAND_BITS;

  logic                  head_valid;
  logic                  second_valid;
  logic [ENTRY_BITS-1:0] second_data;
  logic                  delivering;
  logic                  head_load;
  logic                  second_load;
  logic                  head_next_valid;
  logic                  second_next_valid;
  logic                  head_clk;
  logic                  second_clk;

  // Accept a header
  assign accepted = link_valid & link_ready;

  // Find the head after this edge
  // A head that was granted last cycle is in a tile's input register now, so it leaves the buffer.
  assign head_next_valid = delivering ? (second_valid | accepted) : (head_valid | accepted);
  assign head_load = delivering ? (second_valid | accepted) : (~head_valid & accepted);
  assign second_next_valid = ~delivering & (second_valid | (head_valid & accepted));
  assign second_load = ~delivering & head_valid & accepted;
  assign request = head_next_valid;

  // Update the valid flags and the ready register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      delivering <= 1'b0;
      link_ready <= 1'b0;
    end else begin
      head_valid <= head_next_valid;
      second_valid <= second_next_valid;
      delivering <= granted;
      link_ready <= ~second_next_valid;
    end
  end

  // Gate the data registers
  mce_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  mce_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  // Load the head from the skid entry or the link
  always_ff @(posedge head_clk) begin
    if (delivering && second_valid) begin
      head_data <= second_data;
    end else begin
      head_data <= link_data;
    end
  end

  // Load the skid entry from the link
  always_ff @(posedge second_clk) begin
    second_data <= link_data;
  end

endmodule
