// Group fail records
module fail_record
  import ibist_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic clear,
  input  logic compare_enable,
  input  logic late_enable,
  input  logic step_static,
  input  logic step_aggressor,
  input  logic [GROUP_WIRES-1:0] received,
  input  logic [GROUP_WIRES-1:0] ontime_fail,
  input  logic [GROUP_WIRES-1:0] late_fail,
  output logic [5:0][GROUP_WIRES-1:0] evidence,
  output logic [GROUP_WIRES-1:0][FAIL_COUNT_WIDTH-1:0] count,
  output logic [GROUP_WIRES-1:0][1:0] class_code,
  output logic [3:0][GROUP_WIRES-1:0] class_mask
);

  localparam logic [FAIL_COUNT_WIDTH-1:0] COUNT_MAX = '1;

  logic [GROUP_WIRES-1:0] received_zero;
  logic [GROUP_WIRES-1:0] received_one;
  logic [GROUP_WIRES-1:0] static_fail;
  logic [GROUP_WIRES-1:0] aggressor_fail;
  logic [GROUP_WIRES-1:0] ontime_seen;
  logic [GROUP_WIRES-1:0] late_seen;

  logic [GROUP_WIRES-1:0] ontime_hit;
  logic [GROUP_WIRES-1:0] late_hit;
  logic value_enable;
  logic fail_enable;
  logic value_clk;
  logic fail_clk;

  assign ontime_hit = ontime_fail & {GROUP_WIRES{compare_enable}};
  assign late_hit = late_fail & {GROUP_WIRES{compare_enable & late_enable}};

  // Clock the value bits in compared cycles, the fail bits only on a fail
  assign value_enable = clear | compare_enable;
  assign fail_enable = clear | (|ontime_hit) | (|late_hit);

  clock_gate u_value_gate (
    .clk(clk),
    .enable(value_enable),
    .test_enable(scan_en),
    .gated_clk(value_clk)
  );

  clock_gate u_fail_gate (
    .clk(clk),
    .enable(fail_enable),
    .test_enable(scan_en),
    .gated_clk(fail_clk)
  );

  // Record received values
  always_ff @(posedge value_clk) begin
    if (clear) begin
      received_zero <= '0;
      received_one <= '0;
    end else if (compare_enable) begin
      received_zero <= received_zero | ~received;
      received_one <= received_one | received;
    end
  end

  // Record fails
  always_ff @(posedge fail_clk) begin
    if (clear) begin
      static_fail <= '0;
      aggressor_fail <= '0;
      ontime_seen <= '0;
      late_seen <= '0;
    end else begin
      static_fail <= static_fail | (ontime_hit & {GROUP_WIRES{step_static}});
      aggressor_fail <= aggressor_fail | (ontime_hit & {GROUP_WIRES{step_aggressor}});
      ontime_seen <= ontime_seen | ontime_hit;
      late_seen <= late_seen | late_hit;
    end
  end

  // Count on-time fails, saturating
  for (genvar index = 0; index < GROUP_WIRES; index++) begin : u_wire
    always_ff @(posedge fail_clk) begin
      if (clear) begin
        count[index] <= '0;
      end else if (ontime_hit[index] && (count[index] != COUNT_MAX)) begin
        count[index] <= count[index] + 1'b1;
      end
    end
  end

  assign evidence[0] = received_zero;
  assign evidence[1] = received_one;
  assign evidence[2] = static_fail;
  assign evidence[3] = aggressor_fail;
  assign evidence[4] = ontime_seen;
  assign evidence[5] = late_seen;

  // Classify by precedence: delay, open or stuck, short, crosstalk
  always_comb begin
    for (int index = 0; index < GROUP_WIRES; index++) begin
      if (late_enable && !late_seen[index]) begin
        class_code[index] = CLASS_DELAY;
      end else if (!received_zero[index] || !received_one[index]) begin
        class_code[index] = CLASS_OPEN;
      end else if (static_fail[index]) begin
        class_code[index] = CLASS_SHORT;
      end else begin
        class_code[index] = CLASS_CROSSTALK;
      end
    end
    for (int kind = 0; kind < 4; kind++) begin
      for (int index = 0; index < GROUP_WIRES; index++) begin
        class_mask[kind][index] = ontime_seen[index] && (class_code[index] == 2'(kind));
      end
    end
  end

endmodule
