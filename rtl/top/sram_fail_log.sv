// Fail-log SRAM
module sram_fail_log (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  input  logic        bist_active,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic [63:0] read_data
);

  logic        chip_enable;
  logic        macro_write;
  logic [7:0]  macro_addr;
  logic [63:0] macro_data;
  logic [1:0]  bank_enable;
  logic        bank_select;
  logic [1:0]  bank_clk;
  logic [63:0] bank0_data;
  logic [63:0] bank1_data;

  // Select the port
  always_comb begin
    if (bist_active) begin
      chip_enable = bist_enable;
      macro_write = bist_write;
      macro_addr = bist_addr;
      macro_data = {64{bist_data}};
    end else begin
      chip_enable = write_enable | read_enable;
      macro_write = write_enable;
      macro_addr = write_enable ? write_addr : read_addr;
      macro_data = write_data;
    end
  end

  // Enable the addressed bank
  assign bank_enable[0] = chip_enable & ~macro_addr[7];
  assign bank_enable[1] = chip_enable & macro_addr[7];

  // Keep the bank of the last access
  // The select loads bit 7 at the same edge at which the macros sample the
  // address, so it always matches the data on the macros' outputs, also in
  // back-to-back reads across word 128.
  always_ff @(posedge clk) begin
    if (chip_enable) begin
      bank_select <= macro_addr[7];
    end
  end

  // Clock each macro only in the cycles in which its bank is enabled
  // An idle macro then draws no clock power. The gates pass the clock while
  // scan_en is high, as every other gate does, and follow the bank enables in
  // the capture cycle. The select flop above stays on the free clock.
  clock_gate u_bank0_gate (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .test_enable(scan_en),
    .gated_clk  (bank_clk[0])
  );

  clock_gate u_bank1_gate (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .test_enable(scan_en),
    .gated_clk  (bank_clk[1])
  );

  fakeram7_128x64 u_bank0 (
    .rd_out (bank0_data),
    .addr_in(macro_addr[6:0]),
    .we_in  (macro_write),
    .wd_in  (macro_data),
    .clk    (bank_clk[0]),
    .ce_in  (bank_enable[0])
  );

  fakeram7_128x64 u_bank1 (
    .rd_out (bank1_data),
    .addr_in(macro_addr[6:0]),
    .we_in  (macro_write),
    .wd_in  (macro_data),
    .clk    (bank_clk[1]),
    .ce_in  (bank_enable[1])
  );

  // Pick the read data
  assign read_data = bank_select ? bank1_data : bank0_data;

endmodule
