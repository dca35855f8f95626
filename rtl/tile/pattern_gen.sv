// Pattern generator
module pattern_gen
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
  output logic [WIRES-1:0] word,
  output logic word_enable,
  output logic word_valid,
  output logic word_valid_next,
  output logic word_static,
  output logic word_aggressor,
  output logic word_marker,
  output logic [CYCLE_WIDTH-1:0] word_cycle,
  output logic [CYCLE_WIDTH-1:0] next_cycle,
  output logic drained,
  output logic [GROUPS-1:0][30:0] prbs_state
);

  // Step the PRBS 32 times and return the new bits
  function automatic logic [31:0] prbs_bits(input logic [30:0] state);
    logic [30:0] shifter;
    logic feedback;
    shifter = state;
    for (int step = 0; step < 32; step++) begin
      feedback = shifter[30] ^ shifter[27];
      prbs_bits[step] = feedback;
      shifter = {shifter[29:0], feedback};
    end
  endfunction

  // Reverse the last 31 new bits into the next state
  function automatic logic [30:0] prbs_next(input logic [31:0] bits);
    for (int index = 0; index < 31; index++) begin
      prbs_next[index] = bits[31 - index];
    end
  endfunction

  // Stage A: step sequencer for the cycle two ahead of the word
  logic step_valid;
  logic [2:0] step_index;
  logic [2:0] step_code;
  logic [15:0] cycles_left;
  logic [7:0] phase;
  logic [3:0] count_bit;
  logic [4:0] victim;

  // Stage B: decoded family vectors for the next word
  logic pattern_valid;
  logic pattern_prbs;
  logic pattern_static;
  logic pattern_aggressor;
  logic pattern_invert;
  logic [GROUPS-1:0] group_select;
  logic [GROUPS-1:0] group_level;
  logic [GROUP_WIRES-1:0] index_select;
  logic [GROUP_WIRES-1:0] index_level;

  logic last_cycle;
  logic [2:0] following_step;
  logic following_exists;
  logic sequence_enable;
  logic sequence_clk;

  assign last_cycle = cycles_left == 16'd1;
  assign following_step = step_index + 3'd1;
  assign following_exists = (step_index != 3'd7) && (step_length[following_step] != 16'd0);
  assign drained = ~step_valid & ~pattern_valid;

  assign sequence_enable = reset | stop | begin_program | (~hold & (step_valid | pattern_valid));

  clock_gate u_sequence_gate (
    .clk(clk),
    .enable(sequence_enable),
    .test_enable(scan_en),
    .gated_clk(sequence_clk)
  );

  // Advance stage A
  always_ff @(posedge sequence_clk) begin
    if (reset || stop) begin
      step_valid <= 1'b0;
    end else if (begin_program) begin
      step_valid <= step_length[0] != 16'd0;
      step_index <= 3'd0;
      step_code <= step_family[0];
      cycles_left <= step_length[0];
      phase <= 8'd0;
      count_bit <= 4'd0;
      victim <= {tile_index, 2'b00};
    end else if (!hold && step_valid) begin
      if (last_cycle) begin
        step_valid <= following_exists;
        step_index <= following_step;
        step_code <= step_family[following_step];
        cycles_left <= step_length[following_step];
        phase <= 8'd0;
        count_bit <= 4'd0;
        victim <= {tile_index, 2'b00};
      end else begin
        cycles_left <= cycles_left - 16'd1;
        phase <= phase + 8'd1;
        if (count_bit == 4'd10) begin
          count_bit <= 4'd0;
        end else begin
          count_bit <= count_bit + 4'd1;
        end
        if (phase[0]) begin
          victim <= victim + 5'd1;
        end
      end
    end
  end

  // Decode the family of stage A
  logic family_walk;
  logic family_count;
  logic family_aggressor;
  logic family_checker;
  logic count_in_index;
  logic [GROUPS-1:0] group_select_next;
  logic [GROUPS-1:0] group_level_next;
  logic [GROUP_WIRES-1:0] index_select_next;
  logic [GROUP_WIRES-1:0] index_level_next;

  assign family_walk = (step_code == FAMILY_WALK_ONES) || (step_code == FAMILY_WALK_ZEROS);
  assign family_count = (step_code == FAMILY_COUNT_TRUE) || (step_code == FAMILY_COUNT_COMPLEMENT);
  assign family_aggressor = step_code == FAMILY_AGGRESSOR;
  assign family_checker = step_code == FAMILY_CHECKERBOARD;
  assign count_in_index = count_bit < 4'd5;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [15:0] code;
      code = {5'd0, tile_index, 3'(group), 5'd0};
      group_select_next[group] = family_walk && (phase[7:5] == 3'(group));
      group_level_next[group] = family_count && !count_in_index && code[count_bit];
    end
    for (int index = 0; index < GROUP_WIRES; index++) begin
      logic [7:0] index_code;
      index_code = 8'(index);
      index_select_next[index] = family_walk && (phase[4:0] == index_code[4:0]);
      index_level_next[index] = (family_count && count_in_index && index_code[count_bit[2:0]])
        || (family_aggressor && (victim == index_code[4:0]))
        || (family_checker && index_code[0]);
    end
  end

  // Advance stage B
  always_ff @(posedge sequence_clk) begin
    if (reset || stop) begin
      pattern_valid <= 1'b0;
    end else if (!hold) begin
      pattern_valid <= step_valid;
    end
  end

  always_ff @(posedge sequence_clk) begin
    if (!hold && (step_valid || pattern_valid)) begin
      pattern_prbs <= step_code == FAMILY_PRBS;
      pattern_static <= family_walk || family_count;
      pattern_aggressor <= family_aggressor;
      pattern_invert <= (step_code == FAMILY_WALK_ZEROS) || (step_code == FAMILY_COUNT_COMPLEMENT)
        || ((family_aggressor || family_checker) && phase[0]);
      group_select <= group_select_next;
      group_level <= group_level_next;
      index_select <= index_select_next;
      index_level <= index_level_next;
    end
  end

  // Stage C: word register, loaded while active and held while frozen
  logic prbs_enable;
  logic word_loaded;

  assign word_enable = reset | (~hold & (show_marker | pattern_valid | word_loaded));
  assign prbs_enable = begin_program | (~hold & pattern_valid & pattern_prbs);

  for (genvar group = 0; group < GROUPS; group++) begin : u_group
    logic word_clk;
    logic prbs_clk;
    logic [31:0] new_bits;
    logic [GROUP_WIRES-1:0] pattern;
    logic [GROUP_WIRES-1:0] word_next;
    logic [GROUP_WIRES-1:0] word_value;
    logic [30:0] state_value;

    assign new_bits = prbs_bits(state_value);

    always_comb begin
      for (int index = 0; index < GROUP_WIRES; index++) begin
        if (pattern_prbs) begin
          pattern[index] = new_bits[index];
        end else begin
          pattern[index] = ((group_select[group] & index_select[index]) | group_level[group] | index_level[index])
            ^ pattern_invert;
        end
      end
    end

    assign word_next = show_marker ? MARKER_GROUP_WORD : (pattern & {GROUP_WIRES{pattern_valid}});

    clock_gate u_word_gate (
      .clk(clk),
      .enable(word_enable),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    // Zeros load during reset, since the valid and marker controls reset first
    always_ff @(posedge word_clk) begin
      if (!hold) begin
        word_value <= word_next;
      end
    end

    assign word[group * GROUP_WIRES +: GROUP_WIRES] = word_value;

    clock_gate u_prbs_gate (
      .clk(clk),
      .enable(prbs_enable),
      .test_enable(scan_en),
      .gated_clk(prbs_clk)
    );

    always_ff @(posedge prbs_clk) begin
      if (begin_program) begin
        state_value <= seed[group];
      end else if (!hold && pattern_valid && pattern_prbs) begin
        state_value <= prbs_next(new_bits);
      end
    end

    assign prbs_state[group] = state_value;
  end

  // Word flags and cycle counts
  always_comb begin
    if (reset || stop) begin
      word_valid_next = 1'b0;
    end else if (!hold) begin
      word_valid_next = pattern_valid;
    end else begin
      word_valid_next = word_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_valid <= word_valid_next;
  end

  // Track a word that may still be nonzero, across a stop while frozen
  always_ff @(posedge clk) begin
    if (reset) begin
      word_loaded <= 1'b0;
    end else if (!hold) begin
      word_loaded <= show_marker | pattern_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_marker <= 1'b0;
    end else if (!hold) begin
      word_marker <= show_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      word_static <= pattern_static;
      word_aggressor <= pattern_aggressor;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || begin_program) begin
      next_cycle <= '0;
    end else if (!hold && pattern_valid) begin
      next_cycle <= next_cycle + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && pattern_valid) begin
      word_cycle <= next_cycle;
    end
  end

endmodule
