// Port maps of one row

module mce_port_map
  import mce_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  // Configuration bus
  input  logic                      config_write,
  input  logic [7:0]                config_address,
  input  logic [MAP_ENTRY_BITS-1:0] config_data,
  output logic [MAP_ENTRY_BITS-1:0] read_data,

  // Lookup
  input  logic [PORT_BITS-1:0]      west_port,
  input  logic [PORT_BITS-1:0]      east_port,
  output logic [MAP_ENTRY_BITS-1:0] west_entry,
  output logic [MAP_ENTRY_BITS-1:0] east_entry
);

  logic                      bus_write;
  logic [7:4]                bus_address;
  logic [MAP_ENTRY_BITS-1:0] bus_data;
  logic [PORTS-1:0]          bus_port;
  logic                      row_hit;
  logic                      broadcast;
  logic                      read_hit;
  logic                      read_east;
  logic [MAP_ENTRY_BITS-1:0] column_select [2];
  logic [MAP_ENTRY_BITS-1:0] column_read [2];
  logic [MAP_ENTRY_BITS-1:0] entries [2][PORTS];

  // Register the bus beside the row
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_write <= 1'b0;
    end else begin
      bus_write <= config_write;
    end
  end

  // Decode the port as the bus is registered
  // The one-hot port keeps the 32-entry read and write selects to one gate level each.
  always_ff @(posedge clk) begin
    bus_address <= config_address[7:4];
    bus_data <= config_data;
    for (int p = 0; p < PORTS; p++) begin
      bus_port[p] <= config_address[3:0] == 4'(p);
    end
  end

  // Decode the address
  assign row_hit = ~bus_address[7] & (bus_address[5:4] == 2'(ROW));
  assign broadcast = bus_address[7:4] == REG_MAP_BROADCAST[7:4];

  // Store the entries
  for (genvar c = 0; c < 2; c++) begin : g_column
    for (genvar p = 0; p < PORTS; p++) begin : g_entry
      logic                      write_entry;
      logic                      entry_clk;
      logic [MAP_ENTRY_BITS-1:0] entry;

      assign write_entry = bus_write & bus_port[p] & (broadcast | (row_hit & (bus_address[6] == 1'(c))));

      mce_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_entry | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!reset_n) begin
          entry <= '0;
        end else begin
          entry <= bus_data;
        end
      end

      assign entries[c][p] = entry;
    end
  end

  // Return the addressed entry in two steps
  // The access sequencer waits for both steps, so the wide read select gets a cycle of its own.
  always_comb begin
    column_select[0] = '0;
    column_select[1] = '0;
    for (int p = 0; p < PORTS; p++) begin
      column_select[0] = column_select[0] | ({MAP_ENTRY_BITS{bus_port[p]}} & entries[0][p]);
      column_select[1] = column_select[1] | ({MAP_ENTRY_BITS{bus_port[p]}} & entries[1][p]);
    end
  end

  always_ff @(posedge clk) begin
    column_read[0] <= column_select[0];
    column_read[1] <= column_select[1];
  end

  // A broadcast address reads tile 0, which is the west tile of row 0.
  assign read_hit = row_hit | (broadcast & (ROW == 0));
  assign read_east = ~bus_address[7] & bus_address[6];

  always_ff @(posedge clk) begin
    if (read_hit) begin
      read_data <= column_read[read_east];
    end else begin
      read_data <= '0;
    end
  end

  // Look up each tile's entry through a one-hot port
  // The decode spreads the load of each port bit, which comes straight from a tile output register.
  always_comb begin
    west_entry = '0;
    east_entry = '0;
    for (int p = 0; p < PORTS; p++) begin
      west_entry = west_entry | ({MAP_ENTRY_BITS{west_port == 4'(p)}} & entries[0][p]);
      east_entry = east_entry | ({MAP_ENTRY_BITS{east_port == 4'(p)}} & entries[1][p]);
    end
  end

endmodule
