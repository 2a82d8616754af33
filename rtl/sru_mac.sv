// ==========================================================================
// sru_mac.sv : three-tap multiply-accumulate engine of one layer
// ==========================================================================

module sru_mac #(
  parameter  int CIN        = 4,
  parameter  int COUT       = 4,
  parameter  int TAP_BITS   = 8,
  parameter  bit TAP_SIGNED = 1'b1,
  parameter  int ACC_BITS   = 22,
  localparam int ROW_BITS   = CIN * TAP_BITS
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       step_start,

  // Taps, rows ky = 0 (oldest) to 2 from the bottom of each column
  input  logic [2:0]                 row_inside,
  input  logic [2:0]                 column_inside,
  input  logic [3*ROW_BITS-1:0]      far_column,
  input  logic [3*ROW_BITS-1:0]      near_column,
  input  logic [ROW_BITS-1:0]        tap_far,
  input  logic [ROW_BITS-1:0]        tap_near,
  input  logic [TAP_BITS-1:0]        newest,

  // Coefficients
  input  logic [72*CIN*COUT-1:0]     weight,
  input  logic [16*COUT-1:0]         bias,

  // Steps and results
  output logic                       step_last,
  output logic                       result_valid,
  output logic [1:0]                 result_chan,
  output logic signed [ACC_BITS-1:0] result
);

  localparam int STEPS        = 3 * CIN;
  localparam int PRODUCT_BITS = TAP_BITS + 9;

  // Step sequence
  logic [STEPS-1:0] step_q;
  logic             multiply_valid_q;
  logic             multiply_last_q;
  logic             sum_valid_q;
  logic             sum_last_q;
  logic [COUT-1:0]  emit_q;
  logic [2:0]       row_start;
  logic             newest_steps;

  // Datapath
  logic                           engine_busy;
  logic                           engine_clk;
  logic [ROW_BITS-1:0]            tap_q        [3];
  logic signed [TAP_BITS:0]       tap_value    [3];
  logic [7:0]                     weight_next  [COUT][3];
  logic signed [7:0]              weight_q     [COUT][3];
  logic signed [PRODUCT_BITS-1:0] product_q    [COUT][3];
  logic signed [ACC_BITS-1:0]     sum          [COUT];
  logic signed [ACC_BITS-1:0]     accumulate_q [COUT];
  logic signed [ACC_BITS-1:0]     result_q     [COUT];

  // ------------------------------------------------------------------------
  // Step sequence
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      step_q           <= '0;
      multiply_valid_q <= 1'b0;
      multiply_last_q  <= 1'b0;
      sum_valid_q      <= 1'b0;
      sum_last_q       <= 1'b0;
      emit_q           <= '0;
    end else begin
      step_q           <= {step_q[STEPS-2:0], step_start};
      multiply_valid_q <= |step_q;
      multiply_last_q  <= step_q[STEPS-1];
      sum_valid_q      <= multiply_valid_q;
      sum_last_q       <= multiply_last_q;
      emit_q           <= {emit_q[COUT-2:0], sum_last_q};
    end
  end

  // Step s takes kernel row s / CIN of input channel s % CIN
  always_comb begin
    for (int ky = 0; ky < 3; ky++) begin
      row_start[ky] = step_q[ky*CIN];
    end
  end

  assign newest_steps = |step_q[2*CIN +: CIN];
  assign step_last    = step_q[STEPS-1];

  // The datapath registers load in every busy cycle, so none of them needs
  // a hold path.
  assign engine_busy = |step_q || multiply_valid_q || sum_valid_q || |emit_q;

  sru_cg u_cg (
    .clk         (clk),
    .enable      (engine_busy),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // ------------------------------------------------------------------------
  // Taps and weights
  // ------------------------------------------------------------------------

  // Each tap register takes a whole row at the first channel of a kernel
  // row and shifts the next channel down in the steps that follow. The
  // newest sample is taken straight from its source in every step of the
  // last row.
  always_ff @(posedge engine_clk) begin
    tap_q[0] <= tap_q[0] >> TAP_BITS;
    tap_q[1] <= tap_q[1] >> TAP_BITS;
    tap_q[2] <= tap_q[2] >> TAP_BITS;
    for (int ky = 0; ky < 3; ky++) begin
      if (row_start[ky]) begin
        tap_q[0] <= (row_inside[ky] && column_inside[0]) ? far_column[ky*ROW_BITS +: ROW_BITS] : '0;
        tap_q[1] <= (row_inside[ky] && column_inside[1]) ? near_column[ky*ROW_BITS +: ROW_BITS] : '0;
      end
    end
    if (row_start[0]) begin
      tap_q[2] <= (row_inside[0] && column_inside[2]) ? tap_far : '0;
    end
    if (row_start[1]) begin
      tap_q[2] <= (row_inside[1] && column_inside[2]) ? tap_near : '0;
    end
    if (newest_steps) begin
      tap_q[2] <= (row_inside[2] && column_inside[2]) ? ROW_BITS'(newest) : '0;
    end
  end

  always_comb begin
    for (int o = 0; o < COUT; o++) begin
      for (int kx = 0; kx < 3; kx++) begin
        weight_next[o][kx] = '0;
        for (int s = 0; s < STEPS; s++) begin
          weight_next[o][kx] |= {8{step_q[s]}} & weight[8*(((o*CIN + s%CIN)*3 + s/CIN)*3 + kx) +: 8];
        end
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    for (int o = 0; o < COUT; o++) begin
      for (int kx = 0; kx < 3; kx++) begin
        weight_q[o][kx] <= weight_next[o][kx];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Multiply and accumulate
  // ------------------------------------------------------------------------

  always_comb begin
    for (int kx = 0; kx < 3; kx++) begin
      tap_value[kx] = {TAP_SIGNED && tap_q[kx][TAP_BITS-1], tap_q[kx][TAP_BITS-1:0]};
    end
  end

  always_ff @(posedge engine_clk) begin
    for (int o = 0; o < COUT; o++) begin
      for (int kx = 0; kx < 3; kx++) begin
        product_q[o][kx] <= tap_value[kx] * weight_q[o][kx];
      end
    end
  end

  always_comb begin
    for (int o = 0; o < COUT; o++) begin
      sum[o] = accumulate_q[o] + ACC_BITS'(product_q[o][0]) + ACC_BITS'(product_q[o][1]) + ACC_BITS'(product_q[o][2]);
    end
  end

  // The accumulators hold the bias in every cycle outside a slot's sums,
  // so the first step adds onto it. This keeps the seed select out of the
  // adder path. The multiply cycle of the first step always precedes the
  // first sum with the clock running.
  always_ff @(posedge engine_clk) begin
    for (int o = 0; o < COUT; o++) begin
      accumulate_q[o] <= (sum_valid_q && !sum_last_q) ? sum[o] : ACC_BITS'($signed(bias[16*o +: 16]));
    end
    for (int o = 0; o < COUT - 1; o++) begin
      result_q[o] <= sum_last_q ? sum[o] : result_q[o+1];
    end
    result_q[COUT-1] <= sum[COUT-1];
  end

  // Results leave one channel per cycle from result_q[0]
  always_comb begin
    result_chan = '0;
    for (int o = 1; o < COUT; o++) begin
      if (emit_q[o]) begin
        result_chan = 2'(o);
      end
    end
  end

  assign result_valid = |emit_q;
  assign result       = result_q[0];

endmodule
