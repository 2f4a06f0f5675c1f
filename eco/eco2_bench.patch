ECO 2: the bench expects STATUS.FRAME_ERROR where the existing runs end frames with stream errors, runs a new run frame_error, and with +then=NAME runs a second test after both resets in the same simulation

--- a/tb/callanderine_ltm_tb.sv
+++ b/tb/callanderine_ltm_tb.sv
@@ -18,9 +18,10 @@
   // Frame-end registers
   localparam logic [11:0] ADDR_FRAME_COUNT = 12'h00c;
   localparam logic [31:0] FRAME_DONE = 32'h080;
+  localparam logic [31:0] FRAME_ERROR = 32'h400;
 
   // STATUS bits that rst_n keeps, with the unnamed ones
-  localparam logic [31:0] STATUS_KEPT = ~32'h1bf;
+  localparam logic [31:0] STATUS_KEPT = ~32'h5bf;
 
   // Test cases
   localparam int CASE_WORKLOAD_A = 0;
@@ -46,12 +47,19 @@
   int reads_checked = 0;
   int writes_checked = 0;
   string test_name = "workload";
+  string then_name = "";
+  int run_from = 0;
+
+  // Print the counts of the current run
+  function automatic void report_run();
+    $display("run %s: %0d output pixels, %0d writes and %0d reads checked, %0d errors, %0d edges",
+             test_name, pixels_checked, writes_checked, reads_checked, error_count, edge_count - run_from);
+  endfunction
 
   // Print the verdict and stop
   // A failing run also ends through $fatal, so the exit code tells as well.
   function automatic void end_run();
-    $display("run %s: %0d output pixels, %0d writes and %0d reads checked, %0d errors, %0d edges",
-             test_name, pixels_checked, writes_checked, reads_checked, error_count, edge_count);
+    report_run();
     if (error_count == 0) begin
       $display("BENCH PASS");
       $finish;
@@ -159,7 +167,7 @@
   // A plan drives the lines of one case from its TUSER edge, up to its stop
   // edge. An override replaces what is driven at one edge, to inject a fault.
   // Stray input fills the edges of its window that no plan drives.
-  localparam int PLAN_SLOTS = 16;
+  localparam int PLAN_SLOTS = 32;
   int plan_count = 0;
   int plan_start [PLAN_SLOTS];
   int plan_stop [PLAN_SLOTS];
@@ -246,6 +254,9 @@
   logic [11:0] height = 12'd16;
   logic [6:0] sticky = '0;
   bit frame_done = 1'b0;
+  bit frame_error = 1'b0;
+  bit frame_faulted = 1'b0;
+  logic [3:0] new_stream_bits [4] = '{4{4'b0}};
   logic [15:0] frames_ended = '0;
   bit curves_invalid = 1'b0;
   logic [19:0] curve_table [64];
@@ -272,13 +283,27 @@
   // Bits of STATUS and FRAME_COUNT that a read sampling at edge t must match
   // At R + 2 a read may see the core registers before or after their clear,
   // so only the bits that rst_n keeps are judged. At R + 1 a frame ending
-  // there is left open, so FRAME_DONE and the count are not judged.
+  // there is left open, so FRAME_DONE, FRAME_ERROR and the count are not judged.
   function automatic logic [31:0] status_care(int t);
     if (t == core_reset_edge + 2) return STATUS_KEPT;
-    if (t == core_reset_edge + 1 && frame_ends_at(t)) return ~FRAME_DONE;
+    if (t == core_reset_edge + 1 && frame_ends_at(t)) return ~(FRAME_DONE | FRAME_ERROR);
     return '1;
   endfunction
 
+  // Bits 0 to 3 as a read sampling at edge t sees them
+  // The model sets them at the edge of their cause, and the block two edges
+  // later, so a read sees a cause three edges on at the earliest.
+  function automatic logic [3:0] stream_bits_seen(int t);
+    return sticky[3:0] & ~new_stream_bits[(t - 1) % 4] & ~new_stream_bits[(t - 2) % 4];
+  endfunction
+
+  // Record a cause of bits 0 to 3 at edge t, which the frame in flight counts toward FRAME_ERROR
+  function automatic void stream_fault(int t, logic [3:0] bits);
+    new_stream_bits[t % 4] = new_stream_bits[t % 4] | (bits & ~sticky[3:0]);
+    sticky[3:0] = sticky[3:0] | bits;
+    frame_faulted = 1'b1;
+  endfunction
+
   function automatic logic [31:0] count_care(int t);
     if (t == core_reset_edge + 2 || (t == core_reset_edge + 1 && frame_ends_at(t))) return 32'hffff_0000;
     return '1;
@@ -299,7 +324,8 @@
     end else if (address[11:2] == ADDR_HEIGHT[11:2]) begin
       value.data = {20'b0, height};
     end else if (address[11:2] == ADDR_STATUS[11:2]) begin
-      value.data = {22'b0, curves_invalid, busy, frame_done || ending, sticky};
+      value.data = {21'b0, frame_error || (ending && frame_faulted), curves_invalid, busy, frame_done || ending,
+                    sticky[6:4], stream_bits_seen(t)};
       value.care = status_care(t);
     end else if (address[11:2] == ADDR_FRAME_COUNT[11:2]) begin
       value.data = {16'b0, frames_ended + 16'(ending)};
@@ -334,6 +360,7 @@
     if (address[11:2] == ADDR_STATUS[11:2]) begin
       if (strobe[0]) sticky = sticky & ~data[6:0];
       if (strobe[0] && data[7]) frame_done = 1'b0;
+      if (strobe[1] && data[10]) frame_error = 1'b0;
       return OKAY;
     end
     if (address[11:2] == ADDR_FRAME_COUNT[11:2]) return OKAY;
@@ -395,7 +422,8 @@
       fail($sformatf("bench: frame at edge %0d runs against its plan", t));
     if (int'(height) != plan_lines[plan]) fail($sformatf("bench: frame at edge %0d has HEIGHT %0d", t, height));
     taken[f % 2][0] = data;
-    if (last) sticky[1] = 1'b1;
+    frame_faulted = 1'b0;
+    if (last) stream_fault(t, TLAST_ERROR[3:0]);
     frame_count = frame_count + 1;
     flight = f;
     mode_text = frame_curves[f] ? "on the curves" : "in bypass";
@@ -417,6 +445,7 @@
     data = s_axis_tdata[11:0];
     if (t >= 2 && !core_reset_history[t % 4] && core_reset_history[(t - 1) % 4]) core_reset_edge = t;
     if (t < 3) return;
+    new_stream_bits[t % 4] = '0;
 
     // Clear the core while its synchronized reset acts
     if (core_reset_acts(t)) begin
@@ -426,13 +455,16 @@
       flight = -1;
       sticky[5:0] = '0;
       frame_done = 1'b0;
+      frame_error = 1'b0;
+      frame_faulted = 1'b0;
       frames_ended = '0;
       return;
     end
 
-    // End a frame, which sets FRAME_DONE after any clear judged at this edge
+    // End a frame after any clear judged at this edge, setting FRAME_DONE, and FRAME_ERROR after a stream error
     if (flight >= 0 && t == frame_end[flight]) begin
       frame_done = 1'b1;
+      if (frame_faulted) frame_error = 1'b1;
       frames_ended = frames_ended + 1;
       note($sformatf("frame %0d ends, %0d ended since the core reset", flight, frames_ended));
       flight = -1;
@@ -446,15 +478,15 @@
         y = offset / LINE_CYCLES;
         if (valid) begin
           taken[flight % 2][y * WIDTH + x] = data;
-          if (user) sticky[2] = 1'b1;
-          if (last != (x == WIDTH - 1)) sticky[1] = 1'b1;
+          if (user) stream_fault(t, TUSER_ERROR[3:0]);
+          if (last != (x == WIDTH - 1)) stream_fault(t, TLAST_ERROR[3:0]);
         end else begin
           taken[flight % 2][y * WIDTH + x] = '0;
-          sticky[0] = 1'b1;
+          stream_fault(t, MISSING_PIXEL[3:0]);
         end
       end else if (valid) begin
-        sticky[3] = 1'b1;
-        if (user) sticky[2] = 1'b1;
+        stream_fault(t, EXTRA_PIXEL[3:0]);
+        if (user) stream_fault(t, TUSER_ERROR[3:0]);
       end
     end else if (valid && user) begin
       start_frame(t, data, last);
@@ -795,7 +827,7 @@
   always @(negedge clk) begin
     int t;
     t = edge_count + 1;
-    if (t > watchdog_edges) fail_now("watchdog, the run did not finish");
+    if (t > run_from + watchdog_edges) fail_now("watchdog, the run did not finish");
     drive_stream(t);
     check_stream(t);
     if (t % 2 == 1) begin
@@ -1196,36 +1228,36 @@
     add_override(pixel_edge(start, 100, 3) + 1, 1'b0, 1'b1, 16'h0fff, 1'b0, 1'b0);
     add_override(pixel_edge(start, 7, 5) + 1, 1'b0, 1'b1, 16'h0000, 1'b0, 1'b1);
     wait_edge(pixel_edge(start, 0, 7));
-    expect_status(BUSY | EXTRA_PIXEL | FRAME_DONE);
+    expect_status(BUSY | EXTRA_PIXEL | FRAME_DONE | FRAME_ERROR);
     reg_write(ADDR_STATUS, EXTRA_PIXEL);
-    expect_status(BUSY | FRAME_DONE);
+    expect_status(BUSY | FRAME_DONE | FRAME_ERROR);
 
     // TLAST missing at pixel 511
     start = start + frame_length(16);
     plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
     add_override(pixel_edge(start, WIDTH - 1, 4), 1'b1, 1'b0, '0, 1'b0, 1'b0);
     wait_edge(pixel_edge(start, 0, 6));
-    expect_status(BUSY | TLAST_ERROR | FRAME_DONE);
+    expect_status(BUSY | TLAST_ERROR | FRAME_DONE | FRAME_ERROR);
     reg_write(ADDR_STATUS, TLAST_ERROR);
-    expect_status(BUSY | FRAME_DONE);
+    expect_status(BUSY | FRAME_DONE | FRAME_ERROR);
 
     // TLAST at pixel 200
     start = start + frame_length(16);
     plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
     add_override(pixel_edge(start, 200, 6), 1'b1, 1'b0, '0, 1'b0, 1'b1);
     wait_edge(pixel_edge(start, 0, 8));
-    expect_status(BUSY | TLAST_ERROR | FRAME_DONE);
+    expect_status(BUSY | TLAST_ERROR | FRAME_DONE | FRAME_ERROR);
     reg_write(ADDR_STATUS, TLAST_ERROR);
-    expect_status(BUSY | FRAME_DONE);
+    expect_status(BUSY | FRAME_DONE | FRAME_ERROR);
 
     // TUSER with pixel (37, 9)
     start = start + frame_length(16);
     plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
     add_override(pixel_edge(start, 37, 9), 1'b1, 1'b0, '0, 1'b1, 1'b0);
     wait_edge(pixel_edge(start, 0, 11));
-    expect_status(BUSY | TUSER_ERROR | FRAME_DONE);
+    expect_status(BUSY | TUSER_ERROR | FRAME_DONE | FRAME_ERROR);
     reg_write(ADDR_STATUS, TUSER_ERROR);
-    expect_status(BUSY | FRAME_DONE);
+    expect_status(BUSY | FRAME_DONE | FRAME_ERROR);
 
     // TUSER pixel in the flush, which must not start a frame
     start = start + frame_length(16);
@@ -1233,12 +1265,12 @@
     plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
     add_override(fault, 1'b0, 1'b1, 16'h0123, 1'b1, 1'b0);
     wait_edge(fault + 200);
-    expect_status(BUSY | EXTRA_PIXEL | TUSER_ERROR | FRAME_DONE);
+    expect_status(BUSY | EXTRA_PIXEL | TUSER_ERROR | FRAME_DONE | FRAME_ERROR);
     reg_write(ADDR_STATUS, 32'h7f);
-    expect_status(BUSY | FRAME_DONE);
+    expect_status(BUSY | FRAME_DONE | FRAME_ERROR);
     wait_output(start, 16);
     wait_edge(start + frame_length(16) + 8);
-    expect_status(FRAME_DONE);
+    expect_status(FRAME_DONE | FRAME_ERROR);
     reg_expect(ADDR_FRAME_COUNT, 6);
   endtask
 
@@ -1359,7 +1391,7 @@
     wait_edge(start + frame_length(16));
     plan_frame(start + frame_length(16) + 40, CASE_WORKLOAD_B, 16, MODE_BYPASS);
     wait_edge(start + frame_length(16) + 3000);
-    expect_status(BUSY | CURVE_BYPASS | FRAME_DONE);
+    expect_status(BUSY | CURVE_BYPASS | FRAME_DONE | FRAME_ERROR);
     reg_expect(ADDR_FRAME_COUNT, 1);
     wait_output(start + frame_length(16) + 40, 16);
   endtask
@@ -1904,7 +1936,7 @@
     plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
     cut_at_end(start, 2, 8, ADDR_STATUS, 1, BUSY | EXTRA_PIXEL, '1, 1'b0, 1, start);
     cut_at_end(start, 3, 1, ADDR_STATUS, 3, 0, '1, 1'b0, 1, start);
-    cut_at_end(start, 1, 1, ADDR_STATUS, 1, EXTRA_PIXEL, ~FRAME_DONE, 1'b0, 0, start);
+    cut_at_end(start, 1, 1, ADDR_STATUS, 1, EXTRA_PIXEL, ~(FRAME_DONE | FRAME_ERROR), 1'b0, 0, start);
     cut_at_end(start, 3, 8, ADDR_STATUS, 2, CURVE_REFUSED | CURVES_INVALID, STATUS_KEPT, 1'b1, -1, start);
     expect_status(CURVE_REFUSED | CURVES_INVALID);
     reg_expect(ADDR_FRAME_COUNT, 0);
@@ -1943,7 +1975,7 @@
   endtask
 
   // STATUS with every bit set, and the bits that only axil_rst_n clears
-  localparam logic [31:0] STATUS_ALL = 32'h3ff;
+  localparam logic [31:0] STATUS_ALL = 32'h7ff;
   localparam logic [31:0] STATUS_AXIL = CURVE_REFUSED | CURVES_INVALID;
 
   // Read CTRL, HEIGHT, STATUS and FRAME_COUNT
@@ -2019,7 +2051,7 @@
     add_override(pixel_edge(start, 100, 3), 1'b1, 1'b0, '0, 1'b0, 1'b1);
     add_override(pixel_edge(start, 37, 4), 1'b1, 1'b0, '0, 1'b1, 1'b0);
     wait_idle(start, 16);
-    expect_status(FRAME_DONE | EXTRA_PIXEL | TLAST_ERROR | TUSER_ERROR);
+    expect_status(FRAME_DONE | FRAME_ERROR | EXTRA_PIXEL | TLAST_ERROR | TUSER_ERROR);
     reg_expect(ADDR_FRAME_COUNT, 2);
 
     // Drop a TUSER at HEIGHT 20
@@ -2115,13 +2147,15 @@
     plan_frame(start, CASE_WORKLOAD_A, 1, MODE_DROP);
     wait_edge(start + LINE_CYCLES + 8);
 
-    // Frame 0 runs in bypass with CURVE_BYPASS, since CURVE_UPDATE stays set
+    // Frame 0 runs in bypass with CURVE_BYPASS, since CURVE_UPDATE stays set, and an extra pixel sets FRAME_ERROR
     reg_write(ADDR_HEIGHT, 16);
     load_curves(CASE_MISSING_PIXEL, 2'b11);
     start = edge_count + 40;
     plan_frame(start, CASE_WORKLOAD_B, 16, MODE_BYPASS);
+    add_override(pixel_edge(start, 60, 3) + 1, 1'b0, 1'b1, 16'h0321, 1'b0, 1'b0);
     wait_idle(start, 16);
-    expect_registers(32'h3, 32'h10, HEIGHT_ERROR | CURVE_BYPASS | FRAME_DONE, 1);
+    expect_registers(32'h3, 32'h10, HEIGHT_ERROR | CURVE_BYPASS | FRAME_DONE | FRAME_ERROR | EXTRA_PIXEL, 1);
+    reg_write(ADDR_STATUS, EXTRA_PIXEL);
 
     // Frame 1 on the curves misses four pixels, with an extra pixel, TLAST at pixel 200 and TUSER at pixel (37, 9)
     reg_write(ADDR_CTRL, 32'h1);
@@ -2172,11 +2206,11 @@
 
     // Frame 1 ends bit exact, and frame 2 follows at the minimum blanking on the reset values
     reg_write(ADDR_STATUS, 32'hff);
-    expect_status(BUSY);
+    expect_status(BUSY | FRAME_ERROR);
     start = start + frame_length(16);
     plan_frame(start, CASE_WORKLOAD_B, 16, MODE_BYPASS);
     wait_edge(start + 3000);
-    expect_registers(32'h2, 32'h10, BUSY | FRAME_DONE, 2);
+    expect_registers(32'h2, 32'h10, BUSY | FRAME_DONE | FRAME_ERROR, 2);
 
     // Frame 3 runs on the kept curves, since the reset cleared CURVES_INVALID
     reg_write(ADDR_CTRL, 32'h1);
@@ -2184,21 +2218,254 @@
     plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
     wait_output(start, 16);
     wait_idle(start, 16);
-    expect_registers(32'h1, 32'h10, FRAME_DONE, 4);
+    expect_registers(32'h1, 32'h10, FRAME_DONE | FRAME_ERROR, 4);
   endtask
 
-  // Main sequence
-  initial begin
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    if (!$value$plusargs("max_errors=%d", error_limit)) error_limit = 8;
-    for (int i = 0; i < 64; i++) begin
-      curve_table[i] = '0;
-      curve_known[i] = 1'b0;
-    end
-    foreach (case_loaded[i]) case_loaded[i] = 1'b0;
-    $display("callanderine_ltm_tb: run %s", test_name);
-    wait_edge(24);
-    case (test_name)
+  // One frame on the phase of start, with an extra pixel ahead edges before
+  // its end and STATUS sampled at the first edge from the end that a read
+  // can sample. STATUS is cleared after it, and the next frame may start 100
+  // edges after its end, on the same phase.
+  task automatic flush_frame(int start, int ahead, logic [31:0] end_want, output int next_start);
+    int finish;
+    int sample;
+    finish = start + frame_length(16);
+    sample = odd_from(finish);
+    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_BYPASS);
+    add_override(finish - ahead, 1'b0, 1'b1, 16'h0a5a, 1'b0, 1'b0);
+    read_at(sample - 2, ADDR_STATUS, end_want);
+    wait_edge(finish + 8);
+    expect_status(FRAME_DONE | FRAME_ERROR | EXTRA_PIXEL);
+    reg_write(ADDR_STATUS, 32'hffff_ffff);
+    expect_status(0);
+    note($sformatf("extra pixel at E_end - %0d, E_end %0d %s, STATUS %03h sampled at E_end + %0d", ahead, finish,
+                   finish % 2 == 1 ? "on an axil_clk edge" : "between axil_clk edges", end_want, sample - finish));
+    next_start = finish + 100;
+  endtask
+
+  // A frame with an extra pixel ahead edges before its end, then a clean frame
+  // whose end races a FRAME_ERROR clear judged offset edges from it. The clean
+  // frame starts 100 or 101 edges after the first one ends, so that the clear
+  // falls on an axil_clk edge. A STATUS read is taken with the clear and the
+  // next one as soon as the slave is free again (six edges later), and both
+  // must find FRAME_ERROR cleared and the clean frame's FRAME_DONE set.
+  task automatic clear_after_clean(int start, int ahead, int offset, output int next_start);
+    int finish;
+    int clear;
+    finish = start + frame_length(16);
+    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_BYPASS);
+    add_override(finish - ahead, 1'b0, 1'b1, 16'h05a5, 1'b0, 1'b0);
+    start = (finish + 100 + offset) % 2 == 1 ? finish + 100 : finish + 101;
+    finish = start + frame_length(16);
+    clear = finish + offset;
+    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_BYPASS);
+
+    // Keep only the FRAME_ERROR of the first frame
+    wait_edge(start + 3000);
+    expect_status(BUSY | FRAME_DONE | FRAME_ERROR | EXTRA_PIXEL);
+    reg_write(ADDR_STATUS, 32'hff);
+    expect_status(BUSY | FRAME_ERROR);
+
+    // Clear it at the clean frame's end
+    write_read_at(clear, ADDR_STATUS, FRAME_ERROR, ADDR_STATUS, FRAME_DONE);
+    read_at(clear + 6, ADDR_STATUS, FRAME_DONE);
+    note($sformatf("FRAME_ERROR from an extra pixel at E_end - %0d, cleared at E_end %s %0d of the next, clean frame (E_end %0d %s)",
+                   ahead, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, finish,
+                   finish % 2 == 1 ? "on an axil_clk edge" : "between axil_clk edges"));
+    next_start = finish + 100;
+  endtask
+
+  // Run frame_error
+  task automatic run_frame_error();
+    int start;
+    int finish;
+    int from;
+    int to;
+    watchdog_edges = 1250000;
+    load_case(CASE_WORKLOAD_A);
+    reg_write(ADDR_HEIGHT, 16);
+
+    // Extra pixels 3 and 2 edges before an end on an axil_clk edge
+    // The read samples at E_end, where the EXTRA_PIXEL of E_end - 2 is not
+    // set yet, but FRAME_ERROR must be.
+    start = odd_from(edge_count + 40);
+    flush_frame(start, 3, FRAME_DONE | FRAME_ERROR | EXTRA_PIXEL, start);
+    flush_frame(start, 2, FRAME_DONE | FRAME_ERROR, start);
+
+    // HEIGHT_ERROR alone from a TUSER at HEIGHT 8, left set for the next three frames
+    reg_write(ADDR_HEIGHT, 8);
+    start = edge_count + 40;
+    plan_frame(start, CASE_WORKLOAD_A, 1, MODE_DROP);
+    wait_edge(start + LINE_CYCLES + 8);
+    expect_status(HEIGHT_ERROR);
+    reg_write(ADDR_HEIGHT, 16);
+    note("TUSER at HEIGHT 8 set HEIGHT_ERROR alone");
+
+    // Extra pixel at E_end - 1, then a clean frame and a frame with TLAST at its TUSER, at the minimum blanking
+    start = odd_from(edge_count + 40);
+    finish = start + frame_length(16);
+    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_BYPASS);
+    plan_frame(finish, CASE_WORKLOAD_A, 16, MODE_BYPASS);
+    plan_frame(finish + frame_length(16), CASE_WORKLOAD_A, 16, MODE_BYPASS);
+    add_override(finish - 1, 1'b0, 1'b1, 16'h0a5a, 1'b0, 1'b0);
+    add_override(finish + frame_length(16), 1'b1, 1'b0, '0, 1'b1, 1'b1);
+    read_at(finish - 2, ADDR_STATUS, FRAME_DONE | FRAME_ERROR | HEIGHT_ERROR);
+    note("extra pixel at E_end - 1, FRAME_ERROR sampled at E_end on an axil_clk edge");
+
+    // Clear FRAME_ERROR alone with the strobe of byte 1 in the clean frame
+    // Its end must set nothing, though bits 0 to 4 stay set, the extra
+    // pixel came one edge before its TUSER and TLAST comes at its end.
+    wait_edge(finish + 3000);
+    expect_status(BUSY | FRAME_DONE | FRAME_ERROR | EXTRA_PIXEL | HEIGHT_ERROR);
+    reg_write(ADDR_STATUS, 32'hffff_ffff, 4'b0010);
+    expect_status(BUSY | FRAME_DONE | EXTRA_PIXEL | HEIGHT_ERROR);
+    finish = finish + frame_length(16);
+    read_at(finish - 2, ADDR_STATUS, FRAME_DONE | EXTRA_PIXEL | HEIGHT_ERROR);
+    note("clean frame with EXTRA_PIXEL and HEIGHT_ERROR left set ended without FRAME_ERROR");
+
+    // TLAST with pixel (0, 0), and a FRAME_ERROR clear judged at the end
+    finish = finish + frame_length(16);
+    write_read_at(finish, ADDR_STATUS, FRAME_ERROR, ADDR_STATUS,
+                  FRAME_DONE | FRAME_ERROR | EXTRA_PIXEL | TLAST_ERROR | HEIGHT_ERROR);
+    wait_edge(finish + 8);
+    expect_status(FRAME_DONE | FRAME_ERROR | EXTRA_PIXEL | TLAST_ERROR | HEIGHT_ERROR);
+    reg_write(ADDR_STATUS, 32'hffff_ffff);
+    expect_status(0);
+    note("TLAST at E0 set FRAME_ERROR, and a clear judged at E_end kept it");
+
+    // TUSER with pixel (37, 9), STATUS sampled at E_end - 2 and a clear judged at E_end + 2
+    start = finish + 100;
+    finish = start + frame_length(16);
+    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_BYPASS);
+    add_override(pixel_edge(start, 37, 9), 1'b1, 1'b0, '0, 1'b1, 1'b0);
+    read_at(finish - 4, ADDR_STATUS, BUSY | TUSER_ERROR);
+    write_read_at(finish + 2, ADDR_STATUS, FRAME_ERROR, ADDR_STATUS, FRAME_DONE | TUSER_ERROR);
+    wait_edge(finish + 8);
+    expect_status(FRAME_DONE | TUSER_ERROR);
+    reg_write(ADDR_STATUS, 32'hffff_ffff);
+    expect_status(0);
+    note("TUSER error set FRAME_ERROR, and a clear judged at E_end + 2 removed it");
+
+    // Pixel (100, 8) missing, with a clear judged at E_end - 2
+    start = finish + 100;
+    finish = start + frame_length(16);
+    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_BYPASS);
+    add_override(pixel_edge(start, 100, 8), 1'b0, 1'b0, 16'h0abc, 1'b0, 1'b0);
+    write_read_at(finish - 2, ADDR_STATUS, FRAME_ERROR, ADDR_STATUS, FRAME_DONE | FRAME_ERROR | MISSING_PIXEL);
+    wait_edge(finish + 8);
+    expect_status(FRAME_DONE | FRAME_ERROR | MISSING_PIXEL);
+    note("missing pixel set FRAME_ERROR, and a clear judged at E_end - 2 kept it");
+
+    // Clear bits 0 to 7 with the strobe of byte 0 alone, which leaves FRAME_ERROR
+    reg_write(ADDR_STATUS, 32'hffff_ffff, 4'b0001);
+    expect_status(FRAME_ERROR);
+
+    // A clean frame between axil_clk edges, with axil_rst_n in its traffic
+    // and a FRAME_ERROR clear open at the reset, keeps FRAME_ERROR
+    start = finish + 101;
+    finish = start + frame_length(16);
+    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_BYPASS);
+    wait_edge(start + 3000);
+    frame_traffic(start + 3200);
+    from = odd_from(edge_count + 20);
+    write_start(ADDR_STATUS, FRAME_ERROR, 4'hf, from - 4, NEVER, 0);
+    reset_axil(from, from + 16);
+    wait_edge(from + 8);
+    if (!write_dropped || write_aw_edge != from - 4) fail("bench: the open clear was not set up as planned");
+    read_at(from + 20, ADDR_STATUS, BUSY | FRAME_ERROR);
+    note($sformatf("axil_rst_n low for edges %0d to %0d, FRAME_ERROR read at the first edge after it", from, from + 15));
+    read_at(finish - 1, ADDR_STATUS, FRAME_DONE | FRAME_ERROR);
+    wait_edge(finish + 8);
+    expect_status(FRAME_DONE | FRAME_ERROR);
+    reg_write(ADDR_STATUS, 32'hffff_ffff);
+    expect_status(0);
+    note("FRAME_ERROR kept through axil_rst_n and a clean frame");
+
+    // Extra pixels 3 and 1 edges before an end between axil_clk edges
+    // The read samples at E_end + 1, where the EXTRA_PIXEL of E_end - 1 is not set yet.
+    start = finish + 100;
+    flush_frame(start, 3, FRAME_DONE | FRAME_ERROR | EXTRA_PIXEL, start);
+    flush_frame(start, 1, FRAME_DONE | FRAME_ERROR, start);
+
+    // TLAST with pixel 200 of line 6, STATUS sampled at E_end - 3 and a clear judged at E_end + 1
+    finish = start + frame_length(16);
+    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_BYPASS);
+    add_override(pixel_edge(start, 200, 6), 1'b1, 1'b0, '0, 1'b0, 1'b1);
+    read_at(finish - 5, ADDR_STATUS, BUSY | TLAST_ERROR);
+    write_read_at(finish + 1, ADDR_STATUS, FRAME_ERROR, ADDR_STATUS, FRAME_DONE | TLAST_ERROR);
+    wait_edge(finish + 8);
+    expect_status(FRAME_DONE | TLAST_ERROR);
+    reg_write(ADDR_STATUS, 32'hffff_ffff);
+    expect_status(0);
+    note("misplaced TLAST set FRAME_ERROR, and a clear judged at E_end + 1 removed it");
+
+    // Extra pixel at E_end - 2, then a clean frame and a frame with TLAST at its TUSER, at the minimum blanking
+    start = finish + 100;
+    finish = start + frame_length(16);
+    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_BYPASS);
+    plan_frame(finish, CASE_WORKLOAD_A, 16, MODE_BYPASS);
+    plan_frame(finish + frame_length(16), CASE_WORKLOAD_A, 16, MODE_BYPASS);
+    add_override(finish - 2, 1'b0, 1'b1, 16'h0a5a, 1'b0, 1'b0);
+    add_override(finish + frame_length(16), 1'b1, 1'b0, '0, 1'b1, 1'b1);
+    read_at(finish - 1, ADDR_STATUS, BUSY | FRAME_DONE | FRAME_ERROR | EXTRA_PIXEL);
+    note("extra pixel at E_end - 2, FRAME_ERROR sampled at E_end + 1 between axil_clk edges");
+
+    // Clear FRAME_ERROR in the clean frame, whose end must set nothing
+    // The extra pixel came two edges before its TUSER, and TLAST comes at its end.
+    wait_edge(finish + 3000);
+    reg_write(ADDR_STATUS, FRAME_ERROR);
+    expect_status(BUSY | FRAME_DONE | EXTRA_PIXEL);
+    finish = finish + frame_length(16);
+    read_at(finish - 1, ADDR_STATUS, BUSY | FRAME_DONE | EXTRA_PIXEL);
+    note("clean frame ended without FRAME_ERROR, with the next frame in flight at E_end + 1");
+
+    // TLAST with pixel (0, 0), and a clear judged at E_end - 1
+    finish = finish + frame_length(16);
+    write_read_at(finish - 1, ADDR_STATUS, FRAME_ERROR, ADDR_STATUS, FRAME_DONE | FRAME_ERROR | EXTRA_PIXEL | TLAST_ERROR);
+    wait_edge(finish + 8);
+    expect_status(FRAME_DONE | FRAME_ERROR | EXTRA_PIXEL | TLAST_ERROR);
+    note("TLAST at E0 set FRAME_ERROR, and a clear judged at E_end - 1 kept it");
+
+    // rst_n in a frame with a TUSER error clears FRAME_ERROR, and the frame sets nothing
+    // The next frame starts at F + 2 without a fault, so its end must not
+    // show the cut frame's errors either.
+    start = finish + 101;
+    finish = start + frame_length(16);
+    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_BYPASS);
+    add_override(pixel_edge(start, 5, 3), 1'b1, 1'b0, '0, 1'b1, 1'b0);
+    from = pixel_edge(start, 0, 6);
+    to = odd_from(from + 64);
+    reset_core(from, to);
+    plan_stop[plan_count - 1] = to;
+    plan_frame(to + 2, CASE_WORKLOAD_A, 16, MODE_BYPASS);
+    wait_edge(pixel_edge(start, 0, 4));
+    expect_status(BUSY | FRAME_DONE | FRAME_ERROR | EXTRA_PIXEL | TLAST_ERROR | TUSER_ERROR);
+    read_at(to, ADDR_STATUS, 0);
+    note($sformatf("rst_n low for edges %0d to %0d, STATUS clear at edge %0d", from, to - 1, to + 2));
+    read_at(finish - 2, ADDR_STATUS, BUSY);
+    finish = to + 2 + frame_length(16);
+    read_at(finish - 2, ADDR_STATUS, FRAME_DONE);
+    wait_edge(finish + 8);
+    expect_status(FRAME_DONE);
+    reg_expect(ADDR_FRAME_COUNT, 1);
+    note("frame cut by rst_n set nothing, and the next one ended clean");
+
+    // Clean frames after an error, with clears judged from E_end - 2 to E_end + 2
+    // An even offset puts the clean frame's end on an axil_clk edge, and an
+    // odd one between edges. The extra pixels of the frames before fall at the
+    // last three edges of the flush, deeper in the flush and between two
+    // pixels of line 6.
+    start = finish + 100;
+    clear_after_clean(start, 3, -2, start);
+    clear_after_clean(start, 1001, -1, start);
+    clear_after_clean(start, 2, 0, start);
+    clear_after_clean(start, 40001, 1, start);
+    clear_after_clean(start, 1, 2, start);
+    reg_expect(ADDR_FRAME_COUNT, 11);
+  endtask
+
+  // Run one test by name
+  task automatic run_test(string name);
+    case (name)
       "workload": run_workload();
       "cases": run_cases();
       "curves": run_curves();
@@ -2213,9 +2480,63 @@
       "frame_resets": run_frame_resets();
       "reset_core_values": run_reset_core_values();
       "reset_axil_values": run_reset_axil_values();
-      default: fail($sformatf("unknown run %s", test_name));
+      "frame_error": run_frame_error();
+      default: fail($sformatf("unknown run %s", name));
     endcase
+  endtask
+
+  // Reset both domains after a run, as at the start of a run
+  // The plans of the run stop at the reset and are dropped once it has acted,
+  // so the next run starts with empty plan tables. Its watchdog counts from
+  // the edge at which it starts.
+  task automatic restart_run();
+    int from;
+    int to;
+    from = odd_from(edge_count + 8);
+    to = from + RESET_EDGES;
+    for (int p = 0; p < plan_count; p++) begin
+      if (plan_stop[p] > from) plan_stop[p] = from;
+    end
+    if (stray_to > from) stray_to = from;
+    override_count = 0;
+    reset_core(from, to);
+    reset_axil(from, to);
+    wait_edge(to + 7);
+    plan_count = 0;
+    run_from = edge_count;
+    pixels_checked = 0;
+    writes_checked = 0;
+    reads_checked = 0;
+    note($sformatf("rst_n and axil_rst_n low for edges %0d to %0d", from, to - 1));
+  endtask
+
+  // Main sequence
+  // With +then=NAME a run that passed is followed, after both resets, by run
+  // NAME in the same simulation, and the verdict covers both.
+  initial begin
+    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("then=%s", then_name)) then_name = "";
+    if (!$value$plusargs("max_errors=%d", error_limit)) error_limit = 8;
+    for (int i = 0; i < 64; i++) begin
+      curve_table[i] = '0;
+      curve_known[i] = 1'b0;
+    end
+    foreach (case_loaded[i]) case_loaded[i] = 1'b0;
+    $display("callanderine_ltm_tb: run %s%s", test_name, then_name == "" ? "" : {", then ", then_name});
+    wait_edge(24);
+    run_test(test_name);
     wait_edge(edge_count + 16);
+
+    // Chain the second run
+    if (then_name != "") begin
+      if (error_count > 0) end_run();
+      report_run();
+      restart_run();
+      test_name = {then_name, " after ", test_name};
+      $display("callanderine_ltm_tb: run %s", then_name);
+      run_test(then_name);
+      wait_edge(edge_count + 16);
+    end
     end_run();
   end
 
