// Statistics counters

module mce_statistics
  import mce_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic [PARSER_LINKS-1:0] accepted,
  input  logic [QM_LINKS-1:0]     sent,
  input  logic [TILES-1:0]        malformed,
  input  logic [6:0]              clear,
  output logic [31:0]             count [7]
);

  logic [PARSER_LINKS-1:0] accepted_pulse;
  logic [QM_LINKS-1:0]     sent_pulse;
  logic [TILES-1:0]        malformed_pulse;
  logic [3:0]              malformed_sum;
  logic [3:0]              malformed_step;

  // Register the event pulses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepted_pulse <= '0;
      sent_pulse <= '0;
      malformed_pulse <= '0;
      malformed_step <= '0;
    end else begin
      accepted_pulse <= accepted;
      sent_pulse <= sent;
      malformed_pulse <= malformed;
      malformed_step <= malformed_sum;
    end
  end

  // Add the tiles' malformed pulses
  always_comb begin
    malformed_sum = '0;
    for (int t = 0; t < TILES; t++) begin
      malformed_sum = malformed_sum + 4'(malformed_pulse[t]);
    end
  end

  // Count headers per parser link
  for (genvar l = 0; l < PARSER_LINKS; l++) begin : g_headers
    mce_event_counter #(
      .STEP_BITS (1)
    ) u_counter (
      .clk     (clk),
      .reset_n (reset_n),
      .clear   (clear[l]),
      .step    (accepted_pulse[l]),
      .count   (count[l])
    );
  end

  // Count copies per queue-manager link
  for (genvar k = 0; k < QM_LINKS; k++) begin : g_copies
    mce_event_counter #(
      .STEP_BITS (1)
    ) u_counter (
      .clk     (clk),
      .reset_n (reset_n),
      .clear   (clear[PARSER_LINKS + k]),
      .step    (sent_pulse[k]),
      .count   (count[PARSER_LINKS + k])
    );
  end

  // Count malformed headers
  mce_event_counter #(
    .STEP_BITS (4)
  ) u_malformed (
    .clk     (clk),
    .reset_n (reset_n),
    .clear   (clear[6]),
    .step    (malformed_step),
    .count   (count[6])
  );

endmodule
