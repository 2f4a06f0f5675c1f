ECO 1: STATUS bit 7 FRAME_DONE and the FRAME_COUNT register at 0x00C

--- a/rtl/callanderine_ltm.v
+++ b/rtl/callanderine_ltm.v
@@ -107,6 +107,9 @@
   wire [5:0]  status_clear;
   wire [5:0]  status_core;
   wire        frame_busy;
+  wire        frame_done_clear;
+  wire        frame_done;
+  wire [15:0] frame_count;
   wire        curve_write;
   wire [5:0]  curve_index;
   wire [19:0] curve_data;
@@ -133,6 +136,9 @@
     .status_clear         (status_clear),
     .status_core          (status_core),
     .frame_busy           (frame_busy),
+    .frame_done_clear     (frame_done_clear),
+    .frame_done           (frame_done),
+    .frame_count          (frame_count),
     .curve_write          (curve_write),
     .curve_index          (curve_index),
     .curve_data           (curve_data),
@@ -175,6 +181,7 @@
     .curves_invalid       (curves_invalid),
     .frame_height_setting (frame_height_setting),
     .status_clear         (status_clear),
+    .frame_done_clear     (frame_done_clear),
     .missing_pixel        (missing_pixel),
     .tlast_error          (tlast_error),
     .tuser_error          (tuser_error),
@@ -187,7 +194,9 @@
     .height               (height),
     .input_row            (input_row),
     .bypass               (bypass),
-    .status_core          (status_core)
+    .status_core          (status_core),
+    .frame_done           (frame_done),
+    .frame_count          (frame_count)
   );
 
   axis_rx u_axis_rx (
--- a/rtl/ctrl_regs.v
+++ b/rtl/ctrl_regs.v
@@ -20,6 +20,9 @@
   output wire [5:0]  status_clear,
   input  wire [5:0]  status_core,
   input  wire        frame_busy,
+  output wire        frame_done_clear,
+  input  wire        frame_done,
+  input  wire [15:0] frame_count,
 
   output wire        curve_write,
   output wire [5:0]  curve_index,
@@ -38,13 +41,15 @@
   reg        curve_refused_q;
   reg        curves_invalid_q;
   reg [5:0]  status_clear_q;
+  reg        frame_done_clear_q;
 
   // Decode the write address
   wire write_ctrl   = reg_write_address[11:2] == 10'h000;
   wire write_height = reg_write_address[11:2] == 10'h001;
   wire write_status = reg_write_address[11:2] == 10'h002;
+  wire write_count  = reg_write_address[11:2] == 10'h003;
   wire write_curve  = reg_write_address[11:8] == 4'h1;
-  wire write_mapped = write_ctrl | write_height | write_status | write_curve;
+  wire write_mapped = write_ctrl | write_height | write_status | write_count | write_curve;
 
   // Refuse curve writes while a frame is in flight
   wire curve_refuse = reg_write & write_curve & frame_busy;
@@ -83,6 +88,7 @@
       curve_refused_q  <= 1'b0;
       curves_invalid_q <= 1'b0;
       status_clear_q   <= 6'd0;
+      frame_done_clear_q <= 1'b0;
     end else begin
       if (curve_refuse)
         curve_refused_q <= 1'b1;
@@ -96,6 +102,7 @@
 
       // Register the clear pulse so the core sees it only after the judging edge
       status_clear_q <= clear_status ? reg_write_data[5:0] : 6'd0;
+      frame_done_clear_q <= clear_status & reg_write_data[7];
     end
   end
 
@@ -104,21 +111,24 @@
   assign curves_invalid       = curves_invalid_q;
   assign frame_height_setting = height_q;
   assign status_clear         = status_clear_q;
+  assign frame_done_clear     = frame_done_clear_q;
 
   // Read multiplexer
   wire read_ctrl   = reg_read_address[11:2] == 10'h000;
   wire read_height = reg_read_address[11:2] == 10'h001;
   wire read_status = reg_read_address[11:2] == 10'h002;
+  wire read_count  = reg_read_address[11:2] == 10'h003;
   wire read_curve  = reg_read_address[11:8] == 4'h1;
 
   assign curve_read_index = reg_read_address[7:2];
 
   assign reg_read_data = read_ctrl   ? {30'd0, curve_update_q, enable_q} :
                          read_height ? {20'd0, height_q} :
-                         read_status ? {22'd0, curves_invalid_q, frame_busy, 1'b0, curve_refused_q, status_core} :
+                         read_status ? {22'd0, curves_invalid_q, frame_busy, frame_done, curve_refused_q, status_core} :
+                         read_count  ? {16'd0, frame_count} :
                          read_curve  ? {8'd0, curve_read_data[19:12], 4'd0, curve_read_data[11:0]} :
                                        32'd0;
 
-  assign reg_read_response = (read_ctrl | read_height | read_status | read_curve) ? OKAY : DECERR;
+  assign reg_read_response = (read_ctrl | read_height | read_status | read_count | read_curve) ? OKAY : DECERR;
 
 endmodule
--- a/rtl/frame_ctrl.v
+++ b/rtl/frame_ctrl.v
@@ -11,6 +11,7 @@
   input  wire        curves_invalid,
   input  wire [11:0] frame_height_setting,
   input  wire [5:0]  status_clear,
+  input  wire        frame_done_clear,
 
   input  wire        missing_pixel,
   input  wire        tlast_error,
@@ -25,7 +26,9 @@
   output reg  [11:0] height,
   output wire        input_row,
   output reg         bypass,
-  output wire [5:0]  status_core
+  output wire [5:0]  status_core,
+  output reg         frame_done,
+  output reg  [15:0] frame_count
 );
 
   // Decode a start at the pins
@@ -118,4 +121,42 @@
 
   assign status_core = status_q;
 
+  // Count the frames that end normally
+  // The count steps at the edge at which BUSY falls, one edge before the
+  // block is idle, so a read that samples at the idle edge includes the frame.
+  // FRAME_DONE is set at the same edge.
+  wire frame_ends = frame_busy & frame_end;
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      frame_count <= 16'd0;
+    else if (frame_ends)
+      frame_count <= frame_count + 16'd1;
+  end
+
+  // Keep FRAME_DONE
+  // A clear reaches this domain on the two edges after the one that judges
+  // it. One judged at or before the idle edge must not wipe the frame that
+  // just ended, and one judged later must wipe it on its first edge, so that
+  // a read taken with it already sees the bit cleared. The set therefore holds
+  // off the first edge of a clear for two edges and its second edge for three.
+  // Two clears are always judged at least two axil_clk edges apart, so a
+  // clear with no clear at the edge before is on its first edge.
+  reg [2:0] frame_done_hold;
+  reg       frame_done_clear_last;
+  wire      frame_done_wipe = frame_done_clear & ~|frame_done_hold[1:0] &
+                              ~(frame_done_hold[2] & frame_done_clear_last);
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      frame_done_hold       <= 3'd0;
+      frame_done_clear_last <= 1'b0;
+      frame_done            <= 1'b0;
+    end else begin
+      frame_done_hold       <= {frame_done_hold[1:0], frame_ends};
+      frame_done_clear_last <= frame_done_clear;
+      frame_done            <= (frame_done & ~frame_done_wipe) | frame_ends;
+    end
+  end
+
 endmodule
