// Repair-map SRAM
module sram_repair_map (
  input  logic         clk,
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

  fakeram_256x128 u_macro (
    .rd_out (read_data),
    .addr_in(macro_addr),
    .we_in  (macro_write),
    .wd_in  (macro_data),
    .clk    (clk),
    .ce_in  (chip_enable)
  );

endmodule
