// Marker vote
module marker_detect
  import ibist_pkg::*;
(
  input  logic vote_valid,
  input  logic [8:0] vote_count,
  output logic marker_hit
);

  localparam logic [8:0] MISMATCH_LIMIT = 9'(WIRES - MARKER_VOTE_MIN);

  // Accept the word when at most 32 wires differ from the marker
  assign marker_hit = vote_valid && (vote_count <= MISMATCH_LIMIT);

endmodule
