deliberate test bug: bit 16 of the FRAME_COUNT read returns count bit 15, which stays 0 until frame 32,768.
Expect: read_upper

--- a/rtl/ctrl_regs.v
+++ b/rtl/ctrl_regs.v
@@ -131,7 +131,7 @@
   assign reg_read_data = read_ctrl   ? {30'd0, curve_update_q, enable_q} :
                          read_height ? {20'd0, height_q} :
                          read_status ? {22'd0, curves_invalid_q, frame_busy, frame_done, curve_refused_q, status_read} :
-                         read_count  ? {16'd0, frame_count} :
+                         read_count  ? {15'd0, frame_count[15], frame_count} :
                          read_curve  ? {8'd0, curve_read_data[19:12], 4'd0, curve_read_data[11:0]} :
                                        32'd0;
 
