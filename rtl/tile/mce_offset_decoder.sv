// Offset decoder

module mce_offset_decoder
  import mce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Child lengths
  input  logic [PORTS*8-1:0]      lengths,
  input  logic [4:0]              port_count,
  output logic [PORTS:1]          length_over,

  // Slot load
  input  logic                    load,
  input  logic                    load_slot,

  // Child select
  input  logic                    select_slot,
  input  logic [PORT_BITS-1:0]    select_position,
  output logic [4:0]              child_start,
  output logic [4:0]              child_size
);

  localparam int LEVELS = 4;

  // A partial sum keeps five bits and a sticky flag for 32 or more, because the
  // lengths of a well-formed tree add up to 28 at most.
  function automatic logic [5:0] combine(logic [5:0] upper, logic [5:0] lower);
    logic [5:0] total;
    total = {1'b0, upper[4:0]} + {1'b0, lower[4:0]};
    return {upper[5] | lower[5] | total[5], total[4:0]};
  endfunction

  logic [PORTS-1:0][7:0] length_byte;
  logic [PORTS-1:0][5:0] prefix;

  // Sum prefixes, Sklansky tree
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [PORTS-1:0][5:0] sum;

    for (genvar j = 0; j < PORTS; j++) begin : g_entry
      if (level == 0) begin : g_length
        assign length_byte[j] = lengths[(PORTS-j)*8-1 -: 8];
        assign sum[j] = {|length_byte[j][7:5], length_byte[j][4:0]};
      end else if ((j >> (level - 1)) % 2 == 1) begin : g_add
        localparam int LOWER = ((j >> level) << level) + (1 << (level - 1)) - 1;
        assign sum[j] = combine(g_level[level-1].sum[j], g_level[level-1].sum[LOWER]);
      end else begin : g_pass
        assign sum[j] = g_level[level-1].sum[j];
      end
    end
  end

  assign prefix = g_level[LEVELS].sum;

  // Check first m lengths against 29 - m
  for (genvar m = 1; m <= PORTS; m++) begin : g_over
    assign length_over[m] = prefix[m-1][5] | (prefix[m-1][4:0] >= 5'(30 - m));
  end

  // Skip the length bytes
  logic [PORTS*5-1:0] next_start;
  logic [PORTS*5-1:0] next_size;

  for (genvar k = 0; k < PORTS; k++) begin : g_child
    if (k == 0) begin : g_first
      assign next_start[4:0] = port_count;
    end else begin : g_rest
      assign next_start[k*5 +: 5] = port_count + prefix[k-1][4:0];
    end
    assign next_size[k*5 +: 5] = length_byte[k][4:0];
  end

  // Slot storage
  logic [1:0][PORTS*5-1:0] slot_start;
  logic [1:0][PORTS*5-1:0] slot_size;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic               slot_clk;
    logic [PORTS*5-1:0] start;
    logic [PORTS*5-1:0] size;

    mce_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((load && load_slot == 1'(s)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      start <= next_start;
      size <= next_size;
    end

    assign slot_start[s] = start;
    assign slot_size[s] = size;
  end

  // Select child of the current pick
  logic [PORTS*5-1:0] start_table;
  logic [PORTS*5-1:0] size_table;

  assign start_table = select_slot ? slot_start[1] : slot_start[0];
  assign size_table = select_slot ? slot_size[1] : slot_size[0];
  assign child_start = start_table[select_position*5 +: 5];
  assign child_size = size_table[select_position*5 +: 5];

endmodule
