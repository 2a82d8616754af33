// ==========================================================================
// sru_coef.sv : layer weights and channel settings
// ==========================================================================

module sru_coef #(
  parameter int CH = 4
) (
  input  logic                  clk,
  input  logic                  scan_en,

  input  logic                  access,
  input  logic [9:0]            access_addr,
  input  logic [31:0]           access_wdata,
  input  logic                  write,
  output logic                  hit,
  output logic [31:0]           rdata,

  output logic [9*CH*8-1:0]     l1_weight,
  output logic [9*CH*CH*8-1:0]  l2_weight,
  output logic [9*CH*CH*8-1:0]  l3_weight,
  output logic [36*CH*8-1:0]    l4_weight,
  output logic [CH*16-1:0]      l1_bias,
  output logic [CH*16-1:0]      l1_mult,
  output logic [CH*8-1:0]       l1_slope,
  output logic [CH*5-1:0]       l1_shift,
  output logic [CH*16-1:0]      l2_bias,
  output logic [CH*16-1:0]      l2_mult,
  output logic [CH*8-1:0]       l2_slope,
  output logic [CH*5-1:0]       l2_shift,
  output logic [CH*16-1:0]      l3_bias,
  output logic [CH*16-1:0]      l3_mult,
  output logic [CH*8-1:0]       l3_slope,
  output logic [CH*5-1:0]       l3_shift,
  output logic [63:0]           l4_bias,
  output logic [63:0]           l4_mult,
  output logic [31:0]           l4_slope,
  output logic [19:0]           l4_shift
);

  localparam logic [3:0] SETTING_REGION = 4'd5;

  logic [3:0]  layer_hit;
  logic [31:0] layer_read [4];
  logic [31:0] read_next;

  // ------------------------------------------------------------------------
  // Storage, one clock gate per word
  // ------------------------------------------------------------------------

  for (genvar n = 0; n < 4; n++) begin : g_layer
    localparam int CIN   = (n == 0) ? 1 : CH;
    localparam int COUT  = (n == 3) ? 4 : CH;
    localparam int BYTES = 9 * CIN * COUT;
    localparam int WORDS = (BYTES + 3) / 4;

    logic [BYTES*8-1:0]  weight;
    logic [WORDS*32-1:0] weight_words;
    logic [WORDS-1:0]    weight_select;
    logic [COUT*16-1:0]  bias;
    logic [COUT*16-1:0]  mult;
    logic [COUT*8-1:0]   slope;
    logic [COUT*5-1:0]   shift;
    logic [2*COUT-1:0]   setting_select;
    logic [31:0]         setting_words [2*COUT];
    logic                weight_region;
    logic                setting_region;

    assign weight_region  = access_addr[9:6] == 4'(n + 1);
    assign setting_region = access_addr[9:6] == SETTING_REGION && access_addr[5:4] == 2'(n);

    // Weight words
    for (genvar k = 0; k < WORDS; k++) begin : g_weight
      localparam int LOW  = 32 * k;
      localparam int BITS = (BYTES * 8 - LOW < 32) ? BYTES * 8 - LOW : 32;

      logic            word_clk;
      logic [BITS-1:0] value;

      assign weight_select[k] = weight_region && access_addr[5:0] == 6'(k);

      sru_cg u_cg (
        .clk         (clk),
        .enable      (write && weight_select[k]),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        value <= access_wdata[BITS-1:0];
      end

      assign weight[LOW +: BITS] = value;
    end

    assign weight_words = (WORDS * 32)'(weight);

    // Channel setting words
    for (genvar o = 0; o < COUT; o++) begin : g_channel
      logic        gain_clk;
      logic        shape_clk;
      logic [31:0] gain;
      logic [12:0] shape;

      assign setting_select[2*o]     = setting_region && access_addr[3:0] == 4'(2 * o);
      assign setting_select[2*o + 1] = setting_region && access_addr[3:0] == 4'(2 * o + 1);

      sru_cg u_cg_gain (
        .clk         (clk),
        .enable      (write && setting_select[2*o]),
        .test_enable (scan_en),
        .gated_clk   (gain_clk)
      );

      sru_cg u_cg_shape (
        .clk         (clk),
        .enable      (write && setting_select[2*o + 1]),
        .test_enable (scan_en),
        .gated_clk   (shape_clk)
      );

      always_ff @(posedge gain_clk) begin
        gain <= access_wdata;
      end

      always_ff @(posedge shape_clk) begin
        shape <= access_wdata[12:0];
      end

      assign bias[o*16 +: 16]        = gain[15:0];
      assign mult[o*16 +: 16]        = gain[31:16];
      assign slope[o*8 +: 8]         = shape[7:0];
      assign shift[o*5 +: 5]         = shape[12:8];
      assign setting_words[2*o]     = gain;
      assign setting_words[2*o + 1] = {19'd0, shape};
    end

    // Read selection
    always_comb begin
      layer_read[n] = '0;
      for (int k = 0; k < WORDS; k++) begin
        if (weight_select[k]) begin
          layer_read[n] = layer_read[n] | weight_words[32*k +: 32];
        end
      end
      for (int j = 0; j < 2 * COUT; j++) begin
        if (setting_select[j]) begin
          layer_read[n] = layer_read[n] | setting_words[j];
        end
      end
    end

    assign layer_hit[n] = |{weight_select, setting_select};
  end

  // ------------------------------------------------------------------------
  // Flat buses
  // ------------------------------------------------------------------------

  assign l1_weight = g_layer[0].weight;
  assign l2_weight = g_layer[1].weight;
  assign l3_weight = g_layer[2].weight;
  assign l4_weight = g_layer[3].weight;

  assign l1_bias  = g_layer[0].bias;
  assign l1_mult  = g_layer[0].mult;
  assign l1_slope = g_layer[0].slope;
  assign l1_shift = g_layer[0].shift;
  assign l2_bias  = g_layer[1].bias;
  assign l2_mult  = g_layer[1].mult;
  assign l2_slope = g_layer[1].slope;
  assign l2_shift = g_layer[1].shift;
  assign l3_bias  = g_layer[2].bias;
  assign l3_mult  = g_layer[2].mult;
  assign l3_slope = g_layer[2].slope;
  assign l3_shift = g_layer[2].shift;
  assign l4_bias  = g_layer[3].bias;
  assign l4_mult  = g_layer[3].mult;
  assign l4_slope = g_layer[3].slope;
  assign l4_shift = g_layer[3].shift;

  // ------------------------------------------------------------------------
  // Read back
  // ------------------------------------------------------------------------

  assign hit       = |layer_hit;
  assign read_next = layer_read[0] | layer_read[1] | layer_read[2] | layer_read[3];

  always_ff @(posedge clk) begin
    if (access) begin
      rdata <= read_next;
    end
  end

endmodule
