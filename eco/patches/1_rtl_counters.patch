diff --git a/rtl/qm_line_rx.sv b/rtl/qm_line_rx.sv
--- a/rtl/qm_line_rx.sv
+++ b/rtl/qm_line_rx.sv
@@ -176,10 +176,13 @@ module qm_line_rx (
 
     assign drop_next = drop_binary + 16'd1;
 
+    // The count holds at the Gray code of 0xFFFF.
+    localparam logic [15:0] DROP_GRAY_LIMIT = 16'h8000;
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             drop_gray <= '0;
-        end else if (lost_first) begin
+        end else if (lost_first && drop_gray != DROP_GRAY_LIMIT) begin
             drop_gray <= drop_next ^ (drop_next >> 1);
         end
     end
diff --git a/rtl/qm_regfile.sv b/rtl/qm_regfile.sv
--- a/rtl/qm_regfile.sv
+++ b/rtl/qm_regfile.sv
@@ -35,7 +35,7 @@ module qm_regfile #(
     input  logic        scan_en
 );
 
-    localparam logic [31:0] BLOCK_ID = 32'h0A51_0001;
+    localparam logic [31:0] BLOCK_ID = 32'h0A51_0002;
 
     logic        queue_valid;
     logic        threshold_access;
@@ -101,6 +101,7 @@ module qm_regfile #(
     end
 
     // live counters
+    // The drop and error counts hold at 0xFFFF, and the packet counts wrap.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             live_words_written <= '0;
@@ -118,12 +119,12 @@ module qm_regfile #(
             live_cycles <= live_cycles + 32'd1;
             live_words_written <= live_words_written + 32'(ev_word_written);
             live_words_read <= live_words_read + 32'(ev_word_read);
-            drop_malformed <= drop_malformed + 16'(ev_drop_malformed);
-            drop_threshold <= drop_threshold + 16'(ev_drop_threshold);
-            drop_pages <= drop_pages + 16'(ev_drop_pages);
-            cut_packets <= cut_packets + 16'(ev_cut);
-            empty_requests <= empty_requests + 16'(ev_empty_request);
-            length_errors <= length_errors + 16'(ev_length_error);
+            drop_malformed <= drop_malformed + 16'(ev_drop_malformed && !(&drop_malformed));
+            drop_threshold <= drop_threshold + 16'(ev_drop_threshold && !(&drop_threshold));
+            drop_pages <= drop_pages + 16'(ev_drop_pages && !(&drop_pages));
+            cut_packets <= cut_packets + 16'(ev_cut && !(&cut_packets));
+            empty_requests <= empty_requests + 16'(ev_empty_request && !(&empty_requests));
+            length_errors <= length_errors + 16'(ev_length_error && !(&length_errors));
             packets_enqueued <= packets_enqueued + 16'(ev_commit);
             packets_dequeued <= packets_dequeued + 16'(ev_dequeue);
         end
