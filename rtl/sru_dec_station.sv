// ==========================================================================
// sru_dec_station.sv : decoder bus pipeline station
// ==========================================================================

module sru_dec_station (
  input  logic         clk,
  input  logic [287:0] data_in,
  output logic [287:0] data_out
);

  // No reset, so the bus keeps its two-cycle latency through a core reset
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
