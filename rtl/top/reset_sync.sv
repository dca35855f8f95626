// Reset synchronizers
module reset_sync
  import ibist_pkg::*;
(
  input  logic clk,
  input  logic test_clk,
  input  logic core_rst_n,
  input  logic test_rst_n,
  output logic core_reset,
  output logic [TILES-1:0] tile_reset,
  output logic test_reset
);

  logic core_release;
  logic test_release;
  logic [1:0] tile_pipe;
  logic [TILES-1:0] tile_copy;

  // Core reset
  sync_cell u_core_sync (
    .clk(clk),
    .d  (core_rst_n),
    .q  (core_release)
  );

  always_ff @(posedge clk) begin
    tile_pipe[0] <= ~core_release;
    tile_pipe[1] <= tile_pipe[0];
  end

  // Give each tile its own last stage
  // One register drove all eight tile pins, 700 um either way from the
  // centre. A copy for each tile is placed on the way to its own tile, which
  // splits that distance between two cycles.
  always_ff @(posedge clk) begin
    tile_copy <= {TILES{tile_pipe[1]}};
  end

  assign core_reset = tile_pipe[0];
  assign tile_reset = tile_copy;

  // Test clock reset
  sync_cell u_test_sync (
    .clk(test_clk),
    .d  (test_rst_n),
    .q  (test_release)
  );

  assign test_reset = ~test_release;

endmodule
