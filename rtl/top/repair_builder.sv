// Repair-map builder
module repair_builder
  import ibist_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic [1:0]             slot,
  input  logic [7:0]             map_number,
  input  logic [TILES-1:0]       missing,
  input  logic                   frozen_run,

  // Tile reads
  output logic                   read_valid,
  output logic [9:0]             read_addr,
  output logic                   hold_host,
  input  logic [TILES-1:0][31:0] rdata,

  // Map SRAM
  output logic                   sram_write,
  output logic [7:0]             sram_addr,
  output logic [127:0]           sram_data,
  output logic                   done,
  output logic [7:0]             build_cycles
);

  // A read issued at step s reaches rdata at step s + 12
  localparam logic [6:0] READ_LATENCY = 7'd12;
  localparam logic [6:0] CTRL_READ_STEP = 7'd64;
  localparam logic [6:0] CTRL_DATA_STEP = CTRL_READ_STEP + READ_LATENCY;
  localparam logic [6:0] FIRST_DRAIN_STEP = READ_LATENCY + 7'd5;
  localparam logic [6:0] LAST_DRAIN_STEP = FIRST_DRAIN_STEP + 7'd63;
  localparam logic [6:0] HEADER_STEP = LAST_DRAIN_STEP + 7'd2;
  localparam logic [6:0] LAST_STEP = HEADER_STEP + 7'd1;

  // Pins to start of build
  localparam logic [7:0] ENTRY_CYCLES = 8'd5;

  logic                   build_clk;
  logic                   gather_clk;
  logic                   buffer_clk;
  logic                   active;
  logic [6:0]             step;
  logic [2:0]             return_step;
  logic                   gather;
  logic                   transfer;
  logic                   drain;
  logic [1:0]             word_class;
  logic [5:0]             drain_step;
  logic [2:0]             drain_tile;
  logic [2:0]             drain_group;
  logic [TILES-1:0][31:0] gather_fail;
  logic [TILES-1:0][63:0] gather_code;
  logic [TILES-1:0][31:0] buffer_fail;
  logic [TILES-1:0][63:0] buffer_code;
  logic                   pick_valid;
  logic [2:0]             pick_tile;
  logic [2:0]             pick_group;
  logic                   pick_missing;
  logic [31:0]            pick_fail;
  logic [63:0]            pick_code;
  logic [30:0]            data_fail;
  logic                   fail_any;
  logic                   fail_many;
  logic [4:0]             fail_index;
  logic [31:0]            any_level;
  logic [31:0]            many_level;
  logic [4:0]             index_level;
  logic                   spare_assigned;
  logic                   unrepairable;
  logic [127:0]           group_word;
  logic [63:0]            unrepairable_groups;
  logic                   late_tile0;

  assign hold_host = active | start;

  clock_gate u_build_gate (
    .clk        (clk),
    .enable     (active | start | rst),
    .test_enable(scan_en),
    .gated_clk  (build_clk)
  );

  clock_gate u_gather_gate (
    .clk        (clk),
    .enable     (gather),
    .test_enable(scan_en),
    .gated_clk  (gather_clk)
  );

  clock_gate u_buffer_gate (
    .clk        (clk),
    .enable     (transfer),
    .test_enable(scan_en),
    .gated_clk  (buffer_clk)
  );

  // Step counter
  always_ff @(posedge build_clk) begin
    if (rst) begin
      active <= 1'b0;
      step <= 7'd0;
    end else if (start) begin
      active <= 1'b1;
      step <= 7'd0;
    end else if (active) begin
      step <= step + 7'd1;
      if (step == LAST_STEP) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= active && step == LAST_STEP;
    end
  end

  // Class reads, four words a group then four idle steps
  assign read_valid = active && ((step < CTRL_READ_STEP && !step[2]) || step == CTRL_READ_STEP);
  assign read_addr = (step == CTRL_READ_STEP) ? 10'h010 : {5'b00010, step[5:3], step[1:0]};

  // Gather the class words of one group
  assign return_step = 3'(step - READ_LATENCY);
  assign gather = active && step >= READ_LATENCY && step < READ_LATENCY + 7'd64 && !return_step[2];
  assign word_class = return_step[1:0];

  always_ff @(posedge gather_clk) begin
    for (int t = 0; t < TILES; t++) begin
      for (int i = 0; i < 32; i++) begin
        if (word_class == 2'd0) begin
          gather_fail[t][i] <= rdata[t][i];
          gather_code[t][2*i] <= 1'b0;
          gather_code[t][2*i+1] <= 1'b0;
        end else begin
          gather_fail[t][i] <= gather_fail[t][i] | rdata[t][i];
          gather_code[t][2*i] <= gather_code[t][2*i] | (rdata[t][i] & word_class[0]);
          gather_code[t][2*i+1] <= gather_code[t][2*i+1] | (rdata[t][i] & word_class[1]);
        end
      end
    end
  end

  // Hand the group to the write side
  assign transfer = active && step >= READ_LATENCY + 7'd4 && step <= READ_LATENCY + 7'd60 && return_step == 3'd4;

  always_ff @(posedge buffer_clk) begin
    buffer_fail <= gather_fail;
    buffer_code <= gather_code;
  end

  // Pick one tile a step
  assign drain = active && step >= FIRST_DRAIN_STEP && step <= LAST_DRAIN_STEP;
  assign drain_step = 6'(step - FIRST_DRAIN_STEP);
  assign drain_tile = drain_step[2:0];
  assign drain_group = drain_step[5:3];

  always_ff @(posedge build_clk) begin
    if (rst || start) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= drain;
    end
  end

  always_ff @(posedge build_clk) begin
    pick_tile <= drain_tile;
    pick_group <= drain_group;
    pick_missing <= missing[drain_tile];
    pick_fail <= buffer_fail[drain_tile];
    pick_code <= buffer_code[drain_tile];
  end

  // Spare rule
  assign data_fail = pick_fail[30:0];

  // Reduce in a tree of five levels
  always_comb begin
    any_level = {1'b0, data_fail};
    many_level = 32'd0;
    index_level = 5'd0;
    for (int i = 0; i < 31; i++) begin
      if (data_fail[i]) begin
        index_level = index_level | 5'(i);
      end
    end
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int j = 0; j < width; j++) begin
        many_level[j] = many_level[2*j] | many_level[2*j+1] | (any_level[2*j] & any_level[2*j+1]);
        any_level[j] = any_level[2*j] | any_level[2*j+1];
      end
    end
    fail_any = any_level[0];
    fail_many = many_level[0];
    fail_index = index_level;
  end

  assign spare_assigned = !pick_missing && fail_any && !fail_many && !pick_fail[31];
  assign unrepairable = pick_missing || fail_many || (fail_any && pick_fail[31]);

  always_comb begin
    group_word = 128'd0;
    if (pick_missing) begin
      group_word[102] = 1'b1;
      group_word[104] = 1'b1;
    end else begin
      group_word[31:0] = pick_fail;
      group_word[95:32] = pick_code;
      group_word[100:96] = spare_assigned ? fail_index : 5'd0;
      group_word[101] = spare_assigned;
      group_word[102] = unrepairable;
      group_word[103] = pick_fail[31];
    end
  end

  // Header fields
  always_ff @(posedge build_clk) begin
    if (rst || start) begin
      unrepairable_groups <= 64'd0;
      late_tile0 <= 1'b0;
    end else begin
      if (pick_valid) begin
        unrepairable_groups[{pick_tile, pick_group}] <= unrepairable;
      end
      if (step == CTRL_DATA_STEP) begin
        late_tile0 <= rdata[0][0];
      end
    end
  end

  // SRAM write port
  always_ff @(posedge build_clk) begin
    if (rst || start) begin
      sram_write <= 1'b0;
    end else if (pick_valid) begin
      sram_write <= 1'b1;
      sram_addr <= {slot, pick_tile, pick_group};
      sram_data <= group_word;
    end else if (active && step == HEADER_STEP) begin
      sram_write <= 1'b1;
      sram_addr <= {6'b110000, slot};
      sram_data <= {32'd0, unrepairable_groups, 14'd0, late_tile0, frozen_run, missing, map_number};
    end else begin
      sram_write <= 1'b0;
    end
  end

  // Build time
  always_ff @(posedge build_clk) begin
    if (rst) begin
      build_cycles <= 8'd0;
    end else if (active && step == LAST_STEP) begin
      build_cycles <= {1'b0, step} + ENTRY_CYCLES;
    end
  end

endmodule
