// ==========================================================================
// sram_model_tb.sv : write and read-back test of the SRAM models
// ==========================================================================

`timescale 1ns/1ps

module sram_model_tb;

  localparam logic [7:0] ADDRESS = 8'd37;

  logic         clk   = 1'b0;
  logic         ce    = 1'b0;
  logic         we    = 1'b0;
  logic [7:0]   addr  = ADDRESS;
  logic [127:0] wdata = '0;
  logic [127:0] rdata_128;
  logic [63:0]  rdata_64;
  logic [31:0]  rdata_32;
  int           errors = 0;

  always #0.5 clk = ~clk;

  fakeram_256x128 u_ram_128 (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata_128)
  );

  fakeram_256x64 u_ram_64 (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[63:0]),
    .rd_out  (rdata_64)
  );

  fakeram7_256x32 u_ram_32 (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[31:0]),
    .rd_out  (rdata_32)
  );

  // One access on the next rising edge, inputs driven from the falling edge
  task automatic access(input logic write, input logic [127:0] value);
    @(negedge clk);
    ce    = 1'b1;
    we    = write;
    wdata = value;
    @(negedge clk);
    ce    = 1'b0;
    we    = 1'b0;
  endtask

  // Read data is checked in the cycle after the read edge
  task automatic read_back(input logic [127:0] value, input string name);
    access(1'b0, '0);
    if (rdata_128 !== value) begin
      $display("fakeram_256x128 reads %h after %s", rdata_128, name);
      errors++;
    end
    if (rdata_64 !== value[63:0]) begin
      $display("fakeram_256x64 reads %h after %s", rdata_64, name);
      errors++;
    end
    if (rdata_32 !== value[31:0]) begin
      $display("fakeram7_256x32 reads %h after %s", rdata_32, name);
      errors++;
    end
  endtask

  initial begin
    access(1'b1, '1);
    read_back('1, "all ones");
    access(1'b1, '0);
    read_back('0, "all zeros");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
