// Register access sequencer

module mce_register_access
  import mce_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,

  // Crossing from the register port
  input  logic                      request_synced,
  input  logic                      held_write,
  input  logic [7:0]                held_address,
  input  logic [MAP_ENTRY_BITS-1:0] held_data,
  output logic                      acknowledge_level,
  output logic [31:0]               read_data,

  // Configuration bus
  output logic                      config_write,
  output logic [7:0]                config_address,
  output logic [MAP_ENTRY_BITS-1:0] config_data,
  input  logic [MAP_ENTRY_BITS-1:0] map_read_data [ROWS],

  // Counters
  output logic [6:0]                counter_clear,
  input  logic [31:0]               counter_value [7]
);

  // Allow for the bus register, the two map read steps and the return
  localparam int LAST_STEP = 3;

  logic                      busy;
  logic [1:0]                step;
  logic                      command_write;
  logic [7:0]                command_address;
  logic [MAP_ENTRY_BITS-1:0] command_data;
  logic                      begin_access;
  logic                      end_access;
  logic                      map_access;
  logic                      counter_access;
  logic [2:0]                counter_index;
  logic [MAP_ENTRY_BITS-1:0] map_value;
  logic [31:0]               read_value;

  // Begin on a new request, end after the map round trip
  assign begin_access = ~busy & ~acknowledge_level & request_synced;
  assign end_access = busy & (step == 2'(LAST_STEP));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      step <= '0;
      acknowledge_level <= 1'b0;
    end else begin
      if (begin_access) begin
        busy <= 1'b1;
      end else if (end_access) begin
        busy <= 1'b0;
      end

      if (busy) begin
        step <= step + 1'b1;
      end else begin
        step <= '0;
      end

      if (end_access) begin
        acknowledge_level <= 1'b1;
      end else if (!busy && !request_synced) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  // Sample the held command once
  always_ff @(posedge clk) begin
    if (begin_access) begin
      command_write <= held_write;
      command_address <= held_address;
      command_data <= held_data;
    end
  end

  // Decode the address
  assign map_access = command_address < 8'h90;
  assign counter_access = (command_address >= REG_HEADERS_LINK0) & (command_address <= REG_MALFORMED);
  assign counter_index = command_address[2:0];

  // Drive the configuration bus
  assign config_address = command_address;
  assign config_data = command_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_write <= 1'b0;
      counter_clear <= '0;
    end else begin
      config_write <= busy & (step == 2'd0) & command_write & map_access;
      for (int i = 0; i < 7; i++) begin
        counter_clear[i] <= busy & (step == 2'd0) & command_write & counter_access & (counter_index == 3'(i));
      end
    end
  end

  // Collect the map rows
  always_comb begin
    map_value = '0;
    for (int r = 0; r < ROWS; r++) begin
      map_value = map_value | map_read_data[r];
    end
  end

  // Select the read value
  always_comb begin
    if (map_access) begin
      read_value = 32'(map_value);
    end else if (counter_access) begin
      read_value = counter_value[counter_index];
    end else begin
      read_value = '0;
    end
  end

  // Hold the read data for the register port
  // This register has no reset, so a core reset cannot change it while the port samples it.
  always_ff @(posedge clk) begin
    if (end_access) begin
      read_data <= read_value;
    end
  end

endmodule
