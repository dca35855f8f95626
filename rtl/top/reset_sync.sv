// Reset synchronizers
module reset_sync (
  input  logic clk,
  input  logic test_clk,
  input  logic core_rst_n,
  input  logic test_rst_n,
  output logic core_reset,
  output logic tile_reset,
  output logic test_reset
);

  logic core_release;
  logic test_release;
  logic [2:0] tile_pipe;

  // Core reset
  sync_cell u_core_sync (
    .clk(clk),
    .d  (core_rst_n),
    .q  (core_release)
  );

  always_ff @(posedge clk) begin
    tile_pipe[0] <= ~core_release;
    tile_pipe[1] <= tile_pipe[0];
    tile_pipe[2] <= tile_pipe[1];
  end

  assign core_reset = tile_pipe[0];
  assign tile_reset = tile_pipe[2];

  // Test clock reset
  sync_cell u_test_sync (
    .clk(test_clk),
    .d  (test_rst_n),
    .q  (test_release)
  );

  assign test_reset = ~test_release;

endmodule
