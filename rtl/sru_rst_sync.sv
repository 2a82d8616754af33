// ==========================================================================
// sru_rst_sync.sv : reset synchronizer with scan bypass
// ==========================================================================

module sru_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic meta;
  logic held;
  logic stage3;
  logic stage4;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b1;
      held <= 1'b1;
    end else begin
      meta <= 1'b0;
      held <= meta;
    end
  end

  // Plain flops so the release is timed like any other path
  always_ff @(posedge clk) begin
    stage3 <= held;
    stage4 <= stage3;
  end

  assign rst = scan_mode ? !rst_n_in : stage4;

endmodule
