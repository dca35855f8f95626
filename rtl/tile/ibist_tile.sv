// IBIST tile
module ibist_tile
  import ibist_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [2:0] tile_index,
  output logic [WIRES-1:0] stitch_tx,
  input  logic [WIRES-1:0] stitch_rx,
  input  logic reg_valid,
  input  logic reg_write,
  input  logic [9:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_rvalid,
  output logic [31:0] reg_rdata,
  input  logic run_arm,
  input  logic run_start,
  input  logic run_abort,
  input  logic freeze,
  output logic marker_seen,
  output logic tx_done,
  output logic rx_done,
  output logic mismatch,
  output logic evt_valid,
  output logic [7:0] evt_wire,
  output logic [1:0] evt_class,
  output logic [8:0] evt_count,
  output logic [CYCLE_WIDTH-1:0] evt_cycle,
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TILE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TILE_CHAINS-1:0] scan_out
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  logic reset;
  logic [2:0] tile_position;
  logic [2:0] facing_position;

  // Register reset and tile index
  always_ff @(posedge clk) begin
    reset <= rst;
    tile_position <= tile_index;
  end

  // The incoming bundle comes from the neighbor's tile 7 - N
  assign facing_position = ~tile_position;

  // Configuration and read-back
  logic [GROUPS-1:0][30:0] seed;
  logic [PROG_STEPS-1:0][2:0] step_family;
  logic [PROG_STEPS-1:0][15:0] step_length;
  logic late_enable;
  logic [5:0] status;
  logic [CYCLE_WIDTH-1:0] rx_cycle;
  logic [CYCLE_WIDTH-1:0] tx_cycle;
  logic [GROUPS-1:0][30:0] rx_state;
  logic [GROUPS-1:0][30:0] tx_state;
  logic [GROUPS-1:0][3:0][GROUP_WIRES-1:0] class_mask;
  logic [GROUPS-1:0][5:0][GROUP_WIRES-1:0] evidence;
  logic [WIRES-1:0][FAIL_COUNT_WIDTH-1:0] count;

  tile_regs u_regs (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rvalid(reg_rvalid),
    .reg_rdata(reg_rdata),
    .seed(seed),
    .step_family(step_family),
    .step_length(step_length),
    .late_enable(late_enable),
    .status(status),
    .rx_cycle(rx_cycle),
    .tx_cycle(tx_cycle),
    .rx_state(rx_state),
    .tx_state(tx_state),
    .class_mask(class_mask),
    .evidence(evidence),
    .count(count)
  );

  // Run control
  logic hold;
  logic frozen;
  logic frozen_next;
  logic arm_command;
  logic tx_stop;
  logic tx_begin;
  logic tx_show_marker;
  logic rx_stop;
  logic rx_begin;
  logic rx_show_marker;
  logic tx_busy;
  logic rx_armed;
  logic tx_drained;
  logic rx_drained;
  logic marker_hit;

  tile_seq u_seq (
    .clk(clk),
    .reset(reset),
    .run_arm(run_arm),
    .run_start(run_start),
    .run_abort(run_abort),
    .freeze(freeze),
    .tx_drained(tx_drained),
    .rx_drained(rx_drained),
    .marker_hit(marker_hit),
    .hold(hold),
    .frozen(frozen),
    .frozen_next(frozen_next),
    .arm_command(arm_command),
    .tx_stop(tx_stop),
    .tx_begin(tx_begin),
    .tx_show_marker(tx_show_marker),
    .rx_stop(rx_stop),
    .rx_begin(rx_begin),
    .rx_show_marker(rx_show_marker),
    .tx_busy(tx_busy),
    .rx_armed(rx_armed),
    .marker_seen(marker_seen),
    .tx_done(tx_done),
    .rx_done(rx_done)
  );

  assign status = {frozen, rx_done, tx_done, marker_seen, rx_armed, tx_busy};

  // Outgoing generator, its word register is the port register
  // verilator lint_off PINCONNECTEMPTY
  pattern_gen u_pattern (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .hold(hold),
    .stop(tx_stop),
    .begin_program(tx_begin),
    .show_marker(tx_show_marker),
    .tile_index(tile_position),
    .step_family(step_family),
    .step_length(step_length),
    .seed(seed),
    .word(stitch_tx),
    .word_enable(),
    .word_valid(),
    .word_valid_next(),
    .word_static(),
    .word_aggressor(),
    .word_marker(),
    .word_cycle(),
    .next_cycle(tx_cycle),
    .drained(tx_drained),
    .prbs_state(tx_state)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Expected generator
  logic [WIRES-1:0] expected;
  logic [WIRES-1:0] previous;
  logic expected_valid;
  logic expected_valid_next;
  logic expected_static;
  logic expected_aggressor;
  logic expected_marker;
  logic [CYCLE_WIDTH-1:0] expected_cycle;

  expected_gen u_expected (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .hold(hold),
    .stop(rx_stop),
    .begin_program(rx_begin),
    .show_marker(rx_show_marker),
    .tile_index(facing_position),
    .step_family(step_family),
    .step_length(step_length),
    .seed(seed),
    .expected(expected),
    .previous(previous),
    .expected_valid(expected_valid),
    .expected_valid_next(expected_valid_next),
    .expected_static(expected_static),
    .expected_aggressor(expected_aggressor),
    .expected_marker(expected_marker),
    .expected_cycle(expected_cycle),
    .next_cycle(rx_cycle),
    .drained(rx_drained),
    .prbs_state(rx_state)
  );

  // Compare only unfrozen pattern words, and nothing in the arm cycle
  logic compare_enable;
  logic marker_enable;
  logic record_clear;

  assign compare_enable = expected_valid & ~frozen & ~arm_command;
  assign marker_enable = expected_marker & ~frozen & ~arm_command;
  assign record_clear = reset | arm_command;

  // Group slices: port register, compare and records
  logic [GROUPS-1:0][GROUP_WIRES-1:0] fail_vector;
  logic [GROUPS-1:0] group_fail;
  logic [GROUPS-1:0][GROUP_WIRES-1:0][1:0] class_code;

  for (genvar group = 0; group < GROUPS; group++) begin : u_group
    logic [GROUP_WIRES-1:0] received;
    logic [GROUP_WIRES-1:0] ontime_fail;
    logic [GROUP_WIRES-1:0] late_fail;
    logic [GROUP_WIRES-1:0][FAIL_COUNT_WIDTH-1:0] group_count;
    logic record_enable;

    // Copy the compare enable per group to cut its fanout, the clear covers the arm cycle
    always_ff @(posedge clk) begin
      record_enable <= expected_valid_next & ~frozen_next;
    end

    compare u_compare (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .stitch_rx(stitch_rx[group * GROUP_WIRES +: GROUP_WIRES]),
      .expected(expected[group * GROUP_WIRES +: GROUP_WIRES]),
      .previous(previous[group * GROUP_WIRES +: GROUP_WIRES]),
      .compare_enable(compare_enable),
      .marker_enable(marker_enable),
      .received(received),
      .ontime_fail(ontime_fail),
      .late_fail(late_fail),
      .fail_vector(fail_vector[group]),
      .group_fail(group_fail[group])
    );

    fail_record u_record (
      .clk(clk),
      .scan_en(scan_en),
      .clear(record_clear),
      .compare_enable(record_enable),
      .late_enable(late_enable),
      .step_static(expected_static),
      .step_aggressor(expected_aggressor),
      .received(received),
      .ontime_fail(ontime_fail),
      .late_fail(late_fail),
      .evidence(evidence[group]),
      .count(group_count),
      .class_code(class_code[group]),
      .class_mask(class_mask[group])
    );

    assign count[group * GROUP_WIRES +: GROUP_WIRES] = group_count;
  end

  // Events, mismatch and the marker vote count
  logic vote_valid;
  logic [8:0] vote_count;

  fail_reduce u_reduce (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .clear(arm_command),
    .marker_enable(marker_enable),
    .expected_cycle(expected_cycle),
    .fail_vector(fail_vector),
    .group_fail(group_fail),
    .class_code(class_code),
    .mismatch(mismatch),
    .evt_valid(evt_valid),
    .evt_wire(evt_wire),
    .evt_class(evt_class),
    .evt_count(evt_count),
    .evt_cycle(evt_cycle),
    .vote_valid(vote_valid),
    .vote_count(vote_count)
  );

  marker_detect u_marker (
    .vote_valid(vote_valid),
    .vote_count(vote_count),
    .marker_hit(marker_hit)
  );

endmodule
