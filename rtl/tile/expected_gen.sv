// Expected pattern generator
module expected_gen
  import ibist_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic hold,
  input  logic stop,
  input  logic begin_program,
  input  logic show_marker,
  input  logic [2:0] tile_index,
  input  logic [PROG_STEPS-1:0][2:0] step_family,
  input  logic [PROG_STEPS-1:0][15:0] step_length,
  input  logic [GROUPS-1:0][30:0] seed,
  output logic [WIRES-1:0] expected,
  output logic [WIRES-1:0] previous,
  output logic expected_valid,
  output logic expected_valid_next,
  output logic expected_static,
  output logic expected_aggressor,
  output logic expected_marker,
  output logic [CYCLE_WIDTH-1:0] expected_cycle,
  output logic [CYCLE_WIDTH-1:0] next_cycle,
  output logic drained,
  output logic [GROUPS-1:0][30:0] prbs_state
);

  logic word_enable;

  pattern_gen u_generator (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .hold(hold),
    .stop(stop),
    .begin_program(begin_program),
    .show_marker(show_marker),
    .tile_index(tile_index),
    .step_family(step_family),
    .step_length(step_length),
    .seed(seed),
    .word(expected),
    .word_enable(word_enable),
    .word_valid(expected_valid),
    .word_valid_next(expected_valid_next),
    .word_static(expected_static),
    .word_aggressor(expected_aggressor),
    .word_marker(expected_marker),
    .word_cycle(expected_cycle),
    .next_cycle(next_cycle),
    .drained(drained),
    .prbs_state(prbs_state)
  );

  // Keep the word before for the late compare, the gap's zeros before cycle 0
  for (genvar group = 0; group < GROUPS; group++) begin : u_group
    logic previous_clk;
    logic [GROUP_WIRES-1:0] previous_value;

    clock_gate u_previous_gate (
      .clk(clk),
      .enable(word_enable),
      .test_enable(scan_en),
      .gated_clk(previous_clk)
    );

    always_ff @(posedge previous_clk) begin
      if (word_enable) begin
        previous_value <= expected[group * GROUP_WIRES +: GROUP_WIRES];
      end
    end

    assign previous[group * GROUP_WIRES +: GROUP_WIRES] = previous_value;
  end

endmodule
