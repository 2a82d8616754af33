// ==========================================================================
// icg_model.v : kit clock gate for bench builds outside sign-off
// ==========================================================================

module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  reg state;

  always_latch begin
    if (!CLK) begin
      state = ENA | SE;
    end
  end

  assign GCLK = CLK & state;

endmodule
