// ==========================================================================
// xprop_tb.sv : four-state reset check of sru
// ==========================================================================

`timescale 1ps/1ps

module xprop_tb;

  localparam int RESET_PCLK_CYCLES = 8;
  localparam int CHECK_CYCLES      = 200;
  localparam int READ_AT_CYCLE     = 100;
  localparam int READ_TIMEOUT      = 40;

  localparam logic [11:0] INFO = 12'h010;

  // ========================================================================
  // Ports
  // ========================================================================

  logic          clk     = 1'b0;
  logic          pclk    = 1'b0;
  logic          rst_n   = 1'b0;
  logic          presetn = 1'b0;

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

  logic [287:0]  dec_in = '0;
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
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .dec_in        (dec_in),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .dec_out       (dec_out),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ========================================================================
  // Clocks
  // ========================================================================

  // 943 ps and 5 ns, with pclk starting off the clk grid
  always begin
    #471 clk = 1'b1;
    #472 clk = 1'b0;
  end

  initial begin
    #1300;
    forever begin
      #2500 pclk = ~pclk;
    end
  end

  // Decoder bus pattern, a new word every cycle
  int unsigned cycle = 0;

  always @(posedge clk) begin
    cycle  <= cycle + 1;
    dec_in <= {9{cycle * 32'h9E37_79B9}};
  end

  // ========================================================================
  // Checks
  // ========================================================================

  localparam int CONTROLS = 6;
  localparam int REPORTED = 3;

  string control_name [CONTROLS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast",
                                     "m_axis_tuser", "apb_pready", "apb_pslverr"};
  string report_name  [REPORTED] = '{"m_axis_tdata", "apb_prdata", "dec_out"};

  bit    checking = 1'b0;
  int    samples  = 0;
  int    clk_cycles = 0;
  int    unknown       [CONTROLS];
  time   first_unknown [CONTROLS];
  int    report_unknown [REPORTED];
  int    failures = 0;

  wire [CONTROLS-1:0] controls = {apb_pslverr, apb_pready, m_axis_tuser, m_axis_tlast,
                                   m_axis_tvalid, s_axis_tready};
  wire [REPORTED-1:0] reported = {^dec_out, ^apb_prdata, ^m_axis_tdata};

  // Outputs are sampled mid-cycle of either clock
  task sample();
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = $time;
        end
        unknown[index]++;
      end
    end
    for (int index = 0; index < REPORTED; index++) begin
      if (reported[index] !== 1'b0 && reported[index] !== 1'b1) begin
        report_unknown[index]++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      clk_cycles++;
      sample();
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample();
    end
  end

  // ========================================================================
  // APB read
  // ========================================================================

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          output logic error, output bit timed_out);
    int waited = 0;
    @(posedge pclk);
    apb_paddr <= address;
    apb_psel  <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    timed_out = 1'b0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > READ_TIMEOUT) begin
        timed_out = 1'b1;
        break;
      end
    end
    data  = apb_prdata;
    error = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr   <= '0;
  endtask

  // ========================================================================
  // Sequence
  // ========================================================================

  logic [31:0] read_data;
  logic        read_error;
  bit          read_timed_out;

  initial begin
    // Both resets low from power-up, released together off every edge
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #1700;
    rst_n   = 1'b1;
    presetn = 1'b1;
    $display("xprop: resets released at %0t ps", $time);
    checking = 1'b1;

    repeat (READ_AT_CYCLE) @(posedge clk);
    apb_read(INFO, read_data, read_error, read_timed_out);
    if (read_timed_out) begin
      $display("xprop: INFO read, no pready after %0d pclk cycles", READ_TIMEOUT);
    end else begin
      $display("xprop: INFO read %h, pslverr %b", read_data, read_error);
    end

    wait (clk_cycles >= CHECK_CYCLES);
    checking = 1'b0;

    // Results
    $display("xprop: %0d clk cycles and %0d samples after release", clk_cycles, samples);
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] != 0) begin
        $display("xprop: %-14s unknown in %0d samples, first at %0t ps", control_name[index],
                 unknown[index], first_unknown[index]);
        failures++;
      end else begin
        $display("xprop: %-14s known", control_name[index]);
      end
    end
    for (int index = 0; index < REPORTED; index++) begin
      if (report_unknown[index] == 0) begin
        $display("xprop: %-14s known (information)", report_name[index]);
      end else begin
        $display("xprop: %-14s unknown in %0d samples, %0s at the end (information)",
                 report_name[index], report_unknown[index],
                 reported[index] === 1'bx ? "unknown" : "known");
      end
    end

    // The INFO read guards against a vacuous run, in which the port never answers
    if (read_timed_out || ^{read_data, read_error} === 1'bx) begin
      $display("xprop: INFO read did not complete with known data");
      failures++;
    end

    if (failures == 0) begin
      $display("xprop: pass (%0d controls, %0d samples)", CONTROLS, samples);
    end else begin
      $display("xprop: FAIL (%0d of %0d checks, %0d samples)", failures, CONTROLS + 1, samples);
    end
    $finish;
  end

endmodule
