// Fail-log bank windows of a bench run
// Wraps the top-level bench and prints, for each run of consecutive writes
// to one bank of the fail log, the number of writes and the times of the
// first and last write edge. The second peak-workload window of the IR
// analysis is read from these lines. The bench itself is not changed.
module bank_window;

  ibist_tb tb ();

  realtime first[2];
  realtime last[2];
  int      writes[2];

  initial begin
    writes[0] = 0;
    writes[1] = 0;
  end

  // A gap of more than two clock periods ends a run of writes
  always @(posedge tb.dut.u_sram_fail_log.clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (tb.dut.u_sram_fail_log.bank_enable[bank] && tb.dut.u_sram_fail_log.macro_write
          && !tb.dut.u_sram_fail_log.bist_active) begin
        if (writes[bank] != 0 && $realtime - last[bank] > 2.0) begin
          $display("BANK-WINDOW bank %0d writes %0d from %0.3f to %0.3f", bank, writes[bank], first[bank],
                   last[bank]);
          writes[bank] = 0;
        end
        if (writes[bank] == 0)
          first[bank] = $realtime;
        writes[bank]++;
        last[bank] = $realtime;
      end
    end
  end

  final begin
    for (int bank = 0; bank < 2; bank++)
      if (writes[bank] != 0)
        $display("BANK-WINDOW bank %0d writes %0d from %0.3f to %0.3f", bank, writes[bank], first[bank],
                 last[bank]);
  end

endmodule
