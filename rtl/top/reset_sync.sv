// Reset synchronizers
module reset_sync (
  input  logic clk,
  input  logic test_clk,
  input  logic core_rst_n,
  input  logic test_rst_n,
  output logic core_reset,
  output logic test_reset
);

  logic core_release;
  logic test_release;

  // Core reset
  // This stage resets the central logic and starts the tiles' own reset
  // pipelines, which pass through the relay stages to the bands.
  sync_cell u_core_sync (
    .clk(clk),
    .d  (core_rst_n),
    .q  (core_release)
  );

  always_ff @(posedge clk) begin
    core_reset <= ~core_release;
  end

  // Test clock reset
  sync_cell u_test_sync (
    .clk(test_clk),
    .d  (test_rst_n),
    .q  (test_release)
  );

  assign test_reset = ~test_release;

endmodule
