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

  localparam int STAGES    = 5;
  localparam int LEAK_BITS = ACC_BITS + 5;
  localparam int PART_BITS = ACC_BITS + 5;
  localparam int FULL_BITS = ACC_BITS + 17;

  localparam logic signed [FULL_BITS-1:0] LOW  = UNSIGNED_OUT ? FULL_BITS'(0)    : -FULL_BITS'(128);
  localparam logic signed [FULL_BITS-1:0] HIGH = UNSIGNED_OUT ? FULL_BITS'(1023) : FULL_BITS'(127);

  logic                        act_clk;
  logic [STAGES-1:1]           valid_q;

  // Stage 1: slope product in two halves
  logic [COUT*8-1:0]           slope_q;
  logic signed [ACC_BITS-1:0]  acc_q;
  logic signed [LEAK_BITS-1:0] leak_low_q;
  logic signed [LEAK_BITS-1:0] leak_high_q;

  // Stage 2: PReLU select
  logic signed [ACC_BITS+7:0]  leak;
  logic signed [ACC_BITS-1:0]  prelu_q;
  logic [15:0]                 mult_q;

  // Stage 3: partial products, one nibble of mult each
  logic signed [PART_BITS-1:0] part_q [4];
  logic [4:0]                  shift_q [3:4];

  // Stage 4: full product plus the rounding half
  logic signed [FULL_BITS-1:0] half;
  logic signed [FULL_BITS-1:0] total_q;

  // Stage 5: arithmetic shift and clamp
  logic signed [FULL_BITS-1:0] shifted;
  logic [9:0]                  clamped;

  // Side band of each stage
  logic [1:0]                  chan_q  [1:STAGES-1];
  logic                        first_q [1:STAGES-1];
  logic                        eol_q   [1:STAGES-1];

  // ------------------------------------------------------------------------
  // Valid bits and clock gate
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q   <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_q   <= {valid_q[STAGES-2:1], in_valid};
      out_valid <= valid_q[STAGES-1];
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
    for (int k = 2; k < STAGES; k++) begin
      chan_q[k]  <= chan_q[k-1];
      first_q[k] <= first_q[k-1];
      eol_q[k]   <= eol_q[k-1];
    end
    out_chan  <= chan_q[STAGES-1];
    out_first <= first_q[STAGES-1];
    out_eol   <= eol_q[STAGES-1];
  end

  // ------------------------------------------------------------------------
  // Stage 1: slope product
  // ------------------------------------------------------------------------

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

  always_ff @(posedge act_clk) begin
    acc_q       <= in_acc;
    leak_low_q  <= in_acc * $signed({1'b0, slope_q[3:0]});
    leak_high_q <= in_acc * $signed(slope_q[7:4]);
  end

  // ------------------------------------------------------------------------
  // Stage 2: PReLU
  // ------------------------------------------------------------------------

  assign leak = (ACC_BITS+8)'(leak_low_q) + ((ACC_BITS+8)'(leak_high_q) <<< 4);

  always_ff @(posedge act_clk) begin
    prelu_q <= acc_q[ACC_BITS-1] ? ACC_BITS'(leak >>> 7) : acc_q;
  end

  // mult and shift are selected a stage ahead of their use, which keeps
  // the channel select off the multiplier and adder paths.
  always_ff @(posedge act_clk) begin
    for (int c = 0; c < COUT; c++) begin
      if (chan_q[1] == 2'(c)) begin
        mult_q <= mult[16*c +: 16];
      end
      if (chan_q[2] == 2'(c)) begin
        shift_q[3] <= shift[5*c +: 5];
      end
    end
    shift_q[4] <= shift_q[3];
  end

  // ------------------------------------------------------------------------
  // Stages 3 and 4: times mult
  // ------------------------------------------------------------------------

  always_ff @(posedge act_clk) begin
    for (int n = 0; n < 4; n++) begin
      part_q[n] <= prelu_q * $signed({1'b0, mult_q[4*n +: 4]});
    end
  end

  // Adding half an output step before the shift rounds halves up
  assign half = (shift_q[3] == 5'd0) ? '0 : FULL_BITS'(1) << (shift_q[3] - 5'd1);

  always_ff @(posedge act_clk) begin
    total_q <= FULL_BITS'(part_q[0]) + (FULL_BITS'(part_q[1]) <<< 4) + (FULL_BITS'(part_q[2]) <<< 8) + (FULL_BITS'(part_q[3]) <<< 12) + half;
  end

  // ------------------------------------------------------------------------
  // Stage 5: shift and clamp
  // ------------------------------------------------------------------------

  assign shifted = total_q >>> shift_q[4];

  always_comb begin
    if (shifted > HIGH) begin
      clamped = HIGH[9:0];
    end else if (shifted < LOW) begin
      clamped = LOW[9:0];
    end else begin
      clamped = shifted[9:0];
    end
  end

  always_ff @(posedge act_clk) begin
    out_data <= clamped;
  end

endmodule
