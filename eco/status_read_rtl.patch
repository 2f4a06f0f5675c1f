STATUS read taken with a clear: bits 0 to 5 are returned with the registered clear applied

--- a/rtl/ctrl_regs.v
+++ b/rtl/ctrl_regs.v
@@ -114,6 +114,12 @@
   assign frame_done_clear     = frame_done_clear_q;
 
   // Read multiplexer
+  // A clear of bits 0 to 5 reaches the core on the two clk edges after its
+  // judging edge, and a read taken with it samples between them. The read
+  // therefore returns those bits with the registered clear already applied,
+  // as the second edge leaves them.
+  wire [5:0] status_read = status_core & ~status_clear_q;
+
   wire read_ctrl   = reg_read_address[11:2] == 10'h000;
   wire read_height = reg_read_address[11:2] == 10'h001;
   wire read_status = reg_read_address[11:2] == 10'h002;
@@ -124,7 +130,7 @@
 
   assign reg_read_data = read_ctrl   ? {30'd0, curve_update_q, enable_q} :
                          read_height ? {20'd0, height_q} :
-                         read_status ? {22'd0, curves_invalid_q, frame_busy, frame_done, curve_refused_q, status_core} :
+                         read_status ? {22'd0, curves_invalid_q, frame_busy, frame_done, curve_refused_q, status_read} :
                          read_count  ? {16'd0, frame_count} :
                          read_curve  ? {8'd0, curve_read_data[19:12], 4'd0, curve_read_data[11:0]} :
                                        32'd0;
--- a/rtl/frame_ctrl.v
+++ b/rtl/frame_ctrl.v
@@ -98,7 +98,8 @@
   // Every set reaches the register two edges after the pixel that causes
   // it, as the protocol errors do through the input registers. A clear
   // judged at that pixel's edge acts on the two following edges, so the
-  // set of the same edge wins.
+  // set of the same edge wins. A read taken with the clear samples between
+  // those two edges; ctrl_regs applies the clear to the bits it returns.
   reg        height_error;
   reg        height_error_delayed;
   reg        curve_bypass;
