// Repair-map SRAM
module sram_repair_map (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_addr,
  input  logic         bist_active,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic [127:0] read_data
);

  logic         chip_enable;
  logic         macro_write;
  logic [7:0]   macro_addr;
  logic [127:0] macro_data;
  logic [1:0]   bank_enable;
  logic         bank_select;
  logic [3:0]   macro_clk;
  logic [127:0] bank0_data;
  logic [127:0] bank1_data;

  // Select the port
  always_comb begin
    if (bist_active) begin
      chip_enable = bist_enable;
      macro_write = bist_write;
      macro_addr = bist_addr;
      macro_data = {128{bist_data}};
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
  // One gate for each macro, beside its clock pin. The gates pass the clock
  // while scan_en is high and follow the bank enables in the capture cycle.
  // The select flop above stays on the free clock.
  clock_gate u_bank0_low_gate (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .test_enable(scan_en),
    .gated_clk  (macro_clk[0])
  );

  clock_gate u_bank0_high_gate (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .test_enable(scan_en),
    .gated_clk  (macro_clk[1])
  );

  clock_gate u_bank1_low_gate (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .test_enable(scan_en),
    .gated_clk  (macro_clk[2])
  );

  clock_gate u_bank1_high_gate (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .test_enable(scan_en),
    .gated_clk  (macro_clk[3])
  );

  fakeram7_128x64 u_bank0_low (
    .rd_out (bank0_data[63:0]),
    .addr_in(macro_addr[6:0]),
    .we_in  (macro_write),
    .wd_in  (macro_data[63:0]),
    .clk    (macro_clk[0]),
    .ce_in  (bank_enable[0])
  );

  fakeram7_128x64 u_bank0_high (
    .rd_out (bank0_data[127:64]),
    .addr_in(macro_addr[6:0]),
    .we_in  (macro_write),
    .wd_in  (macro_data[127:64]),
    .clk    (macro_clk[1]),
    .ce_in  (bank_enable[0])
  );

  fakeram7_128x64 u_bank1_low (
    .rd_out (bank1_data[63:0]),
    .addr_in(macro_addr[6:0]),
    .we_in  (macro_write),
    .wd_in  (macro_data[63:0]),
    .clk    (macro_clk[2]),
    .ce_in  (bank_enable[1])
  );

  fakeram7_128x64 u_bank1_high (
    .rd_out (bank1_data[127:64]),
    .addr_in(macro_addr[6:0]),
    .we_in  (macro_write),
    .wd_in  (macro_data[127:64]),
    .clk    (macro_clk[3]),
    .ce_in  (bank_enable[1])
  );

  // Pick the read data
  assign read_data = bank_select ? bank1_data : bank0_data;

endmodule
