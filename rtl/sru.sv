// ==========================================================================
// sru.sv : Pirapora-SRU top level
// ==========================================================================

module sru #(
  parameter int CH = 3
) (
  // West edge
  input  logic [9:0]   s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  input  logic [287:0] dec_in,

  // East edge
  output logic [39:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  output logic [287:0] dec_out,

  // South edge
  // Byte address bits and penable are not needed by the APB port
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         scan_mode,
  // Scan chains are stitched to these ports after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  localparam int L1_WEIGHT_BITS = 72 * CH;
  localparam int L2_WEIGHT_BITS = 72 * CH * CH;
  localparam int L3_WEIGHT_BITS = 72 * CH * CH;
  localparam int L4_WEIGHT_BITS = 288 * CH;

  // Resets
  logic         rst;
  logic         rst_busy;
  logic         prst;
  logic         prst_busy;

  // Decoder bus
  logic [287:0] dec_mid;

  // Input register
  logic         pixel_valid;
  logic [9:0]   pixel_data;
  logic         pixel_last;
  logic         pixel_first;
  logic         pixel_take;
  logic         pixel_want;

  // Slot broadcast
  logic         slot_start;
  logic [10:0]  slot_row;
  logic [10:0]  slot_col;
  logic [9:0]   slot_pixel;
  logic [10:0]  frame_width;
  logic [10:0]  frame_height;

  // Output FIFO credit
  logic         quad_push;
  logic [3:0]   fifo_free;

  // Register crossing
  logic         cdc_start;
  logic [9:0]   cdc_start_addr;
  logic         cdc_start_write;
  logic [31:0]  cdc_start_wdata;
  logic         cdc_done;
  logic         cdc_idle;
  logic [31:0]  cdc_response_rdata;
  logic         cdc_response_error;
  logic         access;
  logic [9:0]   access_addr;
  logic         access_write;
  logic [31:0]  access_wdata;
  logic         resp_valid;
  logic [31:0]  resp_rdata;
  logic         resp_error;

  // Coefficients
  logic         coef_write;
  logic         coef_hit;
  logic [31:0]  coef_rdata;
  logic [L1_WEIGHT_BITS-1:0] l1_weight;
  logic [L2_WEIGHT_BITS-1:0] l2_weight;
  logic [L3_WEIGHT_BITS-1:0] l3_weight;
  logic [L4_WEIGHT_BITS-1:0] l4_weight;
  logic [CH*16-1:0] l1_bias;
  logic [CH*16-1:0] l1_mult;
  logic [CH*8-1:0]  l1_slope;
  logic [CH*5-1:0]  l1_shift;
  logic [CH*16-1:0] l2_bias;
  logic [CH*16-1:0] l2_mult;
  logic [CH*8-1:0]  l2_slope;
  logic [CH*5-1:0]  l2_shift;
  logic [CH*16-1:0] l3_bias;
  logic [CH*16-1:0] l3_mult;
  logic [CH*8-1:0]  l3_slope;
  logic [CH*5-1:0]  l3_shift;
  logic [63:0]      l4_bias;
  logic [63:0]      l4_mult;
  logic [31:0]      l4_slope;
  logic [19:0]      l4_shift;

  // Layer chain
  logic         l1_valid;
  logic [1:0]   l1_chan;
  logic [9:0]   l1_data;
  logic         l2_valid;
  logic [1:0]   l2_chan;
  logic [9:0]   l2_data;
  logic         l3_valid;
  logic [1:0]   l3_chan;
  logic [9:0]   l3_data;
  logic         l4_valid;
  logic [1:0]   l4_chan;
  logic [9:0]   l4_data;
  logic         l4_first;
  logic         l4_eol;

  assign scan_out = '0;

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  sru_rst_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst),
    .rst_busy  (rst_busy)
  );

  sru_rst_sync u_rst_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst       (prst),
    .rst_busy  (prst_busy)
  );

  // ------------------------------------------------------------------------
  // Decoder bus stations
  // ------------------------------------------------------------------------

  sru_dec_station u_dec_a (
    .clk      (clk),
    .data_in  (dec_in),
    .data_out (dec_mid)
  );

  sru_dec_station u_dec_b (
    .clk      (clk),
    .data_in  (dec_mid),
    .data_out (dec_out)
  );

  // ------------------------------------------------------------------------
  // Input stream and control
  // ------------------------------------------------------------------------

  sru_axis_in u_axis_in (
    .clk           (clk),
    .rst           (rst),
    .rst_busy      (rst_busy),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .pixel_valid   (pixel_valid),
    .pixel_data    (pixel_data),
    .pixel_last    (pixel_last),
    .pixel_first   (pixel_first),
    .take          (pixel_take),
    .want          (pixel_want)
  );

  sru_ctrl #(
    .CH (CH)
  ) u_ctrl (
    .clk          (clk),
    .rst          (rst),
    .pixel_valid  (pixel_valid),
    .pixel_data   (pixel_data),
    .pixel_last   (pixel_last),
    .pixel_first  (pixel_first),
    .pixel_take   (pixel_take),
    .pixel_want   (pixel_want),
    .slot_start   (slot_start),
    .slot_row     (slot_row),
    .slot_col     (slot_col),
    .slot_pixel   (slot_pixel),
    .frame_width  (frame_width),
    .frame_height (frame_height),
    .quad_push    (quad_push),
    .fifo_free    (fifo_free),
    .access       (access),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_wdata (access_wdata[10:0]),
    .resp_valid   (resp_valid),
    .resp_rdata   (resp_rdata),
    .resp_error   (resp_error),
    .coef_write   (coef_write),
    .coef_hit     (coef_hit),
    .coef_rdata   (coef_rdata)
  );

  sru_coef #(
    .CH (CH)
  ) u_coef (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (access),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .write        (coef_write),
    .hit          (coef_hit),
    .rdata        (coef_rdata),
    .l1_weight    (l1_weight),
    .l2_weight    (l2_weight),
    .l3_weight    (l3_weight),
    .l4_weight    (l4_weight),
    .l1_bias      (l1_bias),
    .l1_mult      (l1_mult),
    .l1_slope     (l1_slope),
    .l1_shift     (l1_shift),
    .l2_bias      (l2_bias),
    .l2_mult      (l2_mult),
    .l2_slope     (l2_slope),
    .l2_shift     (l2_shift),
    .l3_bias      (l3_bias),
    .l3_mult      (l3_mult),
    .l3_slope     (l3_slope),
    .l3_shift     (l3_shift),
    .l4_bias      (l4_bias),
    .l4_mult      (l4_mult),
    .l4_slope     (l4_slope),
    .l4_shift     (l4_shift)
  );

  // ------------------------------------------------------------------------
  // APB port and crossing
  // ------------------------------------------------------------------------

  sru_apb u_apb (
    .pclk           (pclk),
    .prst           (prst),
    .prst_busy      (prst_busy),
    .apb_paddr      (apb_paddr[11:2]),
    .apb_psel       (apb_psel),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_reset     (rst),
    .start          (cdc_start),
    .start_addr     (cdc_start_addr),
    .start_write    (cdc_start_write),
    .start_wdata    (cdc_start_wdata),
    .done           (cdc_done),
    .idle           (cdc_idle),
    .response_rdata (cdc_response_rdata),
    .response_error (cdc_response_error)
  );

  sru_cdc_req u_cdc (
    .pclk           (pclk),
    .prst           (prst),
    .start          (cdc_start),
    .start_addr     (cdc_start_addr),
    .start_write    (cdc_start_write),
    .start_wdata    (cdc_start_wdata),
    .done           (cdc_done),
    .idle           (cdc_idle),
    .response_rdata (cdc_response_rdata),
    .response_error (cdc_response_error),
    .clk            (clk),
    .rst            (rst),
    .access         (access),
    .access_addr    (access_addr),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .resp_valid     (resp_valid),
    .resp_rdata     (resp_rdata),
    .resp_error     (resp_error)
  );

  // ------------------------------------------------------------------------
  // Layers
  // ------------------------------------------------------------------------

  // Only L4 marks its positions; the marks of L1 to L3 are left open
  /* verilator lint_off PINCONNECTEMPTY */
  sru_layer #(
    .CH    (CH),
    .LAYER (1)
  ) u_l1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .slot_start   (slot_start),
    .slot_row     (slot_row),
    .slot_col     (slot_col),
    .frame_width  (frame_width),
    .frame_height (frame_height),
    .in_valid     (slot_start),
    .in_chan      (2'd0),
    .in_data      (slot_pixel),
    .weight       (l1_weight),
    .bias         (l1_bias),
    .mult         (l1_mult),
    .slope        (l1_slope),
    .shift        (l1_shift),
    .out_valid    (l1_valid),
    .out_chan     (l1_chan),
    .out_data     (l1_data),
    .out_first    (),
    .out_eol      ()
  );

  sru_layer #(
    .CH    (CH),
    .LAYER (2)
  ) u_l2 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .slot_start   (slot_start),
    .slot_row     (slot_row),
    .slot_col     (slot_col),
    .frame_width  (frame_width),
    .frame_height (frame_height),
    .in_valid     (l1_valid),
    .in_chan      (l1_chan),
    .in_data      (l1_data),
    .weight       (l2_weight),
    .bias         (l2_bias),
    .mult         (l2_mult),
    .slope        (l2_slope),
    .shift        (l2_shift),
    .out_valid    (l2_valid),
    .out_chan     (l2_chan),
    .out_data     (l2_data),
    .out_first    (),
    .out_eol      ()
  );

  sru_layer #(
    .CH    (CH),
    .LAYER (3)
  ) u_l3 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .slot_start   (slot_start),
    .slot_row     (slot_row),
    .slot_col     (slot_col),
    .frame_width  (frame_width),
    .frame_height (frame_height),
    .in_valid     (l2_valid),
    .in_chan      (l2_chan),
    .in_data      (l2_data),
    .weight       (l3_weight),
    .bias         (l3_bias),
    .mult         (l3_mult),
    .slope        (l3_slope),
    .shift        (l3_shift),
    .out_valid    (l3_valid),
    .out_chan     (l3_chan),
    .out_data     (l3_data),
    .out_first    (),
    .out_eol      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  sru_layer #(
    .CH    (CH),
    .LAYER (4)
  ) u_l4 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .slot_start   (slot_start),
    .slot_row     (slot_row),
    .slot_col     (slot_col),
    .frame_width  (frame_width),
    .frame_height (frame_height),
    .in_valid     (l3_valid),
    .in_chan      (l3_chan),
    .in_data      (l3_data),
    .weight       (l4_weight),
    .bias         (l4_bias),
    .mult         (l4_mult),
    .slope        (l4_slope),
    .shift        (l4_shift),
    .out_valid    (l4_valid),
    .out_chan     (l4_chan),
    .out_data     (l4_data),
    .out_first    (l4_first),
    .out_eol      (l4_eol)
  );

  // ------------------------------------------------------------------------
  // Output stream
  // ------------------------------------------------------------------------

  sru_axis_out #(
    .CH (CH)
  ) u_axis_out (
    .clk           (clk),
    .rst           (rst),
    .rst_busy      (rst_busy),
    .in_valid      (l4_valid),
    .in_chan       (l4_chan),
    .in_data       (l4_data),
    .in_first      (l4_first),
    .in_eol        (l4_eol),
    .quad_push     (quad_push),
    .fifo_free     (fifo_free),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

endmodule
