// March C- engine
module mbist #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             start,
  input  logic [WIDTH-1:0] read_data,
  output logic             active,
  output logic             sram_enable,
  output logic             sram_write,
  output logic [7:0]       sram_addr,
  output logic             sram_data,
  output logic             done,
  output logic             passed,
  output logic [7:0]       first_fail
);

  localparam int SLICES = WIDTH / 8;

  logic             engine_clk;
  logic [2:0]       element;
  logic             write_phase;
  logic [7:0]       addr;
  logic             sweeping;
  logic [1:0]       drain;
  logic             element_read;
  logic             element_write;
  logic             read_value;
  logic             write_value;
  logic             descending;
  logic             last_addr;
  logic             step_addr;
  logic             issue_read;
  logic             compare_valid;
  logic             compare_expect;
  logic [7:0]       compare_addr;
  logic [SLICES-1:0] slice_fail;
  logic             slice_valid;
  logic [7:0]       slice_addr;
  logic             any_fail;
  logic             seen_fail;

  clock_gate u_engine_gate (
    .clk        (clk),
    .enable     (start | active | rst),
    .test_enable(scan_en),
    .gated_clk  (engine_clk)
  );

  // Decode the March element
  always_comb begin
    element_read = 1'b1;
    element_write = 1'b1;
    read_value = 1'b0;
    write_value = 1'b0;
    descending = 1'b0;
    case (element)
      3'd0: begin
        element_read = 1'b0;
      end
      3'd1: begin
        write_value = 1'b1;
      end
      3'd2: begin
        read_value = 1'b1;
      end
      3'd3: begin
        write_value = 1'b1;
        descending = 1'b1;
      end
      3'd4: begin
        read_value = 1'b1;
        descending = 1'b1;
      end
      default: begin
        element_write = 1'b0;
      end
    endcase
  end

  assign last_addr = descending ? (addr == 8'd0) : (addr == 8'd255);
  assign step_addr = write_phase || !(element_read && element_write);
  assign issue_read = sweeping && element_read && !write_phase;

  // SRAM port
  assign sram_enable = sweeping;
  assign sram_write = sweeping && element_write && (write_phase || !element_read);
  assign sram_addr = addr;
  assign sram_data = write_value;

  // Sweep the elements
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      active <= 1'b0;
      sweeping <= 1'b0;
      element <= 3'd0;
      write_phase <= 1'b0;
      addr <= 8'd0;
      drain <= 2'd0;
    end else if (start) begin
      active <= 1'b1;
      sweeping <= 1'b1;
      element <= 3'd0;
      write_phase <= 1'b0;
      addr <= 8'd0;
      drain <= 2'd0;
    end else if (sweeping) begin
      if (element_read && element_write && !write_phase) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
      end
      if (step_addr) begin
        if (last_addr) begin
          element <= element + 3'd1;
          addr <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
          if (element == 3'd5) begin
            sweeping <= 1'b0;
          end
        end else if (descending) begin
          addr <= addr - 8'd1;
        end else begin
          addr <= addr + 8'd1;
        end
      end
    end else if (active) begin
      drain <= drain + 2'd1;
      if (drain == 2'd2) begin
        active <= 1'b0;
      end
    end
  end

  // Compare read data in two stages
  always_ff @(posedge engine_clk) begin
    if (rst || start) begin
      compare_valid <= 1'b0;
      slice_valid <= 1'b0;
    end else begin
      compare_valid <= issue_read;
      slice_valid <= compare_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    compare_expect <= read_value;
    compare_addr <= addr;
    slice_addr <= compare_addr;
    for (int s = 0; s < SLICES; s++) begin
      slice_fail[s] <= |(read_data[8*s +: 8] ^ {8{compare_expect}});
    end
  end

  assign any_fail = slice_valid && |slice_fail;

  // Results
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      done <= 1'b0;
      passed <= 1'b0;
      first_fail <= 8'd0;
      seen_fail <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
      passed <= 1'b0;
      first_fail <= 8'd0;
      seen_fail <= 1'b0;
    end else begin
      if (any_fail && !seen_fail) begin
        seen_fail <= 1'b1;
        first_fail <= slice_addr;
      end
      if (active && !sweeping && drain == 2'd2) begin
        done <= 1'b1;
        passed <= !seen_fail && !any_fail;
      end
    end
  end

endmodule
