// Relay stage of one tile
module tile_relay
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
  output logic                   rvalid,
  output logic [31:0]            rdata,
  output logic                   marker_seen,
  output logic                   tx_done,
  output logic                   rx_done,
  output logic                   evt_valid,
  output logic [7:0]             evt_wire,
  output logic [1:0]             evt_class,
  output logic [8:0]             evt_count,
  output logic [CYCLE_WIDTH-1:0] evt_cycle,

  // Band side
  output logic                   band_reset,
  output logic                   band_req_valid,
  output logic                   band_req_write,
  output logic [9:0]             band_req_addr,
  output logic [31:0]            band_req_wdata,
  output logic                   band_arm,
  output logic                   band_start,
  output logic                   band_abort,
  input  logic                   band_rvalid,
  input  logic [31:0]            band_rdata,
  input  logic                   band_marker_seen,
  input  logic                   band_tx_done,
  input  logic                   band_rx_done,
  input  logic                   band_evt_valid,
  input  logic [7:0]             band_evt_wire,
  input  logic [1:0]             band_evt_class,
  input  logic [8:0]             band_evt_count,
  input  logic [CYCLE_WIDTH-1:0] band_evt_cycle
);

  logic request_clk;
  logic read_clk;
  logic event_clk;

  // Pass on valids, controls, status and the band's reset
  // The stage has no reset of its own. A core reset lasts at least 16 cycles,
  // and the reset registers at both ends flush the stage within three.
  always_ff @(posedge clk) begin
    band_reset <= reset;
    band_req_valid <= req_valid;
    band_arm <= arm;
    band_start <= start;
    band_abort <= abort;
    rvalid <= band_rvalid;
    marker_seen <= band_marker_seen;
    tx_done <= band_tx_done;
    rx_done <= band_rx_done;
    evt_valid <= band_evt_valid;
  end

  // Gate the wide registers
  // The band sends each read valid one cycle ahead of its word, so the read
  // data is gated by this stage's own valid and follows it by one cycle.
  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (req_valid),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (rvalid),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  clock_gate u_event_gate (
    .clk        (clk),
    .enable     (band_evt_valid),
    .test_enable(scan_en),
    .gated_clk  (event_clk)
  );

  // Register request
  always_ff @(posedge request_clk) begin
    band_req_write <= req_write;
    band_req_addr <= req_addr;
    band_req_wdata <= req_wdata;
  end

  // Read data
  always_ff @(posedge read_clk) begin
    rdata <= band_rdata;
  end

  // Fail event
  always_ff @(posedge event_clk) begin
    evt_wire <= band_evt_wire;
    evt_class <= band_evt_class;
    evt_count <= band_evt_count;
    evt_cycle <= band_evt_cycle;
  end

endmodule
