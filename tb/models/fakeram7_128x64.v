// SRAM macro model
module fakeram7_128x64
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 64;
   parameter WORD_DEPTH = 128;
   parameter ADDR_WIDTH = 7;

   output reg [BITS-1:0]   rd_out;
   input  [ADDR_WIDTH-1:0] addr_in;
   input                   we_in;
   input  [BITS-1:0]       wd_in;
   input                   clk;
   input                   ce_in;

   reg    [BITS-1:0]       mem [0:WORD_DEPTH-1];

   // Stuck bit of this macro
   reg                     fault_on;
   integer                 fault_addr;
   integer                 fault_bit;
   integer                 fault_value;
   integer                 logical_addr;
   integer                 logical_bit;
   reg                     fault_given;
   integer                 given;

   // Place in the memory
   string                  path;
   string                  memory;
   integer                 memory_bits;
   integer                 bank;
   integer                 half;
   integer                 at;

   function integer find_last;
      input string text;
      input string part;
      integer i;
      begin
         find_last = -1;
         for (i = text.len() - part.len(); i >= 0 && find_last < 0; i = i - 1)
            if (text.substr(i, i + part.len() - 1) == part)
               find_last = i;
      end
   endfunction

   initial
   begin
      fault_on = 1'b0;
      fault_addr = 0;
      fault_bit = 0;
      fault_value = 0;
      logical_addr = 0;
      logical_bit = 0;
      memory = "";
      memory_bits = 0;
      bank = -1;
      half = -1;

      // Find the memory, bank and half from the instance path
      // A synthesized netlist names the macro with an escaped identifier
      // (\u_sram_repair_map.u_bank0_low ), so the path is searched for the
      // instance names rather than split at its dots.
      $sformat(path, "%m");
      if (find_last(path, "u_sram_repair_map") >= 0)
      begin
         memory = "map";
         memory_bits = 128;
      end
      else if (find_last(path, "u_sram_fail_log") >= 0)
      begin
         memory = "log";
         memory_bits = 64;
      end
      at = find_last(path, "u_bank");
      if (at >= 0 && at + 6 < path.len())
      begin
         if (path[at + 6] == "0")
            bank = 0;
         else if (path[at + 6] == "1")
            bank = 1;
      end
      if (memory == "log")
         half = 0;
      else if (at >= 0 && find_last(path, "_low") > at)
         half = 0;
      else if (at >= 0 && find_last(path, "_high") > at)
         half = 1;

      // Read the plusargs of that memory
      if (memory == "map")
      begin
         fault_given = $value$plusargs("map_fault_addr=%d", logical_addr);
         given = $value$plusargs("map_fault_bit=%d", logical_bit);
         given = $value$plusargs("map_fault_value=%d", fault_value);
      end
      else if (memory == "log")
      begin
         fault_given = $value$plusargs("log_fault_addr=%d", logical_addr);
         given = $value$plusargs("log_fault_bit=%d", logical_bit);
         given = $value$plusargs("log_fault_value=%d", fault_value);
      end
      else
         fault_given = $test$plusargs("map_fault_addr") || $test$plusargs("log_fault_addr");

      // Stop on a stuck bit that cannot be placed
      // Such a fault would land in no macro and let the BIST pass.
      if (fault_given && (memory == "" || bank < 0 || half < 0))
      begin
         $display("ERROR fakeram7_128x64 %s: a stuck bit is given, but the path names no known memory, bank and half",
                  path);
         $fatal(1);
      end
      if (fault_given && (logical_addr < 0 || logical_addr >= 2 * WORD_DEPTH || logical_bit < 0
                    || logical_bit >= memory_bits || fault_value < 0 || fault_value > 1))
      begin
         $display("ERROR fakeram7_128x64 %s: bit %0d of %s word %0d stuck at %0d lies outside the memory", path,
                  logical_bit, memory, logical_addr, fault_value);
         $fatal(1);
      end

      // Keep the stuck bit if it lies in this macro
      fault_addr = logical_addr % WORD_DEPTH;
      fault_bit = logical_bit % BITS;
      fault_on = fault_given && logical_addr / WORD_DEPTH == bank && logical_bit / BITS == half;
      if (fault_on)
         $display("fakeram7_128x64 %s: bit %0d of word %0d stuck at %0d (%s word %0d bit %0d)", path, fault_bit,
                  fault_addr, fault_value, memory, logical_addr, logical_bit);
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
