deliberate test bug: FRAME_COUNT saturates at 0xFFFF instead of wrapping to 0.
Expect: count_wrapped

--- a/rtl/frame_ctrl.v
+++ b/rtl/frame_ctrl.v
@@ -130,7 +130,7 @@
   always @(posedge clk) begin
     if (!rst_n)
       frame_count <= 16'd0;
-    else if (frame_ends)
+    else if (frame_ends && frame_count != 16'hffff)
       frame_count <= frame_count + 16'd1;
   end
 
