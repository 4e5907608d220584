// Copy scheduler

module mce_copy_scheduler
  import mce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Input register
  input  logic                   header_valid,
  input  logic [PORTS-1:0]       field_ports,
  input  logic                   field_bitmap,
  input  logic                   field_malformed,
  output logic                   header_load,
  output logic                   load_slot,

  // Child select
  output logic                   select_slot,
  output logic [PORT_BITS-1:0]   select_position,
  input  logic [4:0]             child_start,
  input  logic [4:0]             child_size,

  // Pick register
  output logic                   pick_valid,
  output logic                   pick_slot,
  output logic [PORT_BITS-1:0]   pick_port,
  output logic [4:0]             pick_start,
  output logic [4:0]             pick_size,
  output logic                   pick_first,
  output logic                   pick_last,
  output logic                   pick_malformed,

  // Rewritten copy
  input  logic                   copy_valid,
  input  logic [COPY_BITS-1:0]   copy,

  // Egress
  output logic                   out_valid,
  output logic [COPY_BITS-1:0]   out_copy,
  input  logic                   out_grant,

  // Credit and status
  output logic                   in_credit,
  output logic                   stat_malformed
);

  localparam int ENTRIES = COPY_BUFFER_ENTRIES;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int TOKEN_BITS = $clog2(ENTRIES + 2);
  localparam logic [TOKEN_BITS-1:0] TOKENS = TOKEN_BITS'(ENTRIES + 1);
  localparam logic [4:0] BITMAP_SIZE = 5'(ROUTE_BYTES);

  // Header slots
  logic                 slot_valid [2];
  logic [PORTS-1:0]     slot_ports [2];
  logic [PORT_BITS-1:0] slot_position [2];
  logic                 slot_bitmap [2];
  logic                 slot_malformed [2];
  logic                 head;
  logic                 tail;

  // Pick
  logic                 move;
  logic [TOKEN_BITS-1:0] tokens;
  logic                 allow;
  logic                 pick;
  logic [PORTS-1:0]     current_ports;
  logic                 current_bitmap;
  logic                 current_malformed;
  logic [PORT_BITS-1:0] current_position;
  logic [PORTS-1:0]     lowest;
  logic [PORTS-1:0]     rest;
  logic [PORT_BITS-1:0] port;
  logic                 last;
  logic [4:0]           start;
  logic [4:0]           size;

  // Load input register into the free slot
  assign header_load = header_valid && !slot_valid[tail];
  assign load_slot = tail;

  // Allow a pick while the buffer has room
  assign move = out_valid && out_grant;
  assign allow = tokens != '0 || move;

  // Read current slot
  assign current_ports = slot_ports[head];
  assign current_bitmap = slot_bitmap[head];
  assign current_malformed = slot_malformed[head];
  assign current_position = slot_position[head];
  assign pick = slot_valid[head] && allow;

  // Pick lowest port
  assign lowest = current_ports & (~current_ports + PORTS'(1));
  assign rest = current_ports & ~lowest;

  always_comb begin
    port = '0;
    for (int i = 0; i < PORTS; i++) begin
      if (lowest[i]) begin
        port = PORT_BITS'(i);
      end
    end
  end

  assign last = current_malformed || rest == '0;

  // Look up child offset
  assign select_slot = head;
  assign select_position = current_position;

  always_comb begin
    start = child_start;
    size = child_size;
    if (current_bitmap) begin
      start = '0;
      size = BITMAP_SIZE;
    end
    if (current_malformed) begin
      start = '0;
      size = '0;
    end
  end

  // Update slots
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        slot_valid[s] <= 1'b0;
      end else if (header_load && tail == 1'(s)) begin
        slot_valid[s] <= 1'b1;
      end else if (pick && last && head == 1'(s)) begin
        slot_valid[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (header_load && tail == 1'(s)) begin
        slot_ports[s] <= field_ports;
        slot_position[s] <= '0;
        slot_bitmap[s] <= field_bitmap;
        slot_malformed[s] <= field_malformed;
      end else if (pick && head == 1'(s)) begin
        slot_ports[s] <= rest;
        slot_position[s] <= current_position + 1'b1;
      end
    end
  end

  // Advance slot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      if (pick && last) begin
        head <= !head;
      end
      if (header_load) begin
        tail <= !tail;
      end
    end
  end

  // Count buffer tokens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens <= TOKENS;
    end else if (pick && !move) begin
      tokens <= tokens - 1'b1;
    end else if (move && !pick) begin
      tokens <= tokens + 1'b1;
    end
  end

  // Pick register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      pick_slot <= head;
      pick_port <= current_malformed ? '0 : port;
      pick_start <= start;
      pick_size <= size;
      pick_first <= current_position == '0;
      pick_last <= last;
      pick_malformed <= current_malformed;
    end
  end

  // Return credit and flag malformed header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
      stat_malformed <= 1'b0;
    end else begin
      in_credit <= pick && last;
      stat_malformed <= pick && current_malformed;
    end
  end

  // Copy buffer
  logic [ENTRIES*COPY_BITS-1:0] buffer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   buffer_count;
  logic                    buffer_empty;
  logic                    output_free;
  logic                    bypass;
  logic                    buffer_write;
  logic                    buffer_read;
  logic                    output_load;

  // Mask merge-owned fields
  // The queue and tile fields are written by the merge, so no register here holds them.
  localparam logic [COPY_BITS-1:0] MERGE_FIELDS = (COPY_BITS'(8'hff) << DESC_QUEUE_LSB) | (COPY_BITS'(3'h7) << DESC_TILE_LSB);
  localparam logic [COPY_BITS-1:0] TILE_FIELDS = ~MERGE_FIELDS;

  // Steer copy to output or buffer
  assign buffer_empty = buffer_count == '0;
  assign output_free = !out_valid || out_grant;
  assign bypass = copy_valid && buffer_empty && output_free;
  assign buffer_write = copy_valid && !bypass;
  assign buffer_read = !buffer_empty && output_free;
  assign output_load = bypass || buffer_read;

  // Write buffer entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                 entry_clk;
    logic [COPY_BITS-1:0] entry;

    mce_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((buffer_write && write_pointer == POINTER_BITS'(e)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= copy & TILE_FIELDS;
    end

    assign buffer[e*COPY_BITS +: COPY_BITS] = entry;
  end

  // Advance buffer pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_write) begin
        write_pointer <= write_pointer == POINTER_BITS'(ENTRIES - 1) ? '0 : write_pointer + 1'b1;
      end
      if (buffer_read) begin
        read_pointer <= read_pointer == POINTER_BITS'(ENTRIES - 1) ? '0 : read_pointer + 1'b1;
      end
      if (buffer_write && !buffer_read) begin
        buffer_count <= buffer_count + 1'b1;
      end else if (buffer_read && !buffer_write) begin
        buffer_count <= buffer_count - 1'b1;
      end
    end
  end

  // Output register
  logic output_clk;

  mce_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_copy <= (buffer_empty ? copy : buffer[read_pointer*COPY_BITS +: COPY_BITS]) & TILE_FIELDS;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (output_free) begin
      out_valid <= output_load;
    end
  end

endmodule
