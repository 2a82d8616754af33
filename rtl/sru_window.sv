// ==========================================================================
// sru_window.sv : horizontal tap registers of one layer
// ==========================================================================

module sru_window #(
  parameter int ROW_BITS = 32,
  parameter int DILATION = 1
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  shift,
  input  logic [3*ROW_BITS-1:0] column_in,
  output logic [3*ROW_BITS-1:0] near_column,
  output logic [3*ROW_BITS-1:0] far_column
);

  logic                  window_clk;
  logic [3*ROW_BITS-1:0] column_q [1:2*DILATION];

  sru_cg u_cg (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // One column per slot, newest in column_q[1]
  always_ff @(posedge window_clk) begin
    column_q[1] <= column_in;
    for (int j = 2; j <= 2 * DILATION; j++) begin
      column_q[j] <= column_q[j-1];
    end
  end

  assign near_column = column_q[DILATION];
  assign far_column  = column_q[2*DILATION];

endmodule
