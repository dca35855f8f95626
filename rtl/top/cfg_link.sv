// Configuration link
module cfg_link (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Link
  input  logic             cfg_valid,
  input  logic [31:0]      cfg_data,
  output logic             cfg_ready,

  // Flow control
  input  logic             engine_active,
  input  logic             engine_active_next,
  input  logic             rsp_pending_next,

  // Decoded packet
  output logic             job_valid,
  output logic [1:0]       job_error,
  output logic [3:0]       job_opcode,
  output logic [7:0]       job_tag,
  output logic [7:0]       job_count,
  output logic [3:0]       job_unit,
  output logic [9:0]       job_addr,
  output logic [7:0][31:0] job_wdata
);

  localparam logic [7:0] SYNC = 8'hA5;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_CMD = 4'd3;

  localparam logic [1:0] ERROR_NONE = 2'd0;
  localparam logic [1:0] ERROR_CHECK = 2'd1;
  localparam logic [1:0] ERROR_FORMAT = 2'd2;

  localparam logic [2:0] S_HEADER = 3'd0;
  localparam logic [2:0] S_ADDRESS = 3'd1;
  localparam logic [2:0] S_DATA = 3'd2;
  localparam logic [2:0] S_CHECK = 3'd3;
  localparam logic [2:0] S_DROP = 3'd4;

  // Reset release to cfg_ready, counted after the synchronizer and first pipeline stage
  localparam logic [2:0] HOLD_CYCLES = 3'd5;

  logic        data_clk;
  logic        link_clk;
  logic [2:0]  hold;
  logic        link_valid;
  logic        link_ready;
  logic        arrived;
  logic        kept;
  logic        word_valid;
  logic [31:0] word;
  logic        consume;
  logic [2:0]  state;
  logic [31:0] parity;
  logic [2:0]  data_index;
  logic        address_error;
  logic        has_sync;
  logic [3:0]  opcode;
  logic [7:0]  count;
  logic        header_ok;
  logic [3:0]  unit;
  logic [9:0]  addr;
  logic        job_next;
  logic        ready_next;

  // Hold after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= HOLD_CYCLES;
    end else if (hold != 3'd0) begin
      hold <= hold - 3'd1;
    end
  end

  // Register the pins
  // The ports have half the cycle left inside the block, so they reach
  // nothing but these registers. A word that the parser cannot take in the
  // cycle after its transfer is kept in the data register, whose clock stops
  // until the parser takes it. The link is not ready meanwhile.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid <= 1'b0;
      link_ready <= 1'b0;
    end else begin
      link_valid <= cfg_valid;
      link_ready <= cfg_ready;
    end
  end

  assign arrived = link_valid && link_ready;

  clock_gate u_link_gate (
    .clk        (clk),
    .enable     (!(word_valid && !consume)),
    .test_enable(scan_en),
    .gated_clk  (link_clk)
  );

  always_ff @(posedge link_clk) begin
    word <= cfg_data;
  end

  // Keep a word that waits
  always_ff @(posedge clk) begin
    if (rst) begin
      kept <= 1'b0;
    end else if (arrived && !consume) begin
      kept <= 1'b1;
    end else if (consume) begin
      kept <= 1'b0;
    end
  end

  assign word_valid = kept || arrived;

  // The parser waits while the engine runs a packet
  assign consume = word_valid && !engine_active && !job_valid;

  // Header fields
  assign has_sync = (word[31:24] == SYNC);
  assign opcode = word[23:20];
  assign count = word[15:8];

  always_comb begin
    case (opcode)
      OP_WRITE: header_ok = (count >= 8'd1) && (count <= 8'd8);
      OP_READ: header_ok = (count >= 8'd1) && (count <= 8'd64);
      OP_CMD: header_ok = (count == 8'd0);
      default: header_ok = 1'b0;
    endcase
  end

  // Address word checks
  assign unit = word[31:28];
  assign addr = word[9:0];

  always_comb begin
    case (job_opcode)
      OP_WRITE: begin
        if (unit == 4'd9) begin
          address_error = !((addr == 10'd0 && job_count <= 8'd2) || (addr == 10'd1 && job_count == 8'd1));
        end else begin
          address_error = (unit > 4'd9);
        end
      end
      OP_READ: begin
        address_error = (unit == 4'd8) || (unit > 4'd11);
      end
      default: begin
        address_error = (addr == 10'd0) || (addr > 10'd5);
      end
    endcase
  end

  // Packet parser
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_HEADER;
      job_valid <= 1'b0;
      job_error <= ERROR_NONE;
      job_opcode <= 4'd0;
      job_tag <= 8'd0;
      job_count <= 8'd0;
      job_unit <= 4'd0;
      job_addr <= 10'd0;
      parity <= 32'd0;
      data_index <= 3'd0;
    end else begin
      job_valid <= 1'b0;
      if (consume) begin
        case (state)
          S_HEADER, S_DROP: begin
            parity <= word;
            job_error <= ERROR_NONE;
            if (has_sync) begin
              job_opcode <= opcode;
              job_tag <= word[7:0];
              job_count <= count;
              if (header_ok) begin
                state <= S_ADDRESS;
              end else begin
                job_valid <= 1'b1;
                job_error <= ERROR_FORMAT;
                state <= S_DROP;
              end
            end else if (state == S_HEADER) begin
              job_valid <= 1'b1;
              job_error <= ERROR_FORMAT;
              job_tag <= 8'd0;
              job_count <= 8'd0;
              state <= S_DROP;
            end
          end
          S_ADDRESS: begin
            parity <= parity ^ word;
            job_unit <= unit;
            job_addr <= addr;
            data_index <= 3'd0;
            if (address_error) begin
              job_error <= ERROR_FORMAT;
            end
            if (job_opcode == OP_WRITE) begin
              state <= S_DATA;
            end else begin
              state <= S_CHECK;
            end
          end
          S_DATA: begin
            parity <= parity ^ word;
            data_index <= data_index + 3'd1;
            if (4'(data_index) + 4'd1 == job_count[3:0]) begin
              state <= S_CHECK;
            end
          end
          default: begin
            job_valid <= 1'b1;
            if (word != ~parity) begin
              job_error <= ERROR_CHECK;
            end
            state <= S_HEADER;
          end
        endcase
      end
    end
  end

  // Write data buffer
  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (consume && state == S_DATA),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    job_wdata[data_index] <= word;
  end

  // Ready when nothing waits behind the link
  assign job_next = consume && (state == S_CHECK || ((state == S_HEADER || state == S_DROP) && has_sync && !header_ok) || (state == S_HEADER && !has_sync));
  assign ready_next = (hold == 3'd0) && !job_next && !engine_active_next && !rsp_pending_next && !(word_valid && !consume);

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= ready_next;
    end
  end

endmodule
