// Interconnect tester top
module ibist_top
  import ibist_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   test_clk,
  input  logic                   core_rst_n,
  input  logic                   test_rst_n,

  // Stitch bundles
  output logic [WIRES-1:0]       stitch_tx_0,
  output logic [WIRES-1:0]       stitch_tx_1,
  output logic [WIRES-1:0]       stitch_tx_2,
  output logic [WIRES-1:0]       stitch_tx_3,
  output logic [WIRES-1:0]       stitch_tx_4,
  output logic [WIRES-1:0]       stitch_tx_5,
  output logic [WIRES-1:0]       stitch_tx_6,
  output logic [WIRES-1:0]       stitch_tx_7,
  input  logic [WIRES-1:0]       stitch_rx_0,
  input  logic [WIRES-1:0]       stitch_rx_1,
  input  logic [WIRES-1:0]       stitch_rx_2,
  input  logic [WIRES-1:0]       stitch_rx_3,
  input  logic [WIRES-1:0]       stitch_rx_4,
  input  logic [WIRES-1:0]       stitch_rx_5,
  input  logic [WIRES-1:0]       stitch_rx_6,
  input  logic [WIRES-1:0]       stitch_rx_7,

  // Configuration and response links
  input  logic                   cfg_valid,
  input  logic [31:0]            cfg_data,
  output logic                   cfg_ready,
  output logic                   rsp_valid,
  output logic [31:0]            rsp_data,
  input  logic                   rsp_ready,

  // Test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  output logic                   scan_phase
);

  localparam int RSP_DEPTH = 16;

  // Clocks and resets
  logic                              top_clk;
  logic [3:0]                        pair_clk;
  logic                              core_reset;
  logic                              test_reset;

  // Tile pins
  logic [TILES-1:0]                  tile_reg_valid;
  logic [TILES-1:0]                  tile_reg_write;
  logic [TILES-1:0][9:0]             tile_reg_addr;
  logic [TILES-1:0][31:0]            tile_reg_wdata;
  logic [TILES-1:0]                  tile_reg_rvalid;
  logic [TILES-1:0][31:0]            tile_reg_rdata;
  logic [TILES-1:0]                  tile_run_arm;
  logic [TILES-1:0]                  tile_run_start;
  logic [TILES-1:0]                  tile_run_abort;
  logic [TILES-1:0]                  tile_marker_seen;
  logic [TILES-1:0]                  tile_tx_done;
  logic [TILES-1:0]                  tile_rx_done;
  logic [TILES-1:0]                  tile_mismatch;
  logic [TILES-1:0]                  tile_evt_valid;
  logic [TILES-1:0][7:0]             tile_evt_wire;
  logic [TILES-1:0][1:0]             tile_evt_class;
  logic [TILES-1:0][8:0]             tile_evt_count;
  logic [TILES-1:0][CYCLE_WIDTH-1:0] tile_evt_cycle;
  logic [TILES-1:0]                  tile_freeze;
  logic [TILES-1:0]                  tile_rst;

  // Interface band
  logic [TILES-1:0]                  band_rvalid;
  logic [TILES-1:0][31:0]            band_rdata;
  logic [TILES-1:0]                  band_marker_seen;
  logic [TILES-1:0]                  band_tx_done;
  logic [TILES-1:0]                  band_rx_done;
  logic [TILES-1:0]                  band_mismatch;
  logic [TILES-1:0]                  band_evt_valid;
  logic [TILES-1:0][7:0]             band_evt_wire;
  logic [TILES-1:0][1:0]             band_evt_class;
  logic [TILES-1:0][8:0]             band_evt_count;
  logic [TILES-1:0][CYCLE_WIDTH-1:0] band_evt_cycle;

  // Outer relay stage, toward the band
  logic [TILES-1:0]                  outer_reset;
  logic [TILES-1:0]                  outer_req_valid;
  logic [TILES-1:0]                  outer_req_write;
  logic [TILES-1:0][9:0]             outer_req_addr;
  logic [TILES-1:0][31:0]            outer_req_wdata;
  logic [TILES-1:0]                  outer_arm;
  logic [TILES-1:0]                  outer_start;
  logic [TILES-1:0]                  outer_abort;
  logic [TILES-1:0]                  outer_rvalid;
  logic [TILES-1:0][31:0]            outer_rdata;
  logic [TILES-1:0]                  outer_marker_seen;
  logic [TILES-1:0]                  outer_tx_done;
  logic [TILES-1:0]                  outer_rx_done;
  logic [TILES-1:0]                  outer_evt_valid;
  logic [TILES-1:0][7:0]             outer_evt_wire;
  logic [TILES-1:0][1:0]             outer_evt_class;
  logic [TILES-1:0][8:0]             outer_evt_count;
  logic [TILES-1:0][CYCLE_WIDTH-1:0] outer_evt_cycle;

  // Inner relay stage, toward the center
  logic [TILES-1:0]                  inner_reset;
  logic [TILES-1:0]                  inner_req_valid;
  logic [TILES-1:0]                  inner_req_write;
  logic [TILES-1:0][9:0]             inner_req_addr;
  logic [TILES-1:0][31:0]            inner_req_wdata;
  logic [TILES-1:0]                  inner_arm;
  logic [TILES-1:0]                  inner_start;
  logic [TILES-1:0]                  inner_abort;
  logic [TILES-1:0]                  inner_rvalid;
  logic [TILES-1:0][31:0]            inner_rdata;
  logic [TILES-1:0]                  inner_marker_seen;
  logic [TILES-1:0]                  inner_tx_done;
  logic [TILES-1:0]                  inner_rx_done;
  logic [TILES-1:0]                  inner_evt_valid;
  logic [TILES-1:0][7:0]             inner_evt_wire;
  logic [TILES-1:0][1:0]             inner_evt_class;
  logic [TILES-1:0][8:0]             inner_evt_count;
  logic [TILES-1:0][CYCLE_WIDTH-1:0] inner_evt_cycle;

  // Freeze relay stage
  logic [TILES-1:0]                  relay_mismatch;
  logic [TILES-1:0]                  relay_freeze;

  // Central tile port
  logic [TILES-1:0]                  bus_req_valid;
  logic                              bus_req_write;
  logic [9:0]                        bus_req_addr;
  logic [31:0]                       bus_req_wdata;
  logic [TILES-1:0][31:0]            center_rdata;
  logic                              freeze;

  // Host path
  logic                              job_valid;
  logic [1:0]                        job_error;
  logic [3:0]                        job_opcode;
  logic [7:0]                        job_tag;
  logic [7:0]                        job_count;
  logic [3:0]                        job_unit;
  logic [9:0]                        job_addr;
  logic [7:0][31:0]                  job_wdata;
  logic                              engine_active;
  logic                              engine_active_next;
  logic                              rsp_push;
  logic [31:0]                       rsp_push_data;
  logic [$clog2(RSP_DEPTH):0]        rsp_fill;
  logic                              rsp_pending_next;
  logic                              host_valid;
  logic                              host_write;
  logic [9:0]                        host_addr;
  logic [31:0]                       host_wdata;
  logic [TILES-1:0]                  host_select;
  logic                              host_grant;
  logic                              top_write;
  logic [9:0]                        top_addr;
  logic [31:0]                       top_wdata;
  logic [31:0]                       top_rdata;

  // Run control
  logic                              cmd_valid;
  logic [2:0]                        cmd_code;
  logic [3:0]                        cmd_status;
  logic                              freeze_on_fail;
  logic [19:0]                       timeout;
  logic                              freeze_clear;
  logic                              discard;
  logic                              run_arm;
  logic                              run_start;
  logic [TILES-1:0]                  run_abort;
  logic [1:0]                        run_state;
  logic                              run_done;
  logic                              run_aborted;
  logic                              tx_only;
  logic [TILES-1:0]                  missing;
  logic                              frozen_run;
  logic [1:0]                        next_slot;
  logic [1:0]                        last_slot;
  logic [7:0]                        maps_built;

  // Repair map and fail log
  logic                              build_start;
  logic                              build_done;
  logic                              build_valid;
  logic [9:0]                        build_addr;
  logic                              hold_host;
  logic [7:0]                        build_cycles;
  logic                              map_write;
  logic [7:0]                        map_write_addr;
  logic [127:0]                      map_write_data;
  logic                              map_read;
  logic                              log_read;
  logic [7:0]                        sram_read_addr;
  logic [127:0]                      map_rdata;
  logic [63:0]                       log_rdata;
  logic                              log_write_next;
  logic                              log_write;
  logic [7:0]                        log_write_addr;
  logic [63:0]                       log_write_data;
  logic [15:0]                       log_count;

  // Memory test
  logic                              bist_map_start;
  logic                              bist_log_start;
  logic                              map_bist_active;
  logic                              map_bist_enable;
  logic                              map_bist_write;
  logic [7:0]                        map_bist_addr;
  logic                              map_bist_data;
  logic                              map_bist_done;
  logic                              map_bist_passed;
  logic [7:0]                        map_bist_fail;
  logic                              log_bist_active;
  logic                              log_bist_enable;
  logic                              log_bist_write;
  logic [7:0]                        log_bist_addr;
  logic                              log_bist_data;
  logic                              log_bist_done;
  logic                              log_bist_passed;
  logic [7:0]                        log_bist_fail;

  // Top chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

  // Clocks and resets
  clock_ctrl u_clock_ctrl (
    .core_clk  (core_clk),
    .test_clk  (test_clk),
    .test_reset(test_reset),
    .test_mode (test_mode),
    .top_clk   (top_clk),
    .pair_clk  (pair_clk),
    .scan_phase(scan_phase)
  );

  reset_sync u_reset_sync (
    .clk       (top_clk),
    .test_clk  (test_clk),
    .core_rst_n(core_rst_n),
    .test_rst_n(test_rst_n),
    .core_reset(core_reset),
    .test_reset(test_reset)
  );

  // Tiles
  ibist_tile u_tile_0 (
    .clk        (pair_clk[0]),
    .rst        (tile_rst[0]),
    .tile_index (3'd0),
    .stitch_tx  (stitch_tx_0),
    .stitch_rx  (stitch_rx_0),
    .reg_valid  (tile_reg_valid[0]),
    .reg_write  (tile_reg_write[0]),
    .reg_addr   (tile_reg_addr[0]),
    .reg_wdata  (tile_reg_wdata[0]),
    .reg_rvalid (tile_reg_rvalid[0]),
    .reg_rdata  (tile_reg_rdata[0]),
    .run_arm    (tile_run_arm[0]),
    .run_start  (tile_run_start[0]),
    .run_abort  (tile_run_abort[0]),
    .freeze     (tile_freeze[0]),
    .marker_seen(tile_marker_seen[0]),
    .tx_done    (tile_tx_done[0]),
    .rx_done    (tile_rx_done[0]),
    .mismatch   (tile_mismatch[0]),
    .evt_valid  (tile_evt_valid[0]),
    .evt_wire   (tile_evt_wire[0]),
    .evt_class  (tile_evt_class[0]),
    .evt_count  (tile_evt_count[0]),
    .evt_cycle  (tile_evt_cycle[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TILE_CHAINS*0 +: TILE_CHAINS]),
    .scan_out   (scan_out[TILE_CHAINS*0 +: TILE_CHAINS])
  );

  ibist_tile u_tile_1 (
    .clk        (pair_clk[0]),
    .rst        (tile_rst[1]),
    .tile_index (3'd1),
    .stitch_tx  (stitch_tx_1),
    .stitch_rx  (stitch_rx_1),
    .reg_valid  (tile_reg_valid[1]),
    .reg_write  (tile_reg_write[1]),
    .reg_addr   (tile_reg_addr[1]),
    .reg_wdata  (tile_reg_wdata[1]),
    .reg_rvalid (tile_reg_rvalid[1]),
    .reg_rdata  (tile_reg_rdata[1]),
    .run_arm    (tile_run_arm[1]),
    .run_start  (tile_run_start[1]),
    .run_abort  (tile_run_abort[1]),
    .freeze     (tile_freeze[1]),
    .marker_seen(tile_marker_seen[1]),
    .tx_done    (tile_tx_done[1]),
    .rx_done    (tile_rx_done[1]),
    .mismatch   (tile_mismatch[1]),
    .evt_valid  (tile_evt_valid[1]),
    .evt_wire   (tile_evt_wire[1]),
    .evt_class  (tile_evt_class[1]),
    .evt_count  (tile_evt_count[1]),
    .evt_cycle  (tile_evt_cycle[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TILE_CHAINS*1 +: TILE_CHAINS]),
    .scan_out   (scan_out[TILE_CHAINS*1 +: TILE_CHAINS])
  );

  ibist_tile u_tile_2 (
    .clk        (pair_clk[1]),
    .rst        (tile_rst[2]),
    .tile_index (3'd2),
    .stitch_tx  (stitch_tx_2),
    .stitch_rx  (stitch_rx_2),
    .reg_valid  (tile_reg_valid[2]),
    .reg_write  (tile_reg_write[2]),
    .reg_addr   (tile_reg_addr[2]),
    .reg_wdata  (tile_reg_wdata[2]),
    .reg_rvalid (tile_reg_rvalid[2]),
    .reg_rdata  (tile_reg_rdata[2]),
    .run_arm    (tile_run_arm[2]),
    .run_start  (tile_run_start[2]),
    .run_abort  (tile_run_abort[2]),
    .freeze     (tile_freeze[2]),
    .marker_seen(tile_marker_seen[2]),
    .tx_done    (tile_tx_done[2]),
    .rx_done    (tile_rx_done[2]),
    .mismatch   (tile_mismatch[2]),
    .evt_valid  (tile_evt_valid[2]),
    .evt_wire   (tile_evt_wire[2]),
    .evt_class  (tile_evt_class[2]),
    .evt_count  (tile_evt_count[2]),
    .evt_cycle  (tile_evt_cycle[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TILE_CHAINS*2 +: TILE_CHAINS]),
    .scan_out   (scan_out[TILE_CHAINS*2 +: TILE_CHAINS])
  );

  ibist_tile u_tile_3 (
    .clk        (pair_clk[1]),
    .rst        (tile_rst[3]),
    .tile_index (3'd3),
    .stitch_tx  (stitch_tx_3),
    .stitch_rx  (stitch_rx_3),
    .reg_valid  (tile_reg_valid[3]),
    .reg_write  (tile_reg_write[3]),
    .reg_addr   (tile_reg_addr[3]),
    .reg_wdata  (tile_reg_wdata[3]),
    .reg_rvalid (tile_reg_rvalid[3]),
    .reg_rdata  (tile_reg_rdata[3]),
    .run_arm    (tile_run_arm[3]),
    .run_start  (tile_run_start[3]),
    .run_abort  (tile_run_abort[3]),
    .freeze     (tile_freeze[3]),
    .marker_seen(tile_marker_seen[3]),
    .tx_done    (tile_tx_done[3]),
    .rx_done    (tile_rx_done[3]),
    .mismatch   (tile_mismatch[3]),
    .evt_valid  (tile_evt_valid[3]),
    .evt_wire   (tile_evt_wire[3]),
    .evt_class  (tile_evt_class[3]),
    .evt_count  (tile_evt_count[3]),
    .evt_cycle  (tile_evt_cycle[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TILE_CHAINS*3 +: TILE_CHAINS]),
    .scan_out   (scan_out[TILE_CHAINS*3 +: TILE_CHAINS])
  );

  ibist_tile u_tile_4 (
    .clk        (pair_clk[2]),
    .rst        (tile_rst[4]),
    .tile_index (3'd4),
    .stitch_tx  (stitch_tx_4),
    .stitch_rx  (stitch_rx_4),
    .reg_valid  (tile_reg_valid[4]),
    .reg_write  (tile_reg_write[4]),
    .reg_addr   (tile_reg_addr[4]),
    .reg_wdata  (tile_reg_wdata[4]),
    .reg_rvalid (tile_reg_rvalid[4]),
    .reg_rdata  (tile_reg_rdata[4]),
    .run_arm    (tile_run_arm[4]),
    .run_start  (tile_run_start[4]),
    .run_abort  (tile_run_abort[4]),
    .freeze     (tile_freeze[4]),
    .marker_seen(tile_marker_seen[4]),
    .tx_done    (tile_tx_done[4]),
    .rx_done    (tile_rx_done[4]),
    .mismatch   (tile_mismatch[4]),
    .evt_valid  (tile_evt_valid[4]),
    .evt_wire   (tile_evt_wire[4]),
    .evt_class  (tile_evt_class[4]),
    .evt_count  (tile_evt_count[4]),
    .evt_cycle  (tile_evt_cycle[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TILE_CHAINS*4 +: TILE_CHAINS]),
    .scan_out   (scan_out[TILE_CHAINS*4 +: TILE_CHAINS])
  );

  ibist_tile u_tile_5 (
    .clk        (pair_clk[2]),
    .rst        (tile_rst[5]),
    .tile_index (3'd5),
    .stitch_tx  (stitch_tx_5),
    .stitch_rx  (stitch_rx_5),
    .reg_valid  (tile_reg_valid[5]),
    .reg_write  (tile_reg_write[5]),
    .reg_addr   (tile_reg_addr[5]),
    .reg_wdata  (tile_reg_wdata[5]),
    .reg_rvalid (tile_reg_rvalid[5]),
    .reg_rdata  (tile_reg_rdata[5]),
    .run_arm    (tile_run_arm[5]),
    .run_start  (tile_run_start[5]),
    .run_abort  (tile_run_abort[5]),
    .freeze     (tile_freeze[5]),
    .marker_seen(tile_marker_seen[5]),
    .tx_done    (tile_tx_done[5]),
    .rx_done    (tile_rx_done[5]),
    .mismatch   (tile_mismatch[5]),
    .evt_valid  (tile_evt_valid[5]),
    .evt_wire   (tile_evt_wire[5]),
    .evt_class  (tile_evt_class[5]),
    .evt_count  (tile_evt_count[5]),
    .evt_cycle  (tile_evt_cycle[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TILE_CHAINS*5 +: TILE_CHAINS]),
    .scan_out   (scan_out[TILE_CHAINS*5 +: TILE_CHAINS])
  );

  ibist_tile u_tile_6 (
    .clk        (pair_clk[3]),
    .rst        (tile_rst[6]),
    .tile_index (3'd6),
    .stitch_tx  (stitch_tx_6),
    .stitch_rx  (stitch_rx_6),
    .reg_valid  (tile_reg_valid[6]),
    .reg_write  (tile_reg_write[6]),
    .reg_addr   (tile_reg_addr[6]),
    .reg_wdata  (tile_reg_wdata[6]),
    .reg_rvalid (tile_reg_rvalid[6]),
    .reg_rdata  (tile_reg_rdata[6]),
    .run_arm    (tile_run_arm[6]),
    .run_start  (tile_run_start[6]),
    .run_abort  (tile_run_abort[6]),
    .freeze     (tile_freeze[6]),
    .marker_seen(tile_marker_seen[6]),
    .tx_done    (tile_tx_done[6]),
    .rx_done    (tile_rx_done[6]),
    .mismatch   (tile_mismatch[6]),
    .evt_valid  (tile_evt_valid[6]),
    .evt_wire   (tile_evt_wire[6]),
    .evt_class  (tile_evt_class[6]),
    .evt_count  (tile_evt_count[6]),
    .evt_cycle  (tile_evt_cycle[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TILE_CHAINS*6 +: TILE_CHAINS]),
    .scan_out   (scan_out[TILE_CHAINS*6 +: TILE_CHAINS])
  );

  ibist_tile u_tile_7 (
    .clk        (pair_clk[3]),
    .rst        (tile_rst[7]),
    .tile_index (3'd7),
    .stitch_tx  (stitch_tx_7),
    .stitch_rx  (stitch_rx_7),
    .reg_valid  (tile_reg_valid[7]),
    .reg_write  (tile_reg_write[7]),
    .reg_addr   (tile_reg_addr[7]),
    .reg_wdata  (tile_reg_wdata[7]),
    .reg_rvalid (tile_reg_rvalid[7]),
    .reg_rdata  (tile_reg_rdata[7]),
    .run_arm    (tile_run_arm[7]),
    .run_start  (tile_run_start[7]),
    .run_abort  (tile_run_abort[7]),
    .freeze     (tile_freeze[7]),
    .marker_seen(tile_marker_seen[7]),
    .tx_done    (tile_tx_done[7]),
    .rx_done    (tile_rx_done[7]),
    .mismatch   (tile_mismatch[7]),
    .evt_valid  (tile_evt_valid[7]),
    .evt_wire   (tile_evt_wire[7]),
    .evt_class  (tile_evt_class[7]),
    .evt_count  (tile_evt_count[7]),
    .evt_cycle  (tile_evt_cycle[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TILE_CHAINS*7 +: TILE_CHAINS]),
    .scan_out   (scan_out[TILE_CHAINS*7 +: TILE_CHAINS])
  );

  // Interface band
  for (genvar t = 0; t < TILES; t++) begin : g_band
    tile_if u_tile_if (
      .clk             (top_clk),
      .scan_en         (scan_en),
      .reset           (outer_reset[t]),
      .req_valid       (outer_req_valid[t]),
      .req_write       (outer_req_write[t]),
      .req_addr        (outer_req_addr[t]),
      .req_wdata       (outer_req_wdata[t]),
      .arm             (outer_arm[t]),
      .start           (outer_start[t]),
      .abort           (outer_abort[t]),
      .freeze          (relay_freeze[t]),
      .rvalid          (band_rvalid[t]),
      .rdata           (band_rdata[t]),
      .marker_seen     (band_marker_seen[t]),
      .tx_done         (band_tx_done[t]),
      .rx_done         (band_rx_done[t]),
      .mismatch        (band_mismatch[t]),
      .evt_valid       (band_evt_valid[t]),
      .evt_wire        (band_evt_wire[t]),
      .evt_class       (band_evt_class[t]),
      .evt_count       (band_evt_count[t]),
      .evt_cycle       (band_evt_cycle[t]),
      .tile_rst        (tile_rst[t]),
      .tile_reg_valid  (tile_reg_valid[t]),
      .tile_reg_write  (tile_reg_write[t]),
      .tile_reg_addr   (tile_reg_addr[t]),
      .tile_reg_wdata  (tile_reg_wdata[t]),
      .tile_run_arm    (tile_run_arm[t]),
      .tile_run_start  (tile_run_start[t]),
      .tile_run_abort  (tile_run_abort[t]),
      .tile_freeze     (tile_freeze[t]),
      .tile_reg_rvalid (tile_reg_rvalid[t]),
      .tile_reg_rdata  (tile_reg_rdata[t]),
      .tile_marker_seen(tile_marker_seen[t]),
      .tile_tx_done    (tile_tx_done[t]),
      .tile_rx_done    (tile_rx_done[t]),
      .tile_mismatch   (tile_mismatch[t]),
      .tile_evt_valid  (tile_evt_valid[t]),
      .tile_evt_wire   (tile_evt_wire[t]),
      .tile_evt_class  (tile_evt_class[t]),
      .tile_evt_count  (tile_evt_count[t]),
      .tile_evt_cycle  (tile_evt_cycle[t])
    );
  end

  // Relay stages, two on every path between the band and the center
  // Each stage sits a third of the way along, so that no wire between two
  // registers spans more than a third of the distance to the end tiles.
  for (genvar t = 0; t < TILES; t++) begin : g_relay
    tile_relay u_inner_relay (
      .clk             (top_clk),
      .scan_en         (scan_en),
      .reset           (core_reset),
      .req_valid       (bus_req_valid[t]),
      .req_write       (bus_req_write),
      .req_addr        (bus_req_addr),
      .req_wdata       (bus_req_wdata),
      .arm             (run_arm),
      .start           (run_start),
      .abort           (run_abort[t]),
      .rvalid          (inner_rvalid[t]),
      .rdata           (inner_rdata[t]),
      .marker_seen     (inner_marker_seen[t]),
      .tx_done         (inner_tx_done[t]),
      .rx_done         (inner_rx_done[t]),
      .evt_valid       (inner_evt_valid[t]),
      .evt_wire        (inner_evt_wire[t]),
      .evt_class       (inner_evt_class[t]),
      .evt_count       (inner_evt_count[t]),
      .evt_cycle       (inner_evt_cycle[t]),
      .band_reset      (inner_reset[t]),
      .band_req_valid  (inner_req_valid[t]),
      .band_req_write  (inner_req_write[t]),
      .band_req_addr   (inner_req_addr[t]),
      .band_req_wdata  (inner_req_wdata[t]),
      .band_arm        (inner_arm[t]),
      .band_start      (inner_start[t]),
      .band_abort      (inner_abort[t]),
      .band_rvalid     (outer_rvalid[t]),
      .band_rdata      (outer_rdata[t]),
      .band_marker_seen(outer_marker_seen[t]),
      .band_tx_done    (outer_tx_done[t]),
      .band_rx_done    (outer_rx_done[t]),
      .band_evt_valid  (outer_evt_valid[t]),
      .band_evt_wire   (outer_evt_wire[t]),
      .band_evt_class  (outer_evt_class[t]),
      .band_evt_count  (outer_evt_count[t]),
      .band_evt_cycle  (outer_evt_cycle[t])
    );

    tile_relay u_outer_relay (
      .clk             (top_clk),
      .scan_en         (scan_en),
      .reset           (inner_reset[t]),
      .req_valid       (inner_req_valid[t]),
      .req_write       (inner_req_write[t]),
      .req_addr        (inner_req_addr[t]),
      .req_wdata       (inner_req_wdata[t]),
      .arm             (inner_arm[t]),
      .start           (inner_start[t]),
      .abort           (inner_abort[t]),
      .rvalid          (outer_rvalid[t]),
      .rdata           (outer_rdata[t]),
      .marker_seen     (outer_marker_seen[t]),
      .tx_done         (outer_tx_done[t]),
      .rx_done         (outer_rx_done[t]),
      .evt_valid       (outer_evt_valid[t]),
      .evt_wire        (outer_evt_wire[t]),
      .evt_class       (outer_evt_class[t]),
      .evt_count       (outer_evt_count[t]),
      .evt_cycle       (outer_evt_cycle[t]),
      .band_reset      (outer_reset[t]),
      .band_req_valid  (outer_req_valid[t]),
      .band_req_write  (outer_req_write[t]),
      .band_req_addr   (outer_req_addr[t]),
      .band_req_wdata  (outer_req_wdata[t]),
      .band_arm        (outer_arm[t]),
      .band_start      (outer_start[t]),
      .band_abort      (outer_abort[t]),
      .band_rvalid     (band_rvalid[t]),
      .band_rdata      (band_rdata[t]),
      .band_marker_seen(band_marker_seen[t]),
      .band_tx_done    (band_tx_done[t]),
      .band_rx_done    (band_rx_done[t]),
      .band_evt_valid  (band_evt_valid[t]),
      .band_evt_wire   (band_evt_wire[t]),
      .band_evt_class  (band_evt_class[t]),
      .band_evt_count  (band_evt_count[t]),
      .band_evt_cycle  (band_evt_cycle[t])
    );

    // The freeze path takes one stage each way, since its count is bounded
    freeze_relay u_freeze_relay (
      .clk          (top_clk),
      .band_mismatch(band_mismatch[t]),
      .mismatch     (relay_mismatch[t]),
      .freeze       (freeze),
      .band_freeze  (relay_freeze[t])
    );
  end

  tile_bus u_tile_bus (
    .clk        (top_clk),
    .rst        (core_reset),
    .scan_en    (scan_en),
    .host_valid (host_valid),
    .host_write (host_write),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_select(host_select),
    .host_grant (host_grant),
    .build_valid(build_valid),
    .build_addr (build_addr),
    .req_valid  (bus_req_valid),
    .req_write  (bus_req_write),
    .req_addr   (bus_req_addr),
    .req_wdata  (bus_req_wdata),
    .tile_rvalid(inner_rvalid),
    .tile_rdata (inner_rdata),
    .rdata      (center_rdata)
  );

  // Freeze
  freeze_ctrl u_freeze_ctrl (
    .clk     (top_clk),
    .rst     (core_reset),
    .mismatch(relay_mismatch),
    .enable  (freeze_on_fail),
    .clear   (freeze_clear),
    .discard (discard),
    .freeze  (freeze)
  );

  // Host link
  cfg_link u_cfg_link (
    .clk               (top_clk),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .cfg_valid         (cfg_valid),
    .cfg_data          (cfg_data),
    .cfg_ready         (cfg_ready),
    .engine_active     (engine_active),
    .engine_active_next(engine_active_next),
    .rsp_pending_next  (rsp_pending_next),
    .job_valid         (job_valid),
    .job_error         (job_error),
    .job_opcode        (job_opcode),
    .job_tag           (job_tag),
    .job_count         (job_count),
    .job_unit          (job_unit),
    .job_addr          (job_addr),
    .job_wdata         (job_wdata)
  );

  request_engine #(
    .RSP_DEPTH(RSP_DEPTH)
  ) u_request_engine (
    .clk           (top_clk),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .job_valid     (job_valid),
    .job_error     (job_error),
    .job_opcode    (job_opcode),
    .job_tag       (job_tag),
    .job_count     (job_count),
    .job_unit      (job_unit),
    .job_addr      (job_addr),
    .job_wdata     (job_wdata),
    .active        (engine_active),
    .active_next   (engine_active_next),
    .cmd_valid     (cmd_valid),
    .cmd_code      (cmd_code),
    .cmd_status    (cmd_status),
    .run_open      (run_state == 2'd1),
    .building      (run_state == 2'd2),
    .bist_busy     (map_bist_active | log_bist_active),
    .top_write     (top_write),
    .top_addr      (top_addr),
    .top_wdata     (top_wdata),
    .top_rdata     (top_rdata),
    .host_valid    (host_valid),
    .host_write    (host_write),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_select   (host_select),
    .host_grant    (host_grant),
    .hold_host     (hold_host),
    .tile_rdata    (center_rdata),
    .map_read      (map_read),
    .log_read      (log_read),
    .sram_addr     (sram_read_addr),
    .map_rdata     (map_rdata),
    .log_rdata     (log_rdata),
    .log_write_next(log_write_next),
    .push          (rsp_push),
    .push_data     (rsp_push_data),
    .rsp_fill      (rsp_fill)
  );

  rsp_link #(
    .DEPTH(RSP_DEPTH)
  ) u_rsp_link (
    .clk         (top_clk),
    .rst         (core_reset),
    .scan_en     (scan_en),
    .push        (rsp_push),
    .push_data   (rsp_push_data),
    .fill        (rsp_fill),
    .pending_next(rsp_pending_next),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .rsp_ready   (rsp_ready)
  );

  top_regs u_top_regs (
    .clk            (top_clk),
    .rst            (core_reset),
    .scan_en        (scan_en),
    .write          (top_write),
    .addr           (top_addr),
    .wdata          (top_wdata),
    .rdata          (top_rdata),
    .freeze_on_fail (freeze_on_fail),
    .timeout        (timeout),
    .state          (run_state),
    .run_done       (run_done),
    .frozen         (freeze),
    .run_aborted    (run_aborted),
    .tx_only        (tx_only),
    .missing        (missing),
    .last_slot      (last_slot),
    .maps_built     (maps_built),
    .log_count      (log_count),
    .map_bist_busy  (map_bist_active),
    .map_bist_done  (map_bist_done),
    .map_bist_passed(map_bist_passed),
    .map_bist_fail  (map_bist_fail),
    .log_bist_busy  (log_bist_active),
    .log_bist_done  (log_bist_done),
    .log_bist_passed(log_bist_passed),
    .log_bist_fail  (log_bist_fail),
    .build_cycles   (build_cycles)
  );

  // Runs
  run_sequencer u_run_sequencer (
    .clk           (top_clk),
    .rst           (core_reset),
    .cmd_valid     (cmd_valid),
    .cmd_code      (cmd_code),
    .cmd_status    (cmd_status),
    .timeout       (timeout),
    .freeze        (freeze),
    .bist_busy     (map_bist_active | log_bist_active),
    .freeze_clear  (freeze_clear),
    .discard       (discard),
    .bist_map_start(bist_map_start),
    .bist_log_start(bist_log_start),
    .marker_seen   (inner_marker_seen),
    .tx_done       (inner_tx_done),
    .rx_done       (inner_rx_done),
    .tile_arm      (run_arm),
    .tile_start    (run_start),
    .tile_abort    (run_abort),
    .build_done    (build_done),
    .build_start   (build_start),
    .frozen_run    (frozen_run),
    .next_slot     (next_slot),
    .last_slot     (last_slot),
    .maps_built    (maps_built),
    .state         (run_state),
    .run_done      (run_done),
    .run_aborted   (run_aborted),
    .tx_only       (tx_only),
    .missing       (missing)
  );

  repair_builder u_repair_builder (
    .clk         (top_clk),
    .rst         (core_reset),
    .scan_en     (scan_en),
    .start       (build_start),
    .slot        (next_slot),
    .map_number  (maps_built),
    .missing     (missing),
    .frozen_run  (frozen_run),
    .read_valid  (build_valid),
    .read_addr   (build_addr),
    .hold_host   (hold_host),
    .rdata       (center_rdata),
    .sram_write  (map_write),
    .sram_addr   (map_write_addr),
    .sram_data   (map_write_data),
    .done        (build_done),
    .build_cycles(build_cycles)
  );

  fail_log_writer u_fail_log_writer (
    .clk        (top_clk),
    .rst        (core_reset),
    .scan_en    (scan_en),
    .clear      (freeze_clear),
    .discard    (discard),
    .slot       (next_slot),
    .bist_active(log_bist_active),
    .evt_valid  (inner_evt_valid),
    .evt_wire   (inner_evt_wire),
    .evt_class  (inner_evt_class),
    .evt_count  (inner_evt_count),
    .evt_cycle  (inner_evt_cycle),
    .write_next (log_write_next),
    .sram_write (log_write),
    .sram_addr  (log_write_addr),
    .sram_data  (log_write_data),
    .log_count  (log_count)
  );

  // Memories and their tests
  mbist #(
    .WIDTH(128)
  ) u_map_bist (
    .clk        (top_clk),
    .rst        (core_reset),
    .scan_en    (scan_en),
    .start      (bist_map_start),
    .read_data  (map_rdata),
    .active     (map_bist_active),
    .sram_enable(map_bist_enable),
    .sram_write (map_bist_write),
    .sram_addr  (map_bist_addr),
    .sram_data  (map_bist_data),
    .done       (map_bist_done),
    .passed     (map_bist_passed),
    .first_fail (map_bist_fail)
  );

  mbist #(
    .WIDTH(64)
  ) u_log_bist (
    .clk        (top_clk),
    .rst        (core_reset),
    .scan_en    (scan_en),
    .start      (bist_log_start),
    .read_data  (log_rdata),
    .active     (log_bist_active),
    .sram_enable(log_bist_enable),
    .sram_write (log_bist_write),
    .sram_addr  (log_bist_addr),
    .sram_data  (log_bist_data),
    .done       (log_bist_done),
    .passed     (log_bist_passed),
    .first_fail (log_bist_fail)
  );

  sram_repair_map u_sram_repair_map (
    .clk         (top_clk),
    .scan_en     (scan_en),
    .write_enable(map_write),
    .write_addr  (map_write_addr),
    .write_data  (map_write_data),
    .read_enable (map_read),
    .read_addr   (sram_read_addr),
    .bist_active (map_bist_active),
    .bist_enable (map_bist_enable),
    .bist_write  (map_bist_write),
    .bist_addr   (map_bist_addr),
    .bist_data   (map_bist_data),
    .read_data   (map_rdata)
  );

  sram_fail_log u_sram_fail_log (
    .clk         (top_clk),
    .scan_en     (scan_en),
    .write_enable(log_write),
    .write_addr  (log_write_addr),
    .write_data  (log_write_data),
    .read_enable (log_read),
    .read_addr   (sram_read_addr),
    .bist_active (log_bist_active),
    .bist_enable (log_bist_enable),
    .bist_write  (log_bist_write),
    .bist_addr   (log_bist_addr),
    .bist_data   (log_bist_data),
    .read_data   (log_rdata)
  );

endmodule
