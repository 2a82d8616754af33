// ==========================================================================
// sru_apb.sv : APB3 subordinate and APB_STATUS
// ==========================================================================

module sru_apb (
  input  logic        pclk,
  input  logic        prst,
  input  logic        prst_busy,

  input  logic [11:2] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_reset,

  output logic        start,
  output logic [9:0]  start_addr,
  output logic        start_write,
  output logic [31:0] start_wdata,
  input  logic        done,
  input  logic        idle,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  localparam logic [9:0] APB_STATUS_WORD = 10'h005;

  logic        core_reset_seen;
  logic        decide;
  logic        local_access;
  logic        answer_now;
  logic        answer;
  logic [31:0] answer_rdata;
  logic        answer_error;

  // Core reset as seen from pclk
  sru_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_core_reset (
    .clk      (pclk),
    .rst      (prst),
    .async_in (core_reset),
    .sync_out (core_reset_seen)
  );

  // Decision
  // A transfer is decided from its setup phase on, so pready rises in an
  // access phase without looking at penable. Deciding only while the
  // crossing is idle also waits, after a presetn, until both synchronizers
  // hold real values again. Nothing is decided or answered while a presetn
  // is on its way through its synchronizer, so that no transfer takes the
  // answer of one that the reset cut.
  assign decide       = apb_psel && !apb_pready && idle && !prst_busy;
  assign local_access = apb_paddr == APB_STATUS_WORD;
  assign answer_now   = decide && (local_access || core_reset_seen);
  assign start        = decide && !local_access && !core_reset_seen;
  assign answer       = answer_now || (done && !prst_busy);

  assign start_addr  = apb_paddr;
  assign start_write = apb_pwrite;
  assign start_wdata = apb_pwdata;

  // Response
  always_comb begin
    if (answer_now) begin
      answer_rdata = {31'd0, local_access && !apb_pwrite && core_reset_seen};
      answer_error = !local_access || apb_pwrite;
    end else if (core_reset_seen) begin
      answer_rdata = '0;
      answer_error = 1'b1;
    end else begin
      answer_rdata = response_rdata;
      answer_error = response_error;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_pready  <= 1'b0;
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= answer;
      apb_prdata  <= answer ? answer_rdata : '0;
      apb_pslverr <= answer && answer_error;
    end
  end

endmodule
