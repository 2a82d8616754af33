// ==========================================================================
// sru_axis_in.sv : one-pixel input stream register
// ==========================================================================

module sru_axis_in (
  input  logic       clk,
  input  logic       rst,
  input  logic       rst_busy,

  input  logic [9:0] s_axis_tdata,
  input  logic       s_axis_tvalid,
  output logic       s_axis_tready,
  input  logic       s_axis_tlast,
  input  logic       s_axis_tuser,

  output logic       pixel_valid,
  output logic [9:0] pixel_data,
  output logic       pixel_last,
  output logic       pixel_first,
  input  logic       take,
  input  logic       want
);

  logic transfer;
  logic full_next;

  assign transfer  = s_axis_tvalid && s_axis_tready;
  assign full_next = (pixel_valid && !take) || transfer;

  // Occupancy and ready. Ready falls while a reset is on its way, so that
  // no pixel is taken into state that the reset then clears.
  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_valid   <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      pixel_valid   <= full_next;
      s_axis_tready <= !full_next && want && !rst_busy;
    end
  end

  // Pixel register
  always_ff @(posedge clk) begin
    if (transfer) begin
      pixel_data  <= s_axis_tdata;
      pixel_last  <= s_axis_tlast;
      pixel_first <= s_axis_tuser;
    end
  end

endmodule
