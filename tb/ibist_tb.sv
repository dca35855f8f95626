// Shimodan-IBIST top-level testbench
`timescale 1ns / 1ps

module ibist_tb;
  import ibist_pkg::*;

  localparam int MAP_DEADLINE = 120;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int TEST_RESET_CYCLES = 8;
  localparam int READY_AFTER_RESET = 8;
  // A test reset release reaches the Johnson counter after the two synchronizer stages
  localparam int RESTART_EDGES = 3;
  localparam int SCRIPT_WORDS = 65536;
  localparam int REPLAY_LINES = 4096;
  localparam int FAULTS = 32;
  localparam int RESPONSE_TIMEOUT = 6000;
  localparam logic [255:0] MARKER_WORD = {8{MARKER_GROUP_WORD}};

  // Script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_NOTE = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_CMD = 8'h04;
  localparam logic [7:0] OP_RAW = 8'h05;
  localparam logic [7:0] OP_WAIT = 8'h06;
  localparam logic [7:0] OP_WAIT_RANDOM = 8'h07;
  localparam logic [7:0] OP_FAULTS = 8'h08;
  localparam logic [7:0] OP_POLL = 8'h09;
  localparam logic [7:0] OP_RESET = 8'h0A;
  localparam logic [7:0] OP_MODE = 8'h0B;
  localparam logic [7:0] OP_REPLAY = 8'h0C;
  localparam logic [7:0] OP_MARK = 8'h0D;
  localparam logic [7:0] OP_AT = 8'h0E;
  localparam logic [7:0] OP_TX_CHECK = 8'h0F;
  localparam logic [7:0] OP_GBPS = 8'h10;
  localparam logic [7:0] OP_PEAK = 8'h11;
  localparam logic [7:0] OP_SHIFT = 8'h12;
  localparam logic [7:0] OP_TEST_MODE = 8'h13;
  localparam logic [7:0] OP_SUM_CLEAR = 8'h14;
  localparam logic [7:0] OP_BUILD_CHECK = 8'h15;
  localparam logic [7:0] OP_STAGGER = 8'h16;
  localparam logic [7:0] OP_TEST_RESET = 8'h17;
  localparam logic [7:0] OP_BIST_CHECK = 8'h18;

  localparam logic [3:0] PKT_WRITE = 4'd1;
  localparam logic [3:0] PKT_READ = 4'd2;
  localparam logic [3:0] PKT_CMD = 4'd3;
  localparam logic [3:0] UNIT_TOP = 4'd9;
  localparam logic [3:0] UNIT_MAP = 4'd10;
  localparam logic [3:0] UNIT_LOG = 4'd11;
  localparam logic [31:0] RESPONSE_MASK = 32'hFFF0_FFFF;

  // Clocks
  real core_period_ns = 0.714;
  real test_period_ns = 2.5;
  logic core_clk = 1'b0;
  logic test_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("test_period_ns=%f", test_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(test_period_ns * 0.37);
    forever #(test_period_ns / 2.0) test_clk = ~test_clk;
  end

  // Design under test
  logic core_rst_n = 1'b0;
  logic test_rst_n = 1'b0;
  logic [7:0][255:0] tx;
  logic [7:0][255:0] rx;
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
    .core_clk    (core_clk),
    .test_clk    (test_clk),
    .core_rst_n  (core_rst_n),
    .test_rst_n  (test_rst_n),
    .stitch_tx_0 (tx[0]),
    .stitch_tx_1 (tx[1]),
    .stitch_tx_2 (tx[2]),
    .stitch_tx_3 (tx[3]),
    .stitch_tx_4 (tx[4]),
    .stitch_tx_5 (tx[5]),
    .stitch_tx_6 (tx[6]),
    .stitch_tx_7 (tx[7]),
    .stitch_rx_0 (rx[0]),
    .stitch_rx_1 (rx[1]),
    .stitch_rx_2 (rx[2]),
    .stitch_rx_3 (rx[3]),
    .stitch_rx_4 (rx[4]),
    .stitch_rx_5 (rx[5]),
    .stitch_rx_6 (rx[6]),
    .stitch_rx_7 (rx[7]),
    .cfg_valid   (cfg_valid),
    .cfg_data    (cfg_data),
    .cfg_ready   (cfg_ready),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .rsp_ready   (rsp_ready),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_phase  (scan_phase)
  );

  // Stitch with faults
  int cycle = 0;
  int marker_edge [8];
  int fault_count = 0;
  logic [FAULTS-1:0][7:0] fault_kind = '0;
  logic [FAULTS-1:0][10:0] fault_a = '0;
  logic [FAULTS-1:0][10:0] fault_b = '0;
  int fault_p0 [FAULTS];
  int fault_p1 [FAULTS];
  logic replay_armed = 1'b0;
  logic replay_on = 1'b0;
  int replay_base = 0;
  int replay_cycles = 0;
  int replay_start = 0;
  logic [7:0][255:0] replay_word;
  logic [255:0] replay_mem [REPLAY_LINES];
  logic replay_loaded = 1'b0;

  ibist_tb_stitch #(.FAULTS(FAULTS)) u_stitch (
    .clk         (core_clk),
    .cycle       (cycle),
    .tx          (tx),
    .marker_edge (marker_edge),
    .fault_count (fault_count),
    .fault_kind  (fault_kind),
    .fault_a     (fault_a),
    .fault_b     (fault_b),
    .fault_p0    (fault_p0),
    .fault_p1    (fault_p1),
    .replay_on   (replay_on),
    .replay_word (replay_word),
    .rx          (rx)
  );

  // Replay the neighbour stream
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      automatic int offset = cycle - replay_start;
      automatic int line = replay_base + 8 * offset + t;
      replay_word[t] = '0;
      if (offset >= 0 && offset < replay_cycles && line < REPLAY_LINES)
        replay_word[t] = replay_mem[line];
    end
  end

  // Find each outgoing marker
  // A marker on the wire in cycle c is captured by the facing port register at edge c + 1.
  always @(negedge core_clk) begin
    for (int t = 0; t < 8; t++) begin
      if (!test_mode && tx[t] === MARKER_WORD)
        marker_edge[t] <= cycle + 1;
    end
    if (replay_armed && !test_mode && tx[0] === MARKER_WORD) begin
      replay_armed <= 1'b0;
      replay_on <= 1'b1;
      replay_start <= cycle;
    end
  end

  // Bookkeeping
  int errors = 0;
  int cfg_taken = 0;
  logic [31:0] rsp_queue [$];
  logic core_in_reset = 1'b1;
  int core_reset_edges = 0;
  int release_edges = 1000;
  int first_ready_edge = -1;
  logic check_link = 1'b1;
  logic waiting_prev = 1'b0;
  logic [31:0] rsp_prev = '0;
  realtime last_edge_time = 0.0;
  logic rsp_stall = 1'b0;
  logic cfg_gaps = 1'b0;
  string test_name = "workload";
  string script_name = "workload";
  string vectors = "tb/vectors";
  bit map_fault_on = 1'b0;
  bit log_fault_on = 1'b0;
  int map_fault_addr = 0;
  int map_fault_bit = 0;
  int map_fault_value = 0;
  int log_fault_addr = 0;
  int log_fault_bit = 0;
  int log_fault_value = 0;
  int watchdog_cycles = 400000;
  int max_errors = 30;

  task automatic fail(input string message);
    errors++;
    if (errors <= max_errors)
      $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, message);
    if (errors == max_errors)
      $display("further errors are counted but not shown");
  endtask

  // Link monitor and handshake rules
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    last_edge_time <= $realtime;
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end

    if (core_in_reset) begin
      core_reset_edges <= core_reset_edges + 1;
      release_edges <= 0;
    end else if (release_edges < 1000) begin
      release_edges <= release_edges + 1;
    end

    if (!test_mode) begin
      // No transfer while the link logic is in reset
      if (check_link && ((core_in_reset && core_reset_edges >= 4) || (!core_in_reset && release_edges < READY_AFTER_RESET))) begin
        assert (cfg_ready !== 1'b1 && rsp_valid !== 1'b1)
          else fail($sformatf("cfg_ready %b rsp_valid %b during reset or %0d edges after it", cfg_ready, rsp_valid, release_edges));
      end

      if (check_link && !core_in_reset && release_edges >= READY_AFTER_RESET) begin
        assert (!$isunknown({cfg_ready, rsp_valid}))
          else fail("link handshake unknown after reset");

        // A response stays until taken
        if (waiting_prev) begin
          assert (rsp_valid === 1'b1 && rsp_data === rsp_prev)
            else fail($sformatf("response %08h dropped or changed to %08h before rsp_ready", rsp_prev, rsp_data));
        end

        // No word is taken while a response waits
        if (waiting_prev) begin
          assert (!(cfg_valid && cfg_ready === 1'b1))
            else fail("cfg word taken while a response waits on rsp_ready");
        end
      end

      if (check_link && !core_in_reset && first_ready_edge < 0 && cfg_ready === 1'b1) begin
        first_ready_edge <= release_edges;
        $display("[%0t ns] cfg_ready rose %0d edges after the core reset release", $realtime, release_edges + 1);
      end
      if (check_link && !core_in_reset && first_ready_edge < 0 && release_edges == READY_AFTER_RESET + 4)
        fail($sformatf("cfg_ready still low %0d edges after the core reset release", release_edges + 1));

      waiting_prev <= check_link && !core_in_reset && rsp_valid === 1'b1 && !rsp_ready;
      rsp_prev <= rsp_data;

      if (cfg_valid && cfg_ready === 1'b1 && !core_in_reset)
        cfg_taken <= cfg_taken + 1;
      if (rsp_valid === 1'b1 && rsp_ready && !core_in_reset && release_edges >= READY_AFTER_RESET)
        rsp_queue.push_back(rsp_data);
    end
  end

  // Response back-pressure
  always @(negedge core_clk) begin
    if (rsp_stall)
      rsp_ready <= ($urandom_range(0, 3) != 0) && ($urandom_range(0, 15) != 0 || rsp_ready);
    else
      rsp_ready <= 1'b1;
  end

  // Shift phase monitor
  int phase_count = 0;
  int phase_settle = 100;
  int phase_highs = 0;

  always @(negedge test_clk) begin
    if (!test_rst_n)
      phase_settle <= 10;
    else if (phase_settle > 0)
      phase_settle <= phase_settle - 1;
    if (scan_phase === 1'b1) begin
      if (test_rst_n && phase_settle == 0) begin
        assert (phase_count == 3)
          else fail($sformatf("scan_phase high after %0d cycles, expected every 4th cycle", phase_count + 1));
        phase_highs <= phase_highs + 1;
      end
      phase_count <= 0;
    end else begin
      if (test_rst_n && phase_settle == 0) begin
        assert (scan_phase === 1'b0 && phase_count < 3)
          else fail($sformatf("scan_phase %b, %0d cycles since the last high", scan_phase, phase_count + 1));
      end
      phase_count <= phase_count + 1;
    end
  end

  // Shift-group stagger of the outgoing bundles and scan outputs
  // With test_mode = 1 the tiles of pair p run on shift_g(p), so stitch_tx and
  // the scan_out bits of tiles 2p and 2p + 1 may change only in the test_clk
  // cycle that begins with that group's edge, and the top's chains only in the
  // group 0 cycle. While a run sends PRBS, each group edge must change the
  // bundles of its tiles.
  logic [7:0][255:0] tx_sample;
  logic [SCAN_CHAINS-1:0] scan_sample;
  logic stagger_watch = 1'b0;
  logic stagger_strict = 1'b0;
  int stagger_phase = -1;
  int stagger_edges = 0;

  always @(negedge test_clk) begin
    automatic int phase = stagger_phase;
    if (stagger_watch) begin
      if (scan_phase === 1'b1)
        phase = 0;
      else if (phase >= 0)
        phase = (phase + 1) % 4;
      if (phase >= 0) begin
        for (int t = 0; t < TILES; t++) begin
          automatic logic changed = (tx[t] !== tx_sample[t]);
          if (changed && t / 2 != phase)
            fail($sformatf("stitch_tx_%0d changed in the cycle of the group %0d edge, its group is %0d",
                           t, phase, t / 2));
          if (stagger_strict && !changed && t / 2 == phase)
            fail($sformatf("stitch_tx_%0d held at the edge of its group %0d during a run", t, t / 2));
        end
        for (int c = 0; c < SCAN_CHAINS; c++) begin
          automatic int group = (c < TILES * TILE_CHAINS) ? c / TILE_CHAINS / 2 : 0;
          if (scan_out[c] !== scan_sample[c] && group != phase)
            fail($sformatf("scan_out[%0d] changed in the cycle of the group %0d edge, its group is %0d",
                           c, phase, group));
        end
        if (stagger_strict && phase == 0)
          stagger_edges <= stagger_edges + 1;
      end
    end else begin
      phase = -1;
    end
    stagger_phase <= phase;
    tx_sample <= tx;
    scan_sample <= scan_out;
  end

  // Script
  logic [31:0] script [SCRIPT_WORDS];
  int pc = 0;
  logic [7:0] tag = 8'h00;
  logic [31:0] rdata [$];
  logic [31:0] wdata [$];
  longint count_sum = 0;
  int ref_edge = 0;
  realtime ref_time = 0.0;
  int start_cycle = 0;
  bit access_after_reset = 0;

  function automatic logic [31:0] fetch();
    fetch = script[pc];
    pc++;
  endfunction

  // Send one word on the configuration link
  task automatic send_word(input logic [31:0] word);
    int target;
    int waited = 0;
    if (cfg_gaps) begin
      while ($urandom_range(0, 3) == 0)
        @(negedge core_clk);
    end
    cfg_valid = 1'b1;
    cfg_data = word;
    target = cfg_taken + 1;
    do begin
      @(negedge core_clk);
      waited++;
      if (waited > RESPONSE_TIMEOUT) begin
        fail($sformatf("cfg word %08h never taken", word));
        break;
      end
    end while (cfg_taken < target);
    cfg_valid = 1'b0;
  endtask

  // Take one response word
  task automatic take_response(output logic [31:0] word, output bit ok);
    int waited = 0;
    ok = 1'b1;
    word = '0;
    while (rsp_queue.size() == 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > RESPONSE_TIMEOUT) begin
        fail("response timed out");
        ok = 1'b0;
        return;
      end
    end
    word = rsp_queue.pop_front();
  endtask

  // Send a packet from wdata and collect its response
  task automatic transact(input logic [3:0] opcode, input logic [31:0] address, input int count,
                          output int status);
    logic [31:0] words [$];
    logic [31:0] check;
    logic [31:0] header;
    logic [31:0] word;
    bit ok;
    tag = tag + 8'd1;
    words.push_back({8'hA5, opcode, 4'h0, 8'(count), tag});
    words.push_back(address);
    if (opcode == PKT_WRITE) begin
      foreach (wdata[i])
        words.push_back(wdata[i]);
    end
    check = '0;
    foreach (words[i])
      check ^= words[i];
    words.push_back(~check);
    foreach (words[i])
      send_word(words[i]);
    rdata.delete();
    status = -1;
    take_response(header, ok);
    if (!ok)
      return;
    if (header[31:24] != 8'h5A || header[7:0] != tag) begin
      fail($sformatf("response header %08h, expected sync 5A and tag %02h", header, tag));
      return;
    end
    status = int'(header[23:20]);
    for (int i = 0; i < int'(header[15:8]); i++) begin
      take_response(word, ok);
      if (!ok)
        return;
      rdata.push_back(word);
    end
  endtask

  task automatic expect_status(input string what, input int status, input int expected);
    if (status != expected)
      fail($sformatf("%s: status %0d, expected %0d", what, status, expected));
  endtask

  // Text of a note
  function automatic string note_text(input int words);
    string text = "";
    for (int i = 0; i < words; i++) begin
      logic [31:0] w = fetch();
      for (int b = 3; b >= 0; b--)
        text = $sformatf("%s%c", text, w[8*b +: 8]);
    end
    return text;
  endfunction

  // Reset pulses
  task automatic reset_pulse(input int kind, input int core_cycles, input int test_cycles);
    fork
      begin
        if (kind[0]) begin
          @(negedge core_clk);
          #(core_period_ns * $urandom_range(0, 40) / 100.0);
          core_rst_n = 1'b0;
          core_in_reset = 1'b1;
          core_reset_edges = 0;
          check_link = !test_mode;
          repeat (core_cycles) @(negedge core_clk);
          core_rst_n = 1'b1;
          core_in_reset = 1'b0;
          first_ready_edge = -1;
        end
      end
      begin
        if (kind[1]) begin
          @(negedge test_clk);
          test_rst_n = 1'b0;
          repeat (test_cycles) @(negedge test_clk);
          test_rst_n = 1'b1;
        end
      end
    join
    rsp_queue.delete();
    waiting_prev = 1'b0;
    if (!access_after_reset)
      @(negedge core_clk);
  endtask

  // Drive the scan ports in shift mode
  task automatic shift_cycles(input int cycles);
    int phase = -1;
    int toggles = 0;
    for (int n = 0; n < cycles; n++) begin
      @(negedge test_clk);
      if (scan_phase === 1'b1)
        phase = 0;
      else if (phase >= 0)
        phase = (phase + 1) % 4;
      if (phase < 0)
        continue;
      for (int t = 0; t < TILES; t++) begin
        if (t / 2 == phase) begin
          for (int k = 0; k < TILE_CHAINS; k++)
            scan_in[TILE_CHAINS * t + k] = 1'($urandom_range(0, 1));
        end
      end
      if (phase == 0) begin
        for (int j = 0; j < TOP_CHAINS; j++)
          scan_in[TILES * TILE_CHAINS + j] = 1'($urandom_range(0, 1));
      end
      if (phase == 3 && $urandom_range(0, 2) == 0) begin
        scan_en = ~scan_en;
        toggles++;
      end
      if ($isunknown(scan_phase))
        fail("scan_phase unknown in shift");
    end
    if (phase < 0)
      fail("scan_phase never rose in shift");
    $display("[%0t ns] shift: %0d test_clk cycles, scan_en changed %0d times, %0d phase marks",
             $realtime, cycles, toggles, phase_highs);
  endtask

  // Test reset in shift, asserted and released at one quarter of the test_clk period
  // The reset is asserted in the cycle of the given group, so that the counter
  // returns to 00 from another state for each group. edges holds the groups
  // that must clock at each test_clk edge after the assertion, four bits an
  // edge. A PRBS run must be sending, so that every group edge changes the
  // bundles of its tiles.
  task automatic test_reset_phase(input int quarter, input int group, input logic [31:0] edges);
    realtime offset = test_period_ns * (real'(quarter) + 0.5) / 4.0;
    int phase = -1;
    int waited = 0;
    int restart = 0;
    logic [7:0][255:0] held;
    logic [SCAN_CHAINS-1:0] scan_held;

    // Find the cycle before the group's
    while (phase != (group + 3) % 4) begin
      @(negedge test_clk);
      if (scan_phase === 1'b1)
        phase = 0;
      else if (phase >= 0)
        phase = (phase + 1) % 4;
      waited++;
      if (waited > 16) begin
        fail("scan_phase never rose before the test reset");
        return;
      end
    end
    stagger_watch = 1'b0;
    @(posedge test_clk);
    #(offset);
    test_rst_n = 1'b0;

    // Check the groups that clock while the counter returns to 00
    held = tx;
    scan_held = scan_out;
    for (int n = 0; n < TEST_RESET_CYCLES; n++) begin
      string groups = "";
      logic [3:0] expected = (n < 8) ? edges[4*n +: 4] : 4'b0000;
      #(test_period_ns);
      for (int p = 0; p < 4; p++) begin
        automatic logic moved = (tx[2*p] !== held[2*p] || tx[2*p+1] !== held[2*p+1]);
        if (moved)
          groups = {groups, $sformatf(" %0d", p)};
        if (expected[p] && (tx[2*p] === held[2*p] || tx[2*p+1] === held[2*p+1]))
          fail($sformatf("group %0d did not clock at test_clk edge %0d after a test reset in the group %0d cycle",
                         p, n + 1, group));
        if (!expected[p] && moved)
          fail($sformatf("group %0d clocked at test_clk edge %0d after a test reset in the group %0d cycle",
                         p, n + 1, group));
      end
      for (int c = 0; c < SCAN_CHAINS; c++) begin
        automatic int chain_group = (c < TILES * TILE_CHAINS) ? c / TILE_CHAINS / 2 : 0;
        if (scan_out[c] !== scan_held[c] && !expected[chain_group])
          fail($sformatf("scan_out[%0d] changed at test_clk edge %0d after a test reset in the group %0d cycle",
                         c, n + 1, group));
      end
      if (groups != "")
        $display("[%0t ns] test reset asserted in the group %0d cycle, edge %0d after it: groups%s clocked",
                 $realtime, group, n + 1, groups);
      held = tx;
      scan_held = scan_out;
    end
    test_rst_n = 1'b1;

    // Nothing moves until the counter restarts with shift_g0
    held = tx;
    scan_held = scan_out;
    forever begin
      @(posedge test_clk);
      restart++;
      @(negedge test_clk);
      if (scan_phase === 1'b1)
        break;
      if (tx !== held || scan_out !== scan_held)
        fail($sformatf("outputs changed %0d test_clk edges after the test reset release, before shift_g0", restart));
      held = tx;
      scan_held = scan_out;
      if (restart > RESTART_EDGES + 4) begin
        fail($sformatf("scan_phase still low %0d test_clk edges after the test reset release", restart));
        return;
      end
    end
    if (restart != RESTART_EDGES)
      fail($sformatf("shift_g0 restarted %0d test_clk edges after the test reset release, expected %0d",
                     restart, RESTART_EDGES));
    for (int t = 0; t < TILES; t++) begin
      if (t / 2 == 0 && tx[t] === held[t])
        fail($sformatf("stitch_tx_%0d held at the first shift_g0 edge after the test reset", t));
      if (t / 2 != 0 && tx[t] !== held[t])
        fail($sformatf("stitch_tx_%0d changed at the first shift_g0 edge after the test reset", t));
    end
    for (int c = 0; c < TILES * TILE_CHAINS; c++) begin
      if (c / TILE_CHAINS / 2 != 0 && scan_out[c] !== scan_held[c])
        fail($sformatf("scan_out[%0d] changed at the first shift_g0 edge after the test reset", c));
    end
    stagger_watch = 1'b1;
    $display("[%0t ns] test reset released at quarter %0d of test_clk: shift_g0 restarted %0d edges later",
             $realtime, quarter, restart);
  endtask

  // BIST result of one SRAM against the stuck bit that the run gives its model
  // A March C- test finds a single stuck bit first at its own word, and leaves
  // every word 0 but for a bit stuck at 1.
  task automatic bist_check(input int which);
    string name = (which == 0) ? "map" : "log";
    bit faulty = (which == 0) ? map_fault_on : log_fault_on;
    int addr = (which == 0) ? map_fault_addr : log_fault_addr;
    int fault_bit = (which == 0) ? map_fault_bit : log_fault_bit;
    int fault_value = (which == 0) ? map_fault_value : log_fault_value;
    int words = (which == 0) ? 4 : 2;
    logic [3:0] unit = (which == 0) ? UNIT_MAP : UNIT_LOG;
    logic [15:0] fields;
    logic [15:0] expected;
    int status;

    if (!map_fault_on && !log_fault_on)
      fail("the run gives no SRAM fault (+map_fault_addr or +log_fault_addr)");
    transact(PKT_READ, {UNIT_TOP, 18'd0, 10'd4}, 1, status);
    expect_status("BIST", status, 0);
    if (status != 0 || rdata.size() != 1)
      return;
    fields = (which == 0) ? rdata[0][15:0] : rdata[0][31:16];
    expected = {8'(faulty ? addr : 0), 5'd0, !faulty, 2'b10};
    if ((fields & 16'hFF07) !== expected)
      fail($sformatf("%s BIST: done %b passed %b first failing address %0d, expected done 1 passed %b address %0d",
                     name, fields[1], fields[2], fields[15:8], !faulty, expected[15:8]));
    else if (faulty)
      $display("[%0t ns] %s BIST failed first at word %0d, where bit %0d is stuck at %0d", $realtime, name, addr,
               fault_bit, fault_value);
    else
      $display("[%0t ns] %s BIST passed", $realtime, name);
    if (!faulty)
      return;

    transact(PKT_READ, {unit, 18'd0, 10'(words * addr)}, words, status);
    expect_status($sformatf("read of %s word %0d", name, addr), status, 0);
    for (int k = 0; k < words && k < rdata.size(); k++) begin
      logic [31:0] value = (fault_value != 0 && fault_bit / 32 == k) ? 32'd1 << (fault_bit % 32) : 32'd0;
      if (rdata[k] !== value)
        fail($sformatf("%s word %0d bits %0d to %0d after BIST: %08h, expected %08h", name, addr, 32 * k + 31,
                       32 * k, rdata[k], value));
    end
  endtask

  // Interpreter
  task automatic run_script();
    logic [31:0] word;
    logic [7:0] op;
    int arg;
    int status;
    forever begin
      word = fetch();
      op = word[31:24];
      arg = int'(word[23:0]);
      case (op)
        OP_END: return;

        OP_NOTE: $display("[%0t ns] cycle %0d: %s", $realtime, cycle, note_text(arg));

        OP_WRITE: begin
          logic [31:0] address = fetch();
          int expected = int'(fetch());
          wdata.delete();
          for (int i = 0; i < arg; i++)
            wdata.push_back(fetch());
          transact(PKT_WRITE, address, arg, status);
          expect_status($sformatf("write unit %0d address %03h", address[31:28], address[9:0]), status, expected);
        end

        OP_READ: begin
          logic [31:0] address = fetch();
          logic [31:0] flags = fetch();
          int expected = int'(flags[7:0]);
          transact(PKT_READ, address, arg, status);
          expect_status($sformatf("read unit %0d address %03h", address[31:28], address[9:0]), status, expected);
          if (expected == 0) begin
            for (int i = 0; i < arg; i++) begin
              logic [31:0] value = fetch();
              logic [31:0] mask = fetch();
              logic [31:0] seen = (i < rdata.size()) ? rdata[i] : 32'hDEAD_BEEF;
              if ((seen & mask) !== value)
                fail($sformatf("unit %0d address %03h: read %08h, expected %08h (mask %08h)",
                               address[31:28], address[9:0] + 10'(i), seen, value, mask));
              if (flags[8])
                count_sum += longint'(seen & mask);
            end
            if (rdata.size() != arg)
              fail($sformatf("read gave %0d words, expected %0d", rdata.size(), arg));
          end
        end

        OP_CMD: begin
          int expected = int'(fetch());
          int sent = cycle;
          wdata.delete();
          transact(PKT_CMD, {UNIT_TOP, 18'd0, 10'(arg)}, 0, status);
          expect_status($sformatf("command %0d", arg), status, expected);
          if (arg == 2 && status == 0)
            start_cycle = sent;
        end

        OP_RAW: begin
          logic [31:0] words [$];
          int responses;
          for (int i = 0; i < arg; i++)
            words.push_back(fetch());
          foreach (words[i])
            send_word(words[i]);
          responses = int'(fetch());
          for (int i = 0; i < responses; i++) begin
            logic [31:0] value = fetch();
            logic [31:0] mask = fetch();
            logic [31:0] seen;
            bit ok;
            take_response(seen, ok);
            if (!ok) begin
              fail($sformatf("response word %0d of %0d missing", i, responses));
              break;
            end
            if ((seen & mask) !== value)
              fail($sformatf("response word %0d: %08h, expected %08h (mask %08h)", i, seen, value, mask));
          end
          repeat (40) @(negedge core_clk);
          if (rsp_queue.size() != 0)
            fail($sformatf("%0d unexpected response words, first %08h", rsp_queue.size(), rsp_queue[0]));
          rsp_queue.delete();
        end

        OP_WAIT: repeat (arg) @(negedge core_clk);

        OP_WAIT_RANDOM: repeat ($urandom_range(0, arg)) @(negedge core_clk);

        OP_FAULTS: begin
          fault_count = arg;
          for (int f = 0; f < arg; f++) begin
            fault_kind[f] = 8'(fetch());
            fault_a[f] = 11'(fetch());
            fault_b[f] = 11'(fetch());
            fault_p0[f] = int'(fetch());
            fault_p1[f] = int'(fetch());
          end
        end

        OP_POLL: begin
          logic [31:0] address = fetch();
          logic [31:0] mask = fetch();
          logic [31:0] value = fetch();
          int begin_cycle = cycle;
          bit done = 0;
          while (!done) begin
            transact(PKT_READ, address, 1, status);
            if (status == 0 && rdata.size() == 1 && (rdata[0] & mask) == value)
              done = 1;
            else if (cycle - begin_cycle > arg) begin
              fail($sformatf("poll of unit %0d address %03h timed out, last %08h", address[31:28],
                             address[9:0], rdata.size() ? rdata[0] : 32'hDEAD_BEEF));
              break;
            end else
              repeat (4) @(negedge core_clk);
          end
        end

        OP_RESET: begin
          int core_cycles = int'(fetch());
          int test_cycles = int'(fetch());
          logic [31:0] flags = fetch();
          if (flags[2]) begin
            send_word({8'hA5, PKT_WRITE, 4'h0, 8'd1, 8'hEE});
            send_word(32'h0000_0000);
          end
          access_after_reset = flags[0];
          reset_pulse(arg, core_cycles, test_cycles);
          access_after_reset = 0;
          if (arg[0])
            $display("[%0t ns] core reset of %0d cycles released", $realtime, core_cycles);
          if (arg[1])
            $display("[%0t ns] test reset of %0d test_clk cycles released", $realtime, test_cycles);
        end

        OP_MODE: begin
          rsp_stall = arg[0];
          cfg_gaps = arg[1];
        end

        OP_REPLAY: begin
          replay_base = int'(fetch());
          replay_cycles = int'(fetch());
          if (!replay_loaded) begin
            $readmemh({vectors, "/", script_name, "_replay.hex"}, replay_mem);
            replay_loaded = 1'b1;
          end
          replay_on = 1'b0;
          replay_armed = (arg != 0);
        end

        OP_MARK: begin
          int target = int'(fetch());
          int waited = 0;
          while (marker_edge[arg] <= start_cycle || cycle < marker_edge[arg] + 1 + GAP_CYCLES + target) begin
            @(negedge core_clk);
            waited++;
            if (waited > 20000 + target) begin
              fail($sformatf("no pattern cycle %0d from tile %0d", target, arg));
              break;
            end
          end
          ref_edge = marker_edge[arg] + 1 + GAP_CYCLES + target;
          ref_time = last_edge_time;
          if (cycle != ref_edge)
            fail($sformatf("mark of pattern cycle %0d reached late, at cycle %0d", target, cycle));
        end

        OP_AT: begin
          if (cycle > ref_edge + arg)
            fail($sformatf("cycle %0d already past %0d", cycle, ref_edge + arg));
          while (cycle < ref_edge + arg)
            @(negedge core_clk);
        end

        OP_TX_CHECK: begin
          int line = int'(fetch());
          int cycles = int'(fetch());
          for (int n = 0; n < cycles; n++) begin
            if (tx[arg] !== replay_mem[line]) begin
              fail($sformatf("stitch_tx_%0d does not hold the frozen word", arg));
              break;
            end
            @(negedge core_clk);
          end
        end

        OP_SUM_CLEAR: count_sum = 0;

        OP_GBPS: begin
          int tiles = int'(fetch());
          real per_cycle = real'(count_sum) / real'(tiles) / real'(arg);
          $display("[%0t ns] %0d fails counted over %0d tiles and %0d pattern cycles: %0.2f compares a cycle",
                   $realtime, count_sum, tiles, arg, per_cycle);
          $display("FIGURE tile_compare_gbps %0.1f", per_cycle / core_period_ns);
        end

        OP_PEAK: begin
          $display("FIGURE peak_start_ns %0.3f", ref_time);
          $display("FIGURE peak_end_ns %0.3f", ref_time + arg * core_period_ns);
        end

        OP_SHIFT: shift_cycles(arg);

        OP_TEST_MODE: begin
          @(negedge test_clk);
          if (!arg[0])
            stagger_watch = 1'b0;
          test_mode = arg[0];
          if (!arg[0])
            scan_en = 1'b0;
          check_link = 1'b0;
        end

        OP_STAGGER: begin
          // Skip the cycle of the clock switch, which can give any group an extra edge
          repeat (2) @(negedge test_clk);
          stagger_edges = 0;
          stagger_watch = 1'b1;
          stagger_strict = 1'b1;
          repeat (arg) @(negedge test_clk);
          stagger_strict = 1'b0;
          if (stagger_edges < arg / 4 - 1)
            fail($sformatf("only %0d group 0 edges seen in %0d test_clk cycles", stagger_edges, arg));
          $display("[%0t ns] stagger: %0d test_clk cycles, %0d rounds of group edges checked", $realtime, arg,
                   stagger_edges);
        end

        OP_TEST_RESET: begin
          int group = int'(fetch());
          test_reset_phase(arg, group, fetch());
        end

        OP_BIST_CHECK: bist_check(arg);

        // The script carries the build latency, which follows the model
        OP_BUILD_CHECK: begin
          if (arg == 0)
            fail("the script gives no build latency, regenerate the vectors");
          transact(PKT_READ, {UNIT_TOP, 18'd0, 10'd5}, 1, status);
          expect_status("BUILD_CYCLES", status, 0);
          if (rdata.size() == 1 && rdata[0][7:0] != 8'(arg))
            fail($sformatf("BUILD_CYCLES %0d, expected %0d", rdata[0][7:0], arg));
        end

        default: begin
          fail($sformatf("unknown script operation %02h at word %0d", op, pc - 1));
          return;
        end
      endcase
      if (op != OP_RAW && rsp_queue.size() != 0) begin
        fail($sformatf("%0d unexpected response words, first %08h", rsp_queue.size(), rsp_queue[0]));
        rsp_queue.delete();
      end
    end
  endtask

  // Confirm a random start where the run asks for one
  // The outgoing port registers drive stitch_tx straight, so before the first
  // clock edge a random start shows there as known bits, not all 0.
  initial begin
    if ($test$plusargs("random_start")) begin
      #0.1;
      if ($isunknown(tx) || tx == '0)
        fail("start state is not random: stitch_tx is unknown or all 0 before the first clock edge");
      else
        $display("[%0t ns] random start, %0d of %0d outgoing port registers set", $realtime, $countones(tx),
                 TILES * 256);
    end
  end

  // Hold both resets for their minimum length only
  task automatic start_resets();
    logic [TILES-1:0] reported;
    if ($realtime > 0)
      @(negedge core_clk);
    core_rst_n = 1'b0;
    test_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_edges = 0;
    first_ready_edge = -1;
    check_link = 1'b1;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        core_in_reset = 1'b0;
      end
      begin
        repeat (TEST_RESET_CYCLES) @(negedge test_clk);
        test_rst_n = 1'b1;
      end
    join

    // Check that the outgoing side drives zeros while idle
    reported = '0;
    for (int n = 0; n < READY_AFTER_RESET + 6; n++) begin
      @(negedge core_clk);
      for (int t = 0; t < TILES; t++) begin
        if (tx[t] !== '0 && !reported[t]) begin
          fail($sformatf("stitch_tx_%0d not idle %0d cycles after both resets: %h", t, n + 1, tx[t]));
          reported[t] = 1'b1;
        end
      end
    end
    rsp_queue.delete();
  endtask

  // Clear what one script leaves for the next
  task automatic clear_script_state();
    fault_count = 0;
    replay_armed = 1'b0;
    replay_on = 1'b0;
    replay_loaded = 1'b0;
    rsp_stall = 1'b0;
    cfg_gaps = 1'b0;
    stagger_watch = 1'b0;
    stagger_strict = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    start_cycle = 0;
    count_sum = 0;
    pc = 0;
    for (int t = 0; t < 8; t++)
      marker_edge[t] = -1000;
  endtask

  // Main sequence
  // +test takes one script or several separated by commas, each run after
  // both resets.
  initial begin
    int seed;
    string names [$];
    int from;
    for (int t = 0; t < 8; t++)
      marker_edge[t] = -1000;
    for (int f = 0; f < FAULTS; f++) begin
      fault_p0[f] = 0;
      fault_p1[f] = 0;
    end
    $timeformat(-9, 3, "", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("max_errors=%d", max_errors));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("vectors=%s", vectors));
    map_fault_on = $value$plusargs("map_fault_addr=%d", map_fault_addr);
    void'($value$plusargs("map_fault_bit=%d", map_fault_bit));
    void'($value$plusargs("map_fault_value=%d", map_fault_value));
    log_fault_on = $value$plusargs("log_fault_addr=%d", log_fault_addr);
    void'($value$plusargs("log_fault_bit=%d", log_fault_bit));
    void'($value$plusargs("log_fault_value=%d", log_fault_value));
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    $display("[%0t ns] test %s, core_clk %0.3f ns, test_clk %0.3f ns", $realtime, test_name, core_period_ns,
             test_period_ns);

    foreach (names[i]) begin
      script_name = names[i];
      if (i > 0) begin
        clear_script_state();
        $display("[%0t ns] cycle %0d: script %s after both resets", $realtime, cycle, script_name);
      end
      $readmemh({vectors, "/", script_name, ".hex"}, script);
      start_resets();
      run_script();
      if (rsp_queue.size() != 0)
        fail($sformatf("response words left at the end of %s", script_name));
    end

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
