// ==========================================================================
// sru_act.sv : PReLU and requantization, one channel per cycle
// ==========================================================================

module sru_act #(
  parameter int COUT         = 4,
  parameter bit UNSIGNED_OUT = 1'b0,
  parameter int ACC_BITS     = 22
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // Accumulators
  input  logic                       in_valid,
  input  logic [1:0]                 in_chan,
  input  logic                       in_first,
  input  logic                       in_eol,
  input  logic signed [ACC_BITS-1:0] in_acc,

  // Channel settings
  input  logic [COUT*8-1:0]          slope,
  input  logic [COUT*16-1:0]         mult,
  input  logic [COUT*5-1:0]          shift,

  // Output samples
  output logic                       out_valid,
  output logic [1:0]                 out_chan,
  output logic [9:0]                 out_data,
  output logic                       out_first,
  output logic                       out_eol
);

  localparam int PART_BITS = ACC_BITS + 9;
  localparam int FULL_BITS = ACC_BITS + 17;

  localparam logic signed [FULL_BITS-1:0] LOW  = UNSIGNED_OUT ? FULL_BITS'(0)    : -FULL_BITS'(128);
  localparam logic signed [FULL_BITS-1:0] HIGH = UNSIGNED_OUT ? FULL_BITS'(1023) : FULL_BITS'(127);

  logic                        act_clk;
  logic [3:1]                  valid_q;

  // Stage 1: PReLU, and the settings of the channel
  logic [COUT*8-1:0]           slope_q;
  logic signed [ACC_BITS+7:0]  leak;
  logic signed [ACC_BITS-1:0]  prelu_q;
  logic [15:0]                 mult_q;

  // Stage 2: partial products, one byte of mult each
  logic signed [PART_BITS-1:0] low_part_q;
  logic signed [PART_BITS-1:0] high_part_q;

  // Stage 3: full product
  logic signed [FULL_BITS-1:0] total_q;

  // Stage 4: arithmetic shift, rounding and clamp
  logic signed [FULL_BITS-1:0] shifted;
  logic [4:0]                  round_index;
  logic                        round_bit;
  logic                        above;
  logic                        below;
  logic [9:0]                  clamped;

  // Side band of each stage
  logic [4:0]                  shift_q [1:3];
  logic [1:0]                  chan_q  [1:3];
  logic                        first_q [1:3];
  logic                        eol_q   [1:3];

  // ------------------------------------------------------------------------
  // Valid bits and clock gate
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q   <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_q   <= {valid_q[2:1], in_valid};
      out_valid <= valid_q[3];
    end
  end

  sru_cg u_cg (
    .clk         (clk),
    .enable      (in_valid || |valid_q),
    .test_enable (scan_en),
    .gated_clk   (act_clk)
  );

  always_ff @(posedge act_clk) begin
    chan_q[1]  <= in_chan;
    first_q[1] <= in_first;
    eol_q[1]   <= in_eol;
    for (int k = 2; k <= 3; k++) begin
      shift_q[k] <= shift_q[k-1];
      chan_q[k]  <= chan_q[k-1];
      first_q[k] <= first_q[k-1];
      eol_q[k]   <= eol_q[k-1];
    end
    out_chan  <= chan_q[3];
    out_first <= first_q[3];
    out_eol   <= eol_q[3];
  end

  // ------------------------------------------------------------------------
  // Stage 1: PReLU
  // ------------------------------------------------------------------------

  // mult and shift are taken here, a stage ahead of their use, to keep the
  // channel select off the multiplier and shifter paths.
  always_ff @(posedge act_clk) begin
    for (int c = 0; c < COUT; c++) begin
      if (in_chan == 2'(c)) begin
        mult_q     <= mult[16*c +: 16];
        shift_q[1] <= shift[5*c +: 5];
      end
    end
  end

  // The channels of a position always enter in order, with idle cycles
  // between positions, so the slopes are rotated instead of selected. This
  // takes the select off the multiplier path. slope_q reloads in every idle
  // cycle and follows a new coefficient set.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      slope_q <= slope_q >> 8;
    end else begin
      slope_q <= slope;
    end
  end

  assign leak = in_acc * $signed(slope_q[7:0]);

  always_ff @(posedge act_clk) begin
    prelu_q <= in_acc[ACC_BITS-1] ? ACC_BITS'(leak >>> 7) : in_acc;
  end

  // ------------------------------------------------------------------------
  // Stages 2 and 3: times mult
  // ------------------------------------------------------------------------

  always_ff @(posedge act_clk) begin
    low_part_q  <= prelu_q * $signed({1'b0, mult_q[7:0]});
    high_part_q <= prelu_q * $signed({1'b0, mult_q[15:8]});
  end

  always_ff @(posedge act_clk) begin
    total_q <= FULL_BITS'(low_part_q) + (FULL_BITS'(high_part_q) <<< 8);
  end

  // ------------------------------------------------------------------------
  // Stage 4: shift, round and clamp
  // ------------------------------------------------------------------------

  // Adding half an output step before the shift equals adding the last bit
  // shifted out after it. The clamp tests the shifted value and that bit,
  // so only the ten output bits need the increment.
  assign shifted     = total_q >>> shift_q[3];
  assign round_index = shift_q[3] - 5'd1;
  assign round_bit   = (shift_q[3] != 5'd0) && total_q[6'(round_index)];
  assign above       = shifted > HIGH || (shifted == HIGH && round_bit);
  assign below       = shifted < LOW && !(shifted == LOW - 1 && round_bit);

  always_comb begin
    if (above) begin
      clamped = HIGH[9:0];
    end else if (below) begin
      clamped = LOW[9:0];
    end else begin
      clamped = shifted[9:0] + 10'(round_bit);
    end
  end

  always_ff @(posedge act_clk) begin
    out_data <= clamped;
  end

endmodule
