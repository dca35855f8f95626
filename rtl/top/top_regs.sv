// Top registers
module top_regs
  import ibist_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Access
  input  logic             write,
  input  logic [9:0]       addr,
  input  logic [31:0]      wdata,
  output logic [31:0]      rdata,

  // Settings
  output logic             freeze_on_fail,
  output logic [19:0]      timeout,

  // Status sources
  input  logic [1:0]       state,
  input  logic             run_done,
  input  logic             frozen,
  input  logic             run_aborted,
  input  logic             tx_only,
  input  logic [TILES-1:0] missing,
  input  logic [1:0]       last_slot,
  input  logic [7:0]       maps_built,
  input  logic [15:0]      log_count,
  input  logic             map_bist_busy,
  input  logic             map_bist_done,
  input  logic             map_bist_passed,
  input  logic [7:0]       map_bist_fail,
  input  logic             log_bist_busy,
  input  logic             log_bist_done,
  input  logic             log_bist_passed,
  input  logic [7:0]       log_bist_fail,
  input  logic [7:0]       build_cycles
);

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_TIMEOUT = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_LOG_COUNT = 10'h003;
  localparam logic [9:0] ADDR_BIST = 10'h004;
  localparam logic [9:0] ADDR_BUILD_CYCLES = 10'h005;

  logic settings_clk;

  clock_gate u_settings_gate (
    .clk        (clk),
    .enable     (write | rst),
    .test_enable(scan_en),
    .gated_clk  (settings_clk)
  );

  // Writable registers
  always_ff @(posedge settings_clk) begin
    if (rst) begin
      freeze_on_fail <= 1'b0;
      timeout <= 20'd4096;
    end else if (write && addr == ADDR_CTRL) begin
      freeze_on_fail <= wdata[0];
    end else if (write && addr == ADDR_TIMEOUT) begin
      timeout <= wdata[19:0];
    end
  end

  // Read mux
  always_comb begin
    rdata = 32'd0;
    case (addr)
      ADDR_CTRL: begin
        rdata[0] = freeze_on_fail;
      end
      ADDR_TIMEOUT: begin
        rdata[19:0] = timeout;
      end
      ADDR_STATUS: begin
        rdata[1:0] = state;
        rdata[2] = run_done;
        rdata[3] = frozen;
        rdata[4] = run_aborted;
        rdata[5] = |missing;
        rdata[6] = map_bist_busy | log_bist_busy;
        rdata[7] = tx_only;
        rdata[15:8] = missing;
        rdata[17:16] = last_slot;
        rdata[31:24] = maps_built;
      end
      ADDR_LOG_COUNT: begin
        rdata[15:0] = log_count;
      end
      ADDR_BIST: begin
        rdata[0] = map_bist_busy;
        rdata[1] = map_bist_done;
        rdata[2] = map_bist_passed;
        rdata[15:8] = map_bist_fail;
        rdata[16] = log_bist_busy;
        rdata[17] = log_bist_done;
        rdata[18] = log_bist_passed;
        rdata[31:24] = log_bist_fail;
      end
      ADDR_BUILD_CYCLES: begin
        rdata[7:0] = build_cycles;
      end
      default: begin
        rdata = 32'd0;
      end
    endcase
  end

endmodule
