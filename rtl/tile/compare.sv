// Group compare
module compare
  import ibist_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [GROUP_WIRES-1:0] stitch_rx,
  input  logic [GROUP_WIRES-1:0] expected,
  input  logic [GROUP_WIRES-1:0] previous,
  input  logic compare_enable,
  input  logic marker_enable,
  output logic [GROUP_WIRES-1:0] received,
  output logic [GROUP_WIRES-1:0] ontime_fail,
  output logic [GROUP_WIRES-1:0] late_fail,
  output logic [GROUP_WIRES-1:0] fail_vector,
  output logic group_fail
);

  logic vector_enable;
  logic vector_clk;

  // Capture the incoming port
  always_ff @(posedge clk) begin
    received <= stitch_rx;
  end

  assign ontime_fail = received ^ expected;
  assign late_fail = received ^ previous;

  // Register the mismatch vector for the reduction and the marker vote
  assign vector_enable = compare_enable | marker_enable;

  clock_gate u_vector_gate (
    .clk(clk),
    .enable(vector_enable),
    .test_enable(scan_en),
    .gated_clk(vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (vector_enable) begin
      fail_vector <= ontime_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_fail <= 1'b0;
    end else begin
      group_fail <= compare_enable & (|ontime_fail);
    end
  end

endmodule
