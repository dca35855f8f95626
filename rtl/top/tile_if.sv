// Interface registers of one tile
module tile_if
  import ibist_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,

  // Central side
  input  logic                   reset,
  input  logic                   req_valid,
  input  logic                   req_write,
  input  logic [9:0]             req_addr,
  input  logic [31:0]            req_wdata,
  input  logic                   arm,
  input  logic                   start,
  input  logic                   abort,
  input  logic                   freeze,
  output logic                   rvalid,
  output logic [31:0]            rdata,
  output logic                   marker_seen,
  output logic                   tx_done,
  output logic                   rx_done,
  output logic                   mismatch,
  output logic                   evt_valid,
  output logic [7:0]             evt_wire,
  output logic [1:0]             evt_class,
  output logic [8:0]             evt_count,
  output logic [CYCLE_WIDTH-1:0] evt_cycle,

  // Tile side
  output logic                   tile_rst,
  output logic                   tile_reg_valid,
  output logic                   tile_reg_write,
  output logic [9:0]             tile_reg_addr,
  output logic [31:0]            tile_reg_wdata,
  output logic                   tile_run_arm,
  output logic                   tile_run_start,
  output logic                   tile_run_abort,
  output logic                   tile_freeze,
  input  logic                   tile_reg_rvalid,
  input  logic [31:0]            tile_reg_rdata,
  input  logic                   tile_marker_seen,
  input  logic                   tile_tx_done,
  input  logic                   tile_rx_done,
  input  logic                   tile_mismatch,
  input  logic                   tile_evt_valid,
  input  logic [7:0]             tile_evt_wire,
  input  logic [1:0]             tile_evt_class,
  input  logic [8:0]             tile_evt_count,
  input  logic [CYCLE_WIDTH-1:0] tile_evt_cycle
);

  // The tile answers a read at its pins four cycles after the request
  localparam int READ_CYCLES = 4;

  logic                    request_clk;
  logic                    read_clk;
  logic                    event_clk;
  logic [READ_CYCLES-1:0]  read_pipe;

  // Last reset stage of the tile and the band
  always_ff @(posedge clk) begin
    tile_rst <= reset;
  end

  // Controls and status
  always_ff @(posedge clk) begin
    if (tile_rst) begin
      tile_reg_valid <= 1'b0;
      tile_run_arm <= 1'b0;
      tile_run_start <= 1'b0;
      tile_run_abort <= 1'b0;
      tile_freeze <= 1'b0;
      marker_seen <= 1'b0;
      tx_done <= 1'b0;
      rx_done <= 1'b0;
      mismatch <= 1'b0;
      evt_valid <= 1'b0;
    end else begin
      tile_reg_valid <= req_valid;
      tile_run_arm <= arm;
      tile_run_start <= start;
      tile_run_abort <= abort;
      tile_freeze <= freeze;
      marker_seen <= tile_marker_seen;
      tx_done <= tile_tx_done;
      rx_done <= tile_rx_done;
      mismatch <= tile_mismatch;
      evt_valid <= tile_evt_valid;
    end
  end

  // Time the read answers from the requests
  // The read valid leaves the band one cycle ahead of its word, so that each
  // relay stage and the center gate the word with a valid registered beside
  // the gate.
  always_ff @(posedge clk) begin
    if (tile_rst) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_CYCLES-2:0], tile_reg_valid && !tile_reg_write};
    end
  end

  assign rvalid = read_pipe[READ_CYCLES-1];

  // Gate the wide registers
  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (req_valid),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (tile_reg_rvalid),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  clock_gate u_event_gate (
    .clk        (clk),
    .enable     (tile_evt_valid),
    .test_enable(scan_en),
    .gated_clk  (event_clk)
  );

  // Register request
  always_ff @(posedge request_clk) begin
    tile_reg_write <= req_write;
    tile_reg_addr <= req_addr;
    tile_reg_wdata <= req_wdata;
  end

  // Read data
  always_ff @(posedge read_clk) begin
    rdata <= tile_reg_rdata;
  end

  // Fail event
  always_ff @(posedge event_clk) begin
    evt_wire <= tile_evt_wire;
    evt_class <= tile_evt_class;
    evt_count <= tile_evt_count;
    evt_cycle <= tile_evt_cycle;
  end

endmodule
