// Fail-log SRAM model
module fakeram_256x64
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 64;
   parameter WORD_DEPTH = 256;
   parameter ADDR_WIDTH = 8;

   output reg [BITS-1:0]   rd_out;
   input  [ADDR_WIDTH-1:0] addr_in;
   input                   we_in;
   input  [BITS-1:0]       wd_in;
   input                   clk;
   input                   ce_in;

   reg    [BITS-1:0]       mem [0:WORD_DEPTH-1];

   // Stuck bit, set by +log_fault_addr, +log_fault_bit and +log_fault_value
   reg                     fault_on;
   integer                 fault_addr;
   integer                 fault_bit;
   integer                 fault_value;
   integer                 given;

   initial
   begin
      fault_bit = 0;
      fault_value = 0;
      fault_on = $value$plusargs("log_fault_addr=%d", fault_addr);
      given = $value$plusargs("log_fault_bit=%d", fault_bit);
      given = $value$plusargs("log_fault_value=%d", fault_value);
      if (fault_on)
         $display("fakeram_256x64: bit %0d of word %0d stuck at %0d", fault_bit, fault_addr, fault_value);
   end

   function [BITS-1:0] faulted;
      input [BITS-1:0] word;
      input [ADDR_WIDTH-1:0] addr;
      begin
         faulted = word;
         if (fault_on && addr == fault_addr)
            faulted[fault_bit] = fault_value[0];
      end
   endfunction

   // Read before write, output held while idle
   always @(posedge clk)
   begin
      if (ce_in)
      begin
         if (we_in)
         begin
            mem[addr_in] <= faulted(wd_in, addr_in);
         end
         rd_out <= faulted(mem[addr_in], addr_in);
      end
   end

endmodule
