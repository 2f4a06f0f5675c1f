deliberate test bug: a frame end at an edge with rst_n low still counts, because the end takes priority over the reset.
Expect: count_cleared

--- a/rtl/frame_ctrl.v
+++ b/rtl/frame_ctrl.v
@@ -128,10 +128,10 @@
   wire frame_ends = frame_busy & frame_end;
 
   always @(posedge clk) begin
-    if (!rst_n)
-      frame_count <= 16'd0;
-    else if (frame_ends)
+    if (frame_ends)
       frame_count <= frame_count + 16'd1;
+    else if (!rst_n)
+      frame_count <= 16'd0;
   end
 
   // Keep FRAME_DONE
