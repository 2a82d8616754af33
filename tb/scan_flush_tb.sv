// ==========================================================================
// scan_flush_tb.sv : scan chain flush test of the sru netlist
// ==========================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int      CHAINS       = 9;
  localparam int      CORE_CHAINS  = 8;
  localparam int      MAX_BITS     = 16384;
  localparam int      SEARCH       = 16;
  localparam realtime SHIFT_PERIOD = 10.0;
  localparam realtime PCLK_OFFSET  = 3.0;

  // ========================================================================
  // Ports
  // ========================================================================

  logic          clk     = 1'b0;
  logic          pclk    = 1'b0;
  logic          rst_n;
  logic          presetn;

  logic [39:0]   m_axis_tdata;
  logic          m_axis_tvalid;
  logic          m_axis_tlast;
  logic          m_axis_tuser;
  logic          s_axis_tready;
  logic [287:0]  dec_out;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  logic [8:0]    scan_in = '0;
  logic [8:0]    scan_out;

  sru dut (
    .s_axis_tdata  (10'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .dec_in        (288'd0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .dec_out       (dec_out),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ========================================================================
  // Clocks
  // ========================================================================

  // Shift at 10 ns on both clocks, pclk a fixed offset behind clk
  always #(SHIFT_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(SHIFT_PERIOD / 2) pclk = ~pclk;
  end

  // ========================================================================
  // Settings
  // ========================================================================

  int          length [CHAINS];
  bit          invert [CHAINS];
  int          longest = 0;
  int          shifts;
  int          reset_level;
  int unsigned seed;
  bit          ready = 1'b0;

  initial begin
    int value;
    int polarity;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), polarity)) begin
        $display("scan_flush: FAIL (no +length%0d or +invert%0d)", chain, chain);
        $finish;
      end
      length[chain] = value;
      invert[chain] = polarity[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 32'h1234_5678;
    end
    if (!$value$plusargs("reset_level=%d", reset_level)) begin
      reset_level = 1;
    end

    // Resets stay at one level through the shift, as the tester holds them
    rst_n   = reset_level[0];
    presetn = reset_level[0];

    // More than twice the longest chain is compared in every chain
    shifts = 3 * longest + 64;
    if (shifts > MAX_BITS) begin
      $display("scan_flush: FAIL (%0d shifts exceed the store of %0d)", shifts, MAX_BITS);
      $finish;
    end
    ready = 1'b1;
  end

  // ========================================================================
  // Shift
  // ========================================================================

  bit   driven  [CHAINS][MAX_BITS];
  logic sampled [CHAINS][MAX_BITS];
  bit   core_done = 1'b0;
  bit   apb_done  = 1'b0;

  // xorshift32, one stream per clock domain
  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Bits are sampled and driven at the falling edge, so a bit driven in
  // step n leaves a chain of L flops in step n + L.
  initial begin : core_shift
    int unsigned state;
    wait (ready);
    state = seed;
    for (int step = 0; step < shifts; step++) begin
      @(negedge clk);
      state = next_random(state);
      for (int chain = 0; chain < CORE_CHAINS; chain++) begin
        sampled[chain][step] = scan_out[chain];
        driven[chain][step]  = state[chain];
        scan_in[chain]       = state[chain];
      end
    end
    core_done = 1'b1;
  end

  initial begin : apb_shift
    int unsigned state;
    wait (ready);
    state = ~seed;
    for (int step = 0; step < shifts; step++) begin
      @(negedge pclk);
      state = next_random(state);
      sampled[8][step] = scan_out[8];
      driven[8][step]  = state[8];
      scan_in[8]       = state[8];
    end
    apb_done = 1'b1;
  end

  // ========================================================================
  // Compare
  // ========================================================================

  function automatic int mismatches(int chain, int delay, bit polarity);
    int count = 0;
    for (int step = delay; step < shifts; step++) begin
      if (sampled[chain][step] !== (driven[chain][step - delay] ^ polarity)) begin
        count++;
      end
    end
    return count;
  endfunction

  int failed_chains = 0;
  int compared_bits = 0;

  initial begin
    int  compared;
    int  wrong;
    int  inverse;
    int  unknown;
    bit  found;
    string note;

    wait (core_done && apb_done);

    $display("scan_flush: resets held at %0d, %0d shifts at %0.1f ns, seed %0d", reset_level,
             shifts, SHIFT_PERIOD, seed);
    $display("scan_flush: chain  clock  length  polarity  compared  mismatches  unknown");
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared = shifts - length[chain];
      wrong    = mismatches(chain, length[chain], invert[chain]);
      inverse  = mismatches(chain, length[chain], !invert[chain]);
      unknown  = 0;
      for (int step = length[chain]; step < shifts; step++) begin
        if (sampled[chain][step] !== 1'b0 && sampled[chain][step] !== 1'b1) begin
          unknown++;
        end
      end
      compared_bits += compared;

      note = "";
      if (wrong != 0) begin
        failed_chains++;
        if (inverse == 0) begin
          note = "  polarity reversed";
        end else begin
          // Look for the delay that the chain does show, near the expected one
          found = 1'b0;
          for (int delay = length[chain] - SEARCH; delay <= length[chain] + SEARCH && !found;
               delay++) begin
            for (int polarity = 0; polarity < 2 && !found; polarity++) begin
              if (delay >= 0 && delay < shifts - 64 && mismatches(chain, delay, polarity) == 0) begin
                note  = $sformatf("  matches length %0d, %0s", delay,
                                  polarity ? "inverted" : "true");
                found = 1'b1;
              end
            end
          end
          if (!found) begin
            note = $sformatf("  no length within %0d of %0d matches", SEARCH, length[chain]);
          end
        end
      end

      $display("scan_flush: %-6d %-6s %6d  %-8s  %8d  %10d  %7d%0s", chain,
               chain < CORE_CHAINS ? "clk" : "pclk", length[chain],
               invert[chain] ? "inverted" : "true", compared, wrong, unknown, note);
    end

    if (failed_chains == 0) begin
      $display("scan_flush: pass (%0d chains, %0d bits)", CHAINS, compared_bits);
    end else begin
      $display("scan_flush: FAIL (%0d of %0d chains, %0d bits)", failed_chains, CHAINS,
               compared_bits);
    end
    $finish;
  end

endmodule
