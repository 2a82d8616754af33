// ==========================================================================
// sru_axis_out.sv : quad packing and eight-entry output FIFO
// ==========================================================================

module sru_axis_out #(
  parameter int CH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_busy,

  // L4 output, channel 0 first
  input  logic        in_valid,
  input  logic [1:0]  in_chan,
  input  logic [9:0]  in_data,
  input  logic        in_first,
  input  logic        in_eol,

  // Credit to the slot control
  output logic        quad_push,
  output logic [3:0]  fifo_free,

  // Output stream
  output logic [39:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser
);

  localparam int DEPTH = 8;

  logic [29:0] staged_q;
  logic        push;
  logic        pop;
  logic [39:0] data_q [DEPTH];
  logic [7:0]  first_q;
  logic [7:0]  last_q;
  logic [2:0]  write_q;
  logic [2:0]  read_q;
  logic [3:0]  count_q;
  logic [3:0]  count_next;

  // ------------------------------------------------------------------------
  // Quad packing
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (in_valid && in_chan == 2'(k)) begin
        staged_q[10*k +: 10] <= in_data;
      end
    end
  end

  assign push = in_valid && in_chan == 2'd3;
  assign pop  = m_axis_tvalid && m_axis_tready;

  // ------------------------------------------------------------------------
  // FIFO
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (push) begin
      data_q[write_q] <= {in_data, staged_q};
    end
  end

  assign count_next = count_q + 4'(push) - 4'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      first_q       <= '0;
      last_q        <= '0;
      write_q       <= '0;
      read_q        <= '0;
      count_q       <= '0;
      m_axis_tvalid <= 1'b0;
      quad_push     <= 1'b0;
      fifo_free     <= 4'(DEPTH);
    end else begin
      if (push) begin
        first_q[write_q] <= in_first;
        last_q[write_q]  <= in_eol;
        write_q          <= write_q + 3'd1;
      end
      if (pop) begin
        read_q <= read_q + 3'd1;
      end
      count_q       <= count_next;
      // No quad is offered while a reset is on its way: the reset drops it
      m_axis_tvalid <= count_next != 4'd0 && !rst_busy;
      quad_push     <= push;
      fifo_free     <= 4'(DEPTH) - count_next;
    end
  end

  assign m_axis_tdata = data_q[read_q];
  assign m_axis_tlast = last_q[read_q];
  assign m_axis_tuser = first_q[read_q];

endmodule
