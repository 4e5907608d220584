// Multicast engine testbench

`timescale 1ns/1ps

module mce_tb;
  import mce_pkg::*;

  // Vector sets, in the order of tests/cases/sets.hex
  localparam int SET_WORKLOAD = 0;
  localparam int SET_DIRECTED = 1;
  localparam int SET_RANDOM = 2;
  localparam int SET_SINGLE = 3;
  localparam int SET_MIXED = 4;
  localparam int SET_FULL = 5;
  localparam int SET_WRAP = 6;

  // Map images, in the order of tests/cases/maps.hex
  localparam int MAP_UNIFORM = 0;
  localparam int MAP_UNEQUAL = 1;
  localparam int MAP_UPPER_DISABLED = 2;
  localparam int MAP_SPARSE = 3;

  localparam int HEADER_RECORDS = 4096;
  localparam int COPY_RECORDS = 16384;
  localparam int SIDEBANDS = 65536;
  localparam int HISTORY = 32768;
  localparam int ENTRIES = TILES * PORTS;

  // Edges after a reset assertion by which the handshake outputs must be low:
  // two synchronizer flops, the distribution register, then the port register
  localparam int CORE_RESET_ENTRY = 5;
  localparam int REG_RESET_ENTRY = 4;

  // Idle-engine latency, E0 to E7 in the specification's pipeline
  localparam int FIRST_COPY_LATENCY = 7;

  // Copies past the merge that may still carry a replaced map entry
  localparam int MAP_COPIES_IN_FLIGHT = 4;

  // Sustained workload, every link ready
  localparam int WORKLOAD_COPIES_PER_KCYCLE = 4000;
  localparam int WORKLOAD_HEADERS_PER_KCYCLE = 2000;

  // One-copy headers that the engine takes with every link held: each tile's copy buffer, output register
  // and header credits, each row's two merge entries and two link output entries, and both skid buffers
  localparam int TILE_HELD = COPY_BUFFER_ENTRIES + 1 + TILE_CREDITS;
  localparam int ROW_HELD = 2 * TILE_HELD + 2 + 2;
  localparam int HELD_SINGLE_HEADERS = ROWS * ROW_HELD + 2 * PARSER_LINKS;

  localparam real REG_PERIOD_NS = 4.0;
  localparam real SHIFT_PERIOD_NS = 5.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;

  // Mid-session shifts and the return from them, in clk_core and clk_reg cycles
  localparam int MID_SHIFTS = 6;
  localparam int MID_SHIFT_MIN = 100;
  localparam int MID_SHIFT_MAX = 300;
  localparam int RETURN_CORE_CYCLES = 18;
  localparam int RETURN_REG_CYCLES = 6;
  localparam longint FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;

  localparam byte STATE_FREE = 0;
  localparam byte STATE_OPEN = 1;
  localparam byte STATE_DONE = 2;
  localparam byte STATE_LOST = 3;

  // Ports
  logic clk_core;
  logic clk_reg;
  logic clk_shift_1;
  logic clk_shift_2;
  logic clk_shift_3;
  logic rst_core_n;
  logic rst_reg_n;
  logic test_mode;
  logic scan_en;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;
  logic pl0_valid;
  logic pl0_ready;
  logic [HEADER_BITS-1:0] pl0_header;
  logic [SIDEBAND_BITS-1:0] pl0_sideband;
  logic pl1_valid;
  logic pl1_ready;
  logic [HEADER_BITS-1:0] pl1_header;
  logic [SIDEBAND_BITS-1:0] pl1_sideband;
  logic qm0_valid;
  logic qm0_ready;
  logic [COPY_BITS-1:0] qm0_copy;
  logic qm1_valid;
  logic qm1_ready;
  logic [COPY_BITS-1:0] qm1_copy;
  logic qm2_valid;
  logic qm2_ready;
  logic [COPY_BITS-1:0] qm2_copy;
  logic qm3_valid;
  logic qm3_ready;
  logic [COPY_BITS-1:0] qm3_copy;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  mce_top dut (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .clk_shift_1  (clk_shift_1),
    .clk_shift_2  (clk_shift_2),
    .clk_shift_3  (clk_shift_3),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .pl0_valid    (pl0_valid),
    .pl0_ready    (pl0_ready),
    .pl0_header   (pl0_header),
    .pl0_sideband (pl0_sideband),
    .pl1_valid    (pl1_valid),
    .pl1_ready    (pl1_ready),
    .pl1_header   (pl1_header),
    .pl1_sideband (pl1_sideband),
    .qm0_valid    (qm0_valid),
    .qm0_ready    (qm0_ready),
    .qm0_copy     (qm0_copy),
    .qm1_valid    (qm1_valid),
    .qm1_ready    (qm1_ready),
    .qm1_copy     (qm1_copy),
    .qm2_valid    (qm2_valid),
    .qm2_ready    (qm2_ready),
    .qm2_copy     (qm2_copy),
    .qm3_valid    (qm3_valid),
    .qm3_ready    (qm3_ready),
    .qm3_copy     (qm3_copy),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // Vectors
  logic [287:0] header_memory [HEADER_RECORDS];
  logic [COPY_BITS-1:0] copy_memory [COPY_RECORDS];
  logic [31:0] set_memory [8];
  logic [MAP_ENTRY_BITS-1:0] map_memory [4 * ENTRIES];

  // Run settings
  string test_name;
  int unsigned seed;
  string mode_name;
  real period_ns;
  real core_period_ns;
  real reg_period_ns;
  int shift_cycles;
  bit shift_run;
  bit shift_only;
  bit capture_run;
  bit shift_done;
  bit register_resets_after;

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

  // Header records, by sideband
  byte rec_state [SIDEBANDS];
  int rec_vector [SIDEBANDS];
  int rec_next [SIDEBANDS];
  int rec_tile [SIDEBANDS];
  int rec_link [SIDEBANDS];
  longint rec_accept [SIDEBANDS];
  longint rec_first [SIDEBANDS];
  longint rec_last [SIDEBANDS];
  int accepted_order [SIDEBANDS];
  int accepted_total;
  int headers_lost;
  int open_headers;
  int next_sideband;

  // Clock domain state
  longint cycle;
  bit core_checking;
  bit reg_checking;
  bit core_in_reset;
  int core_reset_edges;
  bit reg_in_reset;
  int reg_reset_edges;

  // Failure
  bit failed;

  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $realtime);
    failed = 1;
    $finish;
  endtask

  // Counts for the counters and figures
  longint headers_accepted [2];
  longint copies_sent [4];
  longint malformed_accepted;
  longint link_transfers [4];
  longint tile_transfers [TILES];
  longint tile_headers [TILES];
  int same_tile_run [4];
  int same_tile_run_maximum;
  bit run_tracking;
  int tracked_copies [4];
  int last_tile [4];
  int latency_maximum;
  int latency_minimum;
  int latency_samples;

  // Port maps as the bench expects them
  logic [MAP_ENTRY_BITS-1:0] map_now [ENTRIES];
  logic [MAP_ENTRY_BITS-1:0] map_alternate [ENTRIES];
  longint map_alternate_limit [ENTRIES];
  bit map_pending [ENTRIES];
  logic [MAP_ENTRY_BITS-1:0] map_pending_value [ENTRIES];

  // Parser link sources
  int source_set [2];
  bit source_sequential [2];
  int source_position [2];
  int source_left [2];
  int valid_percent [2];
  int withdraw_percent [2];
  bit present [2];
  bit pl_accepted [2];
  int drive_vector [2];
  int drive_sideband [2];
  bit junk_inputs;
  bit ready_in_shift;

  // Queue-manager link readiness
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PULSE = 3;
  localparam int READY_MASK = 4;
  localparam int READY_PATTERN = 5;
  int ready_mode;
  logic [3:0] ready_mask;
  int ready_percent;
  int pulse_period;
  int pulse_count;
  logic [31:0] ready_pattern;
  int pattern_length;
  int pattern_stagger;

  // Links that must carry a copy at every ready edge
  logic [3:0] full_rate_expected;

  // Link history for the back-to-back check
  bit record_history;
  longint history_start;
  bit link_standing [4][HISTORY];

  // Fairness counts
  int alone_streak [2];
  int alone_streak_maximum;

  function automatic int set_start(int set);
    return int'(set_memory[set][31:16]);
  endfunction

  function automatic int set_count(int set);
    return int'(set_memory[set][15:0]);
  endfunction

  function automatic logic [COPY_BITS-1:0] expected_copy(int vector, int index);
    return copy_memory[int'(header_memory[vector][287:272]) + index];
  endfunction

  function automatic int copy_count(int vector);
    return int'(header_memory[vector][271:264]);
  endfunction

  // Copy check
  task automatic check_copy(input int link, input logic [COPY_BITS-1:0] copy, input longint standing_since);
    int sideband;
    int vector;
    int index;
    int tile;
    int entry;
    logic [COPY_BITS-1:0] expected;
    bit now_matches;
    bit alternate_matches;
    logic [MAP_ENTRY_BITS-1:0] value;

    sideband = int'(copy[271:256]);
    case (rec_state[sideband])
      STATE_FREE: fail($sformatf("link %0d: unexpected copy, sideband %04x was never accepted", link, sideband));
      STATE_DONE: fail($sformatf("link %0d: extra copy of sideband %04x after its last copy", link, sideband));
      STATE_LOST: fail($sformatf("link %0d: stale copy of sideband %04x accepted before a core reset", link, sideband));
      default: ;
    endcase
    vector = rec_vector[sideband];
    index = rec_next[sideband];
    expected = expected_copy(vector, index);
    tile = int'(copy[11:9]);

    // Tile and link
    if (tile % ROWS != link)
      fail($sformatf("link %0d: copy of sideband %04x names tile %0d from another row", link, sideband, tile));
    if (index == 0) begin
      tile_headers[tile]++;
      rec_tile[sideband] = tile;
      rec_link[sideband] = link;
      rec_first[sideband] = standing_since;
    end else if (rec_tile[sideband] != tile) begin
      fail($sformatf("sideband %04x: copy %0d from tile %0d, earlier copies from tile %0d", sideband, index, tile, rec_tile[sideband]));
    end

    // Fields from the tile
    if (copy[15:12] != expected[15:12])
      fail($sformatf("link %0d sideband %04x copy %0d: port %0d, expected %0d", link, sideband, index, copy[15:12], expected[15:12]));
    if (copy[255:24] != expected[255:24])
      fail($sformatf("link %0d sideband %04x copy %0d port %0d: route %h, expected %h", link, sideband, index, copy[15:12], copy[255:24], expected[255:24]));
    if (copy[8:4] != expected[8:4])
      fail($sformatf("link %0d sideband %04x copy %0d: length %0d, expected %0d", link, sideband, index, copy[8:4], expected[8:4]));
    if (copy[3:1] != expected[3:1])
      fail($sformatf("link %0d sideband %04x copy %0d: last, first, malformed %b, expected %b", link, sideband, index, copy[3:1], expected[3:1]));

    // Fields from the map of the named tile
    entry = tile * PORTS + int'(expected[15:12]);
    value = map_now[entry];
    now_matches = copy[23:16] == value[7:0] && copy[0] == (expected[1] | !value[8]);
    value = map_alternate[entry];
    alternate_matches = link_transfers[link] < map_alternate_limit[entry]
      && copy[23:16] == value[7:0] && copy[0] == (expected[1] | !value[8]);
    if (!now_matches && !alternate_matches)
      fail($sformatf("link %0d sideband %04x tile %0d port %0d: queue %02x discard %b, map entry %03x", link, sideband, tile, expected[15:12], copy[23:16], copy[0], map_now[entry]));

    // Latency and completion
    if (index == 0) begin
      int latency;
      latency = int'(standing_since - rec_accept[sideband]);
      latency_samples++;
      if (latency > latency_maximum) latency_maximum = latency;
      if (latency < latency_minimum) latency_minimum = latency;
    end
    rec_next[sideband] = index + 1;
    if (index + 1 == copy_count(vector)) begin
      rec_state[sideband] = STATE_DONE;
      rec_last[sideband] = standing_since;
      open_headers--;
    end
  endtask

  // Clocks
  task automatic start_clocks();
    real core_half;
    real reg_half;
    core_half = core_period_ns / 2.0;
    reg_half = reg_period_ns / 2.0;

    // Toggle all five clocks from one process in capture, so that every
    // domain and every tile sees its edge in the same time step
    if (capture_run) begin
      fork
        forever begin
          #(SHIFT_PERIOD_NS / 2.0);
          clk_core = !clk_core;
          clk_reg = !clk_reg;
          clk_shift_1 = !clk_shift_1;
          clk_shift_2 = !clk_shift_2;
          clk_shift_3 = !clk_shift_3;
        end
      join_none
      return;
    end

    fork
      forever #(core_half) clk_core = !clk_core;
      begin
        // Offset clk_reg so that its edges walk across clk_core
        #(1.37);
        forever #(reg_half) clk_reg = !clk_reg;
      end
    join_none
  endtask

  // Clocks of the shift run, which stops them low and starts them again at other periods
  bit shift_clocks_on;
  bit functional_clocks_on;
  int clocks_running;

  // Give a shift-mode clock its level at a quarter-period step
  // A clock rises only while the shift clocks run, and one that is high always completes its pulse.
  function automatic logic shift_level(input logic level, input int quarter_index, input int phase);
    case ((quarter_index - phase) & 3)
      0: return shift_clocks_on;
      2: return 1'b0;
      default: return level;
    endcase
  endfunction

  // Run the shift clocks from one process in quarter periods, clk_shift_g a quarter g behind clk_core
  // The first step names the quarter at which the clocks start, and they stop wherever shift_clocks_on falls.
  task automatic shift_clocks(input int first_quarter);
    int quarter_index;
    quarter_index = first_quarter;
    clocks_running++;
    #(SHIFT_PERIOD_NS / 2.0);
    while (shift_clocks_on || clk_core || clk_shift_1 || clk_shift_2 || clk_shift_3) begin
      clk_core = shift_level(clk_core, quarter_index, 0);
      clk_reg = clk_core;
      clk_shift_1 = shift_level(clk_shift_1, quarter_index, 1);
      clk_shift_2 = shift_level(clk_shift_2, quarter_index, 2);
      clk_shift_3 = shift_level(clk_shift_3, quarter_index, 3);
      #(SHIFT_PERIOD_NS / 4.0);
      quarter_index++;
    end
    clocks_running--;
  endtask

  // Run one functional clock, each cycle rising after its first half and ending low
  task automatic functional_clock(input bit register, input real delay, input real half);
    clocks_running++;
    #(delay);
    while (functional_clocks_on) begin
      #(half);
      if (register) clk_reg = 1;
      else clk_core = 1;
      #(half);
      if (register) clk_reg = 0;
      else clk_core = 0;
    end
    clocks_running--;
  endtask

  task automatic start_shift_clocks(input int first_quarter);
    shift_clocks_on = 1;
    fork
      shift_clocks(first_quarter);
    join_none
  endtask

  task automatic start_functional_clocks(input real reg_delay);
    functional_clocks_on = 1;
    fork
      functional_clock(0, 0.0, core_period_ns / 2.0);
      functional_clock(1, reg_delay, reg_period_ns / 2.0);
    join_none
  endtask

  // Stop every clock low, each after its current cycle
  task automatic stop_clocks();
    shift_clocks_on = 0;
    functional_clocks_on = 0;
    wait (clocks_running == 0);
    #(1.0);
  endtask

  // Reset tracking
  always @(negedge rst_core_n) begin
    core_in_reset = 1;
    core_reset_edges = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      map_alternate[e] = map_now[e];
      map_alternate_limit[e] = FOREVER;
      map_now[e] = '0;
    end
  end

  always @(posedge rst_core_n) begin
    if (core_in_reset) begin
      core_in_reset = 0;
      headers_lost = 0;
      for (int s = 0; s < SIDEBANDS; s++) begin
        if (rec_state[s] == STATE_OPEN) begin
          rec_state[s] = STATE_LOST;
          headers_lost++;
        end
      end
      open_headers = 0;
      headers_accepted = '{0, 0};
      copies_sent = '{0, 0, 0, 0};
      malformed_accepted = 0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (map_pending[e]) begin
          map_now[e] = map_pending_value[e];
          map_alternate[e] = '0;
          map_alternate_limit[e] = FOREVER;
        end else begin
          map_alternate_limit[e] = 0;
        end
      end
    end
  end

  always @(negedge rst_reg_n) begin
    reg_in_reset = 1;
    reg_reset_edges = 0;
  end

  always @(posedge rst_reg_n) reg_in_reset = 0;

  // Core monitor
  logic previous_valid [4];
  logic previous_ready [4];
  logic [COPY_BITS-1:0] previous_copy [4];
  longint standing_since [4];

  always @(posedge clk_core) begin
    logic valid [4];
    logic ready [4];
    logic [COPY_BITS-1:0] copy [4];
    logic pl_valid [2];
    logic pl_ready [2];
    logic [15:0] pl_sideband [2];
    bit accepted [2];

    cycle++;
    valid = '{qm0_valid, qm1_valid, qm2_valid, qm3_valid};
    ready = '{qm0_ready, qm1_ready, qm2_ready, qm3_ready};
    copy = '{qm0_copy, qm1_copy, qm2_copy, qm3_copy};
    pl_valid = '{pl0_valid, pl1_valid};
    pl_ready = '{pl0_ready, pl1_ready};
    pl_sideband = '{pl0_sideband, pl1_sideband};

    // Outputs held low in reset
    if (core_in_reset) begin
      core_reset_edges++;
      if (core_reset_edges >= CORE_RESET_ENTRY) begin
        core_checking = 1;
        for (int l = 0; l < 2; l++)
          if (pl_ready[l] !== 1'b0) fail($sformatf("pl%0d_ready high %0d edges into a core reset", l, core_reset_edges));
        for (int k = 0; k < 4; k++)
          if (valid[k] !== 1'b0) fail($sformatf("qm%0d_valid high %0d edges into a core reset", k, core_reset_edges));
      end
    end

    if (core_checking) begin

      // Parser link acceptances
      accepted = '{0, 0};
      for (int l = 0; l < 2; l++) begin
        if (pl_valid[l] && pl_ready[l]) begin
          int sideband;
          if (junk_inputs || !present[l]) fail($sformatf("pl%0d accepted a header outside traffic", l));
          sideband = int'(pl_sideband[l]);
          if (rec_state[sideband] != STATE_FREE) fail($sformatf("bench reused sideband %04x", sideband));
          rec_state[sideband] = STATE_OPEN;
          rec_vector[sideband] = drive_vector[l];
          rec_next[sideband] = 0;
          rec_accept[sideband] = cycle;
          accepted_order[accepted_total] = sideband;
          accepted_total++;
          open_headers++;
          headers_accepted[l]++;
          if (header_memory[drive_vector[l]][256]) malformed_accepted++;
          pl_accepted[l] = 1;
          accepted[l] = 1;
        end
      end

      // Fairness streaks
      for (int l = 0; l < 2; l++) begin
        if (accepted[l] && !accepted[1-l] && pl_valid[1-l]) begin
          alone_streak[l]++;
          if (alone_streak[l] > alone_streak_maximum) alone_streak_maximum = alone_streak[l];
        end
        if (accepted[1-l]) alone_streak[l] = 0;
      end

      // Queue-manager links
      for (int k = 0; k < 4; k++) begin
        if (!core_in_reset && previous_valid[k] && !previous_ready[k]) begin
          if (!valid[k]) fail($sformatf("qm%0d_valid fell without a transfer", k));
          if (copy[k] != previous_copy[k]) fail($sformatf("qm%0d_copy changed while valid and not ready", k));
        end
        if (valid[k] && !(previous_valid[k] && !previous_ready[k])) standing_since[k] = cycle - 1;
        if (record_history && cycle - history_start < HISTORY && cycle > history_start)
          link_standing[k][cycle - 1 - history_start] = valid[k];
        if (valid[k] && ready[k]) begin
          check_copy(k, copy[k], standing_since[k]);
          tile_transfers[copy[k][11:9]]++;
          same_tile_run[k] = last_tile[k] == int'(copy[k][11:9]) ? same_tile_run[k] + 1 : 1;
          last_tile[k] = int'(copy[k][11:9]);
          // Skip the copies that already stood past the merge
          if (run_tracking && tracked_copies[k] < 68) begin
            tracked_copies[k]++;
            if (tracked_copies[k] == 4) same_tile_run[k] = 1;
            if (tracked_copies[k] > 4 && same_tile_run[k] > same_tile_run_maximum) same_tile_run_maximum = same_tile_run[k];
          end
          link_transfers[k]++;
          copies_sent[k]++;
        end
      end
    end

    for (int k = 0; k < 4; k++) begin
      previous_valid[k] = valid[k];
      previous_ready[k] = ready[k];
      previous_copy[k] = copy[k];
    end
  end

  // Check scan_en at every edge of every clock
  // It must be exactly 0 at every functional and capture edge, which the constraints' hold exceptions on the
  // lockup latches rely on, and known in shift. The phase clocks and clk_reg can see a pulse that misses clk_core.
  function automatic bit scan_en_right();
    if (!test_mode || capture_run) return scan_en === 1'b0;
    return !$isunknown(scan_en);
  endfunction

  function automatic string scan_en_message(input string clock);
    if (scan_en === 1'b1) return $sformatf("scan_en is high outside shifting, at a %s edge", clock);
    return $sformatf("scan_en is %b, not a known level, at a %s edge", scan_en, clock);
  endfunction

  scan_en_core: assert property (@(posedge clk_core) scan_en_right()) else fail(scan_en_message("clk_core"));
  scan_en_reg: assert property (@(posedge clk_reg) scan_en_right()) else fail(scan_en_message("clk_reg"));
  scan_en_shift_1: assert property (@(posedge clk_shift_1) scan_en_right()) else fail(scan_en_message("clk_shift_1"));
  scan_en_shift_2: assert property (@(posedge clk_shift_2) scan_en_right()) else fail(scan_en_message("clk_shift_2"));
  scan_en_shift_3: assert property (@(posedge clk_shift_3) scan_en_right()) else fail(scan_en_message("clk_shift_3"));

  // Check that a link whose row holds copies carries one at every ready edge
  logic [3:0] qm_valid_bus;
  logic [3:0] qm_ready_bus;
  assign qm_valid_bus = {qm3_valid, qm2_valid, qm1_valid, qm0_valid};
  assign qm_ready_bus = {qm3_ready, qm2_ready, qm1_ready, qm0_ready};

  for (genvar k = 0; k < 4; k++) begin : g_link
    full_rate: assert property (@(posedge clk_core) disable iff (core_in_reset || !core_checking)
      full_rate_expected[k] && qm_ready_bus[k] |-> qm_valid_bus[k])
      else fail($sformatf("qm%0d_valid low at a ready edge while its row holds copies", k));
  end

  // Parser link drivers
  always @(negedge clk_core) begin
    for (int l = 0; l < 2; l++) begin
      if (pl_accepted[l]) begin
        present[l] = 0;
        pl_accepted[l] = 0;
      end
      if (present[l] && withdraw_percent[l] > 0 && random_below(100) < withdraw_percent[l]) present[l] = 0;
      if (!present[l] && source_left[l] > 0 && random_below(100) < valid_percent[l]) begin
        int set;
        set = source_set[l];
        if (source_sequential[l]) begin
          drive_vector[l] = set_start(set) + source_position[l] % set_count(set);
          source_position[l] += 2;
        end else begin
          drive_vector[l] = set_start(set) + random_below(set_count(set));
        end
        drive_sideband[l] = next_sideband;
        next_sideband++;
        if (next_sideband >= SIDEBANDS) fail("sidebands exhausted");
        source_left[l]--;
        present[l] = 1;
      end
    end
    if (junk_inputs) begin
      pl0_valid = random32() % 2 == 1;
      pl1_valid = random32() % 2 == 1;
      pl0_header = random256();
      pl1_header = random256();
      pl0_sideband = 16'(random32());
      pl1_sideband = 16'(random32());
    end else begin
      pl0_valid = present[0];
      pl1_valid = present[1];
      pl0_header = header_memory[drive_vector[0]][255:0];
      pl1_header = header_memory[drive_vector[1]][255:0];
      pl0_sideband = 16'(drive_sideband[0]);
      pl1_sideband = 16'(drive_sideband[1]);
    end
  end

  // Queue-manager readiness
  always @(negedge clk_core) begin
    logic [3:0] ready;
    pulse_count++;
    case (ready_mode)
      READY_HIGH: ready = 4'b1111;
      READY_RANDOM: for (int k = 0; k < 4; k++) ready[k] = random_below(100) < ready_percent;
      READY_PULSE: ready = pulse_count % pulse_period == 0 ? 4'b0001 << (pulse_count / pulse_period) % 4 : 4'b0000;
      READY_MASK: ready = ready_mask;
      READY_PATTERN: for (int k = 0; k < 4; k++) ready[k] = ready_pattern[(pulse_count + k * pattern_stagger) % pattern_length];
      default: ready = 4'b0000;
    endcase
    if (junk_inputs && !ready_in_shift) ready = 4'(random32());
    {qm3_ready, qm2_ready, qm1_ready, qm0_ready} = ready;
  end

  // Register port monitor
  logic previous_ack;
  logic previous_req;
  logic previous_write;
  logic [31:0] previous_rdata;

  always @(posedge clk_reg) begin
    if (!shift_run || shift_done) begin
      if (reg_in_reset) begin
        reg_reset_edges++;
        if (reg_reset_edges >= REG_RESET_ENTRY) begin
          reg_checking = 1;
          if (reg_ack !== 1'b0) fail($sformatf("reg_ack high %0d edges into a register reset", reg_reset_edges));
          if (reg_rdata !== 32'b0) fail($sformatf("reg_rdata %h, not zero, in a register reset", reg_rdata));
        end
      end else if (reg_checking) begin
        if (reg_ack && !previous_ack && !previous_req) fail("reg_ack rose without a request");
        if (!reg_ack && previous_ack && previous_req) fail("reg_ack fell while the request was high");
        if (reg_rdata != previous_rdata && !(reg_ack && !previous_ack && !previous_write))
          fail($sformatf("reg_rdata changed from %h to %h outside a read acknowledge", previous_rdata, reg_rdata));
      end
    end
    previous_ack = reg_ack;
    previous_req = reg_req;
    previous_write = reg_write;
    previous_rdata = reg_rdata;
  end

  // Map bookkeeping
  function automatic bit map_entries(input logic [7:0] address, output int first, output int step, output int count);
    if (address < 8'h80) begin
      first = int'(address);
      step = 1;
      count = 1;
      return 1;
    end
    if (address < 8'h90) begin
      first = int'(address[3:0]);
      step = PORTS;
      count = TILES;
      return 1;
    end
    return 0;
  endfunction

  function automatic void map_write_start(input logic [7:0] address, input logic [31:0] data);
    int first;
    int step;
    int count;
    if (map_entries(address, first, step, count)) begin
      for (int i = 0; i < count; i++) begin
        int e;
        e = first + i * step;
        map_alternate[e] = map_now[e];
        map_alternate_limit[e] = FOREVER;
        map_now[e] = data[8:0];
        map_pending[e] = 1;
        map_pending_value[e] = data[8:0];
      end
    end
  endfunction

  function automatic void map_write_done(input logic [7:0] address);
    int first;
    int step;
    int count;
    if (map_entries(address, first, step, count)) begin
      for (int i = 0; i < count; i++) begin
        int e;
        e = first + i * step;
        map_pending[e] = 0;
        map_alternate_limit[e] = link_transfers[(e / PORTS) % ROWS] + MAP_COPIES_IN_FLIGHT;
      end
    end
  endfunction

  // Register access, sampled and driven at clk_reg falling edges
  bit access_aborted;
  longint acknowledge_cycle;

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] rdata);
    int waited;
    access_aborted = 0;
    @(negedge clk_reg);
    while (!rst_reg_n) @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    if (write) map_write_start(address, data);

    // Wait for the acknowledge
    waited = 0;
    while (!reg_ack) begin
      @(negedge clk_reg);
      waited++;
      if (!rst_reg_n) begin
        reg_req = 0;
        access_aborted = 1;
        return;
      end
      if (waited > 400) fail($sformatf("no reg_ack for address %02x", address));
    end
    rdata = reg_rdata;
    acknowledge_cycle = cycle;
    if (write) map_write_done(address);
    reg_req = 0;

    // Wait for the acknowledge to fall
    waited = 0;
    while (reg_ack) begin
      @(negedge clk_reg);
      waited++;
      if (!rst_reg_n) return;
      if (waited > 400) fail($sformatf("reg_ack stuck high after address %02x", address));
    end
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1, address, data, unused);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    register_access(0, address, 0, data);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected) fail($sformatf("read %02x (%s): %h, expected %h", address, what, data, expected));
  endtask

  // Map programming
  task automatic load_map(input int image, input bit broadcast);
    if (!failed) $display("map: image %0d through %s", image, broadcast ? "the broadcast address" : "tile addresses");
    if (broadcast) begin
      for (int p = 0; p < PORTS; p++) register_write(8'h80 + 8'(p), 32'(map_memory[image * ENTRIES + p]));
    end else begin
      for (int e = 0; e < ENTRIES; e++) register_write(8'(e), 32'(map_memory[image * ENTRIES + e]) | 32'hABCD_E000);
    end
  endtask

  // Traffic control
  task automatic send(input int link, input int set, input int count, input bit sequential, input int percent);
    source_set[link] = set;
    source_sequential[link] = sequential;
    source_position[link] = link;
    valid_percent[link] = percent;
    source_left[link] = count;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_drained(input int limit, input string what);
    int waited;
    waited = 0;
    while (source_left[0] > 0 || source_left[1] > 0 || present[0] || present[1] || open_headers > 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: %0d headers still open after %0d cycles, %0d and %0d left to send", what, open_headers, limit, source_left[0], source_left[1]));
    end
  endtask

  task automatic stop_sources();
    source_left = '{0, 0};
    withdraw_percent = '{0, 0};
  endtask

  // Resets
  task automatic reset_both();
    fork
      begin
        rst_core_n = 0;
        #(CORE_RESET_CYCLES * core_period_ns);
        rst_core_n = 1;
      end
      begin
        rst_reg_n = 0;
        #(REG_RESET_CYCLES * reg_period_ns);
        rst_reg_n = 1;
      end
    join
  endtask

  task automatic reset_core();
    rst_core_n = 0;
    #(CORE_RESET_CYCLES * core_period_ns);
    rst_core_n = 1;
  endtask

  task automatic reset_register_domain();
    rst_reg_n = 0;
    #(REG_RESET_CYCLES * reg_period_ns);
    rst_reg_n = 1;
  endtask

  // Start from random inputs, then both resets at their minimum length
  task automatic random_start();
    junk_inputs = 1;
    reg_req = 1'(random32());
    reg_write = 1'(random32());
    reg_addr = 8'(random32());
    reg_wdata = random32();
    ready_mode = READY_RANDOM;
    wait_core(20 + random_below(8));

    // Capture drives the resets through the test-mode bypass as synchronous
    // inputs, so they change only at a falling clk_core edge there
    if (!capture_run) #(core_period_ns * (random_below(100) / 100.0));

    // Drop the random request as the register domain leaves reset, or it
    // would start an access that the bench never completes. In capture that
    // domain leaves reset long before the core.
    fork
      reset_both();
      begin
        @(posedge rst_reg_n);
        reg_req = 0;
      end
    join
    if (!failed) $display("reset: both domains released at %0t", $realtime);
    junk_inputs = 0;
    reg_req = 0;
    ready_mode = READY_HIGH;
    wait_core(4);
  endtask

  // Counter checks at idle
  task automatic check_counters(input string what);
    expect_read(8'h90, 32'(headers_accepted[0]), {what, " HDR_PL0"});
    expect_read(8'h91, 32'(headers_accepted[1]), {what, " HDR_PL1"});
    for (int k = 0; k < 4; k++) expect_read(8'h92 + 8'(k), 32'(copies_sent[k]), $sformatf("%s COPY_QM%0d", what, k));
    expect_read(8'h96, 32'(malformed_accepted), {what, " MALFORMED"});
  endtask

  // Back-to-back check over the recorded history
  int back_to_back_cases;
  int back_to_back_pairs;

  task automatic check_back_to_back();
    int previous [TILES];
    previous = '{-1, -1, -1, -1, -1, -1, -1, -1};
    back_to_back_cases = 0;
    back_to_back_pairs = 0;
    for (int i = 0; i < accepted_total; i++) begin
      int b;
      b = accepted_order[i];
      if (rec_state[b] == STATE_DONE && rec_accept[b] > history_start) begin
        int tile;
        int a;
        tile = rec_tile[b];
        a = previous[tile];
        if (a >= 0 && rec_last[a] < rec_first[b] && rec_accept[b] + latency_minimum + 1 <= rec_last[a]) begin
          int link;
          int partner;
          bit partner_idle;
          link = tile % ROWS;
          partner = tile < ROWS ? tile + ROWS : tile - ROWS;
          back_to_back_pairs++;

          // No idle link cycle while the next header was due
          for (longint e = rec_last[a] + 1; e < rec_first[b]; e++)
            if (!link_standing[link][e - history_start])
              fail($sformatf("tile %0d: link %0d idle at cycle %0d between sideband %04x and %04x", tile, link, e, a, b));
          partner_idle = 1;
          for (int j = 0; j < accepted_total; j++) begin
            int s;
            s = accepted_order[j];
            if (rec_state[s] == STATE_DONE && rec_tile[s] == partner
                && rec_first[s] <= rec_first[b] + 2 && rec_last[s] + 2 >= rec_last[a])
              partner_idle = 0;
          end
          if (partner_idle) back_to_back_cases++;
        end
        if (a < 0 || rec_first[b] > rec_first[a]) previous[tile] = b;
      end
    end
  endtask

  // Runs
  task automatic run_workload();
    longint tiles_start [TILES];
    longint headers_by_tile [TILES];
    longint window_start;
    longint window_cycles;
    longint copies_start;
    longint headers_start;
    longint copies_end;
    longint headers_end;
    longint copies_rate;
    longint headers_rate;
    load_map(MAP_UNIFORM, 1);
    ready_mode = READY_HIGH;
    send(0, SET_WORKLOAD, 100000, 0, 100);
    send(1, SET_WORKLOAD, 100000, 0, 100);
    if (!failed) $display("workload: both links valid every cycle, every link ready");
    wait_core(400);
    window_cycles = 2000;
    window_start = cycle;
    copies_start = link_transfers[0] + link_transfers[1] + link_transfers[2] + link_transfers[3];
    headers_start = headers_accepted[0] + headers_accepted[1];
    if (!failed) $display("FIGURE workload_window_from_ns %0d", longint'($realtime));
    tiles_start = tile_transfers;
    headers_by_tile = tile_headers;
    wait_core(int'(window_cycles));
    copies_end = link_transfers[0] + link_transfers[1] + link_transfers[2] + link_transfers[3];
    headers_end = headers_accepted[0] + headers_accepted[1];
    if (!failed) $display("FIGURE workload_window_to_ns %0d", longint'($realtime));
    copies_rate = (copies_end - copies_start) * 1000 / (cycle - window_start);
    headers_rate = (headers_end - headers_start) * 1000 / (cycle - window_start);
    if (!failed) $display("FIGURE copies_per_kcycle %0d", copies_rate);
    if (!failed) $display("FIGURE headers_per_kcycle %0d", headers_rate);
    if (copies_rate < WORKLOAD_COPIES_PER_KCYCLE)
      fail($sformatf("workload: %0d copies per 1000 cycles, below %0d", copies_rate, WORKLOAD_COPIES_PER_KCYCLE));
    if (headers_rate < WORKLOAD_HEADERS_PER_KCYCLE)
      fail($sformatf("workload: %0d headers per 1000 cycles, below %0d", headers_rate, WORKLOAD_HEADERS_PER_KCYCLE));

    // Headers spread over every tile: each within half and one and a half times an even share
    for (int t = 0; t < TILES; t++) begin
      longint copies;
      longint headers;
      copies = tile_transfers[t] - tiles_start[t];
      headers = tile_headers[t] - headers_by_tile[t];
      if (!failed) $display("workload: tile %0d took %0d headers and sent %0d copies in the window", t, headers, copies);
      if (headers == 0) fail($sformatf("workload: tile %0d took no header in the window", t));
      if (copies * TILES * 2 < copies_end - copies_start || copies * TILES * 2 > 3 * (copies_end - copies_start))
        fail($sformatf("workload: tile %0d sent %0d of %0d copies, outside half to one and a half times an even share", t, copies, copies_end - copies_start));
    end
    stop_sources();
    wait_drained(2000, "workload");
    if (!failed) $display("workload: %0d headers, %0d copies checked", accepted_total, link_transfers[0] + link_transfers[1] + link_transfers[2] + link_transfers[3]);
  endtask

  task automatic run_latency();
    int sets [4];
    int previous_tile;
    sets = '{SET_SINGLE, SET_WORKLOAD, SET_DIRECTED, SET_RANDOM};
    ready_mode = READY_HIGH;
    latency_maximum = 0;
    previous_tile = -1;
    for (int i = 0; i < 24; i++) begin
      int accepted_before;
      accepted_before = accepted_total;
      send(i % 2, sets[i % 4], 1, 0, 100);
      wait_drained(200, "latency");
      if (accepted_total != accepted_before + 1) begin
        fail($sformatf("latency: header %0d, %0d headers accepted, expected 1", i, accepted_total - accepted_before));
      end else begin
        // Every tile has its credits back on an idle engine, so the search takes the tile after the last one granted
        int tile;
        tile = rec_tile[accepted_order[accepted_before]];
        if (previous_tile >= 0 && tile != (previous_tile + 1) % TILES)
          fail($sformatf("latency: header %0d took tile %0d on an idle engine, after tile %0d, expected tile %0d", i, tile, previous_tile, (previous_tile + 1) % TILES));
        previous_tile = tile;
      end
      wait_core(24);
    end
    if (!failed) $display("latency: %0d idle-engine headers, first copy %0d to %0d edges after acceptance", latency_samples, latency_minimum, latency_maximum);
    if (!failed) $display("latency: each header took the tile after the one before, the last tile %0d", previous_tile);
    if (!failed) $display("FIGURE first_copy_latency_cycles %0d", latency_maximum);
    if (latency_maximum > 12) fail($sformatf("first-copy latency %0d over 12 cycles", latency_maximum));
    if (latency_minimum != FIRST_COPY_LATENCY || latency_maximum != FIRST_COPY_LATENCY)
      fail($sformatf("first-copy latency %0d to %0d, the specification gives %0d", latency_minimum, latency_maximum, FIRST_COPY_LATENCY));
  endtask

  task automatic run_directed();
    int count;
    count = set_count(SET_DIRECTED);

    // Reset maps leave every entry disabled
    if (!failed) $display("directed: %0d headers with every map entry disabled, random readiness", count);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    send(0, SET_DIRECTED, (count + 1) / 2, 1, 100);
    send(1, SET_DIRECTED, count / 2, 1, 100);
    wait_drained(20000, "directed, maps disabled");

    if (!failed) $display("directed: again with a uniform map, every link ready, gaps in valid");
    ready_mode = READY_HIGH;
    wait_core(10);
    load_map(MAP_UNIFORM, 1);
    send(0, SET_DIRECTED, (count + 1) / 2, 1, 70);
    send(1, SET_DIRECTED, count / 2, 1, 70);
    wait_drained(20000, "directed, uniform map");

    // Length sums that reach 32 at one adder node, spread over every tile
    if (!failed) $display("directed: tree lengths adding up to 32 in one pair");
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    send(0, SET_WRAP, 500, 0, 100);
    send(1, SET_WRAP, 500, 0, 100);
    wait_drained(20000, "directed, length sums of 32");
    check_counters("directed");
  endtask

  // Unequal maps and three phases of valid and ready rates. With +mode=capture
  // the same traffic runs in the capture configuration, where a clock gate held
  // open by its test enable would reload its registers in every cycle.
  task automatic run_random();
    if (!failed) $display("random: unequal maps written per tile");
    load_map(MAP_UNEQUAL, 0);
    for (int phase = 0; phase < 3; phase++) begin
      ready_mode = phase == 1 ? READY_HIGH : READY_RANDOM;
      ready_percent = phase == 0 ? 30 : 80;
      withdraw_percent = '{10, 10};
      send(0, SET_RANDOM, 400, 0, 30 + 35 * phase);
      send(1, SET_RANDOM, 400, 0, 90 - 20 * phase);
      if (!failed) $display("random: phase %0d, ready %0d%%", phase, ready_mode == READY_HIGH ? 100 : ready_percent);
      wait_drained(20000, "random");
    end
    check_counters("random");
  endtask

  task automatic run_maps();
    logic [31:0] data;

    // Disabled entries on the last port
    if (!failed) $display("maps: ports 8 to 15 disabled in every tile");
    load_map(MAP_UPPER_DISABLED, 1);
    send(0, SET_DIRECTED, 200, 0, 100);
    send(1, SET_MIXED, 200, 0, 100);
    wait_drained(20000, "maps, upper ports disabled");

    // Map writes meeting copies in flight
    if (!failed) $display("maps: writes while copies are in flight");
    send(0, SET_WORKLOAD, 100000, 0, 100);
    send(1, SET_RANDOM, 100000, 0, 100);
    for (int i = 0; i < 48; i++) begin
      logic [7:0] address;
      address = i % 3 == 0 ? 8'h80 + 8'(random_below(16)) : 8'(random_below(ENTRIES));
      register_write(address, 32'(random_below(512)));
    end
    stop_sources();
    wait_drained(4000, "maps, writes in flight");

    // Unequal maps, then broadcast over part of them
    if (!failed) $display("maps: unequal maps, then a broadcast of ports 0 to 7");
    load_map(MAP_UNEQUAL, 0);
    for (int p = 0; p < 8; p++) register_write(8'h80 + 8'(p), 32'h100 | 32'(p * 17));
    for (int t = 0; t < TILES; t++) begin
      expect_read(8'(t * PORTS + 3), 32'h100 | 32'(3 * 17), "broadcast entry");
      expect_read(8'(t * PORTS + 12), 32'(map_memory[MAP_UNEQUAL * ENTRIES + t * PORTS + 12]), "tile entry");
    end
    send(0, SET_RANDOM, 300, 0, 100);
    send(1, SET_MIXED, 300, 0, 100);
    wait_drained(20000, "maps, broadcast over unequal");
    register_read(8'h00, data);
  endtask

  task automatic run_back_to_back();
    // The tile choice is free. Bursts of one- and two-copy headers stack
    // headers on whichever tiles the allocator picks, and every pair of
    // consecutive headers that one tile served is examined afterwards: the
    // link may not idle once the second header was due. With rows 1 to 3
    // held only tiles 0 and 4 have credit, so pairs arise on them whatever
    // the choice. A tile alone on its link is tested in its own testbench.
    ready_mode = READY_HIGH;
    load_map(MAP_UNIFORM, 1);
    latency_minimum = 1000;
    record_history = 1;
    history_start = cycle;
    for (int burst = 1; burst <= 16; burst++) begin
      send(0, SET_MIXED, burst, 1, 100);
      if (burst % 2 == 0) send(1, SET_MIXED, burst, 1, 100);
      wait_drained(2000, "back-to-back");
      wait_core(20);
    end

    // Rows 1 to 3 blocked, so only tiles 0 and 4 have credit
    if (!failed) $display("back-to-back: rows 1 to 3 held, bursts into row 0");
    ready_mode = READY_MASK;
    ready_mask = 4'b0001;
    send(0, SET_SINGLE, 40, 0, 100);
    send(1, SET_SINGLE, 40, 0, 100);
    wait_core(200);
    stop_sources();
    wait_core(60);
    for (int burst = 2; burst <= 6; burst++) begin
      send(0, SET_MIXED, burst, 1, 100);
      wait_core(40);
    end
    ready_mode = READY_HIGH;
    wait_drained(4000, "back-to-back drain");
    record_history = 0;
    check_back_to_back();
    if (!failed) $display("back-to-back: %0d header pairs due on one tile, %0d of them with the row partner idle", back_to_back_pairs, back_to_back_cases);
    if (back_to_back_pairs == 0) fail("no tile received a header while the one before it still had copies to send");
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [MAP_ENTRY_BITS-1:0] written [ENTRIES];

    // Reset values
    if (!failed) $display("registers: reset values");
    for (int e = 0; e < ENTRIES; e += 9) expect_read(8'(e), 0, "map after reset");
    check_counters("after reset");
    expect_read(8'hA0, 0, "unused");

    // Writes and reads back to back
    if (!failed) $display("registers: map writes and reads back to back");
    for (int i = 0; i < 40; i++) begin
      int e;
      e = random_below(ENTRIES);
      register_write(8'(e), random32());
      expect_read(8'(e), 32'(map_now[e]), "map entry");
    end
    register_write(8'h27, 32'hFFFF_FFFF);
    expect_read(8'h27, 32'h1FF, "upper bits");

    // Broadcast
    if (!failed) $display("registers: broadcast writes");
    register_write(8'h85, 32'h155);
    register_write(8'h8F, 32'h0AA);
    for (int t = 0; t < TILES; t++) begin
      expect_read(8'(t * PORTS + 5), 32'h155, "broadcast port 5");
      expect_read(8'(t * PORTS + 15), 32'h0AA, "broadcast port 15");
    end
    register_write(8'h05, 32'h033);
    expect_read(8'h85, 32'h033, "MAP_ALL reads tile 0");
    expect_read(8'h15, 32'h155, "other tile kept");

    // Every bit of every entry written and read as one and as zero
    if (!failed) $display("registers: every entry with a pattern, unused addresses, then the inverse pattern");
    for (int e = 0; e < ENTRIES; e++) register_write(8'(e), 32'((e * 37) ^ 9'h0A5));

    for (int address = 8'h97; address <= 8'hFF; address += 13) begin
      register_write(8'(address), 32'hFFFF_FFFF);
      expect_read(8'(address), 0, "unused");
    end
    register_write(8'hFF, 32'hFFFF_FFFF);
    expect_read(8'hFF, 0, "unused");
    for (int e = 0; e < ENTRIES; e++) expect_read(8'(e), 32'(map_now[e]), "map after unused writes");
    for (int e = 0; e < ENTRIES; e++) register_write(8'(e), 32'(~map_now[e]));
    for (int e = 0; e < ENTRIES; e++) expect_read(8'(e), 32'(map_now[e]), "inverse pattern");

    // Counters with traffic, read while counting, then idle and cleared
    if (!failed) $display("registers: counters");
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    send(0, SET_RANDOM, 150, 0, 80);
    send(1, SET_DIRECTED, 150, 0, 60);
    for (int i = 0; i < 6; i++) begin
      longint low;
      longint high;
      low = copies_sent[i % 4];
      register_read(8'h92 + 8'(i % 4), data);
      high = copies_sent[i % 4];
      if (data < 32'(low) || data > 32'(high))
        fail($sformatf("COPY_QM%0d read %0d while counting, outside %0d to %0d", i % 4, data, low, high));
      low = headers_accepted[i % 2];
      register_read(8'h90 + 8'(i % 2), data);
      high = headers_accepted[i % 2];
      if (data < 32'(low) || data > 32'(high))
        fail($sformatf("HDR_PL%0d read %0d while counting, outside %0d to %0d", i % 2, data, low, high));
    end
    wait_drained(20000, "registers");
    check_counters("idle");
    for (int address = 8'h90; address <= 8'h96; address++) begin
      register_write(8'(address), 32'h1234_5678);
      expect_read(8'(address), 0, "cleared counter");
    end
    headers_accepted = '{0, 0};
    copies_sent = '{0, 0, 0, 0};
    malformed_accepted = 0;
    send(0, SET_DIRECTED, 60, 1, 100);
    send(1, SET_SINGLE, 30, 0, 100);
    wait_drained(20000, "registers after clear");
    check_counters("after clear");
  endtask

  task automatic run_core_resets();
    logic [31:0] data;
    longint handshake_start;
    int handshake_cycles;

    // Mid-traffic
    if (!failed) $display("resets: core reset in mid-traffic");
    load_map(MAP_UNIFORM, 1);
    for (int i = 0; i < 4; i++) begin
      ready_mode = i == 1 ? READY_HIGH : READY_RANDOM;
      ready_percent = 50;
      send(0, SET_RANDOM, 100000, 0, 90);
      send(1, SET_WORKLOAD, 100000, 0, 90);

      // Fill every copy buffer before the last reset
      if (i == 3) begin
        ready_mode = READY_LOW;
        send(0, SET_FULL, 100000, 0, 100);
        send(1, SET_FULL, 100000, 0, 100);
      end
      wait_core(150 + random_below(100));
      #(core_period_ns * (random_below(100) / 100.0));
      reset_core();
      ready_mode = READY_HIGH;
      wait_core(1);
      if (!failed) $display("resets: released at %0t with %0d headers lost", $realtime, headers_lost);
      wait_core(119);
      stop_sources();
      wait_drained(6000, "after a core reset");
      check_counters("after a core reset");
      load_map(MAP_UNIFORM, 1);
    end

    // Sweep over a register write
    // Measure one handshake, then sweep past its end
    handshake_start = cycle;
    register_write(8'h42, 32'h0);
    handshake_cycles = int'(cycle - handshake_start);
    if (!failed) $display("resets: core reset at every offset of a register write, %0d clk_core cycles each", handshake_cycles);
    for (int offset = 0; offset <= handshake_cycles + 4; offset += 1) begin
      logic [31:0] value;
      longint acknowledged;
      longint asserted;
      value = 32'h100 | 32'(offset);
      fork
        begin
          register_write(8'h42, value);
          acknowledged = acknowledge_cycle;
        end
        begin
          @(posedge reg_req);
          wait_core(offset);
          #(core_period_ns * 0.3);
          asserted = cycle;
          reset_core();

          // Access in the first cycle after the reset ends
          send(offset % 2, SET_SINGLE, 1, 0, 100);
        end
      join
      wait_drained(400, "header after a core reset");
      register_read(8'h42, data);
      if (acknowledged < asserted) begin
        if (data !== 0) fail($sformatf("offset %0d: write acknowledged before the reset survived it (%h)", offset, data));
      end else if (acknowledged > asserted + CORE_RESET_CYCLES + 2) begin
        if (data !== value) fail($sformatf("offset %0d: write acknowledged after the reset read back %h", offset, data));
      end else if (data !== value && data !== 0) begin
        fail($sformatf("offset %0d: entry %h is neither the write nor the reset value", offset, data));
      end
      map_now[8'h42] = data[8:0];
    end

    // Register access in the first clk_reg cycle after a core reset
    if (!failed) $display("resets: register access right after a core reset");
    for (int i = 0; i < 4; i++) begin
      register_write(8'h11, 32'h1AB);
      reset_core();
      if (i % 2 == 0) expect_read(8'h11, 0, "map right after a core reset");
      else begin
        register_write(8'h11, 32'h1CD);
        expect_read(8'h11, 32'h1CD, "write right after a core reset");
      end
    end
    send(0, SET_MIXED, 50, 0, 100);
    send(1, SET_MIXED, 50, 0, 100);
    wait_drained(6000, "after the reset sweep");
    check_counters("end of core resets");
  endtask

  task automatic run_register_resets();
    logic [31:0] data;
    logic [31:0] again;
    realtime handshake_time;
    int handshake_cycles;

    // Register reset alone must not disturb traffic
    if (!failed) $display("resets: register reset at every offset of a write, traffic running");
    load_map(MAP_UNIFORM, 1);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    send(0, SET_RANDOM, 100000, 0, 70);
    send(1, SET_MIXED, 100000, 0, 70);
    handshake_time = $realtime;
    register_write(8'h0F, 32'(map_now[8'h0F]));
    handshake_cycles = int'(($realtime - handshake_time) / reg_period_ns);
    if (!failed) $display("resets: a write takes %0d clk_reg cycles", handshake_cycles);
    for (int offset = 0; offset <= handshake_cycles + 2; offset++) begin
      logic [MAP_ENTRY_BITS-1:0] old_value;
      logic [MAP_ENTRY_BITS-1:0] new_value;
      int e;
      e = 16 + offset;
      old_value = map_now[e];
      new_value = 9'h100 | 9'(8'h60 + offset);
      fork
        register_write(8'(e), 32'(new_value));
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge clk_reg);
          #(reg_period_ns * 0.4);
          reset_register_domain();
        end
      join

      // Access in the first cycle after the reset ends
      register_read(8'(e), data);
      if (data[8:0] !== old_value && data[8:0] !== new_value)
        fail($sformatf("offset %0d: entry %h after a register reset, expected %h or %h", offset, data, old_value, new_value));
      if (!map_pending[e] && data[8:0] !== new_value)
        fail($sformatf("offset %0d: write acknowledged before the register reset was lost", offset));

      // Read again: the cut-off write must be settled before the first read is acknowledged
      register_read(8'(e), again);
      if (again !== data)
        fail($sformatf("offset %0d: entry %h on the first read after a register reset, %h on the next", offset, data, again));
      map_now[e] = data[8:0];
      map_pending[e] = 0;
      map_alternate_limit[e] = link_transfers[(e / PORTS) % ROWS] + MAP_COPIES_IN_FLIGHT;
    end
    stop_sources();
    wait_drained(8000, "register resets");
    check_counters("after register resets");

    // Requests once the register domain is in reset are ignored
    if (!failed) $display("resets: a write request held through a register reset");
    @(negedge clk_reg);
    rst_reg_n = 0;
    repeat (REG_RESET_ENTRY) @(negedge clk_reg);
    reg_write = 1;
    reg_addr = 8'h2C;
    reg_wdata = 32'h1F0;
    reg_req = 1;
    repeat (REG_RESET_CYCLES + 2) @(negedge clk_reg);
    reg_req = 0;
    @(negedge clk_reg);
    rst_reg_n = 1;
    expect_read(8'h2C, 32'(map_now[8'h2C]), "entry after a request in a register reset");

    // Both together in mid-traffic
    if (!failed) $display("resets: both resets together in mid-traffic");
    send(0, SET_RANDOM, 100000, 0, 90);
    send(1, SET_WORKLOAD, 100000, 0, 90);
    fork
      register_write(8'h33, 32'h1EE);
      begin
        wait_core(7);
        reset_both();
      end
    join
    wait_core(100);
    stop_sources();
    wait_drained(6000, "after both resets");
    register_read(8'h33, data);
    if (data !== 0 && data !== 32'h1EE) fail($sformatf("entry %h after both resets, expected 0 or 1ee", data));
    map_now[8'h33] = data[8:0];
    map_pending[8'h33] = 0;
    map_alternate_limit[8'h33] = link_transfers[3] + MAP_COPIES_IN_FLIGHT;
    check_counters("after both resets");
  endtask

  task automatic run_fairness();
    int share;
    int capacity;
    longint first [2];
    longint count [2];
    // Every link held: each tile takes TILE_CREDITS sixteen-copy headers and
    // cannot finish any of them, and each skid buffer holds two more
    if (!failed) $display("fairness: every link held, headers of sixteen copies");
    ready_mode = READY_LOW;
    first = '{headers_accepted[0], headers_accepted[1]};
    send(0, SET_FULL, 100, 0, 100);
    send(1, SET_FULL, 100, 0, 100);
    wait_core(300);
    capacity = int'(headers_accepted[0] + headers_accepted[1] - first[0] - first[1]);
    if (!failed) $display("fairness: %0d headers taken with every link held", capacity);
    if (capacity != TILES * TILE_CREDITS + 4)
      fail($sformatf("fairness: %0d headers taken with every link held, expected %0d", capacity, TILES * TILE_CREDITS + 4));
    stop_sources();

    // Both tiles of every row now hold copies, so the merge must alternate,
    // also after a stall in which it granted neither
    run_tracking = 1;
    tracked_copies = '{0, 0, 0, 0};
    same_tile_run_maximum = 0;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    wait_drained(4000, "fairness, capacity");
    run_tracking = 0;
    if (!failed) $display("fairness: longest run of copies from one tile of a row %0d", same_tile_run_maximum);
    if (same_tile_run_maximum > 1)
      fail($sformatf("fairness: %0d copies in a row from one tile while both tiles of its row held copies", same_tile_run_maximum));

    if (!failed) $display("fairness: one queue-manager link ready at a time, both parser links valid");
    ready_mode = READY_PULSE;
    pulse_period = 5;
    send(0, SET_SINGLE, 100000, 0, 100);
    send(1, SET_SINGLE, 100000, 0, 100);
    wait_core(200);
    first = '{headers_accepted[0], headers_accepted[1]};
    alone_streak = '{0, 0};
    alone_streak_maximum = 0;
    wait_core(2400);
    count = '{headers_accepted[0] - first[0], headers_accepted[1] - first[1]};
    stop_sources();
    ready_mode = READY_HIGH;
    if (!failed) $display("fairness: link 0 accepted %0d, link 1 accepted %0d, longest run alone %0d",
             count[0], count[1], alone_streak_maximum);
    if (count[0] + count[1] < 100) fail("fairness: fewer than 100 headers accepted");
    share = int'(count[0] * 100 / (count[0] + count[1]));
    if (share < 40 || share > 60) fail($sformatf("fairness: link 0 got %0d%% of the headers", share));
    if (alone_streak_maximum > 3) fail($sformatf("fairness: one link accepted %0d times in a row while the other waited", alone_streak_maximum));
    wait_drained(4000, "fairness");
    check_counters("fairness");
  endtask

  // Shift random data through the chains from functional mode
  // The clocks stop low before test_mode and scan_en change, because each tile's clock mux would pass a glitch.
  // They start at the given quarter of the shift period and stop after 0 to 3 shift-clock edges that follow the
  // last clk_core edge. The parser links and the register port carry random data, and every qm*_ready is held
  // high, which leaves the tiles lightly loaded at the stop. No output is judged from here until each reset has
  // acted, because the shift leaves every register of the scanned netlist at random.
  task automatic shift_random(input int cycles, input int first_quarter, input int last_edges);
    stop_clocks();
    core_checking = 0;
    reg_checking = 0;
    stop_sources();
    junk_inputs = 1;
    ready_in_shift = 1;
    ready_mode = READY_HIGH;
    test_mode = 1;
    #(1.0);
    scan_en = 1;
    scan_in = TOP_SCAN_CHAINS'(random32());
    #(1.0);
    start_shift_clocks(first_quarter);
    fork
      begin
        repeat (cycles) @(posedge clk_core);
        #(SHIFT_PERIOD_NS / 4.0 * (last_edges + 0.5));
        shift_clocks_on = 0;
      end
      for (int i = 0; i < cycles; i++) begin
        @(negedge clk_core);
        scan_in = TOP_SCAN_CHAINS'(random32());
        reg_req = 1'(random32());
        reg_write = 1'(random32());
        reg_addr = 8'(random32());
        reg_wdata = random32();
      end
    join
  endtask

  // Return from shift to functional mode through both resets
  // The clocks stop, scan_en and test_mode fall, both resets are asserted, and each clock then runs at its
  // functional period while its reset is low. The first accesses come in the first cycle after each reset
  // ends: headers on both parser links, and a map write on the register port, read back.
  task automatic return_to_functional(input string what);
    int entry;
    int other;
    logic [31:0] value;
    stop_clocks();
    scan_en = 0;
    test_mode = 0;
    #(1.0);
    rst_core_n = 0;
    rst_reg_n = 0;
    #(1.0);
    shift_done = 1;
    core_period_ns = period_ns;
    reg_period_ns = REG_PERIOD_NS;
    entry = random_below(ENTRIES);
    other = (entry + 1 + random_below(ENTRIES - 1)) % ENTRIES;
    value = 32'h100 | 32'(random_below(256));
    start_functional_clocks(random_below(400) / 100.0);
    if (!failed) $display("shift: both resets asserted with the clocks stopped, clk_core and clk_reg started at %0t", $realtime);
    fork
      begin
        repeat (RETURN_CORE_CYCLES) @(posedge clk_core);
        #(core_period_ns * (10 + random_below(80)) / 100.0);
        rst_core_n = 1;
        junk_inputs = 0;
        ready_in_shift = 0;
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        send(0, SET_MIXED, 30, 0, 100);
        send(1, SET_RANDOM, 30, 0, 100);
      end
      begin
        repeat (RETURN_REG_CYCLES) @(posedge clk_reg);
        #(reg_period_ns * (10 + random_below(80)) / 100.0);
        reg_req = 0;
        rst_reg_n = 1;
        register_write(8'(entry), value);
        expect_read(8'(entry), value, {what, ", map write right after both resets"});
        expect_read(8'(other), 0, {what, ", map entry after both resets"});
      end
    join
    if (!failed) $display("shift: both resets released by %0t, %0d headers lost, traffic from the first cycle", $realtime, headers_lost);
    wait_drained(4000, what);
    check_counters(what);
  endtask

  task automatic run_shift();
    // RTL has no chains yet and a scanned netlist shifts the pattern, so only
    // what holds on both is checked: each scan_out bit either never changes,
    // or alternates in every cycle of the last quarter of the run.
    logic [TOP_SCAN_CHAINS-1:0] last;
    int toggles [TOP_SCAN_CHAINS];
    int changes [TOP_SCAN_CHAINS];
    bit pattern;

    // Register port with the capture settings, resets through the test-mode bypass
    if (!failed) $display("shift: register port in test mode before shifting");
    test_mode = 1;
    scan_en = 0;
    rst_core_n = 0;
    rst_reg_n = 0;
    repeat (REG_RESET_CYCLES) @(negedge clk_reg);
    rst_core_n = 1;
    rst_reg_n = 1;

    repeat (2) @(negedge clk_reg);
    register_write(8'h01, 32'h1A5);
    expect_read(8'h01, 32'h1A5, "test mode");
    rst_reg_n = 0;
    repeat (2) @(negedge clk_reg);
    if (reg_rdata !== 32'b0 || reg_ack !== 1'b0)
      fail($sformatf("register reset in test mode left reg_rdata %h, reg_ack %b", reg_rdata, reg_ack));
    rst_reg_n = 1;

    // Shift 0101 into every chain
    scan_en = 1;
    pattern = 0;
    for (int c = 0; c < TOP_SCAN_CHAINS; c++) begin
      toggles[c] = 0;
      changes[c] = 0;
    end
    @(negedge clk_core);
    last = scan_out;
    if (!failed) $display("shift: %0d cycles of 0101 into every chain, four phases at 5 ns", shift_cycles);
    for (int i = 0; i < shift_cycles; i++) begin
      scan_in = {TOP_SCAN_CHAINS{pattern}};
      pattern = !pattern;
      if (i == shift_cycles * 3 / 4) if (!failed) $display("FIGURE shift_window_from_ns %0d", longint'($realtime));
      @(negedge clk_core);
      for (int c = 0; c < TOP_SCAN_CHAINS; c++) begin
        if (scan_out[c] != last[c]) begin
          changes[c]++;
          toggles[c]++;
        end else begin
          toggles[c] = 0;
        end
      end
      last = scan_out;
    end
    if (!failed) $display("FIGURE shift_window_to_ns %0d", longint'($realtime));
    for (int c = 0; c < TOP_SCAN_CHAINS; c++) begin
      if (changes[c] != 0 && toggles[c] < shift_cycles / 4)
        fail($sformatf("shift: scan_out[%0d] stopped alternating %0d cycles before the end", c, toggles[c]));
    end
    if (!failed) $display("shift: %0d scan outputs alternating, %0d constant", count_nonzero(changes), TOP_SCAN_CHAINS - count_nonzero(changes));

    // End after the 0101 shift for the shift power run, so that every clock keeps its shift period
    if (shift_only) return;

    // Leave shift for functional mode through both resets, then fill every tile while the links are held, and drain
    if (!failed) $display("shift: clocks stopped, functional mode at %0.3f ns, both resets", period_ns);
    return_to_functional("after the 0101 shift");
    load_map(MAP_UNIFORM, 1);
    ready_mode = READY_LOW;
    send(0, SET_FULL, 40, 0, 100);
    send(1, SET_RANDOM, 40, 0, 100);
    wait_core(120);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    send(0, SET_RANDOM, 150, 0, 90);
    send(1, SET_MIXED, 150, 0, 90);
    wait_drained(20000, "after the shift");
    check_counters("after the shift");

    // Shift random data in mid-session, every second time with traffic in flight, with each order of the last edges
    for (int pass = 1; pass <= MID_SHIFTS; pass++) begin
      int cycles;
      int first_quarter;
      int last_edges;
      string what;
      string start;
      cycles = MID_SHIFT_MIN + random_below(MID_SHIFT_MAX - MID_SHIFT_MIN + 1);
      first_quarter = random_below(4);
      last_edges = (pass - 1) % 4;
      what = $sformatf("after shift %0d", pass);
      start = "from idle";
      if (pass % 2 == 0) begin
        ready_mode = READY_RANDOM;
        ready_percent = 50;
        send(0, SET_FULL, 100000, 0, 90);
        send(1, SET_MIXED, 100000, 0, 90);
        wait_core(100 + random_below(100));
        start = "from mid-traffic";
      end
      if (!failed) $display("shift %0d of %0d: %0d cycles of random data, entered %s, clocks started at quarter %0d and stopped after %0d shift-clock edges past clk_core",
               pass, MID_SHIFTS, cycles, start, first_quarter, last_edges);
      shift_random(cycles, first_quarter, last_edges);
      return_to_functional(what);

      // Program the maps and run checked traffic
      load_map(pass == 3 ? MAP_UNEQUAL : MAP_UNIFORM, pass != 3);
      ready_mode = READY_RANDOM;
      ready_percent = 40 + 10 * pass;
      withdraw_percent = '{10, 10};
      send(0, SET_RANDOM, 120, 0, 80);
      send(1, pass % 2 == 0 ? SET_FULL : SET_MIXED, 120, 0, 80);
      wait_drained(20000, what);
      check_counters(what);
    end
  endtask

  // Back-pressure on the queue-manager links
  task automatic fill_held(input longint first, input string what);
    int taken;
    ready_mode = READY_LOW;
    send(0, SET_SINGLE, 100000, 0, 100);
    send(1, SET_SINGLE, 100000, 0, 100);
    wait_core(300);
    stop_sources();
    taken = int'(headers_accepted[0] + headers_accepted[1] - first);
    if (!failed) $display("back-pressure: %0d one-copy headers taken with every link held, %s", taken, what);
    if (taken != HELD_SINGLE_HEADERS)
      fail($sformatf("%s: %0d one-copy headers taken with every link held, expected %0d", what, taken, HELD_SINGLE_HEADERS));
  endtask

  task automatic release_held(input string what);
    longint sent_before [4];
    sent_before = link_transfers;
    ready_mode = READY_HIGH;
    full_rate_expected = 4'b1111;
    wait_core(ROW_HELD);
    full_rate_expected = 4'b0000;
    for (int k = 0; k < 4; k++)
      if (link_transfers[k] - sent_before[k] != ROW_HELD)
        fail($sformatf("%s: qm%0d carried %0d copies in the %0d cycles after the release", what, k, link_transfers[k] - sent_before[k], ROW_HELD));
    if (!failed) $display("back-pressure: every link carried a copy in each of the %0d cycles after the release", ROW_HELD);
  endtask

  task automatic use_pattern(input logic [31:0] pattern, input int length, input int stagger);
    ready_pattern = pattern;
    pattern_length = length;
    pattern_stagger = stagger;
    ready_mode = READY_PATTERN;
  endtask

  task automatic run_back_pressure();
    longint window_start;
    longint sent_before [4];

    // Credit counters at their reset value and every entry empty after the random start
    load_map(MAP_UNIFORM, 1);
    if (!failed) $display("back-pressure: every link held after the random start");
    fill_held(0, "after the random start");
    release_held("after the random start");
    wait_drained(4000, "back-pressure, first hold");

    // Sixteen-copy headers keep every row busy from here on
    if (!failed) $display("back-pressure: sixteen-copy headers, every link ready");
    send(0, SET_FULL, 100000, 0, 100);
    send(1, SET_FULL, 100000, 0, 100);
    wait_core(40);
    full_rate_expected = 4'b1111;
    wait_core(200);

    // Every link held, then released
    if (!failed) $display("back-pressure: every link held for 200 cycles");
    ready_mode = READY_LOW;
    wait_core(200);
    ready_mode = READY_HIGH;
    wait_core(200);

    // One link held while the others run
    for (int k = 0; k < 4; k++) begin
      if (!failed) $display("back-pressure: qm%0d held for 200 cycles", k);
      ready_mask = ~(4'b0001 << k);
      ready_mode = READY_MASK;
      wait_core(200);
      ready_mode = READY_HIGH;
      wait_core(100);
    end

    // Ready toggling in every cycle, in phase and staggered, then one cycle in three and two in three
    if (!failed) $display("back-pressure: ready toggling");
    use_pattern(32'b01, 2, 0);
    wait_core(300);
    use_pattern(32'b01, 2, 1);
    wait_core(300);
    use_pattern(32'b001, 3, 1);
    wait_core(300);
    use_pattern(32'b011, 3, 1);
    wait_core(300);

    // Drop ready after stretches of 1 to 8 ready cycles
    // The grant register cannot be seen from here. In a stretch of n cycles
    // that each carry a copy, the merge and the link output hold at most 4
    // copies, so at least n - 3 of the cycles take a copy from a tile with
    // the grant high, and most drops meet a grant.
    if (!failed) $display("back-pressure: ready dropped for 1 to 4 cycles after 1 to 8 ready cycles");
    for (int high = 1; high <= 8; high++) begin
      for (int low = 1; low <= 4; low++) begin
        use_pattern((32'b1 << high) - 1, high + low, 1);
        wait_core(4 * (high + low));
        ready_mode = READY_HIGH;
        wait_core(12);
      end
    end

    // Random readiness
    if (!failed) $display("back-pressure: random readiness");
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_core(400);
    ready_percent = 85;
    wait_core(400);
    ready_mode = READY_HIGH;
    full_rate_expected = 4'b0000;
    stop_sources();
    wait_drained(8000, "back-pressure, sixteen-copy headers");

    // A core reset with every merge and link output entry occupied
    if (!failed) $display("back-pressure: core reset with every entry occupied");
    fill_held(headers_accepted[0] + headers_accepted[1], "before a core reset");
    #(core_period_ns * (random_below(100) / 100.0));
    reset_core();
    wait_core(1);
    if (!failed) $display("back-pressure: reset released at %0t with %0d headers lost", $realtime, headers_lost);

    // Count from the reset, because a header left on each parser link is taken during the map load
    load_map(MAP_UNIFORM, 1);
    fill_held(0, "after a core reset");
    release_held("after a core reset");

    // One copy per cycle on each link after the reset
    send(0, SET_FULL, 100000, 0, 100);
    send(1, SET_FULL, 100000, 0, 100);
    wait_core(40);
    full_rate_expected = 4'b1111;
    window_start = cycle;
    sent_before = link_transfers;
    wait_core(500);
    for (int k = 0; k < 4; k++) begin
      longint rate;
      rate = (link_transfers[k] - sent_before[k]) * 1000 / (cycle - window_start);
      if (!failed) $display("back-pressure: qm%0d carried %0d copies per 1000 cycles after the reset", k, rate);
      if (rate < 1000) fail($sformatf("qm%0d carried %0d copies per 1000 cycles after a core reset", k, rate));
    end
    full_rate_expected = 4'b0000;
    stop_sources();
    wait_drained(4000, "back-pressure, after the reset");
    check_counters("back-pressure");
  endtask

  function automatic int count_nonzero(input int values [TOP_SCAN_CHAINS]);
    int n;
    n = 0;
    foreach (values[i]) if (values[i] != 0) n++;
    return n;
  endfunction

  // Watchdog
  initial begin
    #(250_000);
    fail("watchdog: run still going after 250 us");
  end

  // Main sequence
  initial begin
    clk_core = 0;
    clk_reg = 0;
    clk_shift_1 = 0;
    clk_shift_2 = 0;
    clk_shift_3 = 0;
    cycle = 0;
    failed = 0;
    core_checking = 0;
    reg_checking = 0;
    core_in_reset = 0;
    reg_in_reset = 0;
    core_reset_edges = 0;
    reg_reset_edges = 0;
    accepted_total = 0;
    open_headers = 0;
    next_sideband = 1;
    headers_accepted = '{0, 0};
    copies_sent = '{0, 0, 0, 0};
    link_transfers = '{0, 0, 0, 0};
    tile_transfers = '{0, 0, 0, 0, 0, 0, 0, 0};
    tile_headers = '{0, 0, 0, 0, 0, 0, 0, 0};
    same_tile_run = '{0, 0, 0, 0};
    last_tile = '{-1, -1, -1, -1};
    same_tile_run_maximum = 0;
    run_tracking = 0;
    tracked_copies = '{0, 0, 0, 0};
    malformed_accepted = 0;
    latency_maximum = 0;
    latency_minimum = 1000;
    latency_samples = 0;
    source_left = '{0, 0};
    source_set = '{0, 0};
    source_sequential = '{0, 0};
    source_position = '{0, 0};
    valid_percent = '{100, 100};
    withdraw_percent = '{0, 0};
    present = '{0, 0};
    pl_accepted = '{0, 0};
    drive_vector = '{0, 0};
    drive_sideband = '{0, 0};
    junk_inputs = 1;
    ready_in_shift = 0;
    ready_mode = READY_LOW;
    ready_mask = 4'b0000;
    ready_percent = 100;
    pulse_period = 4;
    pulse_count = 0;
    ready_pattern = '0;
    pattern_length = 1;
    pattern_stagger = 0;
    full_rate_expected = 4'b0000;
    record_history = 0;
    history_start = 0;
    alone_streak = '{0, 0};
    alone_streak_maximum = 0;
    for (int k = 0; k < 4; k++) begin
      previous_valid[k] = 0;
      previous_ready[k] = 0;
      previous_copy[k] = '0;
      standing_since[k] = 0;
    end
    previous_ack = 0;
    previous_req = 0;
    previous_write = 0;
    previous_rdata = 0;
    for (int s = 0; s < SIDEBANDS; s++) begin
      rec_state[s] = STATE_FREE;
      rec_next[s] = 0;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      map_now[e] = '0;
      map_alternate[e] = '0;
      map_alternate_limit[e] = 0;
      map_pending[e] = 0;
      map_pending_value[e] = '0;
    end
    rst_core_n = 1;
    rst_reg_n = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    pl0_valid = 0;
    pl1_valid = 0;
    pl0_header = '0;
    pl1_header = '0;
    pl0_sideband = '0;
    pl1_sideband = '0;
    {qm3_ready, qm2_ready, qm1_ready, qm0_ready} = '0;

    // Settings
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("mode=%s", mode_name)) mode_name = "func";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888;
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) shift_cycles = 2000;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    shift_run = test_name == "shift";
    shift_only = $test$plusargs("shift_only");
    capture_run = mode_name == "capture";
    register_resets_after = $test$plusargs("register_resets");
    shift_done = 0;
    if (mode_name != "func" && !capture_run) fail($sformatf("unknown mode '%s'", mode_name));
    if (capture_run && shift_run) fail("the shift run sets its own test mode");
    core_period_ns = shift_run || capture_run ? SHIFT_PERIOD_NS : period_ns;
    reg_period_ns = shift_run || capture_run ? SHIFT_PERIOD_NS : REG_PERIOD_NS;
    if (!failed) $display("bench: test %s, seed %0d, %s mode, clk_core period %0.3f ns", test_name, seed, shift_run ? "shift" : mode_name, core_period_ns);

    // Capture settings before any clock runs: clock gates open only under
    // their functional enables, tiles on their shift clocks, resets bypassed
    if (capture_run) begin
      test_mode = 1;
      scan_en = 0;
    end

    // Vectors
    for (int i = 0; i < 8; i++) set_memory[i] = '0;
    $readmemh("tests/cases/sets.hex", set_memory);
    $readmemh("tests/cases/headers.hex", header_memory);
    $readmemh("tests/cases/copies.hex", copy_memory);
    $readmemh("tests/cases/maps.hex", map_memory);
    for (int set = SET_WORKLOAD; set <= SET_WRAP; set++)
      if (set_count(set) == 0) fail($sformatf("vector set %0d is empty, tests/cases not read", set));

    // Start the clocks
    shift_clocks_on = 0;
    functional_clocks_on = 0;
    clocks_running = 0;
    if (shift_run) begin
      start_shift_clocks(0);
      run_shift();
    end else begin
      start_clocks();
      random_start();
      case (test_name)
        "workload": run_workload();
        "latency": run_latency();
        "directed": run_directed();
        "random": run_random();
        "maps": run_maps();
        "back_to_back": run_back_to_back();
        "registers": run_registers();
        "core_resets": run_core_resets();
        "register_resets": run_register_resets();
        "fairness": run_fairness();
        "back_pressure": run_back_pressure();
        default: fail($sformatf("unknown test '%s'", test_name));
      endcase

      // Register resets in the same clock configuration, after the test's own traffic
      if (register_resets_after) begin
        stop_sources();
        wait_drained(4000, "before the register resets");
        run_register_resets();
      end
      stop_sources();
      wait_drained(4000, "end of run");
    end
    if (!failed) $display("bench: %0d headers accepted, %0d copies checked, %0d cycles", accepted_total,
             link_transfers[0] + link_transfers[1] + link_transfers[2] + link_transfers[3], cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
