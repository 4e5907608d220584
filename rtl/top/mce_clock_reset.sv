// Clocks and resets

module mce_clock_reset
  import mce_pkg::*;
#(
  parameter int CORE_RESET_COPIES = 6
) (
  input  logic                         clk_core,
  input  logic                         clk_reg,
  input  logic                         clk_shift_1,
  input  logic                         clk_shift_2,
  input  logic                         clk_shift_3,
  input  logic                         rst_core_n,
  input  logic                         rst_reg_n,
  input  logic                         test_mode,

  output logic [CORE_RESET_COPIES-1:0] core_reset_n,
  output logic                         reg_reset_n,
  output logic [TILES-1:0]             tile_clk,
  output logic [TILES-1:0]             tile_reset_n
);

  logic core_reset_synced_n;
  logic core_reset_early_n;
  logic reg_reset_synced_n;
  logic [3:1] shift_clk;

  // Synchronize the core reset
  mce_sync u_core_reset_sync (
    .clk      (clk_core),
    .data_in  (rst_core_n),
    .data_out (core_reset_synced_n)
  );

  // Bypass the synchronizer in test mode
  assign core_reset_early_n = test_mode ? rst_core_n : core_reset_synced_n;

  // Synchronize the register reset
  mce_sync u_reg_reset_sync (
    .clk      (clk_reg),
    .data_in  (rst_reg_n),
    .data_out (reg_reset_synced_n)
  );

  assign reg_reset_n = test_mode ? rst_reg_n : reg_reset_synced_n;

  // Delay the top's reset by one flop
  // The tiles' reset passes one boundary flop, so the top and every tile enter and leave reset on the same edge.
  // Each unit of the top gets its own copy to keep the reset net local.
  for (genvar u = 0; u < CORE_RESET_COPIES; u++) begin : g_core_reset
    mce_reset_flop u_reset_flop (
      .clk         (clk_core),
      .reset_in_n  (core_reset_early_n),
      .reset_out_n (core_reset_n[u])
    );
  end

  // Drive each tile's reset from its own boundary flop
  for (genvar t = 0; t < TILES; t++) begin : g_tile_reset
    mce_reset_flop u_reset_flop (
      .clk         (clk_core),
      .reset_in_n  (core_reset_early_n),
      .reset_out_n (tile_reset_n[t])
    );
  end

  // Select each tile's clock
  assign shift_clk[1] = clk_shift_1;
  assign shift_clk[2] = clk_shift_2;
  assign shift_clk[3] = clk_shift_3;

  for (genvar t = 0; t < TILES; t++) begin : g_tile_clock
    if (TILE_PHASE_GROUP[t] == 2'd0) begin : g_core
      assign tile_clk[t] = clk_core;
    end else begin : g_shift
      mce_clock_mux u_clock_mux (
        .functional_clk (clk_core),
        .test_clk       (shift_clk[TILE_PHASE_GROUP[t]]),
        .select_test    (test_mode),
        .muxed_clk      (tile_clk[t])
      );
    end
  end

endmodule
