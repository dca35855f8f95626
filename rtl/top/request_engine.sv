// Packet execution
module request_engine
  import ibist_pkg::*;
#(
  parameter int RSP_DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Decoded packet
  input  logic                   job_valid,
  input  logic [1:0]             job_error,
  input  logic [3:0]             job_opcode,
  input  logic [7:0]             job_tag,
  input  logic [7:0]             job_count,
  input  logic [3:0]             job_unit,
  input  logic [9:0]             job_addr,
  input  logic [7:0][31:0]       job_wdata,
  output logic                   active,
  output logic                   active_next,

  // Commands
  output logic                   cmd_valid,
  output logic [2:0]             cmd_code,
  input  logic [3:0]             cmd_status,
  input  logic                   run_open,
  input  logic                   building,
  input  logic                   bist_busy,

  // Top registers
  output logic                   top_write,
  output logic [9:0]             top_addr,
  output logic [31:0]            top_wdata,
  input  logic [31:0]            top_rdata,

  // Tile register ports
  output logic                   host_valid,
  output logic                   host_write,
  output logic [9:0]             host_addr,
  output logic [31:0]            host_wdata,
  output logic [TILES-1:0]       host_select,
  input  logic                   host_grant,
  input  logic                   hold_host,
  input  logic [TILES-1:0][31:0] tile_rdata,

  // SRAM reads
  output logic                   map_read,
  output logic                   log_read,
  output logic [7:0]             sram_addr,
  input  logic [127:0]           map_rdata,
  input  logic [63:0]            log_rdata,
  input  logic                   log_write_next,

  // Responses
  output logic                   push,
  output logic [31:0]            push_data,
  input  logic [$clog2(RSP_DEPTH):0] rsp_fill
);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_CMD = 4'd3;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BUSY = 4'd3;

  localparam logic [1:0] E_IDLE = 2'd0;
  localparam logic [1:0] E_WRITE = 2'd1;
  localparam logic [1:0] E_READ = 2'd2;

  // Central request register to tile read data
  localparam int TILE_LATENCY = 12;

  logic [1:0]              state;
  logic [1:0]              state_next;
  logic [6:0]              issued;
  logic [6:0]              returned;
  logic [9:0]              addr;
  logic                    unit_tile;
  logic                    unit_all;
  logic                    unit_top;
  logic                    unit_map;
  logic                    unit_log;
  logic                    refuse;
  logic [3:0]              header_status;
  logic [7:0]              header_count;
  logic                    header_push;
  logic [7:0]              in_flight;
  logic                    room;
  logic                    source_free;
  logic                    issue;
  logic                    last_issue;
  logic [TILE_LATENCY-1:0] tile_pipe;
  logic [2:0]              sram_pipe;
  logic                    sram_clk;
  logic [1:0]              sram_part;
  logic [1:0]              sram_part_late;
  logic                    sram_zero;
  logic                    sram_zero_late;
  logic                    sram_map;
  logic                    sram_map_late;
  logic [31:0]             sram_word;
  logic [31:0]             sram_data;
  logic                    data_push;
  logic [31:0]             data_word;

  // Unit decode
  assign unit_tile = (job_unit <= 4'd7);
  assign unit_all = (job_unit == 4'd8);
  assign unit_top = (job_unit == 4'd9);
  assign unit_map = (job_unit == 4'd10);
  assign unit_log = (job_unit == 4'd11);

  // Judge the packet
  assign cmd_valid = job_valid && job_error == 2'd0 && job_opcode == OP_CMD;
  assign cmd_code = job_addr[2:0];

  always_comb begin
    refuse = 1'b0;
    if (job_opcode == OP_WRITE) begin
      refuse = (unit_tile || unit_all) && (run_open || building);
    end else if (job_opcode == OP_READ) begin
      refuse = (unit_map || unit_log) && (run_open || building || bist_busy);
    end
  end

  always_comb begin
    header_status = STATUS_OK;
    header_count = 8'd0;
    if (job_error != 2'd0) begin
      header_status = {2'b00, job_error};
    end else if (job_opcode == OP_CMD) begin
      header_status = cmd_status;
    end else if (refuse) begin
      header_status = STATUS_BUSY;
    end else if (job_opcode == OP_READ) begin
      header_count = job_count;
    end
  end

  // Writes answer after their last word, everything else at once
  assign header_push = (job_valid && (job_error != 2'd0 || job_opcode != OP_WRITE || refuse)) || (state == E_WRITE && issue && last_issue);

  // Issue one access a cycle
  assign in_flight = 8'(issued - returned) + 8'(rsp_fill);
  assign room = (in_flight < 8'(RSP_DEPTH - 1));
  assign last_issue = (issued + 7'd1 == job_count[6:0]);

  always_comb begin
    source_free = 1'b1;
    if (unit_tile || unit_all) begin
      source_free = host_grant && !hold_host;
    end else if (unit_log) begin
      source_free = !log_write_next;
    end
  end

  always_comb begin
    issue = 1'b0;
    if (state == E_WRITE) begin
      issue = source_free;
    end else if (state == E_READ) begin
      issue = source_free && room && (issued != job_count[6:0]);
    end
  end

  // Engine state
  always_comb begin
    state_next = state;
    case (state)
      E_IDLE: begin
        if (job_valid && job_error == 2'd0 && !refuse) begin
          if (job_opcode == OP_WRITE) begin
            state_next = E_WRITE;
          end else if (job_opcode == OP_READ) begin
            state_next = E_READ;
          end
        end
      end
      E_WRITE: begin
        if (issue && last_issue) begin
          state_next = E_IDLE;
        end
      end
      default: begin
        if (data_push && returned + 7'd1 == job_count[6:0]) begin
          state_next = E_IDLE;
        end
      end
    endcase
  end

  assign active = (state != E_IDLE);
  assign active_next = (state_next != E_IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= E_IDLE;
      issued <= 7'd0;
      returned <= 7'd0;
      addr <= 10'd0;
    end else begin
      state <= state_next;
      if (job_valid) begin
        issued <= 7'd0;
        returned <= 7'd0;
        addr <= job_addr;
      end else begin
        if (issue) begin
          issued <= issued + 7'd1;
          addr <= addr + 10'd1;
        end
        if (data_push) begin
          returned <= returned + 7'd1;
        end
      end
    end
  end

  // Top registers
  assign top_write = (state == E_WRITE) && unit_top && issue;
  assign top_addr = addr;
  assign top_wdata = job_wdata[issued[2:0]];

  // Tile register ports
  assign host_valid = (unit_tile || unit_all) && issue;
  assign host_write = (state == E_WRITE);
  assign host_addr = addr;
  assign host_wdata = job_wdata[issued[2:0]];

  always_comb begin
    host_select = '0;
    if (unit_all) begin
      host_select = '1;
    end else begin
      host_select[job_unit[2:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_pipe <= '0;
    end else begin
      tile_pipe <= {tile_pipe[TILE_LATENCY-2:0], host_valid && state == E_READ};
    end
  end

  // SRAM reads, a cycle each in the request register, the macro and the read register
  always_ff @(posedge clk) begin
    if (rst) begin
      map_read <= 1'b0;
      log_read <= 1'b0;
      sram_pipe <= 3'd0;
    end else begin
      map_read <= (state == E_READ) && unit_map && issue;
      log_read <= (state == E_READ) && unit_log && issue && !addr[9];
      sram_pipe <= {sram_pipe[1:0], (state == E_READ) && (unit_map || unit_log) && issue};
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= unit_map ? addr[9:2] : addr[8:1];
    sram_part <= unit_map ? addr[1:0] : {1'b0, addr[0]};
    sram_zero <= unit_log && addr[9];
    sram_map <= unit_map;
    sram_part_late <= sram_part;
    sram_zero_late <= sram_zero;
    sram_map_late <= sram_map;
  end

  always_comb begin
    if (sram_zero_late) begin
      sram_word = 32'd0;
    end else if (sram_map_late) begin
      sram_word = map_rdata[32*sram_part_late +: 32];
    end else begin
      sram_word = log_rdata[32*sram_part_late[0] +: 32];
    end
  end

  // Register the word before the response queue
  clock_gate u_sram_gate (
    .clk        (clk),
    .enable     (sram_pipe[1]),
    .test_enable(scan_en),
    .gated_clk  (sram_clk)
  );

  always_ff @(posedge sram_clk) begin
    sram_data <= sram_word;
  end

  // Read data, from one source per packet
  always_comb begin
    data_push = 1'b0;
    data_word = 32'd0;
    if (state == E_READ) begin
      if (unit_top) begin
        data_push = issue;
        data_word = top_rdata;
      end else if (unit_tile) begin
        data_push = tile_pipe[TILE_LATENCY-1];
        data_word = tile_rdata[job_unit[2:0]];
      end else begin
        data_push = sram_pipe[2];
        data_word = sram_data;
      end
    end
  end

  // Responses
  assign push = header_push || data_push;
  assign push_data = header_push ? {8'h5A, header_status, 4'h0, header_count, job_tag} : data_word;

endmodule
