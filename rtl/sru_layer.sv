// ==========================================================================
// sru_layer.sv : one convolution layer with its line buffer
// ==========================================================================

module sru_layer #(
  parameter  int CH          = 4,
  parameter  int LAYER       = 1,
  localparam int CIN         = (LAYER == 1) ? 1 : CH,
  localparam int COUT        = (LAYER == 4) ? 4 : CH,
  localparam int WEIGHT_BITS = 72 * CIN * COUT
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Slot broadcast
  input  logic                   slot_start,
  input  logic [10:0]            slot_row,
  input  logic [10:0]            slot_col,
  input  logic [10:0]            frame_width,
  input  logic [10:0]            frame_height,

  // Newest input, one channel per cycle. L2 to L4 ignore bits 9 and 8,
  // which only repeat the sign.
  input  logic                   in_valid,
  input  logic [1:0]             in_chan,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]             in_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Coefficients
  input  logic [WEIGHT_BITS-1:0] weight,
  input  logic [COUT*16-1:0]     bias,
  input  logic [COUT*16-1:0]     mult,
  input  logic [COUT*8-1:0]      slope,
  input  logic [COUT*5-1:0]      shift,

  // Output, one channel per cycle
  output logic                   out_valid,
  output logic [1:0]             out_chan,
  output logic [9:0]             out_data,
  output logic                   out_first,
  output logic                   out_eol
);

  // ------------------------------------------------------------------------
  // Window offsets
  // ------------------------------------------------------------------------

  // Cycles after the slot start. A window starts with the first tap load.
  // Each layer loads its newest-row taps in the cycles in which the
  // previous layer's channels leave its output register.
  localparam int SLOT_CYCLES   = 3 * CH;
  localparam int READ_LEAD     = 3;   // address register, read, capture
  localparam int ENGINE_CYCLES = 6;   // multiply, sum, four activation stages

  localparam int L1_WINDOW = READ_LEAD;
  localparam int L1_OUTPUT = L1_WINDOW + 3 + ENGINE_CYCLES;
  localparam int L2_WINDOW = L1_OUTPUT - 2 * CH;
  localparam int L2_OUTPUT = L2_WINDOW + SLOT_CYCLES + ENGINE_CYCLES;
  localparam int L3_WINDOW = L2_OUTPUT - 2 * CH;
  localparam int L3_OUTPUT = L3_WINDOW + SLOT_CYCLES + ENGINE_CYCLES;
  localparam int L4_WINDOW = L3_OUTPUT - 2 * CH;
  localparam int L4_OUTPUT = L4_WINDOW + SLOT_CYCLES + ENGINE_CYCLES;

  // ------------------------------------------------------------------------
  // Layer geometry
  // ------------------------------------------------------------------------

  localparam int DILATION   = (LAYER == 2) ? 2 : (LAYER == 3) ? 4 : 1;
  localparam int INPUT_LAG  = (LAYER == 1) ? 0 : (LAYER == 2) ? 1 : (LAYER == 3) ? 3 : 7;
  localparam int OUTPUT_LAG = INPUT_LAG + DILATION;
  localparam int TAP_BITS   = (LAYER == 1) ? 10 : 8;
  localparam int ROW_BITS   = CIN * TAP_BITS;
  localparam int WINDOW     = (LAYER == 1) ? L1_WINDOW : (LAYER == 2) ? L2_WINDOW : (LAYER == 3) ? L3_WINDOW : L4_WINDOW;
  localparam int READ_CYCLE = WINDOW - READ_LEAD;
  localparam int ACC_BITS   = 22;

  // The slot broadcast holds for one slot only. The slot context is copied
  // every SLOT_CYCLES cycles until the window of the slot takes it.
  localparam int RELAYS       = (WINDOW - 2) / SLOT_CYCLES;
  localparam int READ_RELAY   = (READ_CYCLE - 1) / SLOT_CYCLES;
  localparam int DELAY_LENGTH = (WINDOW - 1 > RELAYS * SLOT_CYCLES) ? WINDOW - 1 : RELAYS * SLOT_CYCLES;

  typedef struct packed {
    logic       active;
    logic [1:0] bank;
    logic [7:0] address;
  } read_context_t;

  typedef struct packed {
    logic [2:0] row_inside;
    logic [2:0] column_inside;
    logic [1:0] bank;
    logic       first;
    logic       line_end;
  } window_context_t;

  // Slot timing and context
  logic [DELAY_LENGTH:1] slot_delay_q;
  logic [2:0]            row_inside;
  logic [2:0]            column_inside;
  logic [9:0]            column;
  read_context_t         read_now;
  read_context_t         read_context;
  window_context_t       window_now;
  window_context_t       window_q [RELAYS+1];
  window_context_t       window_context;
  logic                  read_request;
  logic [1:0]            read_bank;
  logic [7:0]            read_address;
  logic [2:0]            row_inside_q;
  logic [2:0]            column_inside_q;
  logic [1:0]            bank_q;
  logic                  first_q;
  logic                  line_end_q;
  logic                  output_inside_q;
  logic                  output_first_q;
  logic                  output_line_end_q;
  logic                  write_request_q;
  logic [1:0]            write_bank_q;

  // Newest input column
  logic [ROW_BITS-1:0]   newest_q;
  logic [ROW_BITS-1:0]   newest_row;
  logic [TAP_BITS-1:0]   newest_tap;

  // Buffers, window and engine
  logic [ROW_BITS-1:0]   tap_near;
  logic [ROW_BITS-1:0]   tap_far;
  logic [3*ROW_BITS-1:0] near_column;
  logic [3*ROW_BITS-1:0] far_column;
  logic                  step_last;
  logic                  result_valid;
  logic [1:0]            result_chan;
  logic signed [ACC_BITS-1:0] result;

  // ------------------------------------------------------------------------
  // Slot context
  // ------------------------------------------------------------------------

  function automatic logic in_frame(input logic [10:0] position, input logic [11:0] lag, input logic [10:0] size);
    logic [11:0] index;
    index = {1'b0, position} - lag;
    return !index[11] && index[10:0] < size;
  endfunction

  // Kernel row and column k lie 2-k dilations behind the newest input
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      row_inside[k]    = in_frame(slot_row, 12'(INPUT_LAG + (2 - k) * DILATION), frame_height);
      column_inside[k] = in_frame(slot_col, 12'(INPUT_LAG + (2 - k) * DILATION), frame_width);
    end
  end

  always_comb begin
    column                   = slot_col[9:0] - 10'(INPUT_LAG);
    read_now.active          = column_inside[2];
    read_now.bank            = column[1:0];
    read_now.address         = column[9:2];
    window_now.row_inside    = row_inside;
    window_now.column_inside = column_inside;
    window_now.bank          = column[1:0];
    window_now.first         = slot_row == 11'(OUTPUT_LAG) && slot_col == 11'(OUTPUT_LAG);
    window_now.line_end      = {1'b0, slot_col} == {1'b0, frame_width} + 12'(OUTPUT_LAG - 1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_delay_q <= '0;
    end else begin
      slot_delay_q <= {slot_delay_q[DELAY_LENGTH-1:1], slot_start};
    end
  end

  // Bank read, registered into the macro inputs
  if (READ_CYCLE == 0) begin : g_read_now
    assign read_context = read_now;
    assign read_request = slot_start && read_context.active;
  end else begin : g_read_relay
    read_context_t read_q [READ_RELAY+1];

    always_ff @(posedge clk) begin
      if (slot_start) begin
        read_q[0] <= read_now;
      end
      for (int j = 1; j <= READ_RELAY; j++) begin
        if (slot_delay_q[j*SLOT_CYCLES]) begin
          read_q[j] <= read_q[j-1];
        end
      end
    end

    assign read_context = read_q[READ_RELAY];
    assign read_request = slot_delay_q[READ_CYCLE] && read_context.active;
  end

  assign read_bank    = read_context.bank;
  assign read_address = read_context.address;

  // Masks and bank of the window
  always_ff @(posedge clk) begin
    if (slot_start) begin
      window_q[0] <= window_now;
    end
    for (int j = 1; j <= RELAYS; j++) begin
      if (slot_delay_q[j*SLOT_CYCLES]) begin
        window_q[j] <= window_q[j-1];
      end
    end
  end

  assign window_context = window_q[RELAYS];

  always_ff @(posedge clk) begin
    if (slot_delay_q[WINDOW-1]) begin
      row_inside_q    <= window_context.row_inside;
      column_inside_q <= window_context.column_inside;
      bank_q          <= window_context.bank;
      first_q         <= window_context.first;
      line_end_q      <= window_context.line_end;
    end
  end

  // Write-back and output flags follow the last step
  always_ff @(posedge clk) begin
    if (step_last) begin
      output_inside_q   <= row_inside_q[1] && column_inside_q[1];
      output_first_q    <= first_q;
      output_line_end_q <= line_end_q;
      write_bank_q      <= bank_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_request_q <= 1'b0;
    end else begin
      write_request_q <= step_last && column_inside_q[2];
    end
  end

  // ------------------------------------------------------------------------
  // Newest input column
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int i = 0; i < CIN; i++) begin
      if (in_valid && in_chan == 2'(i)) begin
        newest_q[i*TAP_BITS +: TAP_BITS] <= in_data[TAP_BITS-1:0];
      end
    end
  end

  if (LAYER == 1) begin : g_newest_held
    assign newest_row = newest_q;
    assign newest_tap = newest_q;
  end else begin : g_newest_direct
    // The last channel arrives in the cycle in which the window shifts, so
    // it bypasses newest_q.
    assign newest_row = {in_data[TAP_BITS-1:0], newest_q[ROW_BITS-TAP_BITS-1:0]};
    assign newest_tap = in_data[TAP_BITS-1:0];
  end

  // ------------------------------------------------------------------------
  // Line buffer, window, engine and activation
  // ------------------------------------------------------------------------

  sru_linebuf #(
    .CH    (CH),
    .LAYER (LAYER)
  ) u_linebuf (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_request  (read_request),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .write_request (write_request_q),
    .write_bank    (write_bank_q),
    .new_row       (newest_q),
    .tap_bank      (bank_q),
    .tap_near      (tap_near),
    .tap_far       (tap_far)
  );

  sru_window #(
    .ROW_BITS (ROW_BITS),
    .DILATION (DILATION)
  ) u_window (
    .clk         (clk),
    .scan_en     (scan_en),
    .shift       (step_last),
    .column_in   ({newest_row, tap_near, tap_far}),
    .near_column (near_column),
    .far_column  (far_column)
  );

  sru_mac #(
    .CIN        (CIN),
    .COUT       (COUT),
    .TAP_BITS   (TAP_BITS),
    .TAP_SIGNED (LAYER != 1),
    .ACC_BITS   (ACC_BITS)
  ) u_mac (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .step_start    (slot_delay_q[WINDOW-1]),
    .row_inside    (row_inside_q),
    .column_inside (column_inside_q),
    .far_column    (far_column),
    .near_column   (near_column),
    .tap_far       (tap_far),
    .tap_near      (tap_near),
    .newest        (newest_tap),
    .weight        (weight),
    .bias          (bias),
    .step_last     (step_last),
    .result_valid  (result_valid),
    .result_chan   (result_chan),
    .result        (result)
  );

  sru_act #(
    .COUT         (COUT),
    .UNSIGNED_OUT (LAYER == 4),
    .ACC_BITS     (ACC_BITS)
  ) u_act (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (result_valid && output_inside_q),
    .in_chan   (result_chan),
    .in_first  (output_first_q),
    .in_eol    (output_line_end_q),
    .in_acc    (result),
    .slope     (slope),
    .mult      (mult),
    .shift     (shift),
    .out_valid (out_valid),
    .out_chan  (out_chan),
    .out_data  (out_data),
    .out_first (out_first),
    .out_eol   (out_eol)
  );

endmodule
