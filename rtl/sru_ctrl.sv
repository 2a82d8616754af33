// ==========================================================================
// sru_ctrl.sv : slot pacing, framing and control registers
// ==========================================================================

module sru_ctrl #(
  parameter int CH = 4
) (
  input  logic        clk,
  input  logic        rst,

  // Input register
  input  logic        pixel_valid,
  input  logic [9:0]  pixel_data,
  input  logic        pixel_last,
  input  logic        pixel_first,
  output logic        pixel_take,
  output logic        pixel_want,

  // Slot broadcast
  output logic        slot_start,
  output logic [10:0] slot_row,
  output logic [10:0] slot_col,
  output logic [9:0]  slot_pixel,
  output logic [10:0] frame_width,
  output logic [10:0] frame_height,

  // Output FIFO
  input  logic        quad_push,
  input  logic [3:0]  fifo_free,

  // Register access
  input  logic        access,
  input  logic [9:0]  access_addr,
  input  logic        access_write,
  input  logic [10:0] access_wdata,
  output logic        resp_valid,
  output logic [31:0] resp_rdata,
  output logic        resp_error,

  // Coefficients
  output logic        coef_write,
  input  logic        coef_hit,
  input  logic [31:0] coef_rdata
);

  localparam int         SLOT_CYCLES  = 3 * CH;
  localparam int         COUNT_BITS   = $clog2(SLOT_CYCLES);

  localparam logic [10:0] WIDTH_RESET  = 11'd976;
  localparam logic [10:0] HEIGHT_RESET = 11'd1080;
  localparam logic [10:0] WIDTH_MAX    = 11'd1024;
  localparam logic [10:0] HEIGHT_MAX   = 11'd2040;

  localparam logic [9:0] CTRL_WORD   = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] WIDTH_WORD  = 10'h002;
  localparam logic [9:0] HEIGHT_WORD = 10'h003;
  localparam logic [9:0] INFO_WORD   = 10'h004;

  // Control and status registers
  logic        update;
  logic        frame_busy;
  logic        frame_error;
  logic        frame_dropped;
  logic [10:0] width;
  logic [10:0] height;

  // Frame state
  logic        running;
  logic [11:0] next_row;
  logic [10:0] next_col;
  logic [COUNT_BITS-1:0] since_start;
  logic [3:0]  in_flight;
  logic [3:0]  free_seen;
  logic        push_seen;

  // Flags of the next slot
  logic        row_inside;
  logic        row_quad;
  logic        row_end;
  logic        col_inside;
  logic        col_quad;
  logic        col_end;
  logic        col_last;

  // Decisions
  logic        next_pixel;
  logic        next_quad;
  logic        gap_done;
  logic        credit;
  logic        framing_bad;
  logic        step;
  logic        step_start;
  logic        abandon;
  logic        first_ready;
  logic        first_bad;
  logic        first_start;
  logic        first_drop;
  logic        first_error;
  logic        discard;
  logic        frame_done;

  // Register access
  logic        select_ctrl;
  logic        select_status;
  logic        select_width;
  logic        select_height;
  logic        select_info;
  logic        select_coef;
  logic        write_ctrl;
  logic        write_status;
  logic        write_width;
  logic        write_height;
  logic        width_bad;
  logic        height_bad;
  logic        access_bad;
  logic [31:0] read_value;
  logic        coef_selected;
  logic [31:0] ctrl_rdata;

  // ------------------------------------------------------------------------
  // Next slot flags
  // ------------------------------------------------------------------------

  // Registered one cycle after each slot start, well before the next
  // decision, which waits at least SLOT_CYCLES
  always_ff @(posedge clk) begin
    row_inside <= next_row < {1'b0, frame_height};
    row_quad   <= next_row >= 12'd8;
    row_end    <= next_row == {1'b0, frame_height} + 12'd7;
    col_inside <= next_col < frame_width;
    col_quad   <= next_col >= 11'd8;
    col_end    <= next_col == frame_width + 11'd7;
    col_last   <= next_col == frame_width - 11'd1;
  end

  assign next_pixel = row_inside && col_inside;
  assign next_quad  = row_quad && col_quad;
  assign gap_done   = since_start == COUNT_BITS'(SLOT_CYCLES - 1);
  assign credit     = free_seen >= in_flight + {3'd0, next_quad};

  // ------------------------------------------------------------------------
  // Slot start and framing
  // ------------------------------------------------------------------------

  // Running frame
  assign framing_bad = pixel_first || (pixel_last != col_last);
  assign step        = running && gap_done;
  assign step_start  = step && credit && (!next_pixel || (pixel_valid && !framing_bad));
  assign abandon     = step && next_pixel && pixel_valid && framing_bad;

  // Start of frame
  // Slot (0, 0) needs no gap check of its own. An abandoned frame stops
  // only after the gap has passed, and the last quad of a complete frame
  // takes longer than a slot to reach the FIFO.
  assign first_ready = !running && !frame_busy && pixel_valid && pixel_first;
  assign first_bad   = pixel_last != (width == 11'd1);
  assign first_start = first_ready && !update && !first_bad;
  assign first_drop  = first_ready && update;
  assign first_error = first_ready && !update && first_bad;

  // Pixels outside a frame
  assign discard = !running && pixel_valid && !pixel_first;

  assign pixel_take = (step_start && next_pixel) || first_ready || discard;

  // The input register is opened only for the slot that follows, so no
  // pixel waits through padding slots or a draining frame. The flags
  // describe the slot after the one being started only from the second
  // cycle of a slot on.
  assign pixel_want = running ? next_pixel && !step_start && !slot_start : !frame_busy && !first_ready;

  // Broadcast
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_start   <= 1'b0;
      slot_row     <= '0;
      slot_col     <= '0;
      slot_pixel   <= '0;
      frame_width  <= '0;
      frame_height <= '0;
    end else begin
      slot_start <= step_start || first_start;
      if (first_start) begin
        slot_row     <= '0;
        slot_col     <= '0;
        slot_pixel   <= pixel_data;
        frame_width  <= width;
        frame_height <= height;
      end else if (step_start) begin
        slot_row   <= next_row[10:0];
        slot_col   <= next_col;
        slot_pixel <= next_pixel ? pixel_data : 10'd0;
      end
    end
  end

  // Next slot position
  always_ff @(posedge clk) begin
    if (first_start) begin
      next_row <= '0;
      next_col <= 11'd1;
    end else if (step_start) begin
      if (col_end) begin
        next_row <= next_row + 12'd1;
        next_col <= '0;
      end else begin
        next_col <= next_col + 11'd1;
      end
    end
  end

  // Cycles since the last slot start, saturating
  always_ff @(posedge clk) begin
    if (rst) begin
      since_start <= COUNT_BITS'(SLOT_CYCLES - 1);
    end else if (step_start || first_start) begin
      since_start <= '0;
    end else if (!gap_done) begin
      since_start <= since_start + 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Quads in flight
  // ------------------------------------------------------------------------

  // Both FIFO signals are registered here. A push then never reaches the
  // quads in flight before it reaches the free count, which keeps the
  // credit on the safe side.
  always_ff @(posedge clk) begin
    if (rst) begin
      push_seen <= 1'b0;
      free_seen <= 4'd8;
      in_flight <= '0;
    end else begin
      push_seen <= quad_push;
      free_seen <= fifo_free;
      in_flight <= in_flight + {3'd0, step_start && next_quad} - {3'd0, push_seen};
    end
  end

  // ------------------------------------------------------------------------
  // Frame state
  // ------------------------------------------------------------------------

  // An abandoned frame has drained once its started slots have pushed their
  // quads, like a complete one
  assign frame_done = frame_busy && !running && in_flight == 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      running    <= 1'b0;
      frame_busy <= 1'b0;
    end else if (first_start) begin
      running    <= 1'b1;
      frame_busy <= 1'b1;
    end else if (abandon || (step_start && row_end && col_end)) begin
      running    <= 1'b0;
    end else if (frame_done) begin
      frame_busy <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------------

  assign select_ctrl   = access_addr == CTRL_WORD;
  assign select_status = access_addr == STATUS_WORD;
  assign select_width  = access_addr == WIDTH_WORD;
  assign select_height = access_addr == HEIGHT_WORD;
  assign select_info   = access_addr == INFO_WORD;
  assign select_coef   = access_addr[9:6] >= 4'd1 && access_addr[9:6] <= 4'd5;

  assign width_bad  = access_wdata[10:0] == 11'd0 || access_wdata[10:0] > WIDTH_MAX;
  assign height_bad = access_wdata[10:0] == 11'd0 || access_wdata[10:0] > HEIGHT_MAX;

  assign write_ctrl   = access && access_write && select_ctrl;
  assign write_status = access && access_write && select_status;
  assign write_width  = access && access_write && select_width && !width_bad;
  assign write_height = access && access_write && select_height && !height_bad;
  assign coef_write   = access && access_write && select_coef && !frame_busy;

  always_comb begin
    if (select_width) begin
      access_bad = access_write && width_bad;
    end else if (select_height) begin
      access_bad = access_write && height_bad;
    end else if (select_info) begin
      access_bad = access_write;
    end else if (select_coef) begin
      access_bad = !coef_hit || (access_write && frame_busy);
    end else begin
      access_bad = !select_ctrl && !select_status;
    end
  end

  always_comb begin
    read_value = '0;
    if (select_ctrl) begin
      read_value[0] = update;
    end
    if (select_status) begin
      read_value[2:0] = {frame_dropped, frame_error, frame_busy};
    end
    if (select_width) begin
      read_value[10:0] = width;
    end
    if (select_height) begin
      read_value[10:0] = height;
    end
    if (select_info) begin
      read_value[3:0] = 4'(CH);
    end
  end

  // Writable registers
  always_ff @(posedge clk) begin
    if (rst) begin
      update <= 1'b0;
      width  <= WIDTH_RESET;
      height <= HEIGHT_RESET;
    end else begin
      if (write_ctrl) begin
        update <= access_wdata[0];
      end
      if (write_width) begin
        width <= access_wdata[10:0];
      end
      if (write_height) begin
        height <= access_wdata[10:0];
      end
    end
  end

  // Status flags, a set wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_error   <= 1'b0;
      frame_dropped <= 1'b0;
    end else begin
      frame_error   <= abandon || first_error || (frame_error && !(write_status && access_wdata[1]));
      frame_dropped <= first_drop || (frame_dropped && !(write_status && access_wdata[2]));
    end
  end

  // Response, one cycle after the access
  always_ff @(posedge clk) begin
    if (rst) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= access;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      resp_error    <= access_bad;
      coef_selected <= select_coef;
      ctrl_rdata    <= read_value;
    end
  end

  assign resp_rdata = coef_selected ? coef_rdata : ctrl_rdata;

endmodule
