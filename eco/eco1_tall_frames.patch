ECO 1: the tall-frame bench expects STATUS.FRAME_DONE and checks FRAME_COUNT

--- a/tb/tall_frames_tb.sv
+++ b/tb/tall_frames_tb.sv
@@ -17,6 +17,10 @@
   localparam int MAX_FRAMES = 2;
   localparam int REPORT_LIMIT = 10;
 
+  // Frame-end registers
+  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h00c;
+  localparam logic [31:0] FRAME_DONE = 32'h080;
+
   // A slot holds the largest frame and one guard word, which catches a long file.
   localparam int SLOT_PIXELS = MAX_HEIGHT * WIDTH + 1;
   localparam logic [15:0] UNSET = 16'hf000;
@@ -276,6 +280,7 @@
     for (int i = 0; i < 64; i++) reg_expect(ADDR_CURVE + 12'(4 * i), curve_words[i] & CURVE_MASK);
     reg_write(ADDR_HEIGHT, frame_height[0]);
     reg_expect(ADDR_STATUS, 0);
+    reg_expect(ADDR_FRAME_COUNT, 0);
     note("curves written and read back");
 
     // Plan every frame at the minimum blanking after the one before
@@ -290,18 +295,24 @@
       note($sformatf("frame %0d: %0d lines, TUSER at edge %0d", f, frame_height[f], frame_start[f]));
 
     // Check each frame runs on the curves, set the height of the next, and
-    // see BUSY still set at the last edge in flight
+    // see BUSY still set at the last edge in flight, with FRAME_DONE from
+    // the frame before and the count stepping only once the frame has ended
     for (int f = 0; f < frames; f++) begin
       wait_edge(frame_start[f] + 4000);
-      reg_expect(ADDR_STATUS, BUSY);
+      reg_expect(ADDR_STATUS, f == 0 ? BUSY : BUSY | FRAME_DONE);
+      reg_expect(ADDR_FRAME_COUNT, f);
       if (f + 1 < frames) reg_write(ADDR_HEIGHT, frame_height[f + 1]);
-      reg_expect_at(frame_start[f] + frame_length(frame_height[f]) - 3, ADDR_STATUS, BUSY);
+      reg_expect_at(frame_start[f] + frame_length(frame_height[f]) - 3, ADDR_STATUS, f == 0 ? BUSY : BUSY | FRAME_DONE);
       note($sformatf("frame %0d: BUSY at edge %0d, its last in flight", f, frame_start[f] + frame_length(frame_height[f]) - 1));
+      reg_expect(ADDR_FRAME_COUNT, f + 1);
+      note($sformatf("frame %0d: FRAME_COUNT %0d after its end", f, f + 1));
     end
 
-    // Wait for the last frame to end, with no sticky status bit set
+    // Wait for the last frame to end, with FRAME_DONE alone set and every frame counted
     wait_edge(end_edge + 8);
-    reg_expect(ADDR_STATUS, 0);
+    reg_expect(ADDR_STATUS, FRAME_DONE);
+    reg_expect(ADDR_FRAME_COUNT, frames);
+    note($sformatf("FRAME_DONE set and FRAME_COUNT %0d after the last frame", frames));
     finish_run();
   end
 
