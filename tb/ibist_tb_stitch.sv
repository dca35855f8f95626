// Stitch and fault model
module ibist_tb_stitch #(
  parameter int FAULTS = 32
) (
  input  logic                     clk,
  input  int                       cycle,
  input  logic [7:0][255:0]        tx,
  input  int                       marker_edge [8],
  input  int                       fault_count,
  input  logic [FAULTS-1:0][7:0]   fault_kind,
  input  logic [FAULTS-1:0][10:0]  fault_a,
  input  logic [FAULTS-1:0][10:0]  fault_b,
  input  int                       fault_p0 [FAULTS],
  input  int                       fault_p1 [FAULTS],
  input  logic                     replay_on,
  input  logic [7:0][255:0]        replay_word,
  output logic [7:0][255:0]        rx
);

  localparam int GAP_CYCLES = 8;

  // Kinds as in the reference model
  localparam logic [7:0] STUCK0 = 8'd1;
  localparam logic [7:0] STUCK1 = 8'd2;
  localparam logic [7:0] SHORT_AND = 8'd3;
  localparam logic [7:0] SHORT_OR = 8'd4;
  localparam logic [7:0] CROSSTALK = 8'd5;
  localparam logic [7:0] LATE = 8'd6;
  localparam logic [7:0] INVERT = 8'd7;
  localparam logic [7:0] GLITCH = 8'd8;
  localparam logic [7:0] DROP = 8'd9;
  localparam logic [7:0] LATE_MASK = 8'd10;
  localparam logic [7:0] STUCK0_MASK = 8'd11;
  localparam logic [7:0] SWEEP = 8'd12;
  localparam logic [7:0] BURST = 8'd13;
  localparam logic [7:0] DELAY = 8'd14;
  localparam int DELAY_MAX = 7;

  logic [7:0][255:0] launched;
  logic [7:0][255:0] previous;
  logic [7:0][255:0] wires;
  logic [DELAY_MAX:0][7:0][255:0] history;
  int delay [8];

  // Wires of a group mask, rotated by a step in every group
  function automatic logic [255:0] group_mask(input logic [31:0] mask, input int step);
    logic [255:0] result;
    for (int g = 0; g < 8; g++) begin
      automatic int amount = (g * step) % 32;
      automatic logic [63:0] doubled = {mask, mask} << amount;
      result[32*g +: 32] = doubled[63:32];
    end
    return result;
  endfunction

  // Keep the last two launched words
  // Both are taken at the falling edge, so the previous word is valid in the
  // second half of every cycle, which is where the port registers sample.
  always @(negedge clk) begin
    previous <= launched;
    launched <= tx;
  end

  // Keep the faulted words for delayed bundles
  // history[d] is the word of d cycles before once the falling edge has passed.
  always @(negedge clk) begin
    history[0] <= wires;
    for (int d = 1; d <= DELAY_MAX; d++)
      history[d] <= history[d-1];
  end

  // Apply the fault table in order
  always_comb begin
    wires = tx;
    for (int f = 0; f < FAULTS; f++) begin
      if (f < fault_count) begin
        automatic int tile = int'(fault_a[f][10:8]);
        automatic int index = int'(fault_a[f][7:0]);
        automatic int tile_b = int'(fault_b[f][10:8]);
        automatic int index_b = int'(fault_b[f][7:0]);
        automatic int pattern = cycle + 1 - marker_edge[tile] - 1 - GAP_CYCLES;
        automatic logic value;
        case (fault_kind[f])
          STUCK0: wires[tile][index] = 1'b0;
          STUCK1: wires[tile][index] = 1'b1;
          SHORT_AND, SHORT_OR: begin
            if (fault_kind[f] == SHORT_AND)
              value = tx[tile][index] & tx[tile_b][index_b];
            else
              value = tx[tile][index] | tx[tile_b][index_b];
            wires[tile][index] = value;
            wires[tile_b][index_b] = value;
          end
          CROSSTALK: begin
            if (index > 0 && index < 255
                && tx[tile][index-1] != previous[tile][index-1]
                && tx[tile][index+1] != previous[tile][index+1]
                && tx[tile][index] != previous[tile][index]
                && tx[tile][index-1] == tx[tile][index+1]
                && tx[tile][index] != tx[tile][index-1])
              wires[tile][index] = ~wires[tile][index];
          end
          LATE: wires[tile][index] = previous[tile][index];
          INVERT: begin
            if (pattern >= fault_p0[f] && pattern < fault_p1[f])
              wires[tile] = ~wires[tile];
          end
          GLITCH: begin
            if (pattern == fault_p0[f])
              wires[tile][index] = ~wires[tile][index];
          end
          DROP: wires[tile] = '0;
          LATE_MASK, STUCK0_MASK: begin
            automatic logic [255:0] mask = group_mask(32'(fault_p0[f]), fault_p1[f]);
            if (fault_kind[f] == LATE_MASK)
              wires[tile] = (wires[tile] & ~mask) | (previous[tile] & mask);
            else
              wires[tile] = wires[tile] & ~mask;
          end
          SWEEP: begin
            if (pattern >= fault_p0[f] && pattern < fault_p1[f] && pattern - fault_p0[f] < 256)
              wires[tile] = wires[tile] ^ ({256{1'b1}} << (pattern - fault_p0[f]));
          end
          BURST: begin
            if (pattern == fault_p0[f])
              wires[tile] = wires[tile] ^ (({256{1'b1}} << index) & ~({256{1'b1}} << (index_b + 1)));
          end
          default: ;
        endcase
      end
    end
  end

  // Delay of each bundle
  always_comb begin
    for (int n = 0; n < 8; n++)
      delay[n] = 0;
    for (int f = 0; f < FAULTS; f++) begin
      if (f < fault_count && fault_kind[f] == DELAY)
        delay[int'(fault_a[f][10:8])] = (fault_p0[f] > DELAY_MAX) ? DELAY_MAX : fault_p0[f];
    end
  end

  // Tile N faces tile 7 - N
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      if (replay_on)
        rx[7-n] = replay_word[7-n];
      else if (delay[n] > 0)
        rx[7-n] = history[delay[n]][n];
      else
        rx[7-n] = wires[n];
    end
  end

endmodule
