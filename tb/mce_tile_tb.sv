// Tile testbench

`timescale 1ns/1ps

module mce_tile_tb;
  import mce_pkg::*;

  // Vector sets, in the order of tests/cases/sets.hex
  localparam int SET_WORKLOAD = 0;
  localparam int SET_DIRECTED = 1;
  localparam int SET_RANDOM = 2;
  localparam int SET_SINGLE = 3;
  localparam int SET_MIXED = 4;
  localparam int SET_FULL = 5;
  localparam int SET_WRAP = 6;

  localparam int HEADER_RECORDS = 4096;
  localparam int COPY_RECORDS = 16384;

  // Headers the bench keeps track of at once, far more than a tile can hold
  localparam int RING = 256;

  // Edge at which the first copy of a header captured at edge N can move on an
  // idle tile: N + 4 (E1 to E5 of the pipeline), sampled one edge later
  localparam int FIRST_COPY_EDGES = 5;

  // Edges from a last pick to the move of that copy with the copy buffer
  // bypassed: in_credit rises with the pick, the copy stands two edges later
  localparam int CREDIT_TO_MOVE_EDGES = 2;

  // Top's reset of the tiles, in edges
  localparam int RESET_EDGES_MINIMUM = 11;
  localparam int RESET_EDGES_MAXIMUM = 16;

  // Ports
  logic clk;
  logic rst_n;
  logic scan_en;
  logic [TILE_SCAN_CHAINS-1:0] scan_in;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;
  logic in_valid;
  logic [HEADER_BITS-1:0] in_header;
  logic [SIDEBAND_BITS-1:0] in_sideband;
  logic in_credit;
  logic out_valid;
  logic [COPY_BITS-1:0] out_copy;
  logic out_grant;
  logic stat_malformed;

  mce_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (in_valid),
    .in_header      (in_header),
    .in_sideband    (in_sideband),
    .in_credit      (in_credit),
    .out_valid      (out_valid),
    .out_copy       (out_copy),
    .out_grant      (out_grant),
    .stat_malformed (stat_malformed)
  );

  // Vectors
  logic [287:0] header_memory [HEADER_RECORDS];
  logic [COPY_BITS-1:0] copy_memory [COPY_RECORDS];
  logic [31:0] set_memory [8];

  // Run settings
  string test_name;
  int unsigned seed;
  real period_ns;

  // Random numbers
  int unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = random32();
    return value;
  endfunction

  function automatic int set_start(int set);
    return int'(set_memory[set][31:16]);
  endfunction

  function automatic int set_count(int set);
    return int'(set_memory[set][15:0]);
  endfunction

  function automatic int copy_count(int vector);
    return int'(header_memory[vector][271:264]);
  endfunction

  function automatic bit vector_malformed(int vector);
    return header_memory[vector][256];
  endfunction

  function automatic logic [COPY_BITS-1:0] expected_copy(int vector, int index);
    return copy_memory[int'(header_memory[vector][287:272]) + index];
  endfunction

  // Failure
  longint edge_count;
  bit failed;

  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL %s (edge %0d, %0t)", reason, edge_count, $realtime);
    failed = 1;
    $finish;
  endtask

  // Headers delivered and not yet finished, by delivery number
  int record_vector [RING];
  int record_sideband [RING];
  longint record_capture [RING];
  int record_next [RING];
  longint record_credit [RING];
  longint record_first_move [RING];
  longint record_last_move [RING];
  longint record_stat [RING];
  bit record_stalled [RING];

  longint delivered;
  longint finished;
  longint credited;
  longint malformed_delivered;
  longint malformed_reported;
  longint malformed_order [RING];
  longint last_move;
  longint moves;
  longint headers_lost;
  longint copies_checked;
  int latency_minimum;
  int latency_maximum;
  bit buffer_clear;

  // Bench side of the boundary
  int drive_vector;
  int credits;
  int credit_delay;
  int credit_pipe [4];
  bit started;
  bit in_reset;
  int reset_request;
  int reset_edges;
  longint release_edge;
  longint delivered_at_release;

  // Header source
  int source_set;
  bit source_sequential;
  int source_position;
  int source_left;
  int valid_percent;
  int next_sideband;
  bit idle_inputs_zero;

  // Grant patterns
  localparam int GRANT_LOW = 0;
  localparam int GRANT_HIGH = 1;
  localparam int GRANT_RANDOM = 2;
  localparam int GRANT_PULSE = 3;
  localparam int GRANT_BURSTS = 4;
  int grant_mode;
  int grant_percent;
  int grant_period;
  int grant_count;

  function automatic string grant_name(int mode);
    case (mode)
      GRANT_HIGH: return "held high";
      GRANT_RANDOM: return $sformatf("random, %0d%% high", grant_percent);
      GRANT_PULSE: return $sformatf("one edge in %0d", grant_period);
      GRANT_BURSTS: return $sformatf("%0d edges high, %0d low", grant_period, grant_period);
      default: return "held low";
    endcase
  endfunction

  // Output stability
  logic previous_valid;
  logic previous_grant;
  logic [COPY_BITS-1:0] previous_copy;
  longint standing_since;

  function automatic int slot(longint number);
    return int'(number % RING);
  endfunction

  // Edge by which the next copy must stand, with every copy since the
  // header's capture moving as soon as it may
  function automatic longint next_due();
    int h;
    longint due;
    h = slot(finished);
    due = record_capture[h] + FIRST_COPY_EDGES;
    if (last_move + 1 > due) due = last_move + 1;
    return due;
  endfunction

  // Copy check
  task automatic check_copy(input logic [COPY_BITS-1:0] copy);
    int h;
    int vector;
    int index;
    logic [COPY_BITS-1:0] expected;
    h = slot(finished);
    vector = record_vector[h];
    index = record_next[h];
    expected = expected_copy(vector, index);
    expected[271:256] = 16'(record_sideband[h]);
    if (copy == expected) return;

    if (copy[271:256] != expected[271:256])
      fail($sformatf("header %0d copy %0d: sideband %04x, expected %04x", finished, index, copy[271:256], expected[271:256]));
    if (copy[15:12] != expected[15:12])
      fail($sformatf("header %0d copy %0d: port %0d, expected %0d", finished, index, copy[15:12], expected[15:12]));
    if (copy[255:24] != expected[255:24])
      fail($sformatf("header %0d copy %0d port %0d: route %h, expected %h", finished, index, copy[15:12], copy[255:24], expected[255:24]));
    if (copy[8:4] != expected[8:4])
      fail($sformatf("header %0d copy %0d: length %0d, expected %0d", finished, index, copy[8:4], expected[8:4]));
    if (copy[3:1] != expected[3:1])
      fail($sformatf("header %0d copy %0d: last, first, malformed %b, expected %b", finished, index, copy[3:1], expected[3:1]));
    if (copy[0] != expected[0])
      fail($sformatf("header %0d copy %0d: discard %b, expected the malformed flag %b", finished, index, copy[0], expected[0]));
    fail($sformatf("header %0d copy %0d: merge fields %h and %h not zero", finished, index, copy[23:16], copy[11:9]));
  endtask

  // Move of the standing copy
  task automatic copy_moved();
    int h;
    h = slot(finished);
    if (record_next[h] == 0) begin
      int latency;
      record_first_move[h] = edge_count;
      latency = int'(standing_since - record_capture[h]);
      if (latency < latency_minimum) latency_minimum = latency;
      if (latency > latency_maximum) latency_maximum = latency;
    end
    last_move = edge_count;
    moves++;
    copies_checked++;
    record_next[h]++;
    if (record_next[h] < copy_count(record_vector[h])) return;

    // Last copy: its credit came with the last pick
    record_last_move[h] = edge_count;
    if (finished >= credited)
      fail($sformatf("header %0d: last copy moved before its credit returned", finished));
    if (record_credit[h] > edge_count - CREDIT_TO_MOVE_EDGES)
      fail($sformatf("header %0d: credit returned at edge %0d, after its last pick", finished, record_credit[h]));
    if (!record_stalled[h] && record_credit[h] != edge_count - CREDIT_TO_MOVE_EDGES)
      fail($sformatf("header %0d: credit returned at edge %0d, last copy moved at %0d with no stall", finished, record_credit[h], edge_count));
    finished++;
  endtask

  // Reset of the bench's view: everything in the tile is lost
  task automatic tile_reset_seen();
    headers_lost += delivered - finished;
    finished = delivered;
    credited = delivered;
    malformed_reported = malformed_delivered;
    credits = 0;
    credit_pipe = '{0, 0, 0, 0};
    buffer_clear = 1;
  endtask

  // Boundary monitor
  always @(posedge clk) begin
    edge_count++;

    // Nothing is judged before the first reset
    if (!rst_n) started = 1;

    if (started && !rst_n) begin
      if (!in_reset) begin
        tile_reset_seen();
        reset_edges = 0;
      end
      in_reset = 1;
      reset_edges++;

      // Outputs clear on the first reset edge
      if (reset_edges >= 2) begin
        if (out_valid !== 1'b0) fail($sformatf("out_valid high %0d edges into a reset", reset_edges));
        if (in_credit !== 1'b0) fail($sformatf("in_credit high %0d edges into a reset", reset_edges));
        if (stat_malformed !== 1'b0) fail($sformatf("stat_malformed high %0d edges into a reset", reset_edges));
      end
    end else if (started) begin
      if (in_reset) begin
        in_reset = 0;
        credits = TILE_CREDITS;
        release_edge = edge_count;
        delivered_at_release = delivered;
      end

      // Credits in return order, usable after the bench's credit path
      credits += credit_pipe[0];
      for (int d = 0; d < 3; d++) credit_pipe[d] = credit_pipe[d + 1];
      credit_pipe[3] = 0;
      if (in_credit) begin
        int h;
        if (credited >= delivered)
          fail($sformatf("in_credit with no header held, %0d delivered, %0d credits back", delivered, credited));
        h = slot(credited);
        if (edge_count < record_capture[h] + 3)
          fail($sformatf("header %0d: credit at edge %0d, captured at %0d", credited, edge_count, record_capture[h]));
        record_credit[h] = edge_count;
        credited++;
        if (credit_delay == 0) credits++;
        else credit_pipe[credit_delay - 1]++;
      end

      // Malformed reports in header order
      if (stat_malformed) begin
        int h;
        if (malformed_reported >= malformed_delivered) fail("stat_malformed with no malformed header held");
        h = slot(malformed_order[slot(malformed_reported)]);
        if (edge_count <= record_capture[h] + 1)
          fail($sformatf("stat_malformed at edge %0d for a header captured at %0d", edge_count, record_capture[h]));
        record_stat[h] = edge_count;
        malformed_reported++;
      end
      if (malformed_reported < malformed_delivered) begin
        longint number;
        number = malformed_order[slot(malformed_reported)];
        if (number < finished && record_last_move[slot(number)] < edge_count - 1)
          fail($sformatf("header %0d: malformed copy moved at edge %0d with no stat_malformed", number, record_last_move[slot(number)]));
      end

      // Copy held while not granted
      if (previous_valid && !previous_grant) begin
        if (!out_valid) fail("out_valid fell without a grant");
        if (out_copy != previous_copy) fail("out_copy changed while not granted");
      end

      // Copies in order, one for every edge at which one is due
      if (out_valid) begin
        if (finished == delivered) fail("out_valid with no copy outstanding");
        if (!(previous_valid && !previous_grant)) standing_since = edge_count - 1;
        check_copy(out_copy);
        if (out_grant) begin
          copy_moved();
        end else begin
          buffer_clear = 0;
          for (longint n = finished; n < delivered; n++) record_stalled[slot(n)] = 1;
        end
      end else begin
        buffer_clear = 1;
        if (finished < delivered && next_due() <= edge_count)
          fail($sformatf("header %0d copy %0d: no copy standing, due at edge %0d (last move %0d)", finished,
                         record_next[slot(finished)], next_due(), last_move));
      end

      // Header captured on this edge
      if (in_valid) begin
        int h;
        if (delivered - credited >= TILE_CREDITS) fail("bench delivered a header without a credit");
        h = slot(delivered);
        record_vector[h] = drive_vector;
        record_sideband[h] = int'(in_sideband);
        record_capture[h] = edge_count;
        record_next[h] = 0;
        record_credit[h] = -1;
        record_first_move[h] = -1;
        record_last_move[h] = -1;
        record_stat[h] = -1;
        record_stalled[h] = !buffer_clear;
        if (vector_malformed(drive_vector)) begin
          malformed_order[slot(malformed_delivered)] = delivered;
          malformed_delivered++;
        end
        delivered++;
      end
    end

    previous_valid = rst_n ? out_valid : 1'b0;
    previous_grant = out_grant;
    previous_copy = out_copy;
  end

  // Drivers
  always @(negedge clk) begin
    grant_count++;

    // Reset from the top's register
    if (reset_request > 0) begin
      rst_n = 0;
      reset_request--;
    end else begin
      rst_n = 1;
    end

    // Header on a credit
    in_valid = 0;
    if (rst_n && !in_reset && credits > 0 && source_left > 0 && random_below(100) < valid_percent) begin
      if (source_sequential) begin
        drive_vector = set_start(source_set) + source_position % set_count(source_set);
        source_position++;
      end else begin
        drive_vector = set_start(source_set) + random_below(set_count(source_set));
      end
      in_valid = 1;
      in_header = header_memory[drive_vector][255:0];
      in_sideband = 16'(next_sideband);
      next_sideband++;
      credits--;
      source_left--;
    end else if (idle_inputs_zero) begin
      in_header = '0;
      in_sideband = '0;
    end else begin
      in_header = random256();
      in_sideband = 16'(random32());
    end

    // Merge grant
    case (grant_mode)
      GRANT_HIGH: out_grant = 1;
      GRANT_RANDOM: out_grant = random_below(100) < grant_percent;
      GRANT_PULSE: out_grant = grant_count % grant_period == 0;
      GRANT_BURSTS: out_grant = (grant_count / grant_period) % 2 == 0;
      default: out_grant = 0;
    endcase

    // Chains are idle in functional mode
    scan_in = TILE_SCAN_CHAINS'(random32());
  end

  // Sequencing
  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send(input int set, input int count, input bit sequential, input int percent);
    @(posedge clk);
    source_set = set;
    source_sequential = sequential;
    source_position = 0;
    valid_percent = percent;
    source_left = count;
  endtask

  task automatic wait_drained(input int limit, input string what);
    int waited;
    waited = 0;
    while (source_left > 0 || finished < delivered || credited < delivered || in_reset || reset_request > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: %0d headers open, %0d credits out, %0d to send after %0d edges", what,
                       delivered - finished, delivered - credited, source_left, limit));
    end

    // Nothing more may come back
    wait_edges(12);
    if (malformed_reported != malformed_delivered)
      fail($sformatf("%s: %0d stat_malformed pulses for %0d malformed headers", what, malformed_reported, malformed_delivered));
  endtask

  task automatic reset_tile(input int count);
    @(posedge clk);
    reset_request = count;
    while (reset_request > 0 || !rst_n) @(posedge clk);
  endtask

  task automatic report(input string what);
    if (!failed) $display("%s: %0d headers, %0d copies checked, %0d lost to resets, first copy %0d to %0d edges after capture",
                          what, delivered, copies_checked, headers_lost, latency_minimum, latency_maximum);
  endtask

  // Moves in a window of edges
  task automatic measure(input int window, output longint moved, output longint taken);
    longint moves_start;
    longint delivered_start;
    moves_start = moves;
    delivered_start = delivered;
    wait_edges(window);
    moved = moves - moves_start;
    taken = delivered - delivered_start;
  endtask

  // Runs
  task automatic burst_from_idle(input int set, input int position);
    longint first;
    longint first_move;
    longint moved_start;
    int expected_copies;
    expected_copies = 0;
    for (int j = 0; j < TILE_CREDITS; j++) expected_copies += copy_count(set_start(set) + (position + j) % set_count(set));
    first = delivered;
    moved_start = moves;
    @(posedge clk);
    source_set = set;
    source_sequential = 1;
    source_position = position;
    valid_percent = 100;
    source_left = TILE_CREDITS;
    wait_drained(200, "burst");

    // Headers on consecutive edges, copies on consecutive edges
    for (longint n = first + 1; n < first + TILE_CREDITS; n++)
      if (record_capture[slot(n)] != record_capture[slot(n - 1)] + 1)
        fail($sformatf("burst: header %0d captured at edge %0d, not right after the one before", n, record_capture[slot(n)]));
    first_move = record_first_move[slot(first)];
    if (first_move != record_capture[slot(first)] + FIRST_COPY_EDGES)
      fail($sformatf("burst: first copy moved %0d edges after its capture", first_move - record_capture[slot(first)]));
    if (moves - moved_start != expected_copies)
      fail($sformatf("burst: %0d copies, expected %0d", moves - moved_start, expected_copies));
    if (last_move != first_move + expected_copies - 1)
      fail($sformatf("burst: %0d copies over %0d edges", expected_copies, last_move - first_move + 1));
  endtask

  task automatic run_back_to_back();
    longint moved;
    longint taken;

    // One-copy headers, TILE_CREDITS back to back from an idle tile
    if (!failed) $display("back-to-back: bursts of %0d one-copy headers into an idle tile, grant held high", TILE_CREDITS);
    grant_mode = GRANT_HIGH;
    for (int i = 0; i < 24; i++) burst_from_idle(SET_SINGLE, i * TILE_CREDITS);

    // Two-copy bitmaps and trees, and the two alternating
    if (!failed) $display("back-to-back: bursts of two-copy headers, then one- and two-copy headers alternating");
    for (int i = 0; i < 16; i++) burst_from_idle(SET_WORKLOAD, i * TILE_CREDITS);
    for (int i = 0; i < 32; i++) burst_from_idle(SET_MIXED, i * TILE_CREDITS);

    // Two-copy headers as fast as credits allow, the bench's credit path and the top's
    for (int delay = 0; delay <= 1; delay++) begin
      credit_delay = delay;
      send(SET_WORKLOAD, 100000, 0, 100);
      wait_edges(40);
      measure(2000, moved, taken);
      if (!failed) $display("back-to-back: two-copy headers, credit used %0d edges after in_credit: %0d copies and %0d headers in 2000 edges",
                            delay + 1, moved, taken);
      if (moved != 2000) fail($sformatf("two-copy headers as fast as credits allow: %0d copies in 2000 edges", moved));
      if (delay == 0) if (!failed) $display("FIGURE tile_copies_per_kcycle %0d", moved / 2);
      source_left = 0;
      wait_drained(200, "two-copy headers");
    end

    // One-copy headers as fast as credits allow: 3 in 4 edges, 3 in 5 with the top's credit path
    for (int delay = 0; delay <= 1; delay++) begin
      credit_delay = delay;
      send(SET_SINGLE, 100000, 0, 100);
      wait_edges(40);
      measure(2000, moved, taken);
      if (!failed) $display("back-to-back: one-copy headers, credit used %0d edges after in_credit: %0d copies in 2000 edges",
                            delay + 1, moved);
      if (moved < 2000 * TILE_CREDITS / (4 + delay) - 1)
        fail($sformatf("one-copy headers as fast as credits allow: %0d copies in 2000 edges", moved));
      source_left = 0;
      wait_drained(200, "one-copy headers");
    end
    credit_delay = 0;

    // Alternating one- and two-copy headers
    send(SET_MIXED, 4000, 1, 100);
    wait_drained(20000, "mixed headers");
    report("back-to-back");
  endtask

  task automatic run_grant();
    // Grant held low: the tile fills its buffer and stops taking headers
    if (!failed) $display("grant: held low with sixteen-copy headers waiting");
    grant_mode = GRANT_LOW;
    send(SET_FULL, 12, 0, 100);
    wait_edges(300);
    if (delivered - finished != TILE_CREDITS || credited != finished)
      fail($sformatf("grant: %0d headers taken and %0d credits back with no grant, expected %0d and none", delivered - finished, credited - finished, TILE_CREDITS));
    if (!failed) $display("grant: %0d headers taken and %0d credits back with no grant", delivered - finished, credited - finished);
    grant_mode = GRANT_HIGH;
    wait_drained(2000, "grant released");

    // Patterns of grant
    for (int i = 0; i < 8; i++) begin
      grant_mode = i % 4 == 0 ? GRANT_PULSE : i % 4 == 1 ? GRANT_BURSTS : GRANT_RANDOM;
      grant_period = 2 + i;
      grant_percent = 20 + 10 * i;
      if (!failed) $display("grant: %s", grant_name(grant_mode));
      send(i % 2 ? SET_RANDOM : SET_MIXED, 300, 0, 50 + 7 * i);
      wait_drained(20000, "grant patterns");
    end

    // Low in long stretches, then one edge high now and then
    grant_mode = GRANT_BURSTS;
    grant_period = 40;
    send(SET_DIRECTED, 300, 1, 100);
    wait_drained(40000, "long grant stretches");
    grant_mode = GRANT_PULSE;
    grant_period = 7;
    send(SET_WORKLOAD, 100, 0, 100);
    wait_drained(20000, "grant one edge in seven");
    report("grant");
  endtask

  task automatic run_directed();
    int count;
    count = set_count(SET_DIRECTED);
    if (!failed) $display("directed: %0d headers in order, grant held high", count);
    grant_mode = GRANT_HIGH;
    send(SET_DIRECTED, count, 1, 100);
    wait_drained(40000, "directed");

    if (!failed) $display("directed: again with 60%% grant and gaps in valid");
    grant_mode = GRANT_RANDOM;
    grant_percent = 60;
    send(SET_DIRECTED, count, 1, 70);
    wait_drained(40000, "directed, random grant");

    if (!failed) $display("directed: trees of sixteen children, lengths adding up to 32 in one pair");
    grant_mode = GRANT_HIGH;
    send(SET_WRAP, set_count(SET_WRAP), 1, 100);
    wait_drained(40000, "directed, length sums of 32");
    send(SET_FULL, set_count(SET_FULL), 1, 100);
    wait_drained(40000, "directed, sixteen copies");
    report("directed");
  endtask

  task automatic run_random();
    int sets [4];
    sets = '{SET_RANDOM, SET_MIXED, SET_DIRECTED, SET_WRAP};
    for (int phase = 0; phase < 12; phase++) begin
      grant_mode = 1 + random_below(4);
      grant_percent = 10 + random_below(90);
      grant_period = 2 + random_below(12);
      credit_delay = random_below(3);
      if (!failed) $display("random: phase %0d, grant %s, credit used %0d edges after in_credit", phase, grant_name(grant_mode), credit_delay + 1);
      send(sets[random_below(4)], 150 + random_below(150), 0, 20 + random_below(81));

      // Now and then a reset in mid-traffic
      if (phase % 3 == 2) begin
        wait_edges(20 + random_below(200));
        reset_tile(RESET_EDGES_MINIMUM + random_below(RESET_EDGES_MAXIMUM - RESET_EDGES_MINIMUM + 1));
        if (!failed) $display("random: reset in mid-traffic, %0d headers lost so far", headers_lost);
      end
      wait_drained(40000, "random");
    end
    credit_delay = 0;
    report("random");
  endtask

  // Output register after a reset, with the tile stalled on its tokens
  task automatic check_reset_output();
    int single;
    int full;
    logic [COPY_BITS-1:0] last_pick;
    logic [COPY_BITS-1:0] expected;
    single = set_start(SET_SINGLE);
    full = set_start(SET_FULL);
    if (copy_count(single) != 1 || copy_count(full) <= COPY_BUFFER_ENTRIES)
      fail("resets: vector sets do not start with a one-copy and a sixteen-copy header");

    // Stall a sixteen-copy header in slot 1 behind a finished one-copy header in slot 0
    grant_mode = GRANT_LOW;
    reset_tile(RESET_EDGES_MINIMUM);
    send(SET_SINGLE, 1, 1, 100);
    while (source_left > 0) @(posedge clk);
    send(SET_FULL, 1, 1, 100);
    wait_edges(40);
    if (delivered - finished != 2 || credited != finished + 1)
      fail($sformatf("resets: %0d headers held and %0d credits back before the output check, expected 2 and 1",
                     delivered - finished, credited - finished));

    // Reset with the header inputs at zero
    // The gated registers reload during the reset, so route and sideband must
    // read zero. The pick register has no reset, so the descriptor must stay
    // that of the last pick, the stalled header's copy COPY_BUFFER_ENTRIES - 1.
    idle_inputs_zero = 1;
    reset_tile(RESET_EDGES_MINIMUM);
    last_pick = expected_copy(full, COPY_BUFFER_ENTRIES - 1);
    expected = '0;
    expected[15:0] = last_pick[15:0];
    if (!failed) $display("resets: output register after a reset with the tile stalled, descriptor %04x expected", expected[15:0]);
    repeat (8) begin
      @(negedge clk);
      if (out_valid) fail("resets: out_valid high after a reset with no header sent");
      if (out_copy != expected)
        fail($sformatf("resets: out_copy %h after a reset, expected %h", out_copy, expected));
    end
    idle_inputs_zero = 0;
    grant_mode = GRANT_HIGH;
  endtask

  task automatic run_resets();
    for (int i = 0; i < 12; i++) begin
      int length;
      length = RESET_EDGES_MINIMUM + random_below(RESET_EDGES_MAXIMUM - RESET_EDGES_MINIMUM + 1);
      grant_mode = i % 3 == 0 ? GRANT_HIGH : i % 3 == 1 ? GRANT_RANDOM : GRANT_LOW;
      grant_percent = 50;

      // Copy buffer full before every third reset, a header on the first edge after each
      send(i % 3 == 2 ? SET_FULL : i % 2 ? SET_RANDOM : SET_WORKLOAD, 100000, 0, 100);
      wait_edges(30 + random_below(60));
      reset_tile(length);
      if (!failed) $display("resets: %0d edges of reset, grant %s, %0d headers lost so far", length, grant_name(grant_mode), headers_lost);
      grant_mode = GRANT_HIGH;
      wait_edges(100);
      if (delivered == delivered_at_release || record_capture[slot(delivered_at_release)] != release_edge + 1)
        fail("resets: no header on the first edge after the reset");
      source_left = 0;
      wait_drained(4000, "after a reset");
    end

    // Every register clears on its first reset edge, so one edge must do,
    // also with a header waiting in the input register behind two full slots
    for (int i = 0; i < 8; i++) begin
      int length;
      length = 1 + i % 2;
      grant_mode = i < 4 ? GRANT_LOW : GRANT_RANDOM;
      grant_percent = 50;
      send(i < 4 ? SET_FULL : SET_RANDOM, 100000, 0, 100);
      wait_edges(20 + random_below(40));
      reset_tile(length);
      if (!failed) $display("resets: short reset of %0d, grant %s, %0d headers lost so far", length, grant_name(grant_mode), headers_lost);
      grant_mode = GRANT_HIGH;
      wait_edges(60);
      source_left = 0;
      wait_drained(4000, "after a short reset");
    end

    check_reset_output();

    // Reset with nothing in flight, then one header alone
    reset_tile(RESET_EDGES_MINIMUM);
    send(SET_SINGLE, 1, 0, 100);
    wait_drained(200, "single header after reset");
    report("resets");
  endtask

  // Watchdog
  initial begin
    #(200_000);
    fail("watchdog: run still going after 200 us");
  end

  // Main sequence
  initial begin
    clk = 0;
    rst_n = 1;
    scan_en = 0;
    scan_in = '0;
    in_valid = 0;
    in_header = '0;
    in_sideband = '0;
    out_grant = 0;
    edge_count = 0;
    failed = 0;
    delivered = 0;
    finished = 0;
    credited = 0;
    malformed_delivered = 0;
    malformed_reported = 0;
    last_move = 0;
    moves = 0;
    headers_lost = 0;
    copies_checked = 0;
    latency_minimum = 1000;
    latency_maximum = 0;
    buffer_clear = 1;
    credits = 0;
    credit_delay = 0;
    credit_pipe = '{0, 0, 0, 0};
    started = 0;
    in_reset = 1;
    reset_request = 0;
    release_edge = 0;
    delivered_at_release = 0;
    reset_edges = 0;
    source_set = 0;
    source_sequential = 0;
    source_position = 0;
    source_left = 0;
    valid_percent = 100;
    next_sideband = 1;
    idle_inputs_zero = 0;
    grant_mode = GRANT_LOW;
    grant_percent = 100;
    grant_period = 4;
    grant_count = 0;
    previous_valid = 0;
    previous_grant = 0;
    previous_copy = '0;
    standing_since = 0;
    drive_vector = 0;

    // Settings
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888;
    random_state = 32'h2545_F491 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    if (!failed) $display("bench: tile test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    // Vectors
    for (int i = 0; i < 8; i++) set_memory[i] = '0;
    $readmemh("tests/cases/sets.hex", set_memory);
    $readmemh("tests/cases/headers.hex", header_memory);
    $readmemh("tests/cases/copies.hex", copy_memory);
    for (int set = SET_WORKLOAD; set <= SET_WRAP; set++)
      if (set_count(set) == 0) fail($sformatf("vector set %0d is empty, tests/cases not read", set));

    // Clock, then reset from random inputs
    fork
      forever #(period_ns / 2.0) clk = !clk;
    join_none
    grant_mode = GRANT_RANDOM;
    grant_percent = 50;
    wait_edges(6);
    reset_tile(RESET_EDGES_MINIMUM);
    wait_edges(2);

    case (test_name)
      "back_to_back": run_back_to_back();
      "grant": run_grant();
      "directed": run_directed();
      "random": run_random();
      "resets": run_resets();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    source_left = 0;
    wait_drained(4000, "end of run");
    if (!failed) $display("bench: %0d headers delivered, %0d copies checked, %0d edges", delivered, copies_checked, edge_count);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
