--- a/tb/sru_tb.sv
+++ b/tb/sru_tb.sv
@@ -16,18 +16,24 @@
   localparam int MAX_COEF    = 512;
   localparam int MAX_FAILS   = 10;
 
-  localparam logic [11:0] CTRL       = 12'h000;
-  localparam logic [11:0] STATUS     = 12'h004;
-  localparam logic [11:0] WIDTH      = 12'h008;
-  localparam logic [11:0] HEIGHT     = 12'h00C;
-  localparam logic [11:0] INFO       = 12'h010;
-  localparam logic [11:0] APB_STATUS = 12'h014;
+  localparam logic [11:0] CTRL        = 12'h000;
+  localparam logic [11:0] STATUS      = 12'h004;
+  localparam logic [11:0] WIDTH       = 12'h008;
+  localparam logic [11:0] HEIGHT      = 12'h00C;
+  localparam logic [11:0] INFO        = 12'h010;
+  localparam logic [11:0] APB_STATUS  = 12'h014;
+  localparam logic [11:0] FRAME_COUNT = 12'h018;
 
   localparam logic [31:0] FRAME_BUSY    = 32'h1;
   localparam logic [31:0] FRAME_ERROR   = 32'h2;
   localparam logic [31:0] FRAME_DROPPED = 32'h4;
   localparam logic [31:0] ALL_BITS      = 32'hFFFF_FFFF;
 
+  // FRAME_COUNT fields
+  localparam int DONE_FIELD    = 0;
+  localparam int DROPPED_FIELD = 1;
+  localparam int ERRORS_FIELD  = 2;
+
   // Tasks started from initial blocks drive inputs this long after the
   // clock edge, because Verilator turns their non-blocking assignments
   // into blocking ones, which the design would see on the same edge
@@ -145,6 +151,17 @@
   int          quad_index  = 0;
   int          quad_limit  = 0;
 
+  // Frame counters
+  logic [31:0] stream_count [0:MAX_PIXELS];
+  bit          entry_done   [0:MAX_ENTRIES-1];
+  logic [31:0] count_expected = '0;
+  logic [31:0] count_seen     = '0;
+  int          own_quads      = 0;
+  longint      own_quad_cycle = 0;
+  longint      own_taken      = 0;
+  int          phase_cycles   = 5000;
+  bit          stream_done    = 1'b0;
+
   // Stimulus controls
   bit          source_gaps   = 1'b0;
   bit          sink_random   = 1'b0;
@@ -175,6 +192,14 @@
     void'($value$plusargs("period_ns=%f", period_ns));
     period_ps = $rtoi(period_ns * 1000.0 + 0.5);
     low_ps    = period_ps / 2;
+
+    // Whole clk cycles after which pclk returns to the same phase
+    phase_cycles = 5000;
+    for (int divisor = 5000; divisor >= 1; divisor--)
+      if (period_ps % divisor == 0 && 5000 % divisor == 0) begin
+        phase_cycles = 5000 / divisor;
+        break;
+      end
     forever begin
       #(real'(low_ps) / 1000.0) clk = 1'b1;
       #(real'(period_ps - low_ps) / 1000.0) clk = 1'b0;
@@ -440,6 +465,31 @@
     wait (quad_index >= count);
   endtask
 
+  // Quads of the bench's own 1 x 1 frames, which the scoreboard leaves out
+  bit own_stream = 1'b0;
+
+  always @(posedge clk) begin
+    if (own_stream && m_axis_tvalid === 1'b1 && m_axis_tready) begin
+      if (m_axis_tuser !== 1'b1 || m_axis_tlast !== 1'b1)
+        fail($sformatf("quad of a 1 x 1 frame with tuser %b, tlast %b", m_axis_tuser, m_axis_tlast));
+      own_quads++;
+      own_quad_cycle = cycle;
+    end
+  end
+
+  // Case quads must not be in flight across either change
+  task automatic own_stream_on();
+    judging    = 1'b0;
+    own_stream = 1'b1;
+  endtask
+
+  task automatic own_stream_off();
+    @(posedge clk);
+    #HOLD;
+    own_stream = 1'b0;
+    judging    = 1'b1;
+  endtask
+
   // ==========================================================================
   // Input source
   // ==========================================================================
@@ -841,6 +891,421 @@
   endtask
 
   // ==========================================================================
+  // Frame counters
+  // ==========================================================================
+
+  function automatic logic [31:0] count_word(input int done_count, input int dropped_count,
+                                             input int error_count);
+    return {8'(error_count), 8'(dropped_count), 16'(done_count)};
+  endfunction
+
+  // Adds to one field modulo its width
+  function automatic logic [31:0] count_add(input logic [31:0] counts, input int field,
+                                            input int number);
+    logic [31:0] result;
+    result = counts;
+    case (field)
+      DONE_FIELD:    result[15:0]  = counts[15:0] + 16'(number);
+      DROPPED_FIELD: result[23:16] = counts[23:16] + 8'(number);
+      default:       result[31:24] = counts[31:24] + 8'(number);
+    endcase
+    return result;
+  endfunction
+
+  function automatic string count_text(input logic [31:0] counts);
+    return $sformatf("DONE %0d, DROPPED %0d, ERRORS %0d", counts[15:0], counts[23:16], counts[31:24]);
+  endfunction
+
+  function automatic bit counts_within(input logic [31:0] value, input logic [31:0] low,
+                                       input logic [31:0] high);
+    return value[15:0] >= low[15:0] && value[15:0] <= high[15:0]
+        && value[23:16] >= low[23:16] && value[23:16] <= high[23:16]
+        && value[31:24] >= low[31:24] && value[31:24] <= high[31:24];
+  endfunction
+
+  function automatic logic [31:0] counts_max(input logic [31:0] first, input logic [31:0] second);
+    return {first[31:24] > second[31:24] ? first[31:24] : second[31:24],
+            first[23:16] > second[23:16] ? first[23:16] : second[23:16],
+            first[15:0] > second[15:0] ? first[15:0] : second[15:0]};
+  endfunction
+
+  // Exact read once the last event has settled
+  task automatic check_counts(input logic [31:0] expected, input string where);
+    logic [31:0] data;
+    logic        error;
+
+    repeat (40) @(posedge clk);
+    apb_read(FRAME_COUNT, data, error);
+    if (error !== 1'b0 || data !== expected)
+      fail($sformatf("%s: FRAME_COUNT pslverr %b, %s, expected %s", where, error,
+                     count_text(data), count_text(expected)));
+  endtask
+
+  // Counts of the case stream after each number of pixels taken, from the
+  // framing rules. A frame counts at its last pixel here, and in the core
+  // once its last quad has entered the FIFO.
+  task automatic model_counts();
+    logic [15:0] pixel;
+    logic [31:0] counts;
+    bit          in_frame;
+    bit          taken;
+    int          e;
+    int          w;
+    int          h;
+    int          r;
+    int          c;
+
+    counts   = '0;
+    in_frame = 1'b0;
+    e        = 0;
+    w        = 0;
+    h        = 0;
+    r        = 0;
+    c        = 0;
+    for (int k = 0; k < entry_count; k++)
+      entry_done[k] = 1'b0;
+    stream_count[0] = counts;
+
+    for (int i = 0; i < pixel_total; i++) begin
+      while (e + 1 < entry_count && pixel_start[e + 1] <= i)
+        e++;
+      pixel = pixel_words[i];
+      taken = 1'b0;
+
+      // Start of frame inside a frame, which then starts the next one
+      if (in_frame && pixel[11]) begin
+        counts   = count_add(counts, ERRORS_FIELD, 1);
+        in_frame = 1'b0;
+      end
+
+      if (!in_frame) begin
+        if (pixel[11] && entry_drop[e]) begin
+          counts = count_add(counts, DROPPED_FIELD, 1);
+        end else if (pixel[11]) begin
+          in_frame = 1'b1;
+          w        = entry_width[e];
+          h        = entry_height[e];
+          r        = 0;
+          c        = 0;
+        end
+      end
+      if (in_frame) begin
+        if (pixel[10] != (c == w - 1)) begin
+          counts   = count_add(counts, ERRORS_FIELD, 1);
+          in_frame = 1'b0;
+        end else begin
+          taken = 1'b1;
+        end
+      end
+
+      if (taken) begin
+        if (c == w - 1) begin
+          c = 0;
+          r++;
+        end else begin
+          c++;
+        end
+        if (r == h) begin
+          counts        = count_add(counts, DONE_FIELD, 1);
+          entry_done[e] = 1'b1;
+          in_frame      = 1'b0;
+        end
+      end
+      stream_count[i + 1] = counts;
+    end
+
+    // The model's frames against the flags of frames.hex
+    for (int k = 0; k < entry_count; k++)
+      if (entry_width[k] != 0 && !entry_drop[k] && entry_done[k] == entry_error[k])
+        abort($sformatf("frame count model: entry %0d %s, frames.hex error flag %b", k,
+                        entry_done[k] ? "completes" : "is abandoned", entry_error[k]));
+  endtask
+
+  // Whole frames of the case stream among the first quads received
+  function automatic int frames_left(input int quads);
+    int count;
+    count = 0;
+    for (int k = 0; k < entry_count; k++)
+      if (entry_done[k] && quad_start[k] + entry_quads[k] <= quads)
+        count++;
+    return count;
+  endfunction
+
+  // A read beside the stream lies between what had certainly happened
+  // before it started and what the pixels taken by its end can cause, and
+  // no field falls from one read to the next. Events get 64 cycles to
+  // settle before the lower bound holds them.
+  task automatic read_counts_in_stream();
+    int          low_pixels;
+    int          low_quads;
+    logic [31:0] low;
+    logic [31:0] high;
+    logic [31:0] data;
+    logic        error;
+
+    low_pixels = pixels_sent;
+    repeat (64) @(posedge clk);
+    low_quads = quad_index;
+    apb_read(FRAME_COUNT, data, error);
+    high = stream_count[pixels_sent];
+    low  = {stream_count[low_pixels][31:16], 16'(frames_left(low_quads))};
+    low  = counts_max(low, count_seen);
+    if (error !== 1'b0 || !counts_within(data, low, high))
+      fail($sformatf("FRAME_COUNT read in the stream: pslverr %b, %s, expected from %s to %s",
+                     error, count_text(data), count_text(low), count_text(high)));
+    else
+      count_seen = data;
+  endtask
+
+  task automatic count_reader();
+    while (!stream_done) begin
+      read_counts_in_stream();
+      repeat (20) @(posedge clk);
+    end
+  endtask
+
+  // ==========================================================================
+  // Own frame events
+  // ==========================================================================
+
+  task automatic set_size(input int w, input int h);
+    if (w != reg_width) begin
+      apb_write(WIDTH, w, 1'b0);
+      reg_width = w;
+    end
+    if (h != reg_height) begin
+      apb_write(HEIGHT, h, 1'b0);
+      reg_height = h;
+    end
+  endtask
+
+  // Pixels with tuser, back to back. Each one drops a frame under
+  // CTRL.UPDATE, is a framing error when its tlast is wrong and is a whole
+  // frame at W = H = 1, which the core holds off until the previous quad has
+  // entered the FIFO.
+  task automatic own_pixels(input logic tlast, input int count);
+    int taken;
+
+    taken = 0;
+    @(posedge clk);
+    #HOLD;
+    s_axis_tvalid = 1'b1;
+    s_axis_tuser  = 1'b1;
+    s_axis_tlast  = tlast;
+    s_axis_tdata  = 10'h2A5;
+    while (taken < count) begin
+      @(posedge clk);
+      if (s_axis_tready === 1'b1) begin
+        taken++;
+        own_taken = cycle;
+      end
+    end
+    #HOLD s_axis_tvalid = 1'b0;
+  endtask
+
+  function automatic longint own_frame_cycles();
+    return 81 * 3 * ch + 100;
+  endfunction
+
+  task automatic allow_cycles(input longint cycles);
+    watchdog_limit += cycles;
+  endtask
+
+  task automatic own_frames(input int count);
+    int first;
+
+    if (reg_width != 1 || reg_height != 1 || !own_stream)
+      abort("own frames need W = H = 1 and the own stream");
+    first = own_quads;
+    own_pixels(1'b1, count);
+    wait (own_quads >= first + count);
+    count_expected = count_add(count_expected, DONE_FIELD, count);
+  endtask
+
+  task automatic own_errors(input int count);
+    own_pixels(reg_width != 1, count);
+    count_expected = count_add(count_expected, ERRORS_FIELD, count);
+  endtask
+
+  // CTRL.UPDATE is set by the caller
+  task automatic own_drops(input int count);
+    own_pixels(reg_width == 1, count);
+    count_expected = count_add(count_expected, DROPPED_FIELD, count);
+  endtask
+
+  task automatic clear_counts();
+    apb_write(FRAME_COUNT, 32'hC0DE_0000 ^ count_expected, 1'b0);
+    count_expected = '0;
+  endtask
+
+  // ==========================================================================
+  // Clear against count
+  // ==========================================================================
+
+  localparam int MEET_RANGE = 64;
+
+  // Timing of the first trial of each field, which every later one repeats
+  int trial_lag     [0:2] = '{-1, -1, -1};
+  int trial_latency [0:2] = '{-1, -1, -1};
+  int trial_waits   [0:5] = '{-1, -1, -1, -1, -1, -1};
+
+  // pclk returns to the phase of clk every phase_cycles cycles, so an access
+  // started there is performed in the same core cycle after it
+  task automatic align_phase();
+    repeat (200) @(posedge clk);
+    while (cycle % phase_cycles != 0)
+      @(posedge clk);
+  endtask
+
+  // Every field at 1 or more, and the core discarding after a drop, before
+  // every trial
+  task automatic trial_setup(input int field);
+    if (field == DROPPED_FIELD)
+      apb_write(CTRL, 32'h0, 1'b0);
+    own_frames(1);
+    own_errors(1);
+    apb_write(CTRL, 32'h1, 1'b0);
+    own_drops(1);
+    if (field != DROPPED_FIELD)
+      apb_write(CTRL, 32'h0, 1'b0);
+  endtask
+
+  // The event's pixel is offered offset cycles after the aligned edge and
+  // the write starts delay cycles after it
+  task automatic meet_write(input int field, input int offset, input int delay,
+                            input logic [11:0] address, input logic [31:0] wdata,
+                            output logic error);
+    logic [31:0] rdata;
+    bit          aborted;
+    int          waits;
+    int          first;
+    int          kind;
+    int          lag;
+    int          latency;
+    longint      aligned;
+
+    first = own_quads;
+    align_phase();
+    aligned = cycle;
+    fork
+      begin
+        repeat (offset) @(posedge clk);
+        own_pixels(field != ERRORS_FIELD, 1);
+      end
+      begin
+        repeat (delay) @(posedge clk);
+        apb_transfer(1'b1, address, wdata, rdata, error, aborted, waits);
+      end
+    join
+    if (field == DONE_FIELD)
+      wait (own_quads > first);
+    count_expected = count_add(count_expected, field, 1);
+
+    // The comparison holds only while the pixel, the frame and the access
+    // repeat their timing exactly
+    kind    = 2 * field + (address == FRAME_COUNT);
+    lag     = int'(own_taken - aligned) - offset;
+    latency = field == DONE_FIELD ? int'(own_quad_cycle - own_taken) : 0;
+    if (trial_lag[field] < 0) begin
+      trial_lag[field]     = lag;
+      trial_latency[field] = latency;
+    end
+    if (trial_waits[kind] < 0)
+      trial_waits[kind] = waits;
+    if (aborted || lag != trial_lag[field] || latency != trial_latency[field]
+        || waits != trial_waits[kind])
+      fail($sformatf("field %0d trial at offset %0d: pixel lag %0d, frame %0d cycles, %0d wait states, first trial %0d, %0d and %0d",
+                     field, offset, lag, latency, waits, trial_lag[field], trial_latency[field],
+                     trial_waits[kind]));
+  endtask
+
+  // Whether the event survived a write that clears its flag (set wins) or,
+  // for a frame end, met a coefficient write while FRAME_BUSY was still 1
+  task automatic calibration_trial(input int field, input int offset, input int delay,
+                                   output bit kept);
+    logic [43:0] line;
+    logic [31:0] data;
+    logic        error;
+    logic        read_error;
+
+    trial_setup(field);
+    if (field == DONE_FIELD) begin
+      line = coef_line(0, 0);
+      meet_write(field, offset, delay, line[43:32], line[31:0], error);
+      kept = error;
+    end else begin
+      meet_write(field, offset, delay, STATUS,
+                 field == DROPPED_FIELD ? FRAME_DROPPED : FRAME_ERROR, error);
+      apb_read(STATUS, data, read_error);
+      if (error !== 1'b0 || read_error !== 1'b0)
+        fail($sformatf("STATUS clear in a trial: pslverr %b, read pslverr %b", error, read_error));
+      kept = field == DROPPED_FIELD ? data[2] : data[1];
+    end
+  endtask
+
+  // First offset whose event is kept, by bisection between two that
+  // bracket the write
+  task automatic find_meeting(input int field, input int delay, output int meet);
+    bit kept;
+    int low;
+    int high;
+    int middle;
+
+    low  = 0;
+    high = MEET_RANGE - 1;
+    calibration_trial(field, low, delay, kept);
+    if (kept)
+      fail($sformatf("field %0d: event at offset %0d already kept, delay %0d too short",
+                     field, low, delay));
+    calibration_trial(field, high, delay, kept);
+    if (!kept)
+      fail($sformatf("field %0d: event at offset %0d still lost, delay %0d too long",
+                     field, high, delay));
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      calibration_trial(field, middle, delay, kept);
+      if (kept)
+        high = middle;
+      else
+        low = middle;
+    end
+    meet = high;
+  endtask
+
+  // FRAME_COUNT written against the event at one offset. The field reads 1
+  // when the event comes in or after the write's cycle, and every other
+  // field reads 0.
+  task automatic count_trial(input int field, input int offset, input int delay, input int meet,
+                             input string name);
+    logic [31:0] expected;
+    logic        error;
+
+    trial_setup(field);
+    check_counts(count_expected, $sformatf("regs: %s before the clear", name));
+    meet_write(field, offset, delay, FRAME_COUNT, 32'h1234_5678 * 32'(offset + 1), error);
+    if (error !== 1'b0)
+      fail($sformatf("regs: FRAME_COUNT write against %s: pslverr %b", name, error));
+    if (field == DROPPED_FIELD)
+      apb_write(CTRL, 32'h0, 1'b0);
+    expected       = offset >= meet ? count_add('0, field, 1) : '0;
+    count_expected = expected;
+    check_counts(expected, $sformatf("regs: %s %0d cycles %s the clear", name,
+                                     offset >= meet ? offset - meet : meet - offset,
+                                     offset >= meet ? "after" : "before"));
+  endtask
+
+  task automatic meet_field(input int field, input int delay, input string name);
+    int meet;
+
+    find_meeting(field, delay, meet);
+    $display("regs: %s meets a write started %0d cycles after the aligned edge at offset %0d",
+             name, delay, meet);
+    count_trial(field, meet - 1, delay, meet, name);
+    count_trial(field, meet, delay, meet, name);
+    count_trial(field, meet + 1, delay, meet, name);
+  endtask
+
+  // ==========================================================================
   // Workload figures
   // ==========================================================================
 
@@ -944,9 +1409,19 @@
         wait_quads(quad_start[e] + entry_quads[e]);
         repeat (100) @(posedge clk);
         check_frame_error(error_inside(e) || (e > 0 && entry_error[e - 1] && !error_inside(e - 1)), e);
+        check_counts(stream_count[pixel_gate], $sformatf("framing: after entry %0d", e));
       end
     join
     wait_quads(quad_total);
+
+    // Dropped frames on top of the stream
+    count_expected = stream_count[pixel_total];
+    apb_write(CTRL, 32'h1, 1'b0);
+    own_drops(3);
+    apb_write(CTRL, 32'h0, 1'b0);
+    check_counts(count_expected, "framing: after three dropped frames");
+    clear_counts();
+    check_counts('0, "framing: counts cleared");
   endtask
 
   // ==========================================================================
@@ -966,6 +1441,18 @@
     f0 = next_frame(-1);
     f1 = next_frame(f0);
     write_coefficients(entry_set[f0]);
+
+    // Counts for rst_n to clear
+    own_stream_on();
+    set_size(1, 1);
+    own_frames(1);
+    own_errors(2);
+    apb_write(CTRL, 32'h1, 1'b0);
+    own_drops(3);
+    apb_write(CTRL, 32'h0, 1'b0);
+    own_stream_off();
+    check_counts(count_word(1, 3, 2), "core_reset: before the frames");
+
     write_size(f0);
     pixel_gate = pixel_start[f1];
 
@@ -1002,6 +1489,7 @@
         apb_check(HEIGHT, HEIGHT_RESET, ALL_BITS, 1'b0);
         apb_check(CTRL, 32'h0, ALL_BITS, 1'b0);
         apb_check(STATUS, 32'h0, ALL_BITS, 1'b0);
+        check_counts('0, "core_reset: after rst_n");
         reg_width  = first_error ? WIDTH_RESET : entry_width[f1];
         reg_height = HEIGHT_RESET;
 
@@ -1012,14 +1500,13 @@
       end
     join
     wait_quads(quad_total);
+    check_counts(count_word(1, 0, 0), "core_reset: after frame 1");
   endtask
 
   // ==========================================================================
   // Run: apb_reset
   // ==========================================================================
 
-  bit stream_done = 1'b0;
-
   // Reads that run beside the stream. One of them is cut by presetn in its
   // wait states, and the next access starts in the first pclk cycle after
   // presetn is released.
@@ -1070,12 +1557,13 @@
           victim_done = 1'b1;
         end
       end else begin
-        case (k % 8)
+        case (k % 9)
           0: apb_check(INFO, ch, ALL_BITS, 1'b0);
           1: apb_check(WIDTH, entry_width[f0], ALL_BITS, 1'b0);
           2: apb_check(HEIGHT, entry_height[f0], ALL_BITS, 1'b0);
           3: apb_check(CTRL, 32'h0, ALL_BITS, 1'b0);
           4: apb_check(STATUS, 32'h0, ~FRAME_BUSY, 1'b0);
+          8: read_counts_in_stream();
           default: begin
             line = coef_line(entry_set[f0], word % coef_count[entry_set[f0]]);
             apb_check(line[43:32], line[31:0], coef_mask(line[43:32]), 1'b0);
@@ -1150,6 +1638,8 @@
     apb_write(CTRL, 1, 1'b1);
     apb_check(line1[43:32], 32'h0, ALL_BITS, 1'b1);
     apb_write(line1[43:32], ~line1[31:0] & mask1, 1'b1);
+    apb_check(FRAME_COUNT, 32'h0, ALL_BITS, 1'b1);
+    apb_write(FRAME_COUNT, ALL_BITS, 1'b1);
     apb_check(APB_STATUS, 32'h1, ALL_BITS, 1'b0);
 
     // Stray pixel offered in reset, taken and dropped after release
@@ -1183,6 +1673,7 @@
     apb_check(HEIGHT, HEIGHT_RESET, ALL_BITS, 1'b0);
     apb_check(CTRL, 32'h0, ALL_BITS, 1'b0);
     apb_check(STATUS, 32'h0, ALL_BITS, 1'b0);
+    apb_check(FRAME_COUNT, 32'h0, ALL_BITS, 1'b0);
     apb_check(line1[43:32], line1[31:0], mask1, 1'b0);
     apb_read(line0[43:32], data, error);
     if (error !== 1'b0 || ((data & mask0) !== (line0[31:0] & mask0) && (data & mask0) !== (~line0[31:0] & mask0)))
@@ -1258,6 +1749,7 @@
         // New set once frame 1 has left and frame 2 is discarded
         wait (pixels_sent >= pixel_start[f3]);
         wait_frame_idle();
+        check_counts(stream_count[pixel_start[f3]], "coef_busy: after frame 2 was dropped");
         write_coefficients(entry_set[f3]);
         apb_write(CTRL, 32'h0, 1'b0);
         apb_check(STATUS, FRAME_DROPPED, FRAME_DROPPED | FRAME_ERROR, 1'b0);
@@ -1288,6 +1780,110 @@
     #HOLD s_axis_tvalid = 1'b0;
   endtask
 
+  // FRAME_COUNT from the bench's own events
+  task automatic regs_counts();
+    logic [31:0] values [$];
+    logic [31:0] data;
+    logic        error;
+    longint      offered;
+    int          latency;
+
+    count_expected = count_word(0, 1, 1);
+    own_stream_on();
+    set_size(1, 1);
+    allow_cycles(40 * (phase_cycles + 3 * own_frame_cycles()) + 100000);
+
+    // Reads, status clears and other writes leave the counts
+    own_frames(2);
+    own_errors(3);
+    apb_write(CTRL, 32'h1, 1'b0);
+    own_drops(4);
+    apb_write(CTRL, 32'h0, 1'b0);
+    check_counts(count_word(2, 5, 4), "regs: own events");
+    apb_check(FRAME_COUNT | 12'h3, count_expected, ALL_BITS, 1'b0);
+    apb_check(STATUS, FRAME_ERROR | FRAME_DROPPED, ALL_BITS, 1'b0);
+    apb_write(STATUS, FRAME_ERROR | FRAME_DROPPED, 1'b0);
+    apb_check(STATUS, 32'h0, ALL_BITS, 1'b0);
+    apb_write(CTRL, 32'h0, 1'b0);
+    apb_write(WIDTH, 1, 1'b0);
+    apb_write(HEIGHT, 1, 1'b0);
+    apb_write(INFO, ALL_BITS, 1'b1);
+    check_counts(count_word(2, 5, 4), "regs: writes to other registers");
+
+    // Any value written clears every field and leaves STATUS
+    own_errors(1);
+    apb_write(CTRL, 32'h1, 1'b0);
+    own_drops(1);
+    apb_write(CTRL, 32'h0, 1'b0);
+    apb_write(FRAME_COUNT, ALL_BITS, 1'b0);
+    count_expected = '0;
+    check_counts('0, "regs: FRAME_COUNT written with all ones");
+    apb_check(STATUS, FRAME_ERROR | FRAME_DROPPED, ALL_BITS, 1'b0);
+    values = '{32'h0, 32'h1, 32'h0001_0000, 32'h8000_0000, 32'h0000_FFFF};
+    foreach (values[i]) begin
+      own_frames(1);
+      own_errors(1);
+      check_counts(count_word(1, 0, 1), "regs: own events before a clear");
+      apb_write(FRAME_COUNT, values[i], 1'b0);
+      count_expected = '0;
+      check_counts('0, $sformatf("regs: FRAME_COUNT written with %08h", values[i]));
+    end
+    apb_write(STATUS, FRAME_ERROR | FRAME_DROPPED, 1'b0);
+
+    // ERRORS wraps, with DONE and DROPPED held
+    own_frames(1);
+    apb_write(CTRL, 32'h1, 1'b0);
+    own_drops(3);
+    apb_write(CTRL, 32'h0, 1'b0);
+    own_errors(255);
+    check_counts(count_word(1, 3, 255), "regs: ERRORS at 255");
+    own_errors(1);
+    check_counts(count_word(1, 3, 0), "regs: ERRORS wrapped");
+    own_errors(1);
+    check_counts(count_word(1, 3, 1), "regs: ERRORS after the wrap");
+
+    // DROPPED wraps without a carry into ERRORS
+    apb_write(CTRL, 32'h1, 1'b0);
+    own_drops(252);
+    check_counts(count_word(1, 255, 1), "regs: DROPPED at 255");
+    own_drops(1);
+    check_counts(count_word(1, 0, 1), "regs: DROPPED wrapped");
+    own_drops(1);
+    check_counts(count_word(1, 1, 1), "regs: DROPPED after the wrap");
+    apb_write(CTRL, 32'h0, 1'b0);
+
+    // A start of frame inside a frame, with a tlast that is also wrong for
+    // a first pixel. Whether that is one event or two is left open, so
+    // either count is taken.
+    clear_counts();
+    set_size(2, 2);
+    send_pixel(1'b1, 1'b0, 10'h0F0);
+    send_pixel(1'b1, 1'b1, 10'h0F1);
+    repeat (40) @(posedge clk);
+    apb_read(FRAME_COUNT, data, error);
+    if (error !== 1'b0 || (data !== count_word(0, 0, 1) && data !== count_word(0, 0, 2)))
+      fail($sformatf("regs: start of frame with a wrong tlast inside a frame: pslverr %b, %s",
+                     error, count_text(data)));
+    else
+      $display("regs: start of frame with a wrong tlast inside a frame counts %0d framing errors",
+               data[31:24]);
+    count_expected = data;
+    set_size(1, 1);
+
+    // Clear against count, for each field
+    offered = cycle;
+    own_frames(1);
+    latency = int'(own_quad_cycle - offered);
+    meet_field(DONE_FIELD, latency + 16, "frame end");
+    meet_field(DROPPED_FIELD, 16, "drop");
+    meet_field(ERRORS_FIELD, 16, "framing error");
+
+    apb_write(STATUS, FRAME_ERROR | FRAME_DROPPED, 1'b0);
+    clear_counts();
+    check_counts('0, "regs: counts cleared");
+    own_stream_off();
+  endtask
+
   task automatic run_regs();
     logic [11:0] unmapped [$];
     logic [43:0] line;
@@ -1303,6 +1899,7 @@
     apb_check(WIDTH, WIDTH_RESET, ALL_BITS, 1'b0);
     apb_check(HEIGHT, HEIGHT_RESET, ALL_BITS, 1'b0);
     apb_check(INFO, ch, ALL_BITS, 1'b0);
+    apb_check(FRAME_COUNT, 32'h0, ALL_BITS, 1'b0);
     apb_transfer(1'b0, APB_STATUS, 32'h0, data, error, aborted, waits);
     if (error !== 1'b0 || data !== 32'h0 || waits != 0)
       fail($sformatf("APB_STATUS: pslverr %b, %08h, %0d wait states, expected 0, 0 and none",
@@ -1324,11 +1921,13 @@
     apb_check(WIDTH | 12'h3, WIDTH_RESET, ALL_BITS, 1'b0);
 
     // Unmapped addresses and coefficient words beyond the counts
-    unmapped = '{12'h018, 12'h01C, 12'h0FC, 12'h600, 12'h7F0, 12'hFFC, 12'h1FC, 12'h5FC,
+    unmapped = '{12'h600, 12'h7F0, 12'hFFC, 12'h1FC, 12'h5FC,
                  12'h100 + 12'(4 * layer_words(1)), 12'h200 + 12'(4 * layer_words(2)),
                  12'h300 + 12'(4 * layer_words(3)), 12'h400 + 12'(4 * layer_words(4)),
                  12'h500 + 12'(8 * ch), 12'h540 + 12'(8 * ch), 12'h580 + 12'(8 * ch),
                  12'h5E0};
+    for (int address = 'h01C; address <= 'h0FC; address += 4)
+      unmapped.push_back(12'(address));
     foreach (unmapped[i]) begin
       apb_check(unmapped[i], 32'h0, ALL_BITS, 1'b1);
       apb_write(unmapped[i], ALL_BITS, 1'b1);
@@ -1367,6 +1966,7 @@
     send_pixel(1'b0, 1'b0, 10'h102);
     repeat (200) @(posedge clk);
     apb_check(STATUS, FRAME_ERROR, ALL_BITS, 1'b0);
+    check_counts(count_word(0, 0, 1), "regs: framing error");
 
     // FRAME_DROPPED from a start of frame taken under CTRL.UPDATE
     apb_write(CTRL, 32'h1, 1'b0);
@@ -1375,6 +1975,7 @@
     repeat (200) @(posedge clk);
     apb_write(CTRL, 32'h0, 1'b0);
     apb_check(STATUS, FRAME_ERROR | FRAME_DROPPED, ~FRAME_BUSY, 1'b0);
+    check_counts(count_word(0, 1, 1), "regs: frame dropped");
 
     // Write one to clear, each bit alone
     apb_write(STATUS, 32'h0, 1'b0);
@@ -1383,12 +1984,16 @@
     apb_check(STATUS, FRAME_DROPPED, ~FRAME_BUSY, 1'b0);
     apb_write(STATUS, FRAME_DROPPED, 1'b0);
     apb_check(STATUS, 32'h0, ALL_BITS, 1'b0);
+    check_counts(count_word(0, 1, 1), "regs: flags cleared");
     reg_width  = 2;
     reg_height = 1;
 
+    regs_counts();
+
     // Frame 0 with the next width written mid-frame, then frame 1
     check_coefficients(0);
     run_stream();
+    check_counts(count_word(2, 0, 0), "regs: after the frames");
   endtask
 
   // ==========================================================================
@@ -1452,6 +2057,13 @@
     reg_height = HEIGHT_RESET;
   endtask
 
+  task automatic pulse_rst_n();
+    @(posedge clk);
+    #0.3 rst_n = 1'b0;
+    @(posedge clk);
+    #0.3 rst_n = 1'b1;
+  endtask
+
   // A one-cycle pulse between frames, and a write in the first pclk cycle
   // after it, which either is refused and has no effect or is performed
   task automatic pulse_before_access(input int f1);
@@ -1462,10 +2074,7 @@
 
     wait (pixels_sent >= pixel_start[f1]);
     repeat (20) @(posedge clk);
-    @(posedge clk);
-    #0.3 rst_n = 1'b0;
-    @(posedge clk);
-    #0.3 rst_n = 1'b1;
+    pulse_rst_n();
     apb_transfer(1'b1, WIDTH, entry_width[f1], data, error, aborted, waits);
     $display("core_pulse: first access after the pulse: pslverr %b after %0d wait states",
              error, waits);
@@ -1479,6 +2088,70 @@
     reg_height = HEIGHT_RESET;
   endtask
 
+  // A pulse 300 cycles into a 1 x 1 frame, which is lost with its quad
+  task automatic pulse_in_own_frame();
+    int first;
+
+    set_size(1, 1);
+    first = own_quads;
+    own_pixels(1'b1, 1);
+    repeat (300) @(posedge clk);
+    if (own_quads != first)
+      fail("core_pulse: 1 x 1 frame ended before the pulse");
+    pulse_rst_n();
+  endtask
+
+  // FRAME_COUNT read after one pulse and written after another, each in the
+  // first pclk cycle after a pulse in mid-frame. Either access may be
+  // refused, and the counts read 0 after both outcomes.
+  task automatic pulse_count_access();
+    logic [31:0] data;
+    logic        error;
+    bit          aborted;
+    int          waits;
+    int          first;
+
+    check_counts(count_word(1, 0, 0), "core_pulse: after frame 1");
+    own_stream_on();
+    first = own_quads;
+
+    // Read
+    pulse_in_own_frame();
+    apb_transfer(1'b0, FRAME_COUNT, 32'h0, data, error, aborted, waits);
+    $display("core_pulse: FRAME_COUNT read after the pulse: pslverr %b after %0d wait states",
+             error, waits);
+    if (aborted || data !== 32'h0)
+      fail($sformatf("core_pulse: FRAME_COUNT read after the pulse: pslverr %b, %s",
+                     error, count_text(data)));
+    wait (pclk_edges_since_release >= 4);
+    reg_width      = WIDTH_RESET;
+    reg_height     = HEIGHT_RESET;
+    count_expected = '0;
+    check_counts('0, "core_pulse: after the pulse");
+
+    // Write, with framing errors to clear
+    own_errors(2);
+    check_counts(count_expected, "core_pulse: framing errors");
+    pulse_in_own_frame();
+    apb_transfer(1'b1, FRAME_COUNT, ALL_BITS, data, error, aborted, waits);
+    $display("core_pulse: FRAME_COUNT write after the pulse: pslverr %b after %0d wait states",
+             error, waits);
+    if (aborted)
+      fail("core_pulse: FRAME_COUNT write after the pulse was abandoned");
+    wait (pclk_edges_since_release >= 4);
+    reg_width      = WIDTH_RESET;
+    reg_height     = HEIGHT_RESET;
+    count_expected = '0;
+    check_counts('0, "core_pulse: after the second pulse");
+    own_errors(1);
+    check_counts(count_expected, "core_pulse: framing error after the second pulse");
+
+    repeat (2 * own_frame_cycles()) @(posedge clk);
+    if (own_quads != first)
+      fail($sformatf("core_pulse: %0d quads of 1 x 1 frames cut by rst_n", own_quads - first));
+    own_stream_off();
+  endtask
+
   task automatic run_core_pulse();
     int f0;
     int f1;
@@ -1501,6 +2174,7 @@
       end
     join
     wait_quads(quad_total);
+    pulse_count_access();
   endtask
 
   // ==========================================================================
@@ -1601,6 +2275,83 @@
       fail("apb_hold: the frame starts did not sweep across the coefficient writes");
   endtask
 
+  // presetn in the wait states of a FRAME_COUNT read, then in the first
+  // access cycle of a FRAME_COUNT write. Framing errors follow the cut write
+  // while presetn is low, so a write performed late would clear them.
+  task automatic hold_count_access();
+    logic [31:0] kept;
+    logic [31:0] data;
+    logic        error;
+    bit          aborted;
+    bit          hit;
+    int          waits;
+
+    count_expected = stream_count[pixel_total];
+    check_counts(count_expected, "apb_hold: after the frames");
+
+    // Read
+    hit = 1'b0;
+    repeat (2) @(posedge pclk);
+    fork
+      apb_transfer(1'b0, FRAME_COUNT, 32'h0, data, error, aborted, waits);
+      begin
+        #0.1;
+        wait (apb_psel && apb_penable);
+        @(posedge pclk);
+        #0.7;
+        if (apb_psel) begin
+          presetn     = 1'b0;
+          apb_psel    = 1'b0;
+          apb_penable = 1'b0;
+          hit         = 1'b1;
+        end
+      end
+    join
+    if (!hit || !aborted)
+      fail("apb_hold: FRAME_COUNT read was not cut by presetn");
+    repeat (3) @(posedge pclk);
+    #1.7 presetn = 1'b1;
+    apb_transfer(1'b0, FRAME_COUNT, 32'h0, data, error, aborted, waits);
+    if (aborted || error !== 1'b0 || data !== count_expected)
+      fail($sformatf("apb_hold: first read after a FRAME_COUNT read cut by presetn: pslverr %b, %s, expected %s",
+                     error, count_text(data), count_text(count_expected)));
+
+    // Write
+    repeat (2) @(posedge pclk);
+    fork
+      apb_transfer(1'b1, FRAME_COUNT, ALL_BITS, data, error, aborted, waits);
+      begin
+        #0.1;
+        wait (apb_psel && apb_penable);
+        #0.6;
+        presetn     = 1'b0;
+        apb_psel    = 1'b0;
+        apb_penable = 1'b0;
+      end
+    join
+    if (!aborted)
+      fail("apb_hold: FRAME_COUNT write cut by presetn was not abandoned");
+    fork
+      repeat (12) @(posedge pclk);
+      begin
+        repeat (40) @(posedge clk);
+        own_errors(2);
+      end
+    join
+    #1.7 presetn = 1'b1;
+
+    kept = count_expected;
+    apb_transfer(1'b0, FRAME_COUNT, 32'h0, data, error, aborted, waits);
+    if (aborted || error !== 1'b0 || (data !== kept && data !== count_word(0, 0, 2)))
+      fail($sformatf("apb_hold: first read after a FRAME_COUNT write cut by presetn: pslverr %b, %s, expected %s or %s",
+                     error, count_text(data), count_text(kept), count_text(count_word(0, 0, 2))));
+    else
+      $display("apb_hold: FRAME_COUNT write cut by presetn was %s",
+               data === kept ? "not performed" : "performed once");
+    count_expected = data;
+    check_counts(count_expected, "apb_hold: FRAME_COUNT read again");
+  endtask
+
   task automatic run_apb_hold();
     int f0;
     int r0;
@@ -1623,6 +2374,34 @@
 
     write_size(r0);
     race_frame_start(r0);
+    hold_count_access();
+  endtask
+
+  // ==========================================================================
+  // Run: done_wrap
+  // ==========================================================================
+
+  // DONE wraps only after 65,536 frames. The quickest are 1 x 1 frames taken
+  // back to back, 81 slots each, about 50 million cycles at CH = 3, which is
+  // far too long for the sign-off list, so this run is started by hand.
+  task automatic run_done_wrap();
+    own_stream_on();
+    set_size(1, 1);
+    allow_cycles(65540 * own_frame_cycles());
+
+    own_errors(1);
+    apb_write(CTRL, 32'h1, 1'b0);
+    own_drops(1);
+    apb_write(CTRL, 32'h0, 1'b0);
+    for (int block = 0; block < 16; block++) begin
+      own_frames(block == 15 ? 4095 : 4096);
+      check_counts(count_expected, $sformatf("done_wrap: after block %0d", block));
+    end
+    own_frames(1);
+    check_counts(count_word(0, 1, 1), "done_wrap: DONE wrapped");
+    own_frames(1);
+    check_counts(count_word(1, 1, 1), "done_wrap: DONE after the wrap");
+    own_stream_off();
   endtask
 
   // ==========================================================================
@@ -1651,7 +2430,15 @@
     ch = int'(data[3:0]);
     if (error !== 1'b0 || data[31:4] !== '0 || (ch != 3 && ch != 4))
       abort($sformatf("INFO reads %08h, pslverr %b", data, error));
-    load_cases();
+    if (test_name == "done_wrap") begin
+      entry_count = 0;
+      pixel_total = 0;
+      quad_total  = 0;
+      quad_limit  = 0;
+    end else begin
+      load_cases();
+    end
+    model_counts();
 
     // Watchdog from the slots of every frame
     frame_cycles = 0;
@@ -1665,7 +2452,13 @@
       "stalls": begin
         source_gaps = 1'b1;
         sink_random = 1'b1;
-        run_plain();
+        fork
+          begin
+            run_plain();
+            stream_done = 1'b1;
+          end
+          count_reader();
+        join
       end
       "wide":           run_plain();
       "borders":        run_plain();
@@ -1677,6 +2470,7 @@
       "regs":           run_regs();
       "core_pulse":     run_core_pulse();
       "apb_hold":       run_apb_hold();
+      "done_wrap":      run_done_wrap();
       default:          abort("unknown test");
     endcase
 
@@ -1685,6 +2479,13 @@
     if (quad_index != quad_total)
       fail($sformatf("%0d quads received, %0d expected", quad_index, quad_total));
 
+    // Counts of a stream without resets or own events
+    case (test_name)
+      "workload", "stalls", "wide", "borders", "apb_reset", "apb_core_reset", "coef_busy":
+        check_counts(stream_count[pixel_total], $sformatf("%s: end of the stream", test_name));
+      default: ;
+    endcase
+
     if (test_name == "workload")
       report_workload();
     $display("FIGURE dec_latency_cycles %0d", dec_failures == 0 ? 2 : dec_lag);
