// Relay stage of one tile's freeze path
module freeze_relay (
  input  logic clk,
  input  logic band_mismatch,
  output logic mismatch,
  input  logic freeze,
  output logic band_freeze
);

  // Pass on both flags
  // Like the other relay stages, these registers are flushed by a core reset
  // from the reset registers at both ends.
  always_ff @(posedge clk) begin
    mismatch <= band_mismatch;
    band_freeze <= freeze;
  end

endmodule
