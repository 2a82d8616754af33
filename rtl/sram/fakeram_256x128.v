// ==========================================================================
// fakeram_256x128.v : behavioural model of the 256x128 SRAM macro
// ==========================================================================

// A write replaces the stored word. The kit's own model ORs the write data
// into the word, which the shifted line-buffer write-back cannot tolerate.

module fakeram_256x128 (
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 128;
   parameter WORD_DEPTH = 256;
   parameter ADDR_WIDTH = 8;

   output reg [BITS-1:0]   rd_out;
   input  [ADDR_WIDTH-1:0] addr_in;
   input                   we_in;
   input  [BITS-1:0]       wd_in;
   input                   clk;
   input                   ce_in;

   reg    [BITS-1:0]       mem [0:WORD_DEPTH-1];

   // Write
   always @(posedge clk) begin
      if (ce_in && we_in)
         mem[addr_in] <= wd_in;
   end

   // Read data holds for the cycle after a read edge only
   always @(posedge clk) begin
      if (ce_in && !we_in)
         rd_out <= mem[addr_in];
      else
         rd_out <= {BITS{1'bx}};
   end

endmodule
