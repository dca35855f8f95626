// Fail-log writer
module fail_log_writer
  import ibist_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              clear,
  input  logic                              discard,
  input  logic [1:0]                        slot,
  input  logic                              bist_active,

  // Events from the tile interfaces
  input  logic [TILES-1:0]                  evt_valid,
  input  logic [TILES-1:0][7:0]             evt_wire,
  input  logic [TILES-1:0][1:0]             evt_class,
  input  logic [TILES-1:0][8:0]             evt_count,
  input  logic [TILES-1:0][CYCLE_WIDTH-1:0] evt_cycle,

  // Log SRAM and count
  output logic                              write_next,
  output logic                              sram_write,
  output logic [7:0]                        sram_addr,
  output logic [63:0]                       sram_data,
  output logic [15:0]                       log_count
);

  logic                              word_clk;
  logic [TILES-1:0]                  mask;
  logic [TILES-1:0][7:0]             wire_index;
  logic [TILES-1:0][1:0]             wire_class;
  logic [TILES-1:0][8:0]             wire_count;
  logic [TILES-1:0][CYCLE_WIDTH-1:0] pattern_cycle;
  logic [2:0]                        first;
  logic                              room;
  logic [63:0]                       word;

  clock_gate u_word_gate (
    .clk        (clk),
    .enable     (|mask),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  // Events at the center
  always_ff @(posedge clk) begin
    if (rst) begin
      mask <= '0;
    end else begin
      mask <= evt_valid & {TILES{!discard}};
    end
  end

  // Copy the fields on every edge
  // The relays hold an event's fields until the next event, so this copy
  // needs no gate, whose enable would come from the far relays.
  always_ff @(posedge clk) begin
    wire_index <= evt_wire;
    wire_class <= evt_class;
    wire_count <= evt_count;
    pattern_cycle <= evt_cycle;
  end

  assign write_next = |mask;

  // Lowest failing tile
  always_comb begin
    first = 3'd0;
    for (int t = TILES - 1; t >= 0; t--) begin
      if (mask[t]) begin
        first = 3'(t);
      end
    end
  end

  assign room = (log_count[15:8] == 8'd0);

  always_comb begin
    word[63:44] = pattern_cycle[first];
    word[43:36] = mask;
    word[35:33] = first;
    word[32:25] = wire_index[first];
    word[24:23] = wire_class[first];
    word[22:14] = wire_count[first];
    word[13:12] = slot;
    word[11:0] = log_count[11:0];
  end

  // Count and write
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      log_count <= 16'd0;
    end else if (|mask && log_count != 16'hFFFF) begin
      log_count <= log_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_write <= 1'b0;
    end else begin
      sram_write <= |mask && room && !clear && !bist_active;
    end
  end

  always_ff @(posedge word_clk) begin
    sram_addr <= log_count[7:0];
    sram_data <= word;
  end

endmodule
