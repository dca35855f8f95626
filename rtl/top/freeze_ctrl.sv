// Freeze on fail
module freeze_ctrl
  import ibist_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [TILES-1:0] mismatch,
  input  logic             enable,
  input  logic             clear,
  input  logic             discard,
  output logic             freeze
);

  // Latch the first mismatch
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      freeze <= 1'b0;
    end else if (enable && |mismatch && !discard) begin
      freeze <= 1'b1;
    end
  end

endmodule
