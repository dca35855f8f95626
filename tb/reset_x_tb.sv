// Four-state reset testbench
`timescale 1ns / 1ps

module reset_x_tb;
  import ibist_pkg::*;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int TEST_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 16;
  localparam int CHECK_CYCLES = 64;

  // Clocks
  logic core_clk = 1'b0;
  logic test_clk = 1'b0;

  always #0.357 core_clk = ~core_clk;

  initial begin
    #0.93;
    forever #1.25 test_clk = ~test_clk;
  end

  // Design under test
  logic core_rst_n = 1'b0;
  logic test_rst_n = 1'b0;
  logic [TILES-1:0][WIRES-1:0] tx;
  logic [TILES-1:0][WIRES-1:0] rx = '0;
  logic cfg_valid = 1'b0;
  logic [31:0] cfg_data = '0;
  logic cfg_ready;
  logic rsp_valid;
  logic [31:0] rsp_data;
  logic rsp_ready = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic scan_phase;

  ibist_top dut (
    .core_clk   (core_clk),
    .test_clk   (test_clk),
    .core_rst_n (core_rst_n),
    .test_rst_n (test_rst_n),
    .stitch_tx_0(tx[0]),
    .stitch_tx_1(tx[1]),
    .stitch_tx_2(tx[2]),
    .stitch_tx_3(tx[3]),
    .stitch_tx_4(tx[4]),
    .stitch_tx_5(tx[5]),
    .stitch_tx_6(tx[6]),
    .stitch_tx_7(tx[7]),
    .stitch_rx_0(rx[0]),
    .stitch_rx_1(rx[1]),
    .stitch_rx_2(rx[2]),
    .stitch_rx_3(rx[3]),
    .stitch_rx_4(rx[4]),
    .stitch_rx_5(rx[5]),
    .stitch_rx_6(rx[6]),
    .stitch_rx_7(rx[7]),
    .cfg_valid  (cfg_valid),
    .cfg_data   (cfg_data),
    .cfg_ready  (cfg_ready),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_ready  (rsp_ready),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_phase (scan_phase)
  );

  // Tile status pins
  logic [TILES-1:0] marker_seen;
  logic [TILES-1:0] tx_done;
  logic [TILES-1:0] rx_done;
  logic [TILES-1:0] mismatch;
  logic [TILES-1:0] evt_valid;
  logic [TILES-1:0] reg_rvalid;

  assign marker_seen = {dut.u_tile_7.marker_seen, dut.u_tile_6.marker_seen, dut.u_tile_5.marker_seen,
                        dut.u_tile_4.marker_seen, dut.u_tile_3.marker_seen, dut.u_tile_2.marker_seen,
                        dut.u_tile_1.marker_seen, dut.u_tile_0.marker_seen};
  assign tx_done = {dut.u_tile_7.tx_done, dut.u_tile_6.tx_done, dut.u_tile_5.tx_done, dut.u_tile_4.tx_done,
                    dut.u_tile_3.tx_done, dut.u_tile_2.tx_done, dut.u_tile_1.tx_done, dut.u_tile_0.tx_done};
  assign rx_done = {dut.u_tile_7.rx_done, dut.u_tile_6.rx_done, dut.u_tile_5.rx_done, dut.u_tile_4.rx_done,
                    dut.u_tile_3.rx_done, dut.u_tile_2.rx_done, dut.u_tile_1.rx_done, dut.u_tile_0.rx_done};
  assign mismatch = {dut.u_tile_7.mismatch, dut.u_tile_6.mismatch, dut.u_tile_5.mismatch, dut.u_tile_4.mismatch,
                     dut.u_tile_3.mismatch, dut.u_tile_2.mismatch, dut.u_tile_1.mismatch, dut.u_tile_0.mismatch};
  assign evt_valid = {dut.u_tile_7.evt_valid, dut.u_tile_6.evt_valid, dut.u_tile_5.evt_valid,
                      dut.u_tile_4.evt_valid, dut.u_tile_3.evt_valid, dut.u_tile_2.evt_valid,
                      dut.u_tile_1.evt_valid, dut.u_tile_0.evt_valid};
  assign reg_rvalid = {dut.u_tile_7.reg_rvalid, dut.u_tile_6.reg_rvalid, dut.u_tile_5.reg_rvalid,
                       dut.u_tile_4.reg_rvalid, dut.u_tile_3.reg_rvalid, dut.u_tile_2.reg_rvalid,
                       dut.u_tile_1.reg_rvalid, dut.u_tile_0.reg_rvalid};

  int errors = 0;

  task automatic check_known(input string name, input logic [WIRES-1:0] value, input int width, input int cycle);
    string bits = "";
    if ($isunknown(value)) begin
      errors++;
      for (int i = width - 1; i >= 0; i--)
        bits = {bits, $sformatf("%b", value[i])};
      if (errors <= 20)
        $display("ERROR cycle %0d after release: %s is unknown (%s)", cycle, name, bits);
    end
  endtask

  // Hold both resets, then release each after its minimum length
  initial begin
    $display("reset_x: both resets asserted, every register starts unknown");
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #0.1 core_rst_n = 1'b1;
        $display("reset_x: core_rst_n released after %0d core_clk edges at %0.3f ns", CORE_RESET_CYCLES, $realtime);
      end
      begin
        repeat (TEST_RESET_CYCLES) @(posedge test_clk);
        #0.1 test_rst_n = 1'b1;
        $display("reset_x: test_rst_n released after %0d test_clk edges at %0.3f ns", TEST_RESET_CYCLES, $realtime);
      end
    join
  end

  // Confirm the unknown start
  // A simulator that starts registers at 0 would pass every check below, so
  // the run fails unless the outputs are unknown before the first edge.
  initial begin
    #0.2;
    if (!$isunknown({cfg_ready, rsp_valid, marker_seen, tx[0]})) begin
      errors++;
      $display("ERROR start state is known: cfg_ready=%b rsp_valid=%b", cfg_ready, rsp_valid);
    end else begin
      $display("reset_x: start state unknown (cfg_ready=%b rsp_valid=%b marker_seen=%b)",
               cfg_ready, rsp_valid, marker_seen);
    end
  end

  // Sample every control output after release
  initial begin
    wait (core_rst_n && test_rst_n);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    $display("reset_x: checking %0d cycles from %0d cycles after the later release", CHECK_CYCLES, SETTLE_CYCLES);
    for (int cycle = SETTLE_CYCLES; cycle < SETTLE_CYCLES + CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_known("cfg_ready", WIRES'(cfg_ready), 1, cycle);
      check_known("rsp_valid", WIRES'(rsp_valid), 1, cycle);
      check_known("scan_phase", WIRES'(scan_phase), 1, cycle);
      check_known("tile marker_seen", WIRES'(marker_seen), TILES, cycle);
      check_known("tile tx_done", WIRES'(tx_done), TILES, cycle);
      check_known("tile rx_done", WIRES'(rx_done), TILES, cycle);
      check_known("tile mismatch", WIRES'(mismatch), TILES, cycle);
      check_known("tile evt_valid", WIRES'(evt_valid), TILES, cycle);
      check_known("tile reg_rvalid", WIRES'(reg_rvalid), TILES, cycle);
      for (int t = 0; t < TILES; t++) begin
        check_known($sformatf("stitch_tx_%0d", t), tx[t], WIRES, cycle);
        if (!$isunknown(tx[t]) && tx[t] != '0) begin
          errors++;
          if (errors <= 20)
            $display("ERROR cycle %0d after release: stitch_tx_%0d is not idle (%h)", cycle, t, tx[t]);
        end
      end
    end

    // Report
    $display("reset_x: cfg_ready=%b rsp_valid=%b scan_phase=%b marker_seen=%b tx_done=%b rx_done=%b",
             cfg_ready, rsp_valid, scan_phase, marker_seen, tx_done, rx_done);
    $display("reset_x: mismatch=%b evt_valid=%b reg_rvalid=%b", mismatch, evt_valid, reg_rvalid);
    if (errors == 0) begin
      $display("RESET-X PASS: no control output unknown in %0d cycles", CHECK_CYCLES);
    end else begin
      $display("RESET-X FAIL: %0d unknown or non-idle samples", errors);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #5000;
    $display("RESET-X FAIL: time-out");
    $error("time-out");
    $finish;
  end

endmodule
