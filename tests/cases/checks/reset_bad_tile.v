// Tile whose output valid register has no reset
module mce_tile (clk, rst_n, scan_en, scan_in, scan_out, in_valid, in_header, in_sideband, in_credit, out_valid,
                 out_copy, out_grant, stat_malformed);
  input clk;
  input rst_n;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  input in_valid;
  input [255:0] in_header;
  input [15:0] in_sideband;
  output in_credit;
  output out_valid;
  output [271:0] out_copy;
  input out_grant;
  output stat_malformed;

  reg credit;
  reg valid;
  reg malformed;

  always @(posedge clk) begin
    if (!rst_n) credit <= 1'b0;
    else credit <= in_valid;
  end

  always @(posedge clk) begin
    if (!rst_n) malformed <= 1'b0;
    else malformed <= in_valid & (in_header[255:254] == 2'b00);
  end

  // Set on a header and cleared on a grant, but never by the reset
  always @(posedge clk) begin
    if (out_grant) valid <= 1'b0;
    else if (in_valid) valid <= 1'b1;
  end

  assign in_credit = credit;
  assign out_valid = valid;
  assign stat_malformed = malformed;
  assign out_copy = {16'b0, in_sideband, 240'b0};
  assign scan_out = scan_in;
endmodule
