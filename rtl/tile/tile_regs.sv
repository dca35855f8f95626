// Tile registers
module tile_regs
  import ibist_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic reg_valid,
  input  logic reg_write,
  input  logic [9:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_rvalid,
  output logic [31:0] reg_rdata,
  output logic [GROUPS-1:0][30:0] seed,
  output logic [PROG_STEPS-1:0][2:0] step_family,
  output logic [PROG_STEPS-1:0][15:0] step_length,
  output logic late_enable,
  input  logic [5:0] status,
  input  logic [CYCLE_WIDTH-1:0] rx_cycle,
  input  logic [CYCLE_WIDTH-1:0] tx_cycle,
  input  logic [GROUPS-1:0][30:0] rx_state,
  input  logic [GROUPS-1:0][30:0] tx_state,
  input  logic [GROUPS-1:0][3:0][GROUP_WIRES-1:0] class_mask,
  input  logic [GROUPS-1:0][5:0][GROUP_WIRES-1:0] evidence,
  input  logic [WIRES-1:0][FAIL_COUNT_WIDTH-1:0] count
);

  localparam logic [9:0] ADDR_CTRL = 10'h010;
  localparam logic [9:0] ADDR_STATUS = 10'h011;
  localparam logic [9:0] ADDR_RX_CYCLE = 10'h012;
  localparam logic [9:0] ADDR_TX_CYCLE = 10'h013;

  logic request_valid;
  logic request_write;
  logic [9:0] request_addr;
  logic [31:0] request_data;
  logic write_command;
  logic read_command;

  // Register the request port
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= reg_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= reg_write;
    request_addr <= reg_addr;
    request_data <= reg_wdata;
  end

  assign write_command = request_valid & request_write;
  assign read_command = request_valid & ~request_write;

  // Seeds
  for (genvar group = 0; group < GROUPS; group++) begin : u_seed
    logic write_hit;
    logic seed_enable;
    logic seed_clk;
    logic [30:0] seed_value;

    assign write_hit = write_command && (request_addr == 10'(group));
    assign seed_enable = reset | write_hit;

    clock_gate u_gate (
      .clk(clk),
      .enable(seed_enable),
      .test_enable(scan_en),
      .gated_clk(seed_clk)
    );

    always_ff @(posedge seed_clk) begin
      if (reset) begin
        seed_value <= 31'(group + 1);
      end else if (write_hit) begin
        seed_value <= request_data[30:0];
      end
    end

    assign seed[group] = seed_value;
  end

  // Pattern program
  for (genvar step = 0; step < PROG_STEPS; step++) begin : u_step
    logic write_hit;
    logic step_enable;
    logic step_clk;
    logic [2:0] family_value;
    logic [15:0] length_value;

    assign write_hit = write_command && (request_addr == 10'(8 + step));
    assign step_enable = reset | write_hit;

    clock_gate u_gate (
      .clk(clk),
      .enable(step_enable),
      .test_enable(scan_en),
      .gated_clk(step_clk)
    );

    always_ff @(posedge step_clk) begin
      if (reset) begin
        family_value <= '0;
        length_value <= '0;
      end else if (write_hit) begin
        family_value <= request_data[2:0];
        length_value <= request_data[31:16];
      end
    end

    assign step_family[step] = family_value;
    assign step_length[step] = length_value;
  end

  // Control
  always_ff @(posedge clk) begin
    if (reset) begin
      late_enable <= 1'b0;
    end else if (write_command && (request_addr == ADDR_CTRL)) begin
      late_enable <= request_data[0];
    end
  end

  // Read stage 1: pick within each group and among the small registers
  logic read_first;
  logic [9:2] addr_first;
  logic [31:0] small_first;
  logic [GROUPS-1:0][FAIL_COUNT_WIDTH-1:0] count_first;
  logic [GROUPS-1:0][31:0] record_first;
  logic [31:0] small_pick;
  logic first_clk;

  always_comb begin
    small_pick = '0;
    if (request_addr[9:6] == 4'd0) begin
      case (request_addr[5:3])
        3'd0: small_pick = {1'b0, seed[request_addr[2:0]]};
        3'd1: small_pick = {step_length[request_addr[2:0]], 13'd0, step_family[request_addr[2:0]]};
        3'd4: small_pick = {1'b0, rx_state[request_addr[2:0]]};
        3'd5: small_pick = {1'b0, tx_state[request_addr[2:0]]};
        default: small_pick = '0;
      endcase
      case (request_addr)
        ADDR_CTRL: small_pick = {31'd0, late_enable};
        ADDR_STATUS: small_pick = {26'd0, status};
        ADDR_RX_CYCLE: small_pick = {12'd0, rx_cycle};
        ADDR_TX_CYCLE: small_pick = {12'd0, tx_cycle};
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_first <= 1'b0;
    end else begin
      read_first <= read_command;
    end
  end

  clock_gate u_first_gate (
    .clk(clk),
    .enable(read_command),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (read_command) begin
      addr_first <= request_addr[9:2];
      small_first <= small_pick;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : u_group
    logic [31:0] record_pick;

    always_comb begin
      if (!request_addr[7]) begin
        record_pick = class_mask[group][request_addr[1:0]];
      end else if (request_addr[2:0] < 3'd6) begin
        record_pick = evidence[group][request_addr[2:0]];
      end else begin
        record_pick = '0;
      end
    end

    always_ff @(posedge first_clk) begin
      if (read_command) begin
        count_first[group] <= count[group * GROUP_WIRES + 32'(request_addr[4:0])];
        record_first[group] <= record_pick;
      end
    end
  end

  // Read stage 2: pick the group and the region
  logic read_second;
  logic [31:0] data_second;
  logic [31:0] data_pick;

  always_comb begin
    data_pick = '0;
    if (addr_first[9:6] == 4'b0000) begin
      data_pick = small_first;
    end else if (addr_first[9:5] == 5'b00010) begin
      data_pick = record_first[addr_first[4:2]];
    end else if (addr_first[9:6] == 4'b0010) begin
      data_pick = record_first[addr_first[5:3]];
    end else if (addr_first[9:8] == 2'b01) begin
      data_pick = 32'(count_first[addr_first[7:5]]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_second <= 1'b0;
    end else begin
      read_second <= read_first;
    end
  end

  always_ff @(posedge clk) begin
    if (read_first) begin
      data_second <= data_pick;
    end
  end

  // Read data port registers
  logic output_enable;
  logic output_clk;

  assign output_enable = reset | read_second;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_enable),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_rvalid <= 1'b0;
    end else begin
      reg_rvalid <= read_second;
    end
  end

  always_ff @(posedge output_clk) begin
    if (reset) begin
      reg_rdata <= '0;
    end else if (read_second) begin
      reg_rdata <= data_second;
    end
  end

endmodule
