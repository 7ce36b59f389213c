--- a/rtl/anguilla_occ.v
+++ b/rtl/anguilla_occ.v
@@ -278,6 +278,7 @@
 
     // Fetch decision and window fill
     wire        d_take;
+    wire        d_complete;
     wire        queue_full;
     wire [7:0]  prev_address;
     wire [7:0]  next_address;
@@ -293,6 +294,7 @@
         .d_valid         (d_valid),
         .d_frame         (d_frame),
         .d_class         (d_class),
+        .d_width         (d_width),
         .d_prev_tx       (d_prev_tx),
         .d_prev_ty       (d_prev_ty),
         .d_next_tx       (d_next_tx),
@@ -305,7 +307,9 @@
         .b_next_tx       (b_next_tx),
         .b_next_ty       (b_next_ty),
         .d_take          (d_take),
+        .d_complete      (d_complete),
         .fe_en           (fe_en),
+        .band_threshold  (cfg_band_threshold),
         .queue_full      (queue_full),
         .fetch_req_valid (fetch_req_valid),
         .fetch_req_ready (fetch_req_ready),
@@ -377,6 +381,7 @@
         .clk           (core_clk),
         .rst_n         (core_rst_sync_n),
         .push          (d_take),
+        .push_complete (d_complete),
         .d_row         (d_row),
         .d_col         (d_col),
         .d_frame       (d_frame),
--- a/rtl/occ_fetch_ctrl.v
+++ b/rtl/occ_fetch_ctrl.v
@@ -7,6 +7,7 @@
     input  wire        d_valid,
     input  wire [3:0]  d_frame,
     input  wire [1:0]  d_class,
+    input  wire [5:0]  d_width,
     input  wire [6:0]  d_prev_tx,
     input  wire [6:0]  d_prev_ty,
     input  wire [6:0]  d_next_tx,
@@ -19,8 +20,11 @@
     input  wire [6:0]  b_next_tx,
     input  wire [6:0]  b_next_ty,
     output wire        d_take,
+    output wire        d_complete,
     output wire        fe_en,
 
+    input  wire [2:0]  band_threshold,
+
     input  wire        queue_full,
 
     output reg         fetch_req_valid,
@@ -65,7 +69,10 @@
     reg [7:0]  next_held;
 
     // Decision conditions
-    wire band_block = d_class == 2'd2 || d_class == 2'd3;
+    // A band narrower than the threshold is decided like a block without a
+    // band, so it reads, requests and tags no window.
+    wire narrow_band = d_width < {3'd0, band_threshold};
+    wire band_block = (d_class == 2'd2 || d_class == 2'd3) && !narrow_band;
     wire fill_busy = fetch_req_valid | fetch_rsp_ready | fill_last;
     wire decide = d_valid & ~pass_active & ~fill_busy & ~queue_full;
     wire decide_band = decide & band_block;
@@ -155,6 +162,7 @@
 
     // Take the block or stall the front end
     assign d_take = decide & (~band_block | both_hit);
+    assign d_complete = ~band_block;
     assign fe_en = ~d_valid | d_take;
 
     wire pass_start = decide_band & both_hit;
--- a/rtl/occ_result.v
+++ b/rtl/occ_result.v
@@ -5,6 +5,7 @@
     input  wire        rst_n,
 
     input  wire        push,
+    input  wire        push_complete,
     input  wire [7:0]  d_row,
     input  wire [7:0]  d_col,
     input  wire [3:0]  d_frame,
@@ -67,7 +68,7 @@
                 if (!rst_n)
                     done <= 1'b0;
                 else if (push && tail == INDEX)
-                    done <= ~d_class[1];
+                    done <= push_complete;
                 else if (mask_complete && finish == INDEX)
                     done <= 1'b1;
             end
