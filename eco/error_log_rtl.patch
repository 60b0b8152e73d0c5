diff -ruN a/rtl/top/llc_csr.sv b/rtl/top/llc_csr.sv
--- a/rtl/top/llc_csr.sv	2026-12-23 15:45:11.048639539 +0000
+++ b/rtl/top/llc_csr.sv	2026-12-23 16:00:12.429700913 +0000
@@ -47,6 +47,7 @@
   // Events
   input  logic        ev_data_fix,
   input  logic        ev_data_err,
+  input  logic [7:0]  ev_data_err_tag,
   input  logic        ev_write_drop,
   input  logic        ev_hint_conflict,
   input  logic        ev_queue_drop,
@@ -63,6 +64,7 @@
   localparam logic [7:0] ADDRESS_STATUS = 8'h83;
   localparam logic [7:0] ADDRESS_SLOTS  = 8'h84;
   localparam logic [7:0] ADDRESS_REUSE  = 8'h85;
+  localparam logic [7:0] ADDRESS_ERR_LOG = 8'h86;
 
   localparam logic [23:0] EPOCH_LENGTH_RESET = 24'h010000;
   localparam logic [7:0]  MARGIN_RESET       = 8'd16;
@@ -222,6 +224,7 @@
   logic       select_status;
   logic       select_slots;
   logic       select_reuse;
+  logic       select_error_log;
   logic       select_counter;
   logic [2:0] counter_index;
 
@@ -233,11 +236,13 @@
   assign select_status  = capture_address == ADDRESS_STATUS;
   assign select_slots   = capture_address == ADDRESS_SLOTS;
   assign select_reuse   = capture_address == ADDRESS_REUSE;
+  assign select_error_log = capture_address == ADDRESS_ERR_LOG;
   assign select_counter = capture_address[7:3] == 5'b10001;
   assign counter_index  = capture_address[2:0];
 
   assign execute_bad = capture_address[7] && !(select_ctrl || select_epoch || select_inject
-                       || select_status || select_slots || select_reuse || select_counter);
+                       || select_status || select_slots || select_reuse || select_error_log
+                       || select_counter);
 
   // Control registers
   logic [2:0] inject_arm;
@@ -288,14 +293,17 @@
   // The event pulses are registered first because some come from the east strip. A clear
   // and an event in the same cycle leave the counter at one, so no event is lost.
   logic [NUM_COUNTERS-1:0] event_pulse;
+  logic [7:0]              event_tag;
   logic [31:0]             counter [NUM_COUNTERS];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       event_pulse <= '0;
+      event_tag   <= 8'd0;
     end else begin
       event_pulse <= {ev_meta_hit, ev_pf_drop, ev_meta_err, ev_queue_drop, ev_hint_conflict,
                       ev_write_drop, ev_data_err, ev_data_fix};
+      event_tag   <= ev_data_err_tag;
     end
   end
 
@@ -311,9 +319,35 @@
     end
   end
 
+  // Error log
+  // It takes the data error pulse in the cycle that counter 1 counts it. As with the
+  // counters, an error in the cycle of the clearing write is logged after the clear.
+  logic       error_log_valid;
+  logic       error_log_overflow;
+  logic [7:0] error_log_tag;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      error_log_valid    <= 1'b0;
+      error_log_overflow <= 1'b0;
+      error_log_tag      <= 8'd0;
+    end else if (execute && capture_write && select_error_log) begin
+      error_log_valid    <= event_pulse[1];
+      error_log_overflow <= 1'b0;
+      error_log_tag      <= event_pulse[1] ? event_tag : 8'd0;
+    end else if (event_pulse[1]) begin
+      if (error_log_valid) begin
+        error_log_overflow <= 1'b1;
+      end else begin
+        error_log_valid <= 1'b1;
+        error_log_tag   <= event_tag;
+      end
+    end
+  end
+
   // Response value
-  // A write answers with the value after the write, except a counter, which answers with
-  // its value before the clear.
+  // A write answers with the value after the write, except a counter or the error log,
+  // which answers with its value before the clear.
   always_comb begin
     execute_value = 64'd0;
 
@@ -355,6 +389,12 @@
       execute_value[31:0] = reuse;
     end
 
+    if (select_error_log) begin
+      execute_value[0]    = error_log_valid;
+      execute_value[1]    = error_log_overflow;
+      execute_value[15:8] = error_log_tag;
+    end
+
     if (select_counter) begin
       execute_value[31:0] = counter[counter_index];
     end
diff -ruN a/rtl/top/llc_east_merge.sv b/rtl/top/llc_east_merge.sv
--- a/rtl/top/llc_east_merge.sv	2026-12-23 15:45:11.048697077 +0000
+++ b/rtl/top/llc_east_merge.sv	2026-12-23 16:00:12.429776094 +0000
@@ -33,7 +33,8 @@
 
   // Events
   output logic         data_fix,
-  output logic         data_err
+  output logic         data_err,
+  output logic [7:0]   data_err_tag
 );
 
   logic line_valid;
@@ -62,21 +63,32 @@
     end
   end
 
-  // Valid, tag, error and events
+  // Valid, error and events
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       e_rd_valid <= 1'b0;
-      e_rd_tag <= '0;
       e_rd_err <= 1'b0;
       data_fix <= 1'b0;
       data_err <= 1'b0;
     end else begin
       e_rd_valid <= line_valid | missing_valid;
-      e_rd_tag <= north_tag | south_tag | missing_tag;
       e_rd_err <= north_err | south_err | missing_valid;
       data_fix <= north_fix | south_fix;
       data_err <= north_err | south_err;
     end
   end
 
+  // Tag and its copy for the error log
+  // Both need keep, because synthesis merges equal registers and drops an unmarked one.
+  (* keep *)
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      e_rd_tag <= '0;
+      data_err_tag <= '0;
+    end else begin
+      e_rd_tag <= north_tag | south_tag | missing_tag;
+      data_err_tag <= north_tag | south_tag | missing_tag;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/top/llc_slice.sv b/rtl/top/llc_slice.sv
--- a/rtl/top/llc_slice.sv	2026-12-23 15:45:11.049359901 +0000
+++ b/rtl/top/llc_slice.sv	2026-12-23 16:00:12.430539486 +0000
@@ -307,8 +307,9 @@
   );
 
   // East output register
-  logic ev_data_fix;
-  logic ev_data_err;
+  logic       ev_data_fix;
+  logic       ev_data_err;
+  logic [7:0] ev_data_err_tag;
 
   llc_east_merge u_east_merge (
     .clk           (clk),
@@ -331,7 +332,8 @@
     .e_rd_tag      (e_rd_tag),
     .e_rd_err      (e_rd_err),
     .data_fix      (ev_data_fix),
-    .data_err      (ev_data_err)
+    .data_err      (ev_data_err),
+    .data_err_tag  (ev_data_err_tag)
   );
 
   // Prefetcher
@@ -469,6 +471,7 @@
     .cmd_ready        (w_cmd_ready),
     .ev_data_fix      (ev_data_fix),
     .ev_data_err      (ev_data_err),
+    .ev_data_err_tag  (ev_data_err_tag),
     .ev_write_drop    (write_drop),
     .ev_hint_conflict (ev_hint_conflict),
     .ev_queue_drop    (ev_queue_drop),
