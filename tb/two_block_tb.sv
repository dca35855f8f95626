// Two facing blocks across the stitch
`timescale 1ns / 1ps

module two_block_tb;
  import ibist_pkg::*;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int TEST_RESET_CYCLES = 8;
  localparam int SCRIPT_WORDS = 65536;
  localparam int FAULTS = 32;
  localparam int RESPONSE_TIMEOUT = 6000;
  localparam logic [255:0] MARKER_WORD = {8{MARKER_GROUP_WORD}};

  // Script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_NOTE = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_CMD = 8'h04;
  localparam logic [7:0] OP_POLL = 8'h05;
  localparam logic [7:0] OP_FAULTS = 8'h06;
  localparam logic [7:0] OP_HOLD = 8'h07;
  localparam logic [7:0] OP_CMD_BOTH = 8'h08;

  localparam logic [3:0] PKT_WRITE = 4'd1;
  localparam logic [3:0] PKT_READ = 4'd2;
  localparam logic [3:0] PKT_CMD = 4'd3;
  localparam logic [3:0] UNIT_TOP = 4'd9;

  // Clocks shared by both blocks
  logic core_clk = 1'b0;
  logic test_clk = 1'b0;

  always #0.357 core_clk = ~core_clk;

  initial begin
    #0.93;
    forever #1.25 test_clk = ~test_clk;
  end

  // Blocks A (0) and B (1)
  logic core_rst_n = 1'b0;
  logic test_rst_n = 1'b0;
  logic [1:0][7:0][255:0] tx;
  logic [1:0][7:0][255:0] rx;
  logic [1:0] cfg_valid = '0;
  logic [1:0][31:0] cfg_data = '0;
  logic [1:0] cfg_ready;
  logic [1:0] rsp_valid;
  logic [1:0][31:0] rsp_data;
  logic [1:0][SCAN_CHAINS-1:0] scan_out;
  logic [1:0] scan_phase;

  for (genvar b = 0; b < 2; b++) begin : g_block
    ibist_top u_block (
      .core_clk    (core_clk),
      .test_clk    (test_clk),
      .core_rst_n  (core_rst_n),
      .test_rst_n  (test_rst_n),
      .stitch_tx_0 (tx[b][0]),
      .stitch_tx_1 (tx[b][1]),
      .stitch_tx_2 (tx[b][2]),
      .stitch_tx_3 (tx[b][3]),
      .stitch_tx_4 (tx[b][4]),
      .stitch_tx_5 (tx[b][5]),
      .stitch_tx_6 (tx[b][6]),
      .stitch_tx_7 (tx[b][7]),
      .stitch_rx_0 (rx[b][0]),
      .stitch_rx_1 (rx[b][1]),
      .stitch_rx_2 (rx[b][2]),
      .stitch_rx_3 (rx[b][3]),
      .stitch_rx_4 (rx[b][4]),
      .stitch_rx_5 (rx[b][5]),
      .stitch_rx_6 (rx[b][6]),
      .stitch_rx_7 (rx[b][7]),
      .cfg_valid   (cfg_valid[b]),
      .cfg_data    (cfg_data[b]),
      .cfg_ready   (cfg_ready[b]),
      .rsp_valid   (rsp_valid[b]),
      .rsp_data    (rsp_data[b]),
      .rsp_ready   (1'b1),
      .test_mode   (1'b0),
      .scan_en     (1'b0),
      .scan_in     ('0),
      .scan_out    (scan_out[b]),
      .scan_phase  (scan_phase[b])
    );
  end

  // Stitch in each direction
  // The stitch into block b carries the other block's outgoing bundles: tile N
  // of one block drives tile 7 - N of the other, wire k to wire k.
  int cycle = 0;
  int marker_edge [2][8];
  int fault_count [2] = '{0, 0};
  logic [1:0][FAULTS-1:0][7:0] fault_kind = '0;
  logic [1:0][FAULTS-1:0][10:0] fault_a = '0;
  logic [1:0][FAULTS-1:0][10:0] fault_b = '0;
  int fault_p0 [2][FAULTS];
  int fault_p1 [2][FAULTS];

  for (genvar b = 0; b < 2; b++) begin : g_stitch
    ibist_tb_stitch #(.FAULTS(FAULTS)) u_stitch (
      .clk         (core_clk),
      .cycle       (cycle),
      .tx          (tx[1-b]),
      .marker_edge (marker_edge[1-b]),
      .fault_count (fault_count[b]),
      .fault_kind  (fault_kind[b]),
      .fault_a     (fault_a[b]),
      .fault_b     (fault_b[b]),
      .fault_p0    (fault_p0[b]),
      .fault_p1    (fault_p1[b]),
      .replay_on   (1'b0),
      .replay_word ('0),
      .rx          (rx[b])
    );
  end

  // Find each outgoing marker
  always @(negedge core_clk) begin
    for (int b = 0; b < 2; b++)
      for (int t = 0; t < 8; t++)
        if (tx[b][t] === MARKER_WORD)
          marker_edge[b][t] <= cycle + 1;
  end

  // Link monitor
  int errors = 0;
  int max_errors = 30;
  int cfg_taken [2] = '{0, 0};
  logic [31:0] rsp_queue [2][$];
  int watchdog_cycles = 200000;

  task automatic fail(input string message);
    errors++;
    if (errors <= max_errors)
      $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, message);
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog at cycle %0d", cycle);
      $display("TWO-BLOCK FAIL: watchdog");
      $error("two-block watchdog");
      $finish;
    end
    for (int b = 0; b < 2; b++) begin
      if (core_rst_n && cfg_valid[b] && cfg_ready[b] === 1'b1)
        cfg_taken[b] <= cfg_taken[b] + 1;
      if (core_rst_n && rsp_valid[b] === 1'b1)
        rsp_queue[b].push_back(rsp_data[b]);
    end
  end

  // Script
  logic [31:0] script [SCRIPT_WORDS];
  int pc = 0;
  logic [7:0] tag = 8'h00;
  logic [31:0] rdata [2][$];
  logic [31:0] wdata [$];
  string block_name [2] = '{"A", "B"};

  function automatic logic [31:0] fetch();
    fetch = script[pc];
    pc++;
  endfunction

  task automatic send_word(input int b, input logic [31:0] word);
    int target = cfg_taken[b] + 1;
    int waited = 0;
    cfg_valid[b] = 1'b1;
    cfg_data[b] = word;
    do begin
      @(negedge core_clk);
      waited++;
      if (waited > RESPONSE_TIMEOUT) begin
        fail($sformatf("block %s: cfg word %08h never taken", block_name[b], word));
        break;
      end
    end while (cfg_taken[b] < target);
    cfg_valid[b] = 1'b0;
  endtask

  task automatic take_response(input int b, output logic [31:0] word, output bit ok);
    int waited = 0;
    ok = 1'b1;
    word = '0;
    while (rsp_queue[b].size() == 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > RESPONSE_TIMEOUT) begin
        fail($sformatf("block %s: response timed out", block_name[b]));
        ok = 1'b0;
        return;
      end
    end
    word = rsp_queue[b].pop_front();
  endtask

  // Send a packet from wdata to one block and collect its response
  task automatic transact(input int b, input logic [3:0] opcode, input logic [31:0] address, input int count,
                          output int status);
    logic [31:0] words [$];
    logic [31:0] check = '0;
    logic [31:0] header;
    logic [31:0] word;
    logic [7:0] own_tag;
    bit ok;
    tag = tag + 8'd1;
    own_tag = tag;
    words.push_back({8'hA5, opcode, 4'h0, 8'(count), own_tag});
    words.push_back(address);
    if (opcode == PKT_WRITE)
      foreach (wdata[i])
        words.push_back(wdata[i]);
    foreach (words[i])
      check ^= words[i];
    words.push_back(~check);
    foreach (words[i])
      send_word(b, words[i]);
    rdata[b].delete();
    status = -1;
    take_response(b, header, ok);
    if (!ok)
      return;
    if (header[31:24] != 8'h5A || header[7:0] != own_tag) begin
      fail($sformatf("block %s: response header %08h, expected sync 5A and tag %02h", block_name[b], header,
                     own_tag));
      return;
    end
    status = int'(header[23:20]);
    for (int i = 0; i < int'(header[15:8]); i++) begin
      take_response(b, word, ok);
      if (!ok)
        return;
      rdata[b].push_back(word);
    end
  endtask

  function automatic string note_text(input int words);
    string text = "";
    for (int i = 0; i < words; i++) begin
      logic [31:0] w = fetch();
      for (int k = 3; k >= 0; k--)
        text = $sformatf("%s%c", text, w[8*k +: 8]);
    end
    return text;
  endfunction

  // Interpreter
  // Each operation word holds the code in [31:24], the block in [23] and the
  // argument in [22:0].
  task automatic run_script();
    logic [31:0] word;
    logic [7:0] op;
    int b;
    int arg;
    int status;
    forever begin
      word = fetch();
      op = word[31:24];
      b = int'(word[23]);
      arg = int'(word[22:0]);
      case (op)
        OP_END: return;

        OP_NOTE: $display("[%0t ns] cycle %0d: %s", $realtime, cycle, note_text(arg));

        OP_WRITE: begin
          logic [31:0] address = fetch();
          int expected = int'(fetch());
          wdata.delete();
          for (int i = 0; i < arg; i++)
            wdata.push_back(fetch());
          transact(b, PKT_WRITE, address, arg, status);
          if (status != expected)
            fail($sformatf("block %s: write unit %0d address %03h: status %0d, expected %0d", block_name[b],
                           address[31:28], address[9:0], status, expected));
        end

        OP_READ: begin
          logic [31:0] address = fetch();
          int expected = int'(fetch());
          wdata.delete();
          transact(b, PKT_READ, address, arg, status);
          if (status != expected)
            fail($sformatf("block %s: read unit %0d address %03h: status %0d, expected %0d", block_name[b],
                           address[31:28], address[9:0], status, expected));
          if (expected == 0) begin
            for (int i = 0; i < arg; i++) begin
              logic [31:0] value = fetch();
              logic [31:0] mask = fetch();
              logic [31:0] seen = (i < rdata[b].size()) ? rdata[b][i] : 32'hDEAD_BEEF;
              if ((seen & mask) !== value)
                fail($sformatf("block %s: unit %0d address %03h: read %08h, expected %08h (mask %08h)",
                               block_name[b], address[31:28], address[9:0] + 10'(i), seen, value, mask));
            end
          end
        end

        OP_CMD: begin
          int expected = int'(fetch());
          wdata.delete();
          transact(b, PKT_CMD, {UNIT_TOP, 18'd0, 10'(arg)}, 0, status);
          if (status != expected)
            fail($sformatf("block %s: command %0d: status %0d, expected %0d", block_name[b], arg, status,
                           expected));
        end

        // Both links at once, so that both blocks act in the same cycle
        OP_CMD_BOTH: begin
          int expected [2];
          int seen [2];
          expected[0] = int'(fetch());
          expected[1] = int'(fetch());
          wdata.delete();
          fork
            transact(0, PKT_CMD, {UNIT_TOP, 18'd0, 10'(arg)}, 0, seen[0]);
            transact(1, PKT_CMD, {UNIT_TOP, 18'd0, 10'(arg)}, 0, seen[1]);
          join
          for (int k = 0; k < 2; k++)
            if (seen[k] != expected[k])
              fail($sformatf("block %s: command %0d: status %0d, expected %0d", block_name[k], arg, seen[k],
                             expected[k]));
        end

        OP_POLL: begin
          logic [31:0] address = fetch();
          logic [31:0] mask = fetch();
          logic [31:0] value = fetch();
          int begin_cycle = cycle;
          forever begin
            wdata.delete();
            transact(b, PKT_READ, address, 1, status);
            if (status == 0 && rdata[b].size() == 1 && (rdata[b][0] & mask) == value)
              break;
            if (cycle - begin_cycle > arg) begin
              fail($sformatf("block %s: poll of unit %0d address %03h timed out", block_name[b],
                             address[31:28], address[9:0]));
              break;
            end
            repeat (4) @(negedge core_clk);
          end
        end

        OP_FAULTS: begin
          fault_count[b] = arg;
          for (int f = 0; f < arg; f++) begin
            fault_kind[b][f] = 8'(fetch());
            fault_a[b][f] = 11'(fetch());
            fault_b[b][f] = 11'(fetch());
            fault_p0[b][f] = int'(fetch());
            fault_p1[b][f] = int'(fetch());
          end
        end

        // A frozen block holds its outgoing words
        OP_HOLD: begin
          logic [7:0][255:0] frozen;
          logic [7:0] reported = '0;
          for (int t = 0; t < 8; t++)
            for (int k = 0; k < 8; k++)
              frozen[t][32*k +: 32] = fetch();
          repeat (arg) begin
            for (int t = 0; t < 8; t++)
              if (tx[b][t] !== frozen[t] && !reported[t]) begin
                fail($sformatf("block %s: stitch_tx_%0d does not hold the frozen word", block_name[b], t));
                reported[t] = 1'b1;
              end
            @(negedge core_clk);
          end
        end

        default: begin
          fail($sformatf("unknown script operation %02h at word %0d", op, pc - 1));
          return;
        end
      endcase
      for (int k = 0; k < 2; k++)
        if (rsp_queue[k].size() != 0) begin
          fail($sformatf("block %s: %0d unexpected response words", block_name[k], rsp_queue[k].size()));
          rsp_queue[k].delete();
        end
    end
  endtask

  // Main sequence
  initial begin
    string path;
    for (int b = 0; b < 2; b++)
      for (int t = 0; t < 8; t++)
        marker_edge[b][t] = -1000;
    for (int b = 0; b < 2; b++)
      for (int f = 0; f < FAULTS; f++) begin
        fault_p0[b][f] = 0;
        fault_p1[b][f] = 0;
      end
    $timeformat(-9, 3, "", 0);
    if (!$value$plusargs("script=%s", path)) begin
      $display("TWO-BLOCK FAIL: no +script=FILE");
      $error("no script");
      $finish;
    end
    void'($value$plusargs("max_errors=%d", max_errors));
    $readmemh(path, script);
    $display("[%0t ns] two-block: script %s", $realtime, path);

    // Hold both resets for their minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (TEST_RESET_CYCLES) @(negedge test_clk);
        test_rst_n = 1'b1;
      end
    join
    repeat (20) @(negedge core_clk);

    run_script();

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("TWO-BLOCK PASS");
    end else begin
      $display("TWO-BLOCK FAIL: %0d errors", errors);
      $error("two-block simulation failed");
    end
    $finish;
  end

endmodule
