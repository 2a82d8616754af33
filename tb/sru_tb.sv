// ============================================================================
// sru_tb.sv : Pirapora-SRU top-level self-checking testbench
// ============================================================================

`timescale 1ns/1ps

module sru_tb;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int MAX_PIXELS  = 16384;
  localparam int MAX_QUADS   = 16384;
  localparam int MAX_ENTRIES = 64;
  localparam int MAX_COEF    = 512;
  localparam int MAX_FAILS   = 10;

  localparam logic [11:0] CTRL       = 12'h000;
  localparam logic [11:0] STATUS     = 12'h004;
  localparam logic [11:0] WIDTH      = 12'h008;
  localparam logic [11:0] HEIGHT     = 12'h00C;
  localparam logic [11:0] INFO       = 12'h010;
  localparam logic [11:0] APB_STATUS = 12'h014;

  localparam logic [31:0] FRAME_BUSY    = 32'h1;
  localparam logic [31:0] FRAME_ERROR   = 32'h2;
  localparam logic [31:0] FRAME_DROPPED = 32'h4;
  localparam logic [31:0] ALL_BITS      = 32'hFFFF_FFFF;

  // Tasks started from initial blocks drive inputs this long after the
  // clock edge, because Verilator turns their non-blocking assignments
  // into blocking ones, which the design would see on the same edge
  localparam realtime HOLD = 0.1;

  localparam int WIDTH_RESET  = 976;
  localparam int HEIGHT_RESET = 1080;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic          clk     = 1'b0;
  logic          pclk    = 1'b0;
  logic          rst_n   = 1'b1;
  logic          presetn = 1'b1;

  logic [9:0]    s_axis_tdata  = '0;
  logic          s_axis_tvalid = 1'b0;
  logic          s_axis_tready;
  logic          s_axis_tlast  = 1'b0;
  logic          s_axis_tuser  = 1'b0;

  logic [39:0]   m_axis_tdata;
  logic          m_axis_tvalid;
  logic          m_axis_tready = 1'b1;
  logic          m_axis_tlast;
  logic          m_axis_tuser;

  logic [287:0]  dec_in;
  logic [287:0]  dec_out;

  logic [11:0]   apb_paddr   = '0;
  logic          apb_psel    = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite  = 1'b0;
  logic [31:0]   apb_pwdata  = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  logic          scan_en   = 1'b0;
  logic          scan_mode = 1'b0;
  logic [8:0]    scan_in   = '0;
  logic [8:0]    scan_out;

  sru dut (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .dec_in        (dec_in),
    .dec_out       (dec_out),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name = "";
  int          seed      = 1;
  int          ch        = 0;
  int          errors    = 0;
  longint      cycle     = 0;
  longint      watchdog_limit = 100000;
  real         period_ns      = 0.943;

  // Case files
  logic [79:0] frame_words [0:MAX_ENTRIES-1];
  logic [15:0] pixel_words [0:MAX_PIXELS-1];
  logic [47:0] quad_words  [0:MAX_QUADS-1];
  logic [43:0] coef0_words [0:MAX_COEF-1];
  logic [43:0] coef1_words [0:MAX_COEF-1];

  int          entry_count;
  int          pixel_total;
  int          quad_total;
  int          coef_count [0:1];
  int          entry_pixels [0:MAX_ENTRIES-1];
  int          entry_quads  [0:MAX_ENTRIES-1];
  bit          entry_drop   [0:MAX_ENTRIES-1];
  bit          entry_error  [0:MAX_ENTRIES-1];
  int          entry_set    [0:MAX_ENTRIES-1];
  int          entry_height [0:MAX_ENTRIES-1];
  int          entry_width  [0:MAX_ENTRIES-1];
  int          pixel_start  [0:MAX_ENTRIES];
  int          quad_start   [0:MAX_ENTRIES];

  // Stream progress
  longint      pixel_time [0:MAX_PIXELS-1];
  longint      quad_time  [0:MAX_QUADS-1];
  int          pixels_sent = 0;
  int          pixel_gate  = 0;
  int          quad_index  = 0;
  int          quad_limit  = 0;

  // Stimulus controls
  bit          source_gaps   = 1'b0;
  bit          sink_random   = 1'b0;
  bit          sink_hold     = 1'b0;
  bit          source_stop   = 1'b0;
  int          reg_width     = WIDTH_RESET;
  int          reg_height    = HEIGHT_RESET;
  bit          apb_lock      = 1'b0;
  bit          judging       = 1'b0;
  int          pclk_edges_since_release = 0;

  // Generators
  logic [31:0] source_state = 32'h2545_F491;
  logic [31:0] sink_state   = 32'h9E37_79B9;
  logic [31:0] dec_state    = 32'h6A09_E667;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk takes its period from +period_ns and alternates half periods that
  // differ by at most 1 ps (471 and 472 ps at 943 ps)
  initial begin
    int  period_ps;
    int  low_ps;

    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    low_ps    = period_ps / 2;
    forever begin
      #(real'(low_ps) / 1000.0) clk = 1'b1;
      #(real'(period_ps - low_ps) / 1000.0) clk = 1'b0;
    end
  end

  // pclk starts out of phase with clk, and 5 ns against 943 ps keeps the
  // phase moving
  initial begin
    #1.3;
    forever #2.5 pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Failures and watchdog
  // ==========================================================================

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, message);
    if (errors >= MAX_FAILS) begin
      $display("BENCH FAIL %s: stopped after %0d failed checks", test_name, errors);
      $fatal(1, "too many failed checks");
    end
  endtask

  task automatic abort(input string message);
    $display("BENCH FAIL %s: %s", test_name, message);
    $fatal(1, "%s", message);
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      $display("BENCH FAIL %s: watchdog at cycle %0d (pixels sent %0d of %0d, quads %0d of %0d)",
               test_name, cycle, pixels_sent, pixel_total, quad_index, quad_limit);
      $fatal(1, "watchdog");
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] s;
    s = state;
    s ^= s << 13;
    s ^= s >> 17;
    s ^= s << 5;
    return s;
  endfunction

  function automatic int source_random(input int range);
    source_state = xorshift(source_state);
    return int'(source_state % range);
  endfunction

  function automatic int sink_random_value(input int range);
    sink_state = xorshift(sink_state);
    return int'(sink_state % range);
  endfunction

  function automatic logic [287:0] dec_word();
    logic [287:0] word;
    for (int k = 0; k < 9; k++) begin
      dec_state = xorshift(dec_state);
      word[32*k +: 32] = dec_state;
    end
    return word;
  endfunction

  // Pulse width whose end lies at least margin ns from the edges of a clock
  // of the given period, for a pulse that starts phase ns after an edge
  function automatic real clear_of_edges(input real phase, input real width, input real period,
                                         input real margin);
    real offset;
    offset = phase + width - period * $floor((phase + width) / period);
    if (offset < margin)
      return width + margin;
    if (offset > period - margin)
      return width - margin;
    return width;
  endfunction

  // ==========================================================================
  // Decoder bus
  // ==========================================================================

  // Every cycle gets a new word. dec_out in cycle t must be dec_in of
  // cycle t-2, which is checked from the third cycle after power-up because
  // the stations have no reset.
  logic [287:0] dec_history [0:3];
  longint       dec_cycles   = 0;
  int           dec_lag      = 2;
  int           dec_failures = 0;

  initial dec_in = dec_word();

  always @(posedge clk) begin
    int lag;

    if (dec_cycles >= 2) begin
      lag = -1;
      if (dec_out === dec_in)
        lag = 0;
      else
        for (int k = 0; k < 4; k++)
          if (lag < 0 && dec_cycles >= k + 1 && dec_out === dec_history[k])
            lag = k + 1;
      if (lag != 2) begin
        if (dec_failures == 0)
          dec_lag = lag;
        dec_failures++;
        if (dec_failures <= 3)
          fail($sformatf("dec_out is dec_in of %0d cycles before (expected 2, -1 for no match), rst_n %b",
                         lag, rst_n));
      end
    end

    dec_history[3] <= dec_history[2];
    dec_history[2] <= dec_history[1];
    dec_history[1] <= dec_history[0];
    dec_history[0] <= dec_in;
    dec_in         <= dec_word();
    dec_cycles     <= dec_cycles + 1;
  end

  // ==========================================================================
  // Ports in core reset
  // ==========================================================================

  // The core stops within three cycles of rst_n falling and stays stopped
  // until the synchronizer releases it, so from the fourth edge in reset to
  // the second edge after release neither stream may transfer
  int reset_edges   = 0;
  int release_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_edges >= 3) begin
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready is not 0 while rst_n is asserted");
        if (m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid is not 0 while rst_n is asserted");
      end
      reset_edges   <= reset_edges + 1;
      release_edges <= 0;
    end else begin
      if (reset_edges >= 4 && release_edges <= 1) begin
        if (s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready is 1 in cycle %0d after rst_n release", release_edges));
        if (m_axis_tvalid !== 1'b0)
          fail($sformatf("m_axis_tvalid is 1 in cycle %0d after rst_n release", release_edges));
      end
      if (release_edges >= 2)
        reset_edges <= 0;
      if (release_edges < 1000000)
        release_edges <= release_edges + 1;
    end
  end

  // pready may only end an access phase, so it is 0 in every setup phase,
  // and an access cut by presetn must never be answered later
  // The edge at which the master drops an access is left out, since pready
  // may already be high then, and so are the first four edges of a presetn,
  // which takes effect through its synchronizer.
  int apb_reset_edges = 0;
  int apb_low_edges   = 0;
  bit apb_was_idle    = 1'b0;

  always @(posedge pclk) begin
    if (!presetn && apb_reset_edges < 3)
      apb_reset_edges <= apb_reset_edges + 1;
    if (!presetn)
      apb_low_edges <= apb_low_edges + 1;
    else
      apb_low_edges <= 0;
    apb_was_idle <= !apb_psel;
    if (apb_reset_edges >= 3 && (presetn || apb_low_edges >= 4) && apb_was_idle && !apb_psel
        && apb_pready === 1'b1)
      fail("apb_pready is 1 with no access in progress");
    if (apb_reset_edges >= 3 && presetn && apb_psel && !apb_penable && apb_pready === 1'b1)
      fail($sformatf("apb_pready is 1 in the setup phase of an access to 0x%03h", apb_paddr));
  end

  // presetn reaches the port registers on its third pclk edge, so from the
  // fourth edge on the port is idle whatever the crossing still holds
  always @(posedge pclk) begin
    if (!presetn && apb_low_edges >= 3
        && {apb_pready, apb_pslverr, apb_prdata} !== '0)
      fail($sformatf("APB port not idle in presetn edge %0d: pready %b, pslverr %b, prdata %08h",
                     apb_low_edges + 1, apb_pready, apb_pslverr, apb_prdata));
  end

  // An access cut by presetn gets no answer, and the port answers nothing
  // until its own reset has acted, so apb_pready is 0 from the second pclk
  // edge after presetn falls to the fourth edge after it rises. The first
  // edge still sees a pready registered before the fall.
  bit apb_pulse_watch = 1'b0;
  int apb_pulse_edges = 0;
  int apb_pulse_after = 0;

  always @(negedge presetn) begin
    if (judging) begin
      apb_pulse_watch = 1'b1;
      apb_pulse_edges = 0;
      apb_pulse_after = 0;
    end
  end

  always @(posedge pclk) begin
    if (apb_pulse_watch) begin
      if (apb_pulse_edges >= 1 && apb_pready !== 1'b0)
        fail($sformatf("apb_pready %b, pslverr %b, prdata %08h at pclk edge %0d after presetn fell, %0d after it rose",
                       apb_pready, apb_pslverr, apb_prdata, apb_pulse_edges + 1,
                       presetn ? apb_pulse_after + 1 : 0));
      apb_pulse_edges++;
      if (presetn)
        apb_pulse_after++;
      if (apb_pulse_after >= 4)
        apb_pulse_watch = 1'b0;
    end
  end

  // apb_pready rises at the sixth pclk edge after the first edge to see
  // presetn high at the earliest, so edges 2 to 7 after every release,
  // power-up included, must see it at 0. When the release lies within
  // 0.5 ns of an edge, either edge may count as the first, and the check
  // then ends at edge 6.
  realtime pclk_rise_time     = 0.0;
  realtime apb_release_time   = 0.0;
  realtime apb_release_offset = 0.0;
  bit      apb_release_watch  = 1'b0;
  int      apb_release_edges  = 0;
  int      apb_release_last   = 7;

  always @(posedge presetn) begin
    apb_release_time  = $realtime;
    apb_release_watch = 1'b1;
    apb_release_edges = 0;
  end

  always @(negedge presetn)
    apb_release_watch = 1'b0;

  always @(posedge pclk) begin
    if (apb_release_watch) begin
      apb_release_edges++;
      if (apb_release_edges == 1) begin
        apb_release_offset = apb_release_time - pclk_rise_time;
        apb_release_last   = apb_release_offset < 0.5 || $realtime - apb_release_time < 0.5 ? 6 : 7;
      end else if (apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready %b at pclk edge %0d after presetn rose %.2f ns after an edge",
                       apb_pready, apb_release_edges, apb_release_offset));
      end
      if (apb_release_edges >= apb_release_last)
        apb_release_watch = 1'b0;
    end
    pclk_rise_time = $realtime;
  end

  // The rst_n pulses of core_pulse are short, and the stream ports must
  // still take nothing from the second clk edge after rst_n falls to the
  // fourth edge after it rises, the last at which the core's reset acts
  bit pulse_watch = 1'b0;
  int pulse_edges = 0;
  int pulse_after = 0;

  always @(negedge rst_n) begin
    if (judging && test_name == "core_pulse") begin
      pulse_watch = 1'b1;
      pulse_edges = 0;
      pulse_after = 0;
    end
  end

  always @(posedge clk) begin
    if (pulse_watch) begin
      if (pulse_edges >= 1 && s_axis_tvalid && s_axis_tready === 1'b1)
        fail($sformatf("pixel accepted (tuser %b, tdata %03h) at clk edge %0d after rst_n fell, %0d after it rose",
                       s_axis_tuser, s_axis_tdata, pulse_edges + 1, rst_n ? pulse_after + 1 : 0));
      if (pulse_edges >= 1 && m_axis_tvalid === 1'b1 && m_axis_tready)
        fail($sformatf("quad handed over (tuser %b, tlast %b) at clk edge %0d after rst_n fell, %0d after it rose",
                       m_axis_tuser, m_axis_tlast, pulse_edges + 1, rst_n ? pulse_after + 1 : 0));
      pulse_edges++;
      if (rst_n)
        pulse_after++;
      if (pulse_after >= 4)
        pulse_watch = 1'b0;
    end
  end

  always @(posedge pclk) begin
    if (!rst_n)
      pclk_edges_since_release <= 0;
    else if (pclk_edges_since_release < 1000000)
      pclk_edges_since_release <= pclk_edges_since_release + 1;
  end

  // ==========================================================================
  // Output sink and scoreboard
  // ==========================================================================

  logic [41:0] held_beat;
  bit          held_pending = 1'b0;
  int          sink_run     = 0;
  bit          sink_level   = 1'b1;

  function automatic string quad_place(input int index);
    int e;
    int k;
    e = 0;
    while (e + 1 < entry_count && quad_start[e + 1] <= index)
      e++;
    k = index - quad_start[e];
    if (entry_width[e] == 0)
      return $sformatf("quad %0d", index);
    return $sformatf("quad %0d (entry %0d, r %0d, c %0d)", index, e,
                     k / entry_width[e], k % entry_width[e]);
  endfunction

  // Bursts of backpressure long enough to fill the output FIFO
  function automatic bit sink_next_ready();
    if (sink_hold)
      return 1'b0;
    if (!sink_random)
      return 1'b1;
    if (sink_run == 0) begin
      sink_level = !sink_level;
      if (sink_level)
        sink_run = 1 + sink_random_value(30);
      else if (sink_random_value(4) == 0)
        sink_run = 1 + sink_random_value(150);
      else
        sink_run = 1 + sink_random_value(12);
    end
    sink_run--;
    return sink_level;
  endfunction

  always @(posedge clk) begin
    logic [47:0] expected;

    // Handshake
    if (judging && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (quad_index >= quad_limit) begin
        fail($sformatf("unexpected quad beyond the expected list: tuser %b tlast %b tdata %010h",
                       m_axis_tuser, m_axis_tlast, m_axis_tdata));
      end else begin
        expected = quad_words[quad_index];
        if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== expected[41:0])
          fail($sformatf("%s: expected tuser %b tlast %b tdata %010h, got tuser %b tlast %b tdata %010h",
                         quad_place(quad_index), expected[41], expected[40], expected[39:0],
                         m_axis_tuser, m_axis_tlast, m_axis_tdata));
        quad_time[quad_index] = cycle;
      end
      quad_index++;
    end

    // Valid and data held under backpressure
    if (rst_n && held_pending) begin
      if (m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid fell while m_axis_tready was 0");
      else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== held_beat)
        fail("m_axis_tdata, tuser or tlast changed while m_axis_tready was 0");
    end
    held_pending = judging && rst_n && m_axis_tvalid === 1'b1 && !m_axis_tready;
    held_beat    = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    m_axis_tready <= sink_next_ready();
  end

  task automatic wait_quads(input int count);
    wait (quad_index >= count);
  endtask

  // ==========================================================================
  // Input source
  // ==========================================================================

  // Random gaps, mostly short and now and then long enough to empty the
  // output FIFO
  function automatic int source_gap();
    if (!source_gaps || source_random(4) != 0)
      return 0;
    if (source_random(8) == 0)
      return 20 + source_random(80);
    return 1 + source_random(8);
  endfunction

  // Sends pixels first to last - 1, never beyond pixel_gate. source_stop
  // ends it at the next edge and leaves the last pixel on offer.
  task automatic source_run(input int first, input int last);
    int index;
    int gap;
    bit taken;

    index = first;
    @(posedge clk);
    while (index < last && !source_stop) begin
      if (index >= pixel_gate) begin
        #HOLD s_axis_tvalid = 1'b0;
        @(posedge clk);
        continue;
      end

      gap = source_gap();
      if (gap > 0) begin
        #HOLD s_axis_tvalid = 1'b0;
        repeat (gap) @(posedge clk);
      end

      #HOLD;
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = pixel_words[index][9:0];
      s_axis_tlast  = pixel_words[index][10];
      s_axis_tuser  = pixel_words[index][11];
      do begin
        @(posedge clk);
        taken = s_axis_tvalid && s_axis_tready === 1'b1;
      end while (!taken && !source_stop);
      if (taken) begin
        pixel_time[index] = cycle;
        index++;
        pixels_sent = index;
      end
    end
    #HOLD;
    if (!source_stop)
      s_axis_tvalid = 1'b0;
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  // One access: setup phase, access phase, wait states until pready. An
  // access that sees presetn low is abandoned without a response.
  task automatic apb_transfer(input logic write, input logic [11:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output logic error, output bit aborted, output int waits);
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1'b1;
    @(posedge pclk);
    #HOLD;
    apb_phases(write, address, wdata, rdata, error, aborted, waits);
    apb_lock = 1'b0;
  endtask

  // Setup phase from the current time on, then the access phase
  task automatic apb_phases(input logic write, input logic [11:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata,
                            output logic error, output bit aborted, output int waits);
    rdata   = '0;
    error   = 1'b0;
    aborted = 1'b0;
    waits   = 0;

    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = write ? wdata : 32'h0;

    @(posedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
    end else begin
      #HOLD apb_penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) begin
          rdata = apb_prdata;
          error = apb_pslverr;
          break;
        end
        waits++;
        if (waits > 1000) begin
          fail($sformatf("APB %s of 0x%03h has no pready after 1000 wait states",
                         write ? "write" : "read", address));
          break;
        end
      end
    end

    #HOLD;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input logic expect_error);
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    int          waits;

    apb_transfer(1'b1, address, data, rdata, error, aborted, waits);
    if (error !== expect_error)
      fail($sformatf("APB write of %08h to 0x%03h: pslverr %b, expected %b",
                     data, address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          output logic error);
    bit aborted;
    int waits;

    apb_transfer(1'b0, address, 32'h0, data, error, aborted, waits);
  endtask

  // Read and compare under a mask; an error response must also read 0
  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask, input logic expect_error);
    logic [31:0] data;
    logic        error;

    apb_read(address, data, error);
    if (error !== expect_error)
      fail($sformatf("APB read of 0x%03h: pslverr %b, expected %b", address, error, expect_error));
    else if (expect_error && data !== 32'h0)
      fail($sformatf("APB read of 0x%03h with pslverr: prdata %08h, expected 0", address, data));
    else if (!expect_error && (data & mask) !== (expected & mask))
      fail($sformatf("APB read of 0x%03h: %08h, expected %08h under mask %08h",
                     address, data, expected, mask));
  endtask

  // An access, then an APB_STATUS read whose setup phase is the cycle after
  // the access's last cycle
  task automatic status_after(input logic write, input logic [11:0] address,
                              input logic [31:0] wdata, output logic first_error,
                              output logic [31:0] data, output logic error, output int waits);
    logic [31:0] first_data;
    bit          aborted;
    int          first_waits;

    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1'b1;
    @(posedge pclk);
    #HOLD;
    apb_phases(write, address, wdata, first_data, first_error, aborted, first_waits);
    apb_phases(1'b0, APB_STATUS, 32'h0, data, error, aborted, waits);
    apb_lock = 1'b0;
  endtask

  // presetn low from phase ns after a pclk edge for width ns, and a read
  // set up as it rises, so the first edge to see the release samples its
  // setup phase
  task automatic read_at_release(input logic [11:0] address, input real phase, input real width,
                                 output logic [31:0] data, output logic error,
                                 output bit aborted, output int waits);
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1'b1;
    @(posedge pclk);
    #(phase) presetn = 1'b0;
    #(width) presetn = 1'b1;
    apb_phases(1'b0, address, 32'h0, data, error, aborted, waits);
    apb_lock = 1'b0;
  endtask

  // A release at least 1 ns from every pclk edge, for a pulse that starts
  // phase ns after an edge
  function automatic bit release_clear(input real phase, input real width);
    real offset;
    offset = phase + width - 5.0 * $floor((phase + width) / 5.0);
    return offset >= 1.0 && offset <= 4.0;
  endfunction

  // presetn pulses of 0.2 to 1.9 pclk cycles whose releases lie 1 to 4 ns
  // after an edge, each followed at once by an APB_STATUS read, which must
  // take exactly six wait states
  task automatic status_at_releases(input int pulses, input logic core_reset);
    logic [31:0] data;
    logic        error;
    bit          aborted;
    int          waits;
    real         phase;
    real         rise;
    real         width;

    for (int k = 0; k < pulses; k++) begin
      phase = 0.4 + 0.5 * real'(k % 4);
      rise  = 1.0 + 3.0 * real'(k) / real'(pulses - 1);
      width = rise - phase;
      if (width < 1.0)
        width += 5.0;
      if (k % 2 == 1 && width <= 4.5)
        width += 5.0;
      read_at_release(APB_STATUS, phase, width, data, error, aborted, waits);
      if (aborted || error !== 1'b0 || data !== {31'h0, core_reset} || waits != 6)
        fail($sformatf("APB_STATUS read set up as a %.2f ns presetn rose %.2f ns after a pclk edge: pslverr %b, %08h, %0d wait states, expected 0, CORE_RESET %b and six",
                       width, rise, error, data, waits, core_reset));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_up_reset();
    logic [31:0] data;
    logic        error;
    int          polls;

    #0.2;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (20) @(posedge clk);
    judging = 1'b1;
    #0.3 rst_n = 1'b1;
    repeat (2) @(posedge pclk);
    #1.1 presetn = 1'b1;

    polls = 0;
    do begin
      apb_read(APB_STATUS, data, error);
      polls++;
    end while (data[0] !== 1'b0 && polls < 20);
    if (error !== 1'b0 || data !== 32'h0)
      fail($sformatf("APB_STATUS after power-up reset: pslverr %b, %08h", error, data));
    reg_width  = WIDTH_RESET;
    reg_height = HEIGHT_RESET;
  endtask

  task automatic wait_core_reset_seen(input logic level);
    logic [31:0] data;
    logic        error;
    int          polls;

    polls = 0;
    do begin
      apb_read(APB_STATUS, data, error);
      polls++;
    end while (data[0] !== level && polls < 20);
    if (error !== 1'b0 || data !== {31'h0, level})
      fail($sformatf("APB_STATUS: pslverr %b, %08h, expected CORE_RESET %b", error, data, level));
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic logic [43:0] coef_line(input int set, input int line);
    return set == 0 ? coef0_words[line] : coef1_words[line];
  endfunction

  function automatic int layer_weights(input int layer);
    case (layer)
      1:       return 9 * ch;
      4:       return 36 * ch;
      default: return 9 * ch * ch;
    endcase
  endfunction

  function automatic int layer_words(input int layer);
    return (layer_weights(layer) + 3) / 4;
  endfunction

  // Bits that a coefficient word holds
  function automatic logic [31:0] coef_mask(input logic [11:0] address);
    int layer;
    int bytes;

    if (address >= 12'h500)
      return address[2] ? 32'h0000_1FFF : ALL_BITS;
    layer = int'(address[11:8]);
    bytes = layer_weights(layer) - 4 * int'(address[7:2]);
    if (bytes >= 4)
      return ALL_BITS;
    return (32'h1 << (8 * bytes)) - 1;
  endfunction

  task automatic load_coefficients(input string folder, input int set);
    int count;

    if (set == 0)
      $readmemh({folder, "/coef0.hex"}, coef0_words);
    else
      $readmemh({folder, "/coef1.hex"}, coef1_words);
    count = 0;
    while (count < MAX_COEF && coef_line(set, count) !== 44'hFFF_FFFF_FFFF)
      count++;
    if (count == MAX_COEF)
      fail($sformatf("coef%0d.hex has no sentinel", set));
    coef_count[set] = count;
  endtask

  task automatic load_cases();
    string folder;
    bit    used [0:1];

    for (int i = 0; i < MAX_ENTRIES; i++) frame_words[i] = '1;
    for (int i = 0; i < MAX_PIXELS; i++) pixel_words[i] = '1;
    for (int i = 0; i < MAX_QUADS; i++) quad_words[i] = '1;
    for (int i = 0; i < MAX_COEF; i++) begin
      coef0_words[i] = '1;
      coef1_words[i] = '1;
    end

    folder = $sformatf("tests/cases/ch%0d/%s", ch, test_name);
    $readmemh({folder, "/frames.hex"}, frame_words);
    $readmemh({folder, "/pixels.hex"}, pixel_words);
    $readmemh({folder, "/quads.hex"}, quad_words);

    // Entries
    entry_count = 0;
    pixel_total = 0;
    quad_total  = 0;
    used        = '{1'b0, 1'b0};
    while (entry_count < MAX_ENTRIES && frame_words[entry_count] !== '1) begin
      int e;
      e = entry_count;
      entry_pixels[e] = int'(frame_words[e][79:56]);
      entry_quads[e]  = int'(frame_words[e][55:32]);
      entry_drop[e]   = frame_words[e][31];
      entry_error[e]  = frame_words[e][30];
      entry_set[e]    = int'(frame_words[e][29:28]);
      entry_height[e] = int'(frame_words[e][26:16]);
      entry_width[e]  = int'(frame_words[e][10:0]);
      pixel_start[e]  = pixel_total;
      quad_start[e]   = quad_total;
      pixel_total    += entry_pixels[e];
      quad_total     += entry_quads[e];
      if (entry_width[e] != 0 && !entry_drop[e])
        used[entry_set[e] & 1] = 1'b1;
      entry_count++;
    end
    pixel_start[entry_count] = pixel_total;
    quad_start[entry_count]  = quad_total;

    // Lengths against the sentinels
    if (entry_count == 0 || pixel_total >= MAX_PIXELS || quad_total >= MAX_QUADS)
      abort($sformatf("%s/frames.hex is empty or too long", folder));
    for (int i = 0; i < pixel_total; i++)
      if (pixel_words[i][15])
        abort($sformatf("pixels.hex ends at %0d, frames.hex lists %0d", i, pixel_total));
    if (!pixel_words[pixel_total][15])
      abort("pixels.hex is longer than frames.hex lists");
    for (int i = 0; i < quad_total; i++)
      if (quad_words[i][47])
        abort($sformatf("quads.hex ends at %0d, frames.hex lists %0d", i, quad_total));
    if (!quad_words[quad_total][47])
      abort("quads.hex is longer than frames.hex lists");

    if (used[0] || test_name == "regs")
      load_coefficients(folder, 0);
    if (used[1])
      load_coefficients(folder, 1);
    quad_limit = quad_total;
  endtask

  // ==========================================================================
  // Register helpers
  // ==========================================================================

  task automatic write_coefficients(input int set);
    logic [43:0] line;

    for (int i = 0; i < coef_count[set]; i++) begin
      line = coef_line(set, i);
      apb_write(line[43:32], line[31:0], 1'b0);
    end
  endtask

  task automatic check_coefficients(input int set);
    logic [43:0] line;

    for (int i = 0; i < coef_count[set]; i++) begin
      line = coef_line(set, i);
      apb_check(line[43:32], line[31:0], coef_mask(line[43:32]), 1'b0);
    end
  endtask

  task automatic write_size(input int e);
    if (entry_width[e] != reg_width) begin
      apb_write(WIDTH, entry_width[e], 1'b0);
      reg_width = entry_width[e];
    end
    if (entry_height[e] != reg_height) begin
      apb_write(HEIGHT, entry_height[e], 1'b0);
      reg_height = entry_height[e];
    end
  endtask

  task automatic wait_frame_idle();
    logic [31:0] data;
    logic        error;
    int          polls;

    polls = 0;
    do begin
      apb_read(STATUS, data, error);
      polls++;
    end while (data[0] !== 1'b0 && polls < 2000);
    if (error !== 1'b0 || data[0] !== 1'b0)
      fail($sformatf("STATUS.FRAME_BUSY does not clear: pslverr %b, %08h", error, data));
  endtask

  // Next entry after e that is a frame, -1 if none
  function automatic int next_frame(input int e);
    for (int k = e + 1; k < entry_count; k++)
      if (entry_width[k] != 0)
        return k;
    return -1;
  endfunction

  // ==========================================================================
  // Streams
  // ==========================================================================

  // Gates the source at each frame whose size differs from the registers.
  // The new size is written once the current frame has sent its first quad,
  // so it is written mid-frame and must apply from the next frame only.
  task automatic size_sequencer(input int first);
    int e;
    int n;

    e = first;
    while (e >= 0) begin
      n = next_frame(e);
      if (n < 0) begin
        pixel_gate = pixel_total;
        break;
      end
      pixel_gate = pixel_start[n];
      if (entry_width[n] != reg_width || entry_height[n] != reg_height) begin
        if (entry_quads[e] > 0)
          wait (quad_index > quad_start[e]);
        else
          wait (pixels_sent >= pixel_start[e] + entry_pixels[e]);
        write_size(n);
      end
      e = n;
    end
  endtask

  task automatic run_stream();
    int first;

    first = next_frame(-1);
    write_size(first);
    fork
      source_run(0, pixel_total);
      size_sequencer(first);
    join
    wait_quads(quad_total);
  endtask

  task automatic run_plain();
    write_coefficients(entry_set[next_frame(-1)]);
    run_stream();
  endtask

  // ==========================================================================
  // Workload figures
  // ==========================================================================

  // Slots run in raster order over (H+8) x (W+8). A padding slot's pixel
  // arrives 3*CH cycles after the slot before it. The pixel interval covers
  // every pair of neighbours within a line, columns 0 and 1 included.
  task automatic report_workload();
    int     f;
    int     w;
    int     h;
    longint arrival;
    longint previous;
    longint latency;
    longint worst_interval;
    longint worst_latency;
    longint worst_interior;

    f = next_frame(-1);
    w = entry_width[f];
    h = entry_height[f];
    if (entry_quads[f] != w * h)
      fail("workload frame does not list one quad per pixel");

    previous       = 0;
    worst_interval = 0;
    worst_latency  = 0;
    worst_interior = 0;
    for (int r = 0; r < h + 8; r++) begin
      for (int c = 0; c < w + 8; c++) begin
        if (r < h && c < w)
          arrival = pixel_time[pixel_start[f] + r * w + c];
        else
          arrival = previous + 3 * ch;
        if (r < h && c > 0 && c < w && arrival - previous > worst_interval)
          worst_interval = arrival - previous;
        if (r >= 8 && c >= 8) begin
          latency = quad_time[quad_start[f] + (r - 8) * w + (c - 8)] - arrival;
          if (latency > worst_latency)
            worst_latency = latency;
          if (r < h && c < w && latency > worst_interior)
            worst_interior = latency;
        end
        previous = arrival;
      end
    end

    $display("FIGURE pixel_interval_cycles %0d", worst_interval);
    $display("FIGURE quad_latency_cycles %0d", worst_latency);
    $display("FIGURE interior_latency_cycles %0d", worst_interior);
  endtask

  // ==========================================================================
  // Run: framing
  // ==========================================================================

  // True when the entry's own pixels break the framing rules. A frame cut
  // short by the next start of frame is flagged only when that pixel comes.
  function automatic bit error_inside(input int e);
    logic [15:0] pixel;
    int          w;

    w = entry_width[e];
    if (w == 0 || entry_drop[e])
      return 1'b0;
    for (int k = 0; k < entry_pixels[e]; k++) begin
      pixel = pixel_words[pixel_start[e] + k];
      if (k > 0 && pixel[11])
        return 1'b1;
      if (pixel[10] != (k % w == w - 1))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic check_frame_error(input bit expected, input int e);
    logic [31:0] data;
    logic        error;

    apb_read(STATUS, data, error);
    if (error !== 1'b0 || data[1] !== expected)
      fail($sformatf("STATUS after entry %0d: pslverr %b, %08h, expected FRAME_ERROR %b",
                     e, error, data, expected));
    if (data[1] === 1'b1) begin
      apb_write(STATUS, FRAME_ERROR, 1'b0);
      apb_check(STATUS, 32'h0, FRAME_ERROR | FRAME_DROPPED, 1'b0);
    end
  endtask

  task automatic run_framing();
    int first;

    first = next_frame(-1);
    write_coefficients(entry_set[first]);
    write_size(first);
    apb_check(STATUS, 32'h0, ALL_BITS, 1'b0);
    fork
      source_run(0, pixel_total);
      for (int e = 0; e < entry_count; e++) begin
        pixel_gate = pixel_start[e] + entry_pixels[e];
        wait (pixels_sent >= pixel_gate);
        wait_quads(quad_start[e] + entry_quads[e]);
        repeat (100) @(posedge clk);
        check_frame_error(error_inside(e) || (e > 0 && entry_error[e - 1] && !error_inside(e - 1)), e);
      end
    join
    wait_quads(quad_total);
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================

  task automatic run_core_reset();
    int          f0;
    int          f1;
    int          received;
    logic [31:0] data;
    logic        error;
    logic        first_error;
    bit          aborted;
    int          waits;

    f0 = next_frame(-1);
    f1 = next_frame(f0);
    write_coefficients(entry_set[f0]);
    write_size(f0);
    pixel_gate = pixel_start[f1];

    fork
      source_run(0, pixel_total);
      begin
        // Hold the sink so that the FIFO holds quads, then reset mid-frame
        wait_quads(quad_start[f0] + 5);
        sink_hold = 1'b1;
        repeat (60) @(posedge clk);
        if (pixels_sent >= pixel_start[f1])
          fail("core_reset: frame 0 ended before the reset");
        #0.3 rst_n = 1'b0;
        received = quad_index - quad_start[f0];
        repeat (16) @(posedge clk);
        $display("core_reset: rst_n asserted after %0d quads of frame 0 and %0d of its %0d pixels",
                 received, pixels_sent - pixel_start[f0], entry_pixels[f0]);

        // Frame 0 is lost, so frame 1 comes next
        quad_index = quad_start[f1];
        #0.3 rst_n = 1'b1;
        if (s_axis_tvalid !== 1'b1)
          fail("core_reset: no input transfer offered at rst_n release");

        // Access in the first pclk cycle after release
        apb_transfer(1'b1, WIDTH, entry_width[f1], data, first_error, aborted, waits);
        $display("core_reset: first access after release: pslverr %b after %0d wait states",
                 first_error, waits);
        sink_hold = 1'b0;

        // Control registers back at reset values
        wait (pclk_edges_since_release >= 4);
        apb_check(WIDTH, first_error ? WIDTH_RESET : entry_width[f1], ALL_BITS, 1'b0);
        apb_check(HEIGHT, HEIGHT_RESET, ALL_BITS, 1'b0);
        apb_check(CTRL, 32'h0, ALL_BITS, 1'b0);
        apb_check(STATUS, 32'h0, ALL_BITS, 1'b0);
        reg_width  = first_error ? WIDTH_RESET : entry_width[f1];
        reg_height = HEIGHT_RESET;

        // Rest of frame 0 is discarded, then frame 1 with the kept set
        wait (pixels_sent >= pixel_start[f1]);
        write_size(f1);
        pixel_gate = pixel_total;
      end
    join
    wait_quads(quad_total);
  endtask

  // ==========================================================================
  // Run: apb_reset
  // ==========================================================================

  bit stream_done = 1'b0;

  // Reads that run beside the stream. One of them is cut by presetn in its
  // wait states, and the next access starts in the first pclk cycle after
  // presetn is released.
  task automatic apb_reader(input int f0);
    int          k;
    int          word;
    bit          victim_done;
    bit          hit;
    logic [43:0] line;
    logic [31:0] data;
    logic        error;
    bit          aborted;
    int          waits;

    k           = 0;
    word        = 0;
    victim_done = 1'b0;
    while (!stream_done) begin
      if (!victim_done && quad_index >= quad_start[f0] + 20) begin
        line = coef_line(entry_set[f0], 3);
        hit  = 1'b0;
        fork
          apb_transfer(1'b0, line[43:32], 32'h0, data, error, aborted, waits);
          begin
            #0.1;
            wait (apb_psel && apb_penable);
            @(posedge pclk);
            #0.7;
            if (apb_psel) begin
              presetn     = 1'b0;
              apb_psel    = 1'b0;
              apb_penable = 1'b0;
              hit         = 1'b1;
            end
          end
        join
        if (hit) begin
          if (!aborted)
            fail("apb_reset: access cut by presetn was not abandoned");
          repeat (3) @(posedge pclk);
          #1.7 presetn = 1'b1;
          apb_transfer(1'b0, WIDTH, 32'h0, data, error, aborted, waits);
          $display("apb_reset: first access after presetn release: %0d wait states", waits);
          if (aborted || error !== 1'b0 || data !== entry_width[f0])
            fail($sformatf("apb_reset: first read after presetn: pslverr %b, WIDTH %08h, expected %08h",
                           error, data, entry_width[f0]));
          apb_check(APB_STATUS, 32'h0, ALL_BITS, 1'b0);
          victim_done = 1'b1;
        end
      end else begin
        case (k % 8)
          0: apb_check(INFO, ch, ALL_BITS, 1'b0);
          1: apb_check(WIDTH, entry_width[f0], ALL_BITS, 1'b0);
          2: apb_check(HEIGHT, entry_height[f0], ALL_BITS, 1'b0);
          3: apb_check(CTRL, 32'h0, ALL_BITS, 1'b0);
          4: apb_check(STATUS, 32'h0, ~FRAME_BUSY, 1'b0);
          default: begin
            line = coef_line(entry_set[f0], word % coef_count[entry_set[f0]]);
            apb_check(line[43:32], line[31:0], coef_mask(line[43:32]), 1'b0);
            word++;
          end
        endcase
        k++;
      end
    end
    if (!victim_done)
      fail("apb_reset: the frame ended before presetn was applied");
  endtask

  task automatic run_apb_reset();
    int f0;

    f0 = next_frame(-1);
    write_coefficients(entry_set[f0]);
    write_size(f0);
    fork
      begin
        run_stream();
        stream_done = 1'b1;
      end
      apb_reader(f0);
    join
  endtask

  // ==========================================================================
  // Run: apb_core_reset
  // ==========================================================================

  task automatic run_apb_core_reset();
    int          f0;
    int          set;
    logic [43:0] line0;
    logic [43:0] line1;
    logic [31:0] mask0;
    logic [31:0] mask1;
    logic [31:0] data;
    logic        error;
    logic        first_error;
    bit          aborted;
    int          waits;

    f0  = next_frame(-1);
    set = entry_set[f0];
    write_coefficients(set);
    write_size(f0);
    line0 = coef_line(set, 0);
    line1 = coef_line(set, coef_count[set] / 2);
    mask0 = coef_mask(line0[43:32]);
    mask1 = coef_mask(line1[43:32]);

    // Coefficient write in flight when rst_n asserts
    fork
      apb_transfer(1'b1, line0[43:32], ~line0[31:0] & mask0, data, error, aborted, waits);
      begin
        #0.1;
        wait (apb_psel && apb_penable);
        #1.0 rst_n = 1'b0;
      end
    join
    if (error !== 1'b1)
      fail($sformatf("coefficient write in flight at rst_n: pslverr %b, expected 1", error));

    // Accesses while the core is in reset
    wait_core_reset_seen(1'b1);
    apb_check(WIDTH, 32'h0, ALL_BITS, 1'b1);
    apb_write(WIDTH, 5, 1'b1);
    apb_check(INFO, 32'h0, ALL_BITS, 1'b1);
    apb_write(CTRL, 1, 1'b1);
    apb_check(line1[43:32], 32'h0, ALL_BITS, 1'b1);
    apb_write(line1[43:32], ~line1[31:0] & mask1, 1'b1);
    apb_check(APB_STATUS, 32'h1, ALL_BITS, 1'b0);

    // presetn pulses in core reset
    status_at_releases(4, 1'b1);
    apb_check(WIDTH, 32'h0, ALL_BITS, 1'b1);

    // Stray pixel offered in reset, taken and dropped after release
    @(posedge clk);
    #HOLD;
    s_axis_tvalid = 1'b1;
    s_axis_tuser  = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = 10'h155;
    repeat (10) @(posedge clk);

    #0.3 rst_n = 1'b1;
    fork
      begin
        apb_transfer(1'b1, WIDTH, entry_width[f0], data, first_error, aborted, waits);
        $display("apb_core_reset: first access after release: pslverr %b after %0d wait states",
                 first_error, waits);
      end
      begin
        do
          @(posedge clk);
        while (!(s_axis_tvalid && s_axis_tready === 1'b1));
        #HOLD s_axis_tvalid = 1'b0;
      end
    join

    // Nothing written in reset, the in-flight word either way
    wait (pclk_edges_since_release >= 4);
    wait_core_reset_seen(1'b0);
    apb_check(WIDTH, first_error ? WIDTH_RESET : entry_width[f0], ALL_BITS, 1'b0);
    apb_check(HEIGHT, HEIGHT_RESET, ALL_BITS, 1'b0);
    apb_check(CTRL, 32'h0, ALL_BITS, 1'b0);
    apb_check(STATUS, 32'h0, ALL_BITS, 1'b0);
    apb_check(line1[43:32], line1[31:0], mask1, 1'b0);
    apb_read(line0[43:32], data, error);
    if (error !== 1'b0 || ((data & mask0) !== (line0[31:0] & mask0) && (data & mask0) !== (~line0[31:0] & mask0)))
      fail($sformatf("word 0x%03h written as rst_n asserted: pslverr %b, %08h, neither old %08h nor new %08h",
                     line0[43:32], error, data, line0[31:0] & mask0, ~line0[31:0] & mask0));
    else
      $display("apb_core_reset: word written as rst_n asserted holds the %s value",
               (data & mask0) === (line0[31:0] & mask0) ? "old" : "new");
    reg_width  = first_error ? WIDTH_RESET : entry_width[f0];
    reg_height = HEIGHT_RESET;

    // Set rewritten, then the frame
    write_coefficients(set);
    check_coefficients(set);
    run_stream();
  endtask

  // ==========================================================================
  // Run: coef_busy
  // ==========================================================================

  // A refused coefficient write must leave the old value
  task automatic refused_write(input int set, input int line_number, input string when);
    logic [43:0] line;
    logic [31:0] mask;

    line = coef_line(set, line_number);
    mask = coef_mask(line[43:32]);
    $display("coef_busy: coefficient write %s at cycle %0d", when, cycle);
    apb_write(line[43:32], (line[31:0] ^ 32'h0101_0101) & mask, 1'b1);
    apb_check(line[43:32], line[31:0], mask, 1'b0);
  endtask

  task automatic run_coef_busy();
    int f0;
    int f1;
    int f2;
    int f3;

    f0 = next_frame(-1);
    f1 = next_frame(f0);
    f2 = next_frame(f1);
    f3 = next_frame(f2);
    if (f3 < 0 || !entry_drop[f2])
      abort("frames.hex does not hold four frames with the third dropped");

    write_coefficients(entry_set[f0]);
    write_size(f0);
    pixel_gate = pixel_start[f2];

    fork
      source_run(0, pixel_total);
      begin
        wait (pixels_sent >= pixel_start[f0] + entry_pixels[f0] / 2);
        refused_write(entry_set[f0], 0, "in mid-frame");

        wait (pixels_sent >= pixel_start[f1]);
        refused_write(entry_set[f0], 1, "in the padding rows");
        if (quad_index >= quad_start[f1])
          fail("coef_busy: frame 0 ended before the write in its padding rows");

        // Frame 1 follows back to back. Its first pixel is taken only once
        // frame 0 has drained, and from then on frame 1 holds frame-busy.
        wait (pixels_sent > pixel_start[f1]);
        refused_write(entry_set[f0], 2, "as frame 1 starts");

        // Update flag set during frame 1, so frame 2 is dropped
        wait (pixels_sent >= pixel_start[f1] + entry_pixels[f1] / 2);
        refused_write(entry_set[f0], 3, "in mid-frame 1");
        apb_write(CTRL, 32'h1, 1'b0);
        pixel_gate = pixel_start[f3];

        // New set once frame 1 has left and frame 2 is discarded
        wait (pixels_sent >= pixel_start[f3]);
        wait_frame_idle();
        write_coefficients(entry_set[f3]);
        apb_write(CTRL, 32'h0, 1'b0);
        apb_check(STATUS, FRAME_DROPPED, FRAME_DROPPED | FRAME_ERROR, 1'b0);
        apb_write(STATUS, FRAME_DROPPED, 1'b0);
        apb_check(STATUS, 32'h0, FRAME_DROPPED | FRAME_ERROR, 1'b0);
        write_size(f3);
        pixel_gate = pixel_total;
      end
    join
    wait_quads(quad_total);
  endtask

  // ==========================================================================
  // Run: regs
  // ==========================================================================

  // Sends one pixel outside the case stream
  task automatic send_pixel(input logic tuser, input logic tlast, input logic [9:0] data);
    @(posedge clk);
    #HOLD;
    s_axis_tvalid = 1'b1;
    s_axis_tuser  = tuser;
    s_axis_tlast  = tlast;
    s_axis_tdata  = data;
    do
      @(posedge clk);
    while (!(s_axis_tvalid && s_axis_tready === 1'b1));
    #HOLD s_axis_tvalid = 1'b0;
  endtask

  task automatic run_regs();
    localparam logic [11:0] NEIGHBOURS [4] = '{WIDTH, INFO, 12'h018, APB_STATUS};
    logic [11:0] unmapped [$];
    logic [43:0] line;
    logic [31:0] mask;
    logic [31:0] data;
    logic        error;
    bit          aborted;
    int          waits;
    logic        write;
    string       kind;
    logic [11:0] address;
    logic [31:0] wdata;
    logic        expect_error;
    logic        first_error;
    int          expect_waits;

    // Reset values
    apb_check(CTRL, 32'h0, ALL_BITS, 1'b0);
    apb_check(STATUS, 32'h0, ALL_BITS, 1'b0);
    apb_check(WIDTH, WIDTH_RESET, ALL_BITS, 1'b0);
    apb_check(HEIGHT, HEIGHT_RESET, ALL_BITS, 1'b0);
    apb_check(INFO, ch, ALL_BITS, 1'b0);
    apb_transfer(1'b0, APB_STATUS, 32'h0, data, error, aborted, waits);
    if (error !== 1'b0 || data !== 32'h0 || waits != 0)
      fail($sformatf("APB_STATUS: pslverr %b, %08h, %0d wait states, expected 0, 0 and none",
                     error, data, waits));

    // APB_STATUS straight after another access, twice over for the phases
    // of the two clocks. After a core register it waits one cycle for the
    // crossing to fall idle, after APB_STATUS itself not at all.
    for (int k = 0; k < 16; k++) begin
      write        = k % 2 == 1;
      kind         = write ? "write" : "read";
      address      = NEIGHBOURS[(k / 2) % 4];
      wdata        = address == WIDTH ? WIDTH_RESET : 32'h0;
      expect_error = address == 12'h018 || (write && address != WIDTH);
      expect_waits = address == APB_STATUS ? 0 : 1;
      status_after(write, address, wdata, first_error, data, error, waits);
      if (first_error !== expect_error || error !== 1'b0 || data !== 32'h0 || waits != expect_waits)
        fail($sformatf("APB_STATUS straight after a %s of 0x%03h (pslverr %b): pslverr %b, %08h, %0d wait states, expected 0, 0 and %0d",
                       kind, address, first_error, error, data, waits, expect_waits));
    end

    // Coefficients, each bit in both values, and bits beyond each field
    write_coefficients(0);
    check_coefficients(0);
    for (int i = 0; i < coef_count[0]; i++) begin
      line = coef_line(0, i);
      mask = coef_mask(line[43:32]);
      apb_write(line[43:32], ~line[31:0], 1'b0);
      apb_check(line[43:32], ~line[31:0] & mask, ALL_BITS, 1'b0);
      apb_write(line[43:32], line[31:0] | ~mask, 1'b0);
      apb_check(line[43:32], line[31:0] & mask, ALL_BITS, 1'b0);
    end

    // Address bits 1 and 0 are ignored
    apb_check(WIDTH | 12'h3, WIDTH_RESET, ALL_BITS, 1'b0);

    // Unmapped addresses and coefficient words beyond the counts
    unmapped = '{12'h018, 12'h01C, 12'h0FC, 12'h600, 12'h7F0, 12'hFFC, 12'h1FC, 12'h5FC,
                 12'h100 + 12'(4 * layer_words(1)), 12'h200 + 12'(4 * layer_words(2)),
                 12'h300 + 12'(4 * layer_words(3)), 12'h400 + 12'(4 * layer_words(4)),
                 12'h500 + 12'(8 * ch), 12'h540 + 12'(8 * ch), 12'h580 + 12'(8 * ch),
                 12'h5E0};
    foreach (unmapped[i]) begin
      apb_check(unmapped[i], 32'h0, ALL_BITS, 1'b1);
      apb_write(unmapped[i], ALL_BITS, 1'b1);
      apb_check(unmapped[i], 32'h0, ALL_BITS, 1'b1);
    end
    check_coefficients(0);

    // Sizes out of range are refused, the limits are taken
    apb_write(WIDTH, 0, 1'b1);
    apb_write(WIDTH, 1025, 1'b1);
    apb_check(WIDTH, WIDTH_RESET, ALL_BITS, 1'b0);
    apb_write(HEIGHT, 0, 1'b1);
    apb_write(HEIGHT, 2041, 1'b1);
    apb_check(HEIGHT, HEIGHT_RESET, ALL_BITS, 1'b0);
    apb_write(WIDTH, 1024, 1'b0);
    apb_check(WIDTH, 1024, ALL_BITS, 1'b0);
    apb_write(WIDTH, 1, 1'b0);
    apb_check(WIDTH, 1, ALL_BITS, 1'b0);
    apb_write(HEIGHT, 2040, 1'b0);
    apb_check(HEIGHT, 2040, ALL_BITS, 1'b0);
    apb_write(HEIGHT, 1, 1'b0);
    apb_check(HEIGHT, 1, ALL_BITS, 1'b0);

    // Read-only registers
    apb_write(INFO, 32'hF, 1'b1);
    apb_check(INFO, ch, ALL_BITS, 1'b0);
    apb_write(APB_STATUS, 32'h1, 1'b1);
    apb_check(APB_STATUS, 32'h0, ALL_BITS, 1'b0);
    apb_write(STATUS, FRAME_BUSY, 1'b0);
    apb_check(STATUS, 32'h0, ALL_BITS, 1'b0);

    // FRAME_ERROR from a 2 x 1 frame whose second pixel lacks tlast
    apb_write(WIDTH, 2, 1'b0);
    apb_write(HEIGHT, 1, 1'b0);
    send_pixel(1'b1, 1'b0, 10'h101);
    send_pixel(1'b0, 1'b0, 10'h102);
    repeat (200) @(posedge clk);
    apb_check(STATUS, FRAME_ERROR, ALL_BITS, 1'b0);

    // FRAME_DROPPED from a start of frame taken under CTRL.UPDATE
    apb_write(CTRL, 32'h1, 1'b0);
    apb_check(CTRL, 32'h1, ALL_BITS, 1'b0);
    send_pixel(1'b1, 1'b0, 10'h103);
    repeat (200) @(posedge clk);
    apb_write(CTRL, 32'h0, 1'b0);
    apb_check(STATUS, FRAME_ERROR | FRAME_DROPPED, ~FRAME_BUSY, 1'b0);

    // Write one to clear, each bit alone
    apb_write(STATUS, 32'h0, 1'b0);
    apb_check(STATUS, FRAME_ERROR | FRAME_DROPPED, ~FRAME_BUSY, 1'b0);
    apb_write(STATUS, FRAME_ERROR, 1'b0);
    apb_check(STATUS, FRAME_DROPPED, ~FRAME_BUSY, 1'b0);
    apb_write(STATUS, FRAME_DROPPED, 1'b0);
    apb_check(STATUS, 32'h0, ALL_BITS, 1'b0);
    reg_width  = 2;
    reg_height = 1;

    // Frame 0 with the next width written mid-frame, then frame 1
    check_coefficients(0);
    run_stream();
  endtask

  // ==========================================================================
  // Run: core_pulse
  // ==========================================================================

  // rst_n falls 0.05 ns after the write request has left the APB side and
  // rises 0.5 ns later. The core then meets the request in reset, and its
  // reset has ended before the next pclk edge, so only the core's own
  // answer can carry the error.
  task automatic pulse_in_flight(input int f0, input int f1);
    logic [31:0] data;
    logic        error;
    bit          aborted;
    int          waits;
    int          received;
    int          written;

    written = entry_width[f0] + 5;
    apb_check(WIDTH, entry_width[f0], ALL_BITS, 1'b0);
    repeat (2) @(posedge pclk);
    fork
      apb_transfer(1'b1, WIDTH, written, data, error, aborted, waits);
      begin
        #0.1;
        wait (apb_psel && apb_penable);
        #0.05 rst_n = 1'b0;
        #0.5  rst_n = 1'b1;
      end
      begin
        wait (!rst_n);
        repeat (3) @(posedge clk);
        #HOLD;
        received   = quad_index - quad_start[f0];
        quad_index = quad_start[f1];
        if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
          fail($sformatf("core_pulse: s_axis_tready %b, m_axis_tvalid %b three cycles into rst_n",
                         s_axis_tready, m_axis_tvalid));
      end
    join
    $display("core_pulse: rst_n pulse after %0d quads of frame 0 and %0d of its %0d pixels",
             received, pixels_sent - pixel_start[f0], entry_pixels[f0]);
    if (received >= entry_quads[f0])
      fail("core_pulse: frame 0 ended before the pulse");
    if (aborted || error !== 1'b1)
      fail($sformatf("core_pulse: write in flight at rst_n: pslverr %b, expected 1", error));

    // Control registers at reset values, the write performed or not
    wait (pclk_edges_since_release >= 4);
    apb_read(WIDTH, data, error);
    if (error !== 1'b0 || (data !== WIDTH_RESET && data !== written))
      fail($sformatf("core_pulse: WIDTH after the pulse: pslverr %b, %08h", error, data));
    else if (data === WIDTH_RESET)
      $display("core_pulse: WIDTH after the pulse holds its reset value");
    else
      $display("core_pulse: WIDTH after the pulse holds the written value");
    apb_check(HEIGHT, HEIGHT_RESET, ALL_BITS, 1'b0);
    apb_check(CTRL, 32'h0, ALL_BITS, 1'b0);
    apb_check(STATUS, 32'h0, ALL_BITS, 1'b0);
    reg_width  = int'(data);
    reg_height = HEIGHT_RESET;
  endtask

  // A one-cycle pulse between frames, and a write in the first pclk cycle
  // after it, which either is refused and has no effect or is performed
  task automatic pulse_before_access(input int f1);
    logic [31:0] data;
    logic        error;
    bit          aborted;
    int          waits;

    wait (pixels_sent >= pixel_start[f1]);
    repeat (20) @(posedge clk);
    @(posedge clk);
    #0.3 rst_n = 1'b0;
    @(posedge clk);
    #0.3 rst_n = 1'b1;
    apb_transfer(1'b1, WIDTH, entry_width[f1], data, error, aborted, waits);
    $display("core_pulse: first access after the pulse: pslverr %b after %0d wait states",
             error, waits);

    wait (pclk_edges_since_release >= 4);
    apb_check(WIDTH, error ? WIDTH_RESET : entry_width[f1], ALL_BITS, 1'b0);
    apb_check(HEIGHT, HEIGHT_RESET, ALL_BITS, 1'b0);
    apb_check(CTRL, 32'h0, ALL_BITS, 1'b0);
    apb_check(STATUS, 32'h0, ALL_BITS, 1'b0);
    reg_width  = error ? WIDTH_RESET : entry_width[f1];
    reg_height = HEIGHT_RESET;
  endtask

  // Frame 1 is cut in mid-traffic by rst_n pulses of 0.3 to 2.5 clk cycles,
  // and its first pixel is offered again as rst_n rises. WIDTH and HEIGHT
  // are back at their reset values by then, so the pixel opens a frame of
  // 976 x 1080, which STATUS.FRAME_BUSY must show. Frame 1 is then sent
  // again with its size written, and its first pixel abandons that frame
  // with a framing error and starts frame 1 anew.
  task automatic pulse_restarts(input int f1, input int pulses);
    localparam int TARGETS [8] = '{1, 2, 3, 11, 12, 13, 14, 15};
    int          first;
    int          last;
    int          target;
    int          received;
    int          sent;
    real         phase;
    real         width;
    longint      release_cycle;
    longint      wait_cycles;
    longint      longest;
    logic [31:0] data;
    logic        error;

    first   = pixel_start[f1];
    last    = first + entry_pixels[f1];
    longest = 0;
    for (int k = 0; k < pulses; k++) begin
      phase  = 0.12 + 0.1 * real'((3 * k) % 7);
      width  = period_ns * (0.3 + 2.2 * real'((7 * k) % pulses) / real'(pulses - 1));
      width  = clear_of_edges(phase, width, period_ns, 0.06);
      target = quad_start[f1] + TARGETS[k % 8];

      // Pulse in mid-traffic
      fork
        source_run(first, last);
        begin
          wait_quads(target);
          repeat ((5 * k) % (3 * ch)) @(posedge clk);
          #(phase);
          received = quad_index - quad_start[f1];
          sent     = pixels_sent - first;
          rst_n       = 1'b0;
          source_stop = 1'b1;
          #(width) rst_n = 1'b1;
          release_cycle = cycle;
        end
      join
      source_stop = 1'b0;

      // First pixel again as rst_n rises, or one edge after the fall when
      // the pulse ends inside that cycle. A pixel taken at that edge met a
      // ready loaded before the fall and belongs to the cut frame.
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = pixel_words[first][9:0];
      s_axis_tlast  = pixel_words[first][10];
      s_axis_tuser  = pixel_words[first][11];
      do
        @(posedge clk);
      while (!(s_axis_tvalid && s_axis_tready === 1'b1));
      wait_cycles = cycle - release_cycle;
      if (wait_cycles > longest)
        longest = wait_cycles;
      #HOLD s_axis_tvalid = 1'b0;

      wait (!pulse_watch);
      #HOLD quad_index = quad_start[f1];

      // The restarted frame runs at the reset size
      repeat (4) @(posedge pclk);
      apb_read(STATUS, data, error);
      if (error !== 1'b0 || data !== FRAME_BUSY)
        fail($sformatf("core_pulse: %.3f ns pulse after %0d quads and %0d pixels: first pixel taken %0d cycles after the release, then STATUS %08h, pslverr %b, expected FRAME_BUSY alone",
                       width, received, sent, wait_cycles, data, error));
      reg_width  = WIDTH_RESET;
      reg_height = HEIGHT_RESET;
      write_size(f1);
    end
    $display("core_pulse: %0d rst_n pulses in frame 1, first pixel taken up to %0d cycles after each release",
             pulses, longest);

    // Frame 1 whole, after the framing error of its first pixel
    source_run(first, last);
    wait_quads(quad_total);
    apb_check(STATUS, FRAME_ERROR, ALL_BITS, 1'b0);
    apb_write(STATUS, FRAME_ERROR, 1'b0);
    apb_check(STATUS, 32'h0, ALL_BITS, 1'b0);
  endtask

  task automatic run_core_pulse();
    int f0;
    int f1;

    f0 = next_frame(-1);
    f1 = next_frame(f0);
    write_coefficients(entry_set[f0]);
    write_size(f0);
    pixel_gate = pixel_start[f1];

    // Rest of frame 0 is discarded, then frame 1 with the kept set
    fork
      source_run(0, pixel_start[f1]);
      begin
        wait_quads(quad_start[f0] + 5);
        pulse_in_flight(f0, f1);
        pulse_before_access(f1);
      end
    join
    write_size(f1);
    pixel_gate = pixel_total;
    pulse_restarts(f1, 24);
  endtask

  // ==========================================================================
  // Run: apb_hold
  // ==========================================================================

  // presetn falls in the first access cycle of a WIDTH write, once the
  // request has left, and stays low for twelve pclk cycles. The core
  // answers the request inside that time, and the answer must not reach
  // the port.
  task automatic hold_apb_reset(input int f0);
    logic [31:0] data;
    logic        error;
    bit          aborted;
    int          waits;
    int          written;

    written = entry_width[f0] + 3;
    repeat (2) @(posedge pclk);
    fork
      apb_transfer(1'b1, WIDTH, written, data, error, aborted, waits);
      begin
        #0.1;
        wait (apb_psel && apb_penable);
        #0.6;
        presetn     = 1'b0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
      end
    join
    if (!aborted)
      fail("apb_hold: write cut by presetn was not abandoned");
    repeat (12) @(posedge pclk);
    #1.7 presetn = 1'b1;

    // Access in the first pclk cycle after release
    apb_transfer(1'b0, WIDTH, 32'h0, data, error, aborted, waits);
    $display("apb_hold: first access after presetn release: %0d wait states, WIDTH %0d",
             waits, data);
    if (aborted || error !== 1'b0 || (data !== entry_width[f0] && data !== written))
      fail($sformatf("apb_hold: first read after presetn: pslverr %b, WIDTH %08h, expected %08h or %08h",
                     error, data, entry_width[f0], written));
    apb_check(WIDTH, data, ALL_BITS, 1'b0);
    apb_check(APB_STATUS, 32'h0, ALL_BITS, 1'b0);
    reg_width = int'(data);
  endtask

  // The first pixel of each 1 x 1 frame is sent 2*k cycles after the setup
  // phase of a write to the first L1 weight word, so the frame starts sweep
  // across the access. Whatever the order, a refused write leaves the old
  // word and an accepted one the new word.
  task automatic race_frame_start(input int first);
    logic [31:0] current;
    logic [31:0] value;
    logic [31:0] data;
    logic        error;
    logic        read_error;
    bit          aborted;
    int          waits;
    int          offset;
    int          accepted;
    int          refused;

    apb_read(12'h100, current, read_error);
    offset   = 0;
    accepted = 0;
    refused  = 0;
    for (int e = first; e >= 0; e = next_frame(e)) begin
      wait_frame_idle();
      value = current ^ 32'hA5A5_0F0F;
      fork
        apb_transfer(1'b1, 12'h100, value, data, error, aborted, waits);
        begin
          #0.1;
          wait (apb_psel);
          repeat (offset) @(posedge clk);
          send_pixel(pixel_words[pixel_start[e]][11], pixel_words[pixel_start[e]][10],
                     pixel_words[pixel_start[e]][9:0]);
          pixels_sent = pixel_start[e] + 1;
        end
      join

      apb_read(12'h100, data, read_error);
      if (read_error !== 1'b0 || data !== (error ? current : value))
        fail($sformatf("apb_hold: write of %08h with the frame start %0d cycles after setup: pslverr %b, word %08h, old %08h",
                       value, offset, error, data, current));
      if (error)
        refused++;
      else
        accepted++;
      current = data;
      wait_quads(quad_start[e] + entry_quads[e]);
      offset += 2;
    end
    $display("apb_hold: %0d coefficient writes accepted and %0d refused around frame starts",
             accepted, refused);
    if (accepted == 0 || refused == 0)
      fail("apb_hold: the frame starts did not sweep across the coefficient writes");
  endtask

  localparam logic [11:0] CUT_WORD = 12'h114;

  logic [31:0] value_state = 32'h3C6E_F372;

  // A value under the mask that differs from both given ones
  function automatic logic [31:0] fresh_value(input logic [31:0] mask, input logic [31:0] one,
                                              input logic [31:0] other);
    logic [31:0] value;
    do begin
      value_state = xorshift(value_state);
      value       = value_state & mask;
    end while (value == (one & mask) || value == (other & mask));
    return value;
  endfunction

  // presetn falls phase ns into the given access cycle of a write of
  // cut_value to CUT_WORD, before pready, and rises width ns later. The next
  // transfer is set up as presetn rises, so the first pclk edge after the
  // release samples its setup phase.
  task automatic presetn_cut(input logic [31:0] cut_value, input int access_cycle,
                             input real phase, input real width,
                             input logic write, input logic [31:0] wdata,
                             output logic [31:0] rdata, output logic error,
                             output bit aborted, output int waits);
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1'b1;
    @(posedge pclk);
    #HOLD;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = CUT_WORD;
    apb_pwrite  = 1'b1;
    apb_pwdata  = cut_value;
    @(posedge pclk);
    #HOLD apb_penable = 1'b1;
    if (access_cycle > 0) begin
      @(posedge pclk);
      #(phase);
    end else begin
      #(phase - HOLD);
    end
    if (apb_pready !== 1'b0)
      fail($sformatf("apb_hold: write of %08h answered before presetn could cut it", cut_value));

    presetn     = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    #(width) presetn = 1'b1;
    apb_phases(write, CUT_WORD, wdata, rdata, error, aborted, waits);
    apb_lock = 1'b0;
  endtask

  // Each pulse cuts a write, and the transfers that follow are a write and
  // a read of the same word, or a read first. A write answered OKAY must be
  // read back, and a read must return what the word holds, the cut write
  // having been performed once or not at all.
  task automatic presetn_cuts(input int pulses);
    logic [31:0] mask;
    logic [31:0] current;
    logic [31:0] cut_value;
    logic [31:0] new_value;
    logic [31:0] first_data;
    logic [31:0] data;
    logic        first_error;
    logic        error;
    bit          aborted;
    int          waits;
    int          access_cycle;
    bit          read_first;
    real         phase;
    real         width;
    int          written;
    int          refused;
    int          cut_kept;
    int          longest;

    mask = coef_mask(CUT_WORD);
    wait_frame_idle();
    apb_read(CUT_WORD, current, error);
    current &= mask;
    written  = 0;
    refused  = 0;
    cut_kept = 0;
    longest  = 0;

    for (int k = 0; k < pulses; k++) begin
      // 0.2 to 1.9 pclk cycles, falls across the cycle
      phase = 0.3 + 0.6 * real'((5 * k) % 8);
      width = 1.0 + 8.5 * real'((11 * k) % pulses) / real'(pulses - 1);
      width = clear_of_edges(phase, width, 5.0, 0.2);
      access_cycle = k % 2;
      read_first   = k % 3 == 1;
      cut_value    = fresh_value(mask, current, current);
      new_value    = fresh_value(mask, current, cut_value);

      presetn_cut(cut_value, access_cycle, phase, width, !read_first, new_value,
                  first_data, first_error, aborted, waits);
      if (aborted)
        fail("apb_hold: transfer set up as presetn rose was cut");
      if (waits > longest)
        longest = waits;

      if (read_first) begin
        apb_read(CUT_WORD, data, error);
        data &= mask;
        if (first_error !== 1'b0 || error !== 1'b0 || (first_data & mask) !== data
            || (data !== current && data !== cut_value))
          fail($sformatf("apb_hold: %.2f ns presetn %.2f ns into access cycle %0d of a write of %08h: read set up as it rose returned %08h (pslverr %b), the word then reads %08h (pslverr %b), %08h before the cut",
                         width, phase, access_cycle, cut_value, first_data, first_error, data, error,
                         current));
        if (data === cut_value)
          cut_kept++;
        apb_write(CUT_WORD, new_value, 1'b0);
        apb_check(CUT_WORD, new_value, mask, 1'b0);
        current = new_value;
        written++;
      end else begin
        apb_read(CUT_WORD, data, error);
        data &= mask;
        if (error !== 1'b0 || (first_error === 1'b0 && data !== new_value)
            || (first_error !== 1'b0 && data !== current && data !== cut_value))
          fail($sformatf("apb_hold: %.2f ns presetn %.2f ns into access cycle %0d of a write of %08h: write of %08h set up as it rose answered pslverr %b, the word then reads %08h (pslverr %b), %08h before the cut",
                         width, phase, access_cycle, cut_value, new_value, first_error, data, error,
                         current));
        if (first_error === 1'b0)
          written++;
        else
          refused++;
        current = data;
      end
    end
    $display("apb_hold: %0d presetn cuts: %0d writes after them performed, %0d refused, cut write kept in %0d of the reads first, up to %0d wait states",
             pulses, written, refused, cut_kept, longest);
  endtask

  // presetn pulses with no access in flight, each followed by a read set
  // up as presetn rises, of APB_STATUS or of CUT_WORD. An APB_STATUS read
  // after a release clear of the edges takes six wait states.
  task automatic presetn_idle(input int pulses);
    logic [11:0] address;
    logic [31:0] expected;
    logic [31:0] data;
    logic        error;
    bit          aborted;
    int          waits;
    real         phase;
    real         width;

    apb_read(CUT_WORD, expected, error);
    for (int k = 0; k < pulses; k++) begin
      phase   = 0.4 + 0.5 * real'(k % 4);
      width   = 1.0 + 8.5 * real'((3 * k) % pulses) / real'(pulses - 1);
      width   = clear_of_edges(phase, width, 5.0, 0.2);
      address = k % 2 == 0 ? APB_STATUS : CUT_WORD;
      read_at_release(address, phase, width, data, error, aborted, waits);
      if (aborted || error !== 1'b0 || data !== (address == APB_STATUS ? 32'h0 : expected)
          || (address == APB_STATUS && release_clear(phase, width) && waits != 6))
        fail($sformatf("apb_hold: read of 0x%03h set up as a %.2f ns presetn rose: pslverr %b, %08h, %0d wait states",
                       address, width, error, data, waits));
    end
  endtask

  task automatic run_apb_hold();
    int f0;
    int r0;

    f0 = next_frame(-1);
    r0 = next_frame(f0);
    write_coefficients(entry_set[f0]);
    write_size(f0);
    pixel_gate = pixel_start[r0];
    fork
      source_run(0, pixel_start[r0]);
      begin
        wait_quads(quad_start[f0] + 20);
        hold_apb_reset(f0);
        if (quad_index >= quad_start[r0])
          fail("apb_hold: frame 0 ended before presetn was released");
      end
    join
    wait_quads(quad_start[r0]);

    write_size(r0);
    race_frame_start(r0);
    presetn_cuts(32);
    presetn_idle(8);
    status_at_releases(8, 1'b0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    logic [31:0] data;
    logic        error;
    longint      frame_cycles;

    if (!$value$plusargs("test=%s", test_name))
      abort("no +test=NAME");
    void'($value$plusargs("seed=%d", seed));
    source_state = source_state ^ (32'(seed) * 32'h0001_0001);
    sink_state   = sink_state ^ (32'(seed) * 32'h0100_0100);
    if (source_state == 0)
      source_state = 32'h1;
    if (sink_state == 0)
      sink_state = 32'h1;

    power_up_reset();

    // CH from INFO chooses the case files
    apb_read(INFO, data, error);
    ch = int'(data[3:0]);
    if (error !== 1'b0 || data[31:4] !== '0 || (ch != 3 && ch != 4))
      abort($sformatf("INFO reads %08h, pslverr %b", data, error));
    load_cases();

    // Watchdog from the slots of every frame
    frame_cycles = 0;
    for (int e = 0; e < entry_count; e++)
      if (entry_width[e] != 0)
        frame_cycles += longint'(entry_height[e] + 8) * (entry_width[e] + 8) * 3 * ch;
    watchdog_limit = cycle + 200000 + (test_name == "stalls" ? 6 : 2) * frame_cycles;

    case (test_name)
      "workload": run_plain();
      "stalls": begin
        source_gaps = 1'b1;
        sink_random = 1'b1;
        run_plain();
      end
      "wide":           run_plain();
      "borders":        run_plain();
      "framing":        run_framing();
      "core_reset":     run_core_reset();
      "apb_reset":      run_apb_reset();
      "apb_core_reset": run_apb_core_reset();
      "coef_busy":      run_coef_busy();
      "regs":           run_regs();
      "core_pulse":     run_core_pulse();
      "apb_hold":       run_apb_hold();
      default:          abort("unknown test");
    endcase

    // Anything beyond the list must not come
    repeat (500) @(posedge clk);
    if (quad_index != quad_total)
      fail($sformatf("%0d quads received, %0d expected", quad_index, quad_total));

    if (test_name == "workload")
      report_workload();
    $display("FIGURE dec_latency_cycles %0d", dec_failures == 0 ? 2 : dec_lag);

    $display("%s: %0d pixels, %0d quads, %0d cycles, %0t", test_name, pixels_sent,
             quad_index, cycle, $time);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failed checks", test_name, errors);
      $error("%0d failed checks", errors);
    end
    $finish(0);
  end

endmodule
