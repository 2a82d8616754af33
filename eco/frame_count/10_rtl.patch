--- a/rtl/sru_ctrl.sv
+++ b/rtl/sru_ctrl.sv
@@ -56,6 +56,7 @@
   localparam logic [9:0] WIDTH_WORD  = 10'h002;
   localparam logic [9:0] HEIGHT_WORD = 10'h003;
   localparam logic [9:0] INFO_WORD   = 10'h004;
+  localparam logic [9:0] COUNT_WORD  = 10'h006;
 
   // Control and status registers
   logic        update;
@@ -64,6 +65,9 @@
   logic        frame_dropped;
   logic [10:0] width;
   logic [10:0] height;
+  logic [15:0] done_count;
+  logic [7:0]  dropped_count;
+  logic [7:0]  error_count;
 
   // Frame state
   logic        running;
@@ -99,6 +103,8 @@
   logic        first_error;
   logic        discard;
   logic        frame_done;
+  logic        count_done;
+  logic        count_error;
 
   // Register access
   logic        select_ctrl;
@@ -106,11 +112,13 @@
   logic        select_width;
   logic        select_height;
   logic        select_info;
+  logic        select_count;
   logic        select_coef;
   logic        write_ctrl;
   logic        write_status;
   logic        write_width;
   logic        write_height;
+  logic        write_count;
   logic        width_bad;
   logic        height_bad;
   logic        access_bad;
@@ -262,6 +270,13 @@
     end
   end
 
+  // Frame events
+  // An abandoned frame drains with its next slot still inside the picture,
+  // a complete one with it below the last row, so row_inside tells them
+  // apart and no flop is needed to remember the abandon.
+  assign count_done  = frame_done && !row_inside;
+  assign count_error = abandon || first_error;
+
   // ------------------------------------------------------------------------
   // Register access
   // ------------------------------------------------------------------------
@@ -271,6 +286,7 @@
   assign select_width  = access_addr == WIDTH_WORD;
   assign select_height = access_addr == HEIGHT_WORD;
   assign select_info   = access_addr == INFO_WORD;
+  assign select_count  = access_addr == COUNT_WORD;
   assign select_coef   = access_addr[9:6] >= 4'd1 && access_addr[9:6] <= 4'd5;
 
   assign width_bad  = access_wdata[10:0] == 11'd0 || access_wdata[10:0] > WIDTH_MAX;
@@ -280,6 +296,7 @@
   assign write_status = access && access_write && select_status;
   assign write_width  = access && access_write && select_width && !width_bad;
   assign write_height = access && access_write && select_height && !height_bad;
+  assign write_count  = access && access_write && select_count;
   assign coef_write   = access && access_write && select_coef && !frame_busy;
 
   always_comb begin
@@ -292,7 +309,7 @@
     end else if (select_coef) begin
       access_bad = !coef_hit || (access_write && frame_busy);
     end else begin
-      access_bad = !select_ctrl && !select_status;
+      access_bad = !select_ctrl && !select_status && !select_count;
     end
   end
 
@@ -313,6 +330,9 @@
     if (select_info) begin
       read_value[3:0] = 4'(CH);
     end
+    if (select_count) begin
+      read_value = {error_count, dropped_count, done_count};
+    end
   end
 
   // Writable registers
@@ -345,6 +365,31 @@
     end
   end
 
+  // Frame counters, a count wins over a clear in the same cycle
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      done_count    <= '0;
+      dropped_count <= '0;
+      error_count   <= '0;
+    end else begin
+      if (write_count) begin
+        done_count <= {15'd0, count_done};
+      end else if (count_done) begin
+        done_count <= done_count + 16'd1;
+      end
+      if (write_count) begin
+        dropped_count <= {7'd0, first_drop};
+      end else if (first_drop) begin
+        dropped_count <= dropped_count + 8'd1;
+      end
+      if (write_count) begin
+        error_count <= {7'd0, count_error};
+      end else if (count_error) begin
+        error_count <= error_count + 8'd1;
+      end
+    end
+  end
+
   // Response, one cycle after the access
   always_ff @(posedge clk) begin
     if (rst) begin
