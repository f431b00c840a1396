diff --git a/rtl/line_ctl_pix.sv b/rtl/line_ctl_pix.sv
index 3123954..7deca65 100644
--- a/rtl/line_ctl_pix.sv
+++ b/rtl/line_ctl_pix.sv
@@ -19,32 +19,31 @@ module line_ctl_pix (
 );
 
   // pin registers
-  // these and their delayed copies reset high, so a level that is already
-  // high when the reset is released is not taken as a rising edge
+  // the pins are sampled in reset as well and only the delayed copies reset high, so a level
+  // that is high across the release is no rising edge, while a strobe on the first edge after
+  // the release is one
   logic        frame_pin;
   logic        frame_last;
   logic        line_start_pin;
   logic        line_start_last;
   logic [10:0] line_pin;
 
+  always_ff @(posedge clk) begin
+    frame_pin      <= vid_frame;
+    line_start_pin <= vid_line_start;
+    line_pin       <= vid_line;
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      frame_pin       <= 1'b1;
       frame_last      <= 1'b1;
-      line_start_pin  <= 1'b1;
       line_start_last <= 1'b1;
     end else begin
-      frame_pin       <= vid_frame;
       frame_last      <= frame_pin;
-      line_start_pin  <= vid_line_start;
       line_start_last <= line_start_pin;
     end
   end
 
-  always_ff @(posedge clk) begin
-    line_pin <= vid_line;
-  end
-
   logic frame_rise;
   logic line_start_rise;
 
