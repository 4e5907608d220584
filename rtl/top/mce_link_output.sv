// Queue-manager link output register

module mce_link_output
  import mce_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // Merge register
  input  logic                 move,
  input  logic [COPY_BITS-1:0] merge_copy,
  output logic                 skid_valid,

  // Queue-manager link
  output logic                 link_valid,
  input  logic                 link_ready,
  output logic [COPY_BITS-1:0] link_copy,

  // Statistics
  output logic                 sent
);

  logic                 output_free;
  logic                 output_load;
  logic                 skid_load;
  logic                 skid_next_valid;
  logic [COPY_BITS-1:0] skid_copy;
  logic                 output_clk;
  logic                 skid_clk;

  // Free the output register on a transfer
  // qm*_ready reaches only the registers of this unit, which sit in the north band. The merge sees the
  // registered link_valid and skid_valid only.
  assign output_free = ~link_valid | link_ready;

  // Fill the output register first, then the skid entry
  // The merge moves a copy in only while the skid entry is empty, so the skid entry never overflows.
  assign output_load = output_free & (skid_valid | move);
  assign skid_load = ~output_free & ~skid_valid & move;
  assign skid_next_valid = ~output_free & (skid_valid | move);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_valid <= 1'b0;
      skid_valid <= 1'b0;
      sent <= 1'b0;
    end else begin
      link_valid <= ~output_free | skid_valid | move;
      skid_valid <= skid_next_valid;
      sent <= link_valid & link_ready;
    end
  end

  // Gate the copy registers
  mce_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  mce_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_valid) begin
      link_copy <= skid_copy;
    end else begin
      link_copy <= merge_copy;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_copy <= merge_copy;
  end

endmodule
