// Fail reduction and events
module fail_reduce
  import ibist_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic clear,
  input  logic marker_enable,
  input  logic [CYCLE_WIDTH-1:0] expected_cycle,
  input  logic [GROUPS-1:0][GROUP_WIRES-1:0] fail_vector,
  input  logic [GROUPS-1:0] group_fail,
  input  logic [GROUPS-1:0][GROUP_WIRES-1:0][1:0] class_code,
  output logic mismatch,
  output logic evt_valid,
  output logic [7:0] evt_wire,
  output logic [1:0] evt_class,
  output logic [8:0] evt_count,
  output logic [CYCLE_WIDTH-1:0] evt_cycle,
  output logic vote_valid,
  output logic [8:0] vote_count
);

  // Find the lowest set wire of a group and its class, as a tree
  function automatic logic [6:0] lowest_wire(input logic [GROUP_WIRES-1:0] fail,
                                             input logic [GROUP_WIRES-1:0][1:0] code);
    logic [GROUP_WIRES-1:0] found;
    logic [GROUP_WIRES-1:0][4:0] index;
    logic [GROUP_WIRES-1:0][1:0] kind;
    found = fail;
    index = '0;
    kind = code;
    for (int level = 0; level < 5; level++) begin
      for (int node = 0; node < (GROUP_WIRES >> (level + 1)); node++) begin
        logic lower_found;
        lower_found = found[2 * node];
        if (lower_found) begin
          index[node] = index[2 * node];
          kind[node] = kind[2 * node];
        end else begin
          index[node] = index[2 * node + 1];
          kind[node] = kind[2 * node + 1];
        end
        index[node][level] = !lower_found;
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    end
    lowest_wire = {index[0], kind[0]};
  endfunction

  // Count the set bits of a byte, as a tree
  function automatic logic [3:0] popcount8(input logic [7:0] bits);
    logic [3:0][1:0] pair;
    logic [1:0][2:0] quad;
    for (int item = 0; item < 4; item++) begin
      pair[item] = {1'b0, bits[2 * item]} + {1'b0, bits[2 * item + 1]};
    end
    for (int item = 0; item < 2; item++) begin
      quad[item] = {1'b0, pair[2 * item]} + {1'b0, pair[2 * item + 1]};
    end
    popcount8 = {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  logic marker_first;
  logic [CYCLE_WIDTH-1:0] cycle_first;

  // Stage 1: align with the registered mismatch vector
  always_ff @(posedge clk) begin
    if (reset) begin
      marker_first <= 1'b0;
    end else begin
      marker_first <= marker_enable;
    end
  end

  always_ff @(posedge clk) begin
    cycle_first <= expected_cycle;
  end

  // Stage 2: per group lowest wire, class and byte counts
  logic any_fail;
  logic second_enable;
  logic second_clk;
  logic marker_second;
  logic [CYCLE_WIDTH-1:0] cycle_second;
  logic [GROUPS-1:0] group_any_second;
  logic [GROUPS-1:0][4:0] group_index_second;
  logic [GROUPS-1:0][1:0] group_class_second;
  logic [GROUPS-1:0][3:0][3:0] byte_count_second;

  assign any_fail = |group_fail;
  assign second_enable = any_fail | marker_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      mismatch <= 1'b0;
      marker_second <= 1'b0;
    end else begin
      mismatch <= any_fail & ~clear;
      marker_second <= marker_first;
    end
  end

  clock_gate u_second_gate (
    .clk(clk),
    .enable(second_enable),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (second_enable) begin
      cycle_second <= cycle_first;
      group_any_second <= group_fail;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : u_group
    logic [6:0] lowest;

    assign lowest = lowest_wire(fail_vector[group], class_code[group]);

    always_ff @(posedge second_clk) begin
      if (second_enable) begin
        group_index_second[group] <= lowest[6:2];
        group_class_second[group] <= lowest[1:0];
        for (int item = 0; item < 4; item++) begin
          byte_count_second[group][item] <= popcount8(fail_vector[group][8 * item +: 8]);
        end
      end
    end
  end

  // Stage 3: lowest failing group and group counts
  logic event_third;
  logic marker_third;
  logic [CYCLE_WIDTH-1:0] cycle_third;
  logic [7:0] wire_third;
  logic [1:0] class_third;
  logic [GROUPS-1:0][5:0] group_count_third;
  logic [GROUPS-1:0] tree_found;
  logic [GROUPS-1:0][7:0] tree_wire;
  logic [GROUPS-1:0][1:0] tree_class;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      tree_found[group] = group_any_second[group];
      tree_wire[group] = {3'(group), group_index_second[group]};
      tree_class[group] = group_class_second[group];
    end
    for (int level = 0; level < 3; level++) begin
      for (int node = 0; node < (GROUPS >> (level + 1)); node++) begin
        if (!tree_found[2 * node]) begin
          tree_wire[node] = tree_wire[2 * node + 1];
          tree_class[node] = tree_class[2 * node + 1];
        end else begin
          tree_wire[node] = tree_wire[2 * node];
          tree_class[node] = tree_class[2 * node];
        end
        tree_found[node] = tree_found[2 * node] | tree_found[2 * node + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_third <= 1'b0;
      marker_third <= 1'b0;
    end else begin
      event_third <= mismatch & ~clear;
      marker_third <= marker_second;
    end
  end

  always_ff @(posedge clk) begin
    cycle_third <= cycle_second;
    wire_third <= tree_wire[0];
    class_third <= tree_class[0];
    for (int group = 0; group < GROUPS; group++) begin
      group_count_third[group] <= ({2'b00, byte_count_second[group][0]} + {2'b00, byte_count_second[group][1]})
        + ({2'b00, byte_count_second[group][2]} + {2'b00, byte_count_second[group][3]});
    end
  end

  // Stage 4: half sums
  logic event_fourth;
  logic marker_fourth;
  logic [CYCLE_WIDTH-1:0] cycle_fourth;
  logic [7:0] wire_fourth;
  logic [1:0] class_fourth;
  logic [1:0][7:0] half_count_fourth;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_fourth <= 1'b0;
      marker_fourth <= 1'b0;
    end else begin
      event_fourth <= event_third & ~clear;
      marker_fourth <= marker_third;
    end
  end

  always_ff @(posedge clk) begin
    cycle_fourth <= cycle_third;
    wire_fourth <= wire_third;
    class_fourth <= class_third;
    for (int half = 0; half < 2; half++) begin
      half_count_fourth[half] <= ({2'b00, group_count_third[4 * half]} + {2'b00, group_count_third[4 * half + 1]})
        + ({2'b00, group_count_third[4 * half + 2]} + {2'b00, group_count_third[4 * half + 3]});
    end
  end

  // Stage 5: total
  logic event_fifth;
  logic [CYCLE_WIDTH-1:0] cycle_fifth;
  logic [7:0] wire_fifth;
  logic [1:0] class_fifth;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_fifth <= 1'b0;
      vote_valid <= 1'b0;
    end else begin
      event_fifth <= event_fourth & ~clear;
      vote_valid <= marker_fourth;
    end
  end

  always_ff @(posedge clk) begin
    cycle_fifth <= cycle_fourth;
    wire_fifth <= wire_fourth;
    class_fifth <= class_fourth;
    vote_count <= {1'b0, half_count_fourth[0]} + {1'b0, half_count_fourth[1]};
  end

  // Event port registers
  logic event_clk;
  logic event_enable;

  assign event_enable = reset | event_fifth;

  clock_gate u_event_gate (
    .clk(clk),
    .enable(event_enable),
    .test_enable(scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      evt_valid <= 1'b0;
    end else begin
      evt_valid <= event_fifth & ~clear;
    end
  end

  always_ff @(posedge event_clk) begin
    if (reset) begin
      evt_wire <= '0;
      evt_class <= '0;
      evt_count <= '0;
      evt_cycle <= '0;
    end else if (event_fifth) begin
      evt_wire <= wire_fifth;
      evt_class <= class_fifth;
      evt_count <= vote_count;
      evt_cycle <= cycle_fifth;
    end
  end

endmodule
