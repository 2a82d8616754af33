// ==========================================================================
// sru_rst_sync.sv : reset synchronizer with scan bypass
// ==========================================================================

module sru_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst,
  output logic rst_busy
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

  // 1 from the asynchronous assertion until the domain reset has cleared
  // (held is set with meta and clears after it). A port refuses transfers
  // while it is 1, so that none completes with state from before a reset
  // that is still on its way through the stages.
  assign rst_busy = scan_mode ? !rst_n_in : held || stage3 || stage4;

endmodule
