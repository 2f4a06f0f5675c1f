ECO 1: the sign-off bench expects STATUS.FRAME_DONE and FRAME_COUNT, with three new runs

--- a/tb/callanderine_ltm_tb.sv
+++ b/tb/callanderine_ltm_tb.sv
@@ -15,6 +15,13 @@
   localparam int MAX_HEIGHT = 32;
   localparam int CASE_PIXELS = MAX_HEIGHT * WIDTH;
 
+  // Frame-end registers
+  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h00c;
+  localparam logic [31:0] FRAME_DONE = 32'h080;
+
+  // STATUS bits that rst_n keeps, with the unnamed ones
+  localparam logic [31:0] STATUS_KEPT = ~32'h1bf;
+
   // Test cases
   localparam int CASE_WORKLOAD_A = 0;
   localparam int CASE_WORKLOAD_B = 1;
@@ -238,26 +245,53 @@
   logic [1:0] ctrl = 2'b10;
   logic [11:0] height = 12'd16;
   logic [6:0] sticky = '0;
+  bit frame_done = 1'b0;
+  logic [15:0] frames_ended = '0;
   bit curves_invalid = 1'b0;
   logic [19:0] curve_table [64];
   bit curve_known [64];
 
   typedef struct packed {
-    bit known;
+    logic [31:0] care;
     logic [1:0] resp;
     logic [31:0] data;
   } reg_value_t;
 
-  // BUSY as a read or a curve write sees it at edge t: 1, 0, or -1 next to a core reset.
+  // BUSY as a curve write sees it at edge t: 1, 0, or -1 next to a core reset
   function automatic int busy_at(int t);
     if (t > core_reset_edge && t <= core_reset_edge + 3) return -1;
     return (flight >= 0 && t < frame_end[flight]) ? 1 : 0;
   endfunction
 
-  function automatic reg_value_t read_register(logic [11:0] address, int busy);
+  // A frame that ends at edge t is seen by a read that samples at t, though
+  // the core model only ends it after the AXI4-Lite side of that edge.
+  function automatic bit frame_ends_at(int t);
+    return flight >= 0 && t == frame_end[flight];
+  endfunction
+
+  // Bits of STATUS and FRAME_COUNT that a read sampling at edge t must match
+  // At R + 2 a read may see the core registers before or after their clear,
+  // so only the bits that rst_n keeps are judged. At R + 1 a frame ending
+  // there is left open, so FRAME_DONE and the count are not judged.
+  function automatic logic [31:0] status_care(int t);
+    if (t == core_reset_edge + 2) return STATUS_KEPT;
+    if (t == core_reset_edge + 1 && frame_ends_at(t)) return ~FRAME_DONE;
+    return '1;
+  endfunction
+
+  function automatic logic [31:0] count_care(int t);
+    if (t == core_reset_edge + 2 || (t == core_reset_edge + 1 && frame_ends_at(t))) return 32'hffff_0000;
+    return '1;
+  endfunction
+
+  function automatic reg_value_t read_register(logic [11:0] address, int t);
     reg_value_t value;
     int index;
-    value.known = 1'b1;
+    bit busy;
+    bit ending;
+    busy = flight >= 0 && t < frame_end[flight];
+    ending = frame_ends_at(t);
+    value.care = '1;
     value.resp = OKAY;
     value.data = '0;
     if (address[11:2] == ADDR_CTRL[11:2]) begin
@@ -265,12 +299,15 @@
     end else if (address[11:2] == ADDR_HEIGHT[11:2]) begin
       value.data = {20'b0, height};
     end else if (address[11:2] == ADDR_STATUS[11:2]) begin
-      value.data = {22'b0, curves_invalid, busy == 1, 1'b0, sticky};
-      value.known = busy >= 0;
+      value.data = {22'b0, curves_invalid, busy, frame_done || ending, sticky};
+      value.care = status_care(t);
+    end else if (address[11:2] == ADDR_FRAME_COUNT[11:2]) begin
+      value.data = {16'b0, frames_ended + 16'(ending)};
+      value.care = count_care(t);
     end else if (address[11:8] == 4'h1) begin
       index = int'(address[7:2]);
       value.data = {8'b0, curve_table[index][19:12], 4'b0, curve_table[index][11:0]};
-      value.known = curve_known[index];
+      value.care = curve_known[index] ? '1 : '0;
     end else begin
       value.resp = DECERR;
     end
@@ -296,8 +333,10 @@
     end
     if (address[11:2] == ADDR_STATUS[11:2]) begin
       if (strobe[0]) sticky = sticky & ~data[6:0];
+      if (strobe[0] && data[7]) frame_done = 1'b0;
       return OKAY;
     end
+    if (address[11:2] == ADDR_FRAME_COUNT[11:2]) return OKAY;
     if (address[11:8] == 4'h1) begin
       index = int'(address[7:2]);
       if (busy < 0) fail("bench: curve written next to a core reset");
@@ -386,11 +425,16 @@
       end
       flight = -1;
       sticky[5:0] = '0;
+      frame_done = 1'b0;
+      frames_ended = '0;
       return;
     end
 
+    // End a frame, which sets FRAME_DONE after any clear judged at this edge
     if (flight >= 0 && t == frame_end[flight]) begin
-      note($sformatf("frame %0d ends", flight));
+      frame_done = 1'b1;
+      frames_ended = frames_ended + 1;
+      note($sformatf("frame %0d ends, %0d ended since the core reset", flight, frames_ended));
       flight = -1;
     end
 
@@ -631,7 +675,7 @@
     // Sample the register of an open read
     if (slave_read_open && !slave_r_pending) begin
       read_sample_before = read_sample_now;
-      read_sample_now = read_register(slave_read_address, busy);
+      read_sample_now = read_register(slave_read_address, t);
     end
 
     // A read taken with a write may answer at any edge after BVALID was seen
@@ -660,8 +704,9 @@
     if (slave_r_pending && s_axil_rvalid === 1'b1) begin
       if (s_axil_rresp !== slave_read_value.resp)
         fail($sformatf("RRESP %b for the read of %03h, want %b", s_axil_rresp, slave_read_address, slave_read_value.resp));
-      if (slave_read_value.known && s_axil_rdata !== slave_read_value.data)
-        fail($sformatf("RDATA %08h for the read of %03h, want %08h", s_axil_rdata, slave_read_address, slave_read_value.data));
+      if ((s_axil_rdata & slave_read_value.care) !== (slave_read_value.data & slave_read_value.care))
+        fail($sformatf("RDATA %08h for the read of %03h, want %08h in the bits of %08h",
+                       s_axil_rdata, slave_read_address, slave_read_value.data, slave_read_value.care));
     end
 
     // Take the handshakes from the pins
@@ -852,8 +897,9 @@
   endtask
 
   // Read with its address taken at edge j, so the register is sampled at j + 2
-  // A hold keeps RREADY low until edge j + hold, and RDATA must keep the sample.
-  task automatic read_at(int j, logic [11:0] address, logic [31:0] want, int hold = 0);
+  // A hold keeps RREADY low until edge j + hold, and RDATA must keep the
+  // sample. Only the bits of care are judged.
+  task automatic read_at(int j, logic [11:0] address, logic [31:0] want, int hold = 0, logic [31:0] care = '1);
     logic [31:0] data;
     logic [1:0] resp;
     if (j % 2 == 0 || edge_count > j - 2) fail($sformatf("bench: read at edge %0d cannot be placed", j));
@@ -861,8 +907,30 @@
     read_start(address, j, hold > 0 ? j + hold : 0);
     read_finish(data, resp);
     if (read_ar_edge != j) fail($sformatf("read at edge %0d was taken at %0d", j, read_ar_edge));
+    if (resp !== OKAY || (data & care) !== (want & care))
+      fail($sformatf("read of %03h sampled at edge %0d: %08h, want %08h in the bits of %08h", address, j + 2, data, want, care));
+  endtask
+
+  // Write and read with their addresses taken at edge j
+  // The write's data is taken data_delay edges later. The read is served
+  // after the write is judged, so it must return want, with BVALID first.
+  task automatic write_read_at(int j, logic [11:0] write_address, logic [31:0] value, logic [11:0] address,
+                               logic [31:0] want, int data_delay = 0);
+    logic [1:0] write_resp;
+    logic [31:0] data;
+    logic [1:0] resp;
+    if (j % 2 == 0 || edge_count > j - 2) fail($sformatf("bench: write and read at edge %0d cannot be placed", j));
+    wait_edge(j - 2);
+    write_start(write_address, value, 4'hf, j, j + data_delay, 0);
+    read_start(address, j, 0);
+    write_finish(write_resp);
+    read_finish(data, resp);
+    if (write_aw_edge != j || write_w_edge != j + data_delay || read_ar_edge != j)
+      fail($sformatf("write and read at edge %0d were taken at %0d, %0d and %0d", j, write_aw_edge, write_w_edge, read_ar_edge));
+    if (write_resp !== OKAY) fail($sformatf("write of %08h to %03h with a read: BRESP %b", value, write_address, write_resp));
+    if (write_b_edge >= read_r_edge) fail($sformatf("read with a write at edge %0d: BVALID at %0d, RVALID at %0d", j, write_b_edge, read_r_edge));
     if (resp !== OKAY || data !== want)
-      fail($sformatf("read of %03h sampled at edge %0d: %08h, want %08h", address, j + 2, data, want));
+      fail($sformatf("read of %03h with a write of %08h to %03h at edge %0d: %08h, want %08h", address, value, write_address, j, data, want));
   endtask
 
   task automatic load_curves(int case_id, logic [1:0] final_ctrl);
@@ -935,7 +1003,8 @@
     plan_frame(first + 2 * frame_length(16), CASE_WORKLOAD_A, 16, MODE_CURVES);
     wait_output(first + 2 * frame_length(16), 16);
     wait_idle(first + 2 * frame_length(16), 16);
-    expect_status(0);
+    expect_status(FRAME_DONE);
+    reg_expect(ADDR_FRAME_COUNT, 3);
     print_figures(0);
   endtask
 
@@ -955,7 +1024,8 @@
       wait_edge(start + frame_length(lines));
     end
     wait_output(start, lines);
-    expect_status(0);
+    expect_status(FRAME_DONE);
+    reg_expect(ADDR_FRAME_COUNT, 5);
   endtask
 
   // Run curves
@@ -995,42 +1065,44 @@
     write_at(finish - 1, ADDR_CURVE + 12'(4 * 9), word, SLVERR);
     note("curve write at the last in-flight edge refused");
     reg_write(ADDR_CTRL, 32'h1);
-    expect_status(CURVE_REFUSED | CURVES_INVALID);
+    expect_status(CURVE_REFUSED | CURVES_INVALID | FRAME_DONE);
     reg_expect(ADDR_CURVE + 12'(4 * 9), case_curves[CASE_WORKLOAD_A * 64 + 9] & CURVE_MASK);
 
     // Frame 1: bypass while CURVES_INVALID, a curve write at the first idle edge
     start = odd_from(edge_count + 40);
     finish = start + frame_length(16);
     plan_frame(start, CASE_WORKLOAD_B, 16, MODE_BYPASS);
-    read_at(start - 2, ADDR_STATUS, CURVE_REFUSED | CURVES_INVALID, 64);
+    read_at(start - 2, ADDR_STATUS, CURVE_REFUSED | CURVES_INVALID | FRAME_DONE, 64);
     note("STATUS read held across the TUSER edge kept its sample");
     wait_edge(start + 2000);
-    expect_status(BUSY | CURVES_INVALID | CURVE_REFUSED | CURVE_BYPASS);
+    expect_status(BUSY | CURVES_INVALID | CURVE_REFUSED | CURVE_BYPASS | FRAME_DONE);
     reg_write(ADDR_CTRL, 32'h3);
-    expect_status(BUSY | CURVES_INVALID | CURVE_REFUSED | CURVE_BYPASS);
+    expect_status(BUSY | CURVES_INVALID | CURVE_REFUSED | CURVE_BYPASS | FRAME_DONE);
     reg_write(ADDR_CTRL, 32'h1);
     word = case_curves[CASE_WORKLOAD_A * 64 + 10] ^ 32'h0002_0002;
     write_at(finish, ADDR_CURVE + 12'(4 * 10), word, OKAY);
     note("curve write at the first idle edge accepted");
     reg_expect(ADDR_CURVE + 12'(4 * 10), word & CURVE_MASK);
-    expect_status(CURVES_INVALID | CURVE_REFUSED | CURVE_BYPASS);
+    expect_status(CURVES_INVALID | CURVE_REFUSED | CURVE_BYPASS | FRAME_DONE);
     reg_write(ADDR_STATUS, CURVE_REFUSED | CURVE_BYPASS);
-    expect_status(CURVES_INVALID);
+    expect_status(CURVES_INVALID | FRAME_DONE);
     reg_write(ADDR_CTRL, 32'h3);
-    expect_status(0);
+    expect_status(FRAME_DONE);
 
     // Frame 2: TUSER while CURVE_UPDATE is set, BUSY at the last in-flight edge
     start = even_from(edge_count + 40);
     finish = start + frame_length(16);
     plan_frame(start, CASE_WORKLOAD_B, 16, MODE_BYPASS);
     wait_edge(start + 2000);
-    expect_status(BUSY | CURVE_BYPASS);
-    reg_write(ADDR_STATUS, CURVE_BYPASS);
+    expect_status(BUSY | CURVE_BYPASS | FRAME_DONE);
+    reg_write(ADDR_STATUS, CURVE_BYPASS | FRAME_DONE);
     read_at(finish - 3, ADDR_STATUS, BUSY);
 
     // Rewrite the set with one wrong word, to be mended at the next TUSER
     for (int i = 0; i < 64; i++) reg_write(ADDR_CURVE + 12'(4 * i), i == fix ? bad : case_curves[CASE_WORKLOAD_A * 64 + i]);
     reg_write(ADDR_CTRL, 32'h1);
+    expect_status(FRAME_DONE);
+    reg_write(ADDR_STATUS, FRAME_DONE);
     expect_status(0);
 
     // Frame 3: a curve write at the TUSER edge, which the frame uses
@@ -1038,8 +1110,9 @@
     finish = start + frame_length(16);
     plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
     write_at(start, ADDR_CURVE + 12'(4 * fix), good, OKAY);
-    read_at(finish - 2, ADDR_STATUS, 0);
+    read_at(finish - 2, ADDR_STATUS, FRAME_DONE);
     check_curves(CASE_WORKLOAD_A);
+    reg_expect(ADDR_FRAME_COUNT, 4);
     wait_output(start, 16);
   endtask
 
@@ -1058,7 +1131,8 @@
     reg_write(ADDR_CTRL, 32'h1);
     wait_output(start + frame_length(16), 16);
     wait_idle(start + frame_length(16), 16);
-    expect_status(0);
+    expect_status(FRAME_DONE);
+    reg_expect(ADDR_FRAME_COUNT, 2);
   endtask
 
   // Run errors
@@ -1097,6 +1171,7 @@
     expect_status(HEIGHT_ERROR);
     reg_write(ADDR_STATUS, 32'hffff_ffff, 4'b0001);
     expect_status(0);
+    reg_expect(ADDR_FRAME_COUNT, 0);
     note("illegal heights dropped");
 
     // Missing pixels at the minimum height
@@ -1121,36 +1196,36 @@
     add_override(pixel_edge(start, 100, 3) + 1, 1'b0, 1'b1, 16'h0fff, 1'b0, 1'b0);
     add_override(pixel_edge(start, 7, 5) + 1, 1'b0, 1'b1, 16'h0000, 1'b0, 1'b1);
     wait_edge(pixel_edge(start, 0, 7));
-    expect_status(BUSY | EXTRA_PIXEL);
+    expect_status(BUSY | EXTRA_PIXEL | FRAME_DONE);
     reg_write(ADDR_STATUS, EXTRA_PIXEL);
-    expect_status(BUSY);
+    expect_status(BUSY | FRAME_DONE);
 
     // TLAST missing at pixel 511
     start = start + frame_length(16);
     plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
     add_override(pixel_edge(start, WIDTH - 1, 4), 1'b1, 1'b0, '0, 1'b0, 1'b0);
     wait_edge(pixel_edge(start, 0, 6));
-    expect_status(BUSY | TLAST_ERROR);
+    expect_status(BUSY | TLAST_ERROR | FRAME_DONE);
     reg_write(ADDR_STATUS, TLAST_ERROR);
-    expect_status(BUSY);
+    expect_status(BUSY | FRAME_DONE);
 
     // TLAST at pixel 200
     start = start + frame_length(16);
     plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
     add_override(pixel_edge(start, 200, 6), 1'b1, 1'b0, '0, 1'b0, 1'b1);
     wait_edge(pixel_edge(start, 0, 8));
-    expect_status(BUSY | TLAST_ERROR);
+    expect_status(BUSY | TLAST_ERROR | FRAME_DONE);
     reg_write(ADDR_STATUS, TLAST_ERROR);
-    expect_status(BUSY);
+    expect_status(BUSY | FRAME_DONE);
 
     // TUSER with pixel (37, 9)
     start = start + frame_length(16);
     plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
     add_override(pixel_edge(start, 37, 9), 1'b1, 1'b0, '0, 1'b1, 1'b0);
     wait_edge(pixel_edge(start, 0, 11));
-    expect_status(BUSY | TUSER_ERROR);
+    expect_status(BUSY | TUSER_ERROR | FRAME_DONE);
     reg_write(ADDR_STATUS, TUSER_ERROR);
-    expect_status(BUSY);
+    expect_status(BUSY | FRAME_DONE);
 
     // TUSER pixel in the flush, which must not start a frame
     start = start + frame_length(16);
@@ -1158,12 +1233,13 @@
     plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
     add_override(fault, 1'b0, 1'b1, 16'h0123, 1'b1, 1'b0);
     wait_edge(fault + 200);
-    expect_status(BUSY | EXTRA_PIXEL | TUSER_ERROR);
+    expect_status(BUSY | EXTRA_PIXEL | TUSER_ERROR | FRAME_DONE);
     reg_write(ADDR_STATUS, 32'h7f);
-    expect_status(BUSY);
+    expect_status(BUSY | FRAME_DONE);
     wait_output(start, 16);
     wait_edge(start + frame_length(16) + 8);
-    expect_status(0);
+    expect_status(FRAME_DONE);
+    reg_expect(ADDR_FRAME_COUNT, 6);
   endtask
 
   // Run reset_core
@@ -1216,9 +1292,11 @@
     // Frame 1 from the first edge after the reset
     wait_edge(to + 2000);
     expect_status(BUSY);
+    reg_expect(ADDR_FRAME_COUNT, 0);
     wait_output(to + 2, 16);
     wait_idle(to + 2, 16);
-    expect_status(0);
+    expect_status(FRAME_DONE);
+    reg_expect(ADDR_FRAME_COUNT, 1);
   endtask
 
   // Run reset_axil
@@ -1281,7 +1359,8 @@
     wait_edge(start + frame_length(16));
     plan_frame(start + frame_length(16) + 40, CASE_WORKLOAD_B, 16, MODE_BYPASS);
     wait_edge(start + frame_length(16) + 3000);
-    expect_status(BUSY | CURVE_BYPASS);
+    expect_status(BUSY | CURVE_BYPASS | FRAME_DONE);
+    reg_expect(ADDR_FRAME_COUNT, 1);
     wait_output(start + frame_length(16) + 40, 16);
   endtask
 
@@ -1334,17 +1413,19 @@
     wait_idle(start, 16);
     reg_write(ADDR_CTRL, 32'h0);
     wait_edge(start + frame_length(16) + 2000);
-    expect_status(0);
+    expect_status(FRAME_DONE);
+    reg_expect(ADDR_FRAME_COUNT, 1);
     start = edge_count + 40;
     plan_frame(start, CASE_WORKLOAD_B, 16, MODE_BYPASS);
     wait_output(start, 16);
     wait_idle(start, 16);
-    expect_status(0);
+    expect_status(FRAME_DONE);
+    reg_expect(ADDR_FRAME_COUNT, 2);
   endtask
 
   // Run axil
   task automatic run_axil();
-    logic [11:0] unmapped [8] = '{12'h00c, 12'h010, 12'h0fc, 12'h200, 12'h3fc, 12'h800, 12'h904, 12'hffc};
+    logic [11:0] unmapped [7] = '{12'h010, 12'h0fc, 12'h200, 12'h3fc, 12'h800, 12'h904, 12'hffc};
     logic [31:0] pattern;
     logic [31:0] data;
     logic [1:0] resp;
@@ -1355,6 +1436,7 @@
     reg_expect(ADDR_CTRL, 32'h2);
     reg_expect(ADDR_HEIGHT, 32'h10);
     reg_expect(ADDR_STATUS, 32'h0);
+    reg_expect(ADDR_FRAME_COUNT, 32'h0);
 
     // Named bits only
     reg_write(ADDR_CTRL, 32'hffff_ffff);
@@ -1383,6 +1465,18 @@
     reg_expect(ADDR_CURVE + 12'h0fc, 32'h0012_0345);
     note("register map and unmapped addresses checked");
 
+    // Addresses one bit above the byte lanes away from FRAME_COUNT
+    // Each is outside the map but 0x10C, a curve register, so a decode of
+    // 0x00C that ignores one address bit answers one of them OKAY.
+    for (int bit_index = 4; bit_index < 12; bit_index++) begin
+      if (bit_index == 8) continue;
+      reg_expect(ADDR_FRAME_COUNT ^ 12'(1 << bit_index), 32'h0, DECERR);
+      reg_write(ADDR_FRAME_COUNT ^ 12'(1 << bit_index), 32'hffff_ffff, 4'hf, DECERR);
+    end
+    reg_expect(ADDR_FRAME_COUNT, 32'h0);
+    reg_expect(ADDR_STATUS, 32'h0);
+    note("addresses one bit away from FRAME_COUNT checked");
+
     // WSTRB on CTRL and HEIGHT
     reg_write(ADDR_CTRL, 32'h0, 4'b1110);
     reg_expect(ADDR_CTRL, 32'h3);
@@ -1472,6 +1566,382 @@
     note("held responses checked");
   endtask
 
+  // Reads of STATUS and FRAME_COUNT and writes to FRAME_COUNT until edge stop
+  // Only the register model judges these, since a core reset may fall among them.
+  task automatic frame_traffic(int stop);
+    logic [31:0] data;
+    logic [1:0] resp;
+    while (edge_count < stop) begin
+      read_start(ADDR_STATUS, 0, 0);
+      read_finish(data, resp);
+      read_start(ADDR_FRAME_COUNT, 0, 0);
+      read_finish(data, resp);
+      write_start(ADDR_FRAME_COUNT, 32'hffff_ffff, 4'hf, 0, 0, 0);
+      write_finish(resp);
+      if (resp !== OKAY) fail($sformatf("write to FRAME_COUNT in traffic: BRESP %b", resp));
+    end
+  endtask
+
+  // Run frame_done
+  task automatic run_frame_done();
+    int start;
+    int finish;
+    watchdog_edges = 210000;
+    load_case(CASE_WORKLOAD_A);
+    load_case(CASE_WORKLOAD_B);
+    load_curves(CASE_WORKLOAD_A, 2'b01);
+    reg_write(ADDR_HEIGHT, 16);
+    reg_expect(ADDR_FRAME_COUNT, 0);
+
+    // Three frames at the minimum blanking, the second in bypass
+    // Every end falls on an axil_clk edge, so a read can sample at the edge
+    // at which one frame ends and the next starts.
+    start = odd_from(edge_count + 40);
+    for (int f = 0; f < 3; f++)
+      plan_frame(start + f * frame_length(16), f == 1 ? CASE_WORKLOAD_B : CASE_WORKLOAD_A, 16, f == 1 ? MODE_BYPASS : MODE_CURVES);
+    for (int f = 0; f < 3; f++) begin
+      finish = start + frame_length(16);
+      wait_edge(start + 3000);
+      expect_status(f == 0 ? BUSY : BUSY | FRAME_DONE);
+      reg_expect(ADDR_FRAME_COUNT, f);
+
+      // Writes to FRAME_COUNT change nothing
+      reg_write(ADDR_FRAME_COUNT, 32'hffff_ffff);
+      reg_write(ADDR_FRAME_COUNT, 32'h0000_0000);
+      reg_expect(ADDR_FRAME_COUNT, f);
+
+      // Clear FRAME_DONE, which takes bit 7 with the strobe of byte 0
+      reg_write(ADDR_STATUS, 32'hffff_ff7f);
+      reg_write(ADDR_STATUS, FRAME_DONE, 4'b1110);
+      expect_status(f == 0 ? BUSY : BUSY | FRAME_DONE);
+      reg_write(ADDR_STATUS, FRAME_DONE, 4'b0001);
+      expect_status(BUSY);
+      reg_expect(ADDR_FRAME_COUNT, f);
+
+      // Set the mode of the next frame
+      if (f == 0) reg_write(ADDR_CTRL, 32'h0);
+      if (f == 1) reg_write(ADDR_CTRL, 32'h1);
+
+      // Sample at the end, where the next TUSER arrives
+      // At the second end a FRAME_COUNT write is judged two edges before
+      // it, and the read taken with the write must already see the frame.
+      read_at(finish - 8, ADDR_FRAME_COUNT, f);
+      if (f == 1) write_read_at(finish - 2, ADDR_FRAME_COUNT, 32'hffff_ffff, ADDR_FRAME_COUNT, f + 1);
+      else read_at(finish - 2, ADDR_STATUS, FRAME_DONE);
+      read_at(finish + 4, ADDR_FRAME_COUNT, f + 1);
+      note($sformatf("frame %0d set FRAME_DONE and FRAME_COUNT %0d at its end", f, f + 1));
+      start = finish;
+    end
+    wait_edge(start + 8);
+    expect_status(FRAME_DONE);
+    reg_expect(ADDR_FRAME_COUNT, 3);
+
+    // Clear FRAME_DONE and write FRAME_COUNT while idle, each with a read at the same edge
+    write_read_at(odd_from(edge_count + 4), ADDR_STATUS, FRAME_DONE, ADDR_STATUS, 0);
+    write_read_at(odd_from(edge_count + 4), ADDR_FRAME_COUNT, 32'h0000_0000, ADDR_FRAME_COUNT, 3);
+    expect_status(0);
+    reg_expect(ADDR_FRAME_COUNT, 3);
+
+    // Take FRAME_COUNT through every strobe and alias on a fourth frame
+    check_frame_count_map(3);
+
+    // Clear FRAME_DONE with its data six edges after a STATUS read, then with a FRAME_COUNT read
+    write_read_at(odd_from(edge_count + 4), ADDR_STATUS, FRAME_DONE, ADDR_STATUS, 0, 6);
+    write_read_at(odd_from(edge_count + 4), ADDR_STATUS, FRAME_DONE, ADDR_FRAME_COUNT, 4);
+    expect_status(0);
+    reg_expect(ADDR_FRAME_COUNT, 4);
+    note("reads taken with FRAME_DONE clears and FRAME_COUNT writes checked while idle");
+  endtask
+
+  // One frame, with a read that samples read_offset edges from its end and a
+  // FRAME_DONE clear judged clear_offset edges from its end, either NEVER for
+  // none. FRAME_DONE is cleared in flight, so each access sees this frame alone.
+  // With clear_read set, a read of clear_address is taken with the clear and
+  // must return clear_want.
+  task automatic edge_frame(int start, logic [11:0] read_address, int read_offset, logic [31:0] read_want,
+                            int clear_offset, logic [31:0] status_after, int count_after,
+                            bit clear_read = 1'b0, logic [11:0] clear_address = ADDR_STATUS, logic [31:0] clear_want = 0);
+    int finish;
+    string read_text;
+    string clear_text;
+    finish = start + frame_length(16);
+    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
+    wait_edge(start + 3000);
+    reg_write(ADDR_STATUS, FRAME_DONE);
+    expect_status(BUSY);
+    reg_expect(ADDR_FRAME_COUNT, count_after - 1);
+    if (read_offset != NEVER) read_at(finish + read_offset - 2, read_address, read_want);
+    if (clear_offset != NEVER && clear_read) write_read_at(finish + clear_offset, ADDR_STATUS, FRAME_DONE, clear_address, clear_want);
+    else if (clear_offset != NEVER) write_at(finish + clear_offset, ADDR_STATUS, FRAME_DONE, OKAY);
+
+    // What the frame leaves before the next one starts
+    wait_edge(finish + 8);
+    expect_status(status_after);
+    reg_expect(ADDR_FRAME_COUNT, count_after);
+    read_text = read_offset == NEVER ? "" :
+      $sformatf(", %s read at %0d wants %0h", read_address == ADDR_STATUS ? "STATUS" : "FRAME_COUNT", read_offset, read_want);
+    clear_text = clear_offset == NEVER ? "" : $sformatf(", clear at %0d%s", clear_offset, clear_read ? " with a read" : "");
+    note($sformatf("frame end at edge %0d (%s)%s%s, then STATUS %03h", finish, finish % 2 == 1 ? "on an axil_clk edge" : "between axil_clk edges",
+                   read_text, clear_text, status_after));
+  endtask
+
+  // Run frame_edges
+  task automatic run_frame_edges();
+    int start;
+    int gap;
+    int from;
+    watchdog_edges = 700000;
+    load_case(CASE_WORKLOAD_A);
+    load_curves(CASE_WORKLOAD_A, 2'b01);
+    reg_write(ADDR_HEIGHT, 16);
+    gap = frame_length(16) + 64;
+
+    // Ends on axil_clk edges, with accesses at -2, 0 and +2 edges
+    // Each clear has a read taken at its edge, which sees FRAME_DONE only
+    // where the clear is judged at or before the end.
+    start = odd_from(edge_count + 40);
+    edge_frame(start, ADDR_STATUS, -2, BUSY, 2, 0, 1, 1'b1, ADDR_STATUS, 0);
+    edge_frame(start + gap, ADDR_FRAME_COUNT, -2, 1, 2, 0, 2, 1'b1, ADDR_FRAME_COUNT, 2);
+    edge_frame(start + 2 * gap, ADDR_STATUS, NEVER, 0, -2, FRAME_DONE, 3, 1'b1, ADDR_FRAME_COUNT, 3);
+    edge_frame(start + 3 * gap, ADDR_STATUS, NEVER, 0, 0, FRAME_DONE, 4, 1'b1, ADDR_STATUS, FRAME_DONE);
+    edge_frame(start + 4 * gap, ADDR_STATUS, 0, FRAME_DONE, NEVER, FRAME_DONE, 5);
+    edge_frame(start + 5 * gap, ADDR_STATUS, 2, FRAME_DONE, NEVER, FRAME_DONE, 6);
+    edge_frame(start + 6 * gap, ADDR_FRAME_COUNT, 0, 7, NEVER, FRAME_DONE, 7);
+    edge_frame(start + 7 * gap, ADDR_FRAME_COUNT, 2, 8, NEVER, FRAME_DONE, 8);
+
+    // Ends between axil_clk edges, with accesses at -1, +1 and +3 edges
+    start = start + 8 * gap + 1;
+    edge_frame(start, ADDR_STATUS, NEVER, 0, -1, FRAME_DONE, 9, 1'b1, ADDR_STATUS, FRAME_DONE);
+    edge_frame(start + gap, ADDR_STATUS, NEVER, 0, 1, 0, 10, 1'b1, ADDR_STATUS, 0);
+    edge_frame(start + 2 * gap, ADDR_STATUS, -1, BUSY, 3, 0, 11, 1'b1, ADDR_FRAME_COUNT, 11);
+    edge_frame(start + 3 * gap, ADDR_STATUS, 1, FRAME_DONE, NEVER, FRAME_DONE, 12);
+    edge_frame(start + 4 * gap, ADDR_FRAME_COUNT, -1, 12, NEVER, FRAME_DONE, 13);
+    edge_frame(start + 5 * gap, ADDR_FRAME_COUNT, 1, 14, NEVER, FRAME_DONE, 14);
+
+    // rst_n after the last end, with STATUS sampled at R + 3
+    from = even_from(edge_count + 40);
+    reset_core(from, from + 6);
+    read_at(from + 1, ADDR_STATUS, 0);
+    reg_expect(ADDR_FRAME_COUNT, 0);
+    note($sformatf("rst_n low for edges %0d to %0d, STATUS clear at edge %0d", from, from + 5, from + 3));
+  endtask
+
+  // Cut the frame planned at start by an rst_n first sampled ahead edges before its end
+  // The reset lasts length edges. One read samples probe_address at R +
+  // probe_offset and is judged on the bits of probe_care. With refuse set, a
+  // curve write is refused in flight first. The next frame is planned from
+  // F + 2 on the parity given, or none for -1, and its start is returned.
+  task automatic cut_at_end(int start, int ahead, int length, logic [11:0] probe_address, int probe_offset,
+                            logic [31:0] probe_want, logic [31:0] probe_care, bit refuse, int next_parity,
+                            output int next_start);
+    int finish;
+    int from;
+    int to;
+    logic [31:0] kept;
+    finish = start + frame_length(16);
+    from = finish - ahead;
+    to = from + length;
+    kept = refuse ? CURVE_REFUSED | CURVES_INVALID : 0;
+    reset_core(from, to);
+    add_override(pixel_edge(start, 150, 2) + 1, 1'b0, 1'b1, 16'h0777, 1'b0, 1'b0);
+    next_start = NEVER;
+    if (next_parity >= 0) begin
+      next_start = (to + 2) % 2 == next_parity ? to + 2 : to + 3;
+      plan_frame(next_start, CASE_WORKLOAD_A, 16, MODE_CURVES);
+    end
+
+    // An extra pixel and the refusal set bits that rst_n clears and keeps
+    wait_edge(start + 3000);
+    if (refuse) reg_write(ADDR_CURVE + 12'(4 * 5), case_curves[CASE_WORKLOAD_A * 64 + 5] ^ 32'h0000_0100, 4'hf, SLVERR);
+    expect_status(BUSY | EXTRA_PIXEL | kept);
+    reg_expect(ADDR_FRAME_COUNT, 0);
+
+    // Probe the reset, then read through F + 2 and the frame's end
+    wait_edge(from - 200);
+    frame_traffic(from - 40);
+    read_at(from + probe_offset - 2, probe_address, probe_want, 0, probe_care);
+    if (to % 2 == 1 && to >= from + probe_offset + 4) read_at(to, ADDR_FRAME_COUNT, 0);
+    frame_traffic((finish > to ? finish : to) + 40);
+    note($sformatf("frame end at edge %0d, rst_n low for edges %0d to %0d, %s sampled at R + %0d",
+                   finish, from, to - 1, probe_address == ADDR_STATUS ? "STATUS" : "FRAME_COUNT", probe_offset));
+  endtask
+
+  // Run frame_resets
+  task automatic run_frame_resets();
+    int start;
+    int finish;
+    int from;
+    int to;
+    watchdog_edges = 520000;
+    load_case(CASE_WORKLOAD_A);
+    load_case(CASE_WORKLOAD_B);
+    load_curves(CASE_WORKLOAD_A, 2'b01);
+    reg_write(ADDR_HEIGHT, 16);
+
+    // Frame 0 ends, and frame 1 follows at the minimum blanking
+    start = edge_count + 40;
+    finish = start + frame_length(16);
+    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
+    plan_frame(finish, CASE_WORKLOAD_B, 16, MODE_CURVES);
+    wait_edge(finish + 3000);
+    expect_status(BUSY | FRAME_DONE);
+    reg_expect(ADDR_FRAME_COUNT, 1);
+
+    // AXI4-Lite reset with a FRAME_DONE clear whose data never came, with STATUS read first
+    from = odd_from(edge_count + 20);
+    write_start(ADDR_STATUS, FRAME_DONE, 4'hf, from - 4, NEVER, 0);
+    reset_axil(from, from + 16);
+    wait_edge(from + 8);
+    if (!write_dropped || write_aw_edge != from - 4) fail("bench: the open clear was not set up as planned");
+    read_at(from + 20, ADDR_STATUS, BUSY | FRAME_DONE);
+
+    // AXI4-Lite reset with a FRAME_COUNT read held by RREADY low, with FRAME_COUNT read first
+    read_start(ADDR_FRAME_COUNT, 0, NEVER);
+    wait_edge(edge_count + 12);
+    from = odd_from(edge_count + 4);
+    reset_axil(from, from + 16);
+    wait_edge(from + 8);
+    if (!read_dropped) fail("bench: the read was not open at the reset");
+    read_at(from + 20, ADDR_FRAME_COUNT, 1);
+
+    // AXI4-Lite reset with a FRAME_COUNT write held by BREADY low, with a FRAME_COUNT write first
+    write_start(ADDR_FRAME_COUNT, 32'h0000_0000, 4'hf, 0, 0, NEVER);
+    wait_edge(edge_count + 12);
+    from = odd_from(edge_count + 4);
+    reset_axil(from, from + 16);
+    wait_edge(from + 8);
+    if (!write_dropped) fail("bench: the write was not open at the reset");
+    write_at(from + 20, ADDR_FRAME_COUNT, 32'hffff_ffff, OKAY);
+
+    // AXI4-Lite reset of one edge with a FRAME_COUNT write held by BREADY low
+    // The slave is cleared at a single edge here, so a READY output that
+    // takes its next value in reset instead of 1 is still 0 at F + 2.
+    write_start(ADDR_FRAME_COUNT, 32'h0000_0000, 4'hf, 0, 0, NEVER);
+    wait_edge(edge_count + 12);
+    from = odd_from(edge_count + 4);
+    reset_axil(from, from + 2);
+    wait_edge(from + 2);
+    if (!write_dropped) fail("bench: the write was not open at the one-edge reset");
+    write_at(from + 6, ADDR_FRAME_COUNT, 32'hffff_ffff, OKAY);
+    note($sformatf("axil_rst_n sampled 0 at edge %0d only, write taken at F + 2", from));
+    reg_expect(ADDR_FRAME_COUNT, 1);
+    expect_status(BUSY | FRAME_DONE);
+    note("FRAME_DONE and FRAME_COUNT kept through four AXI4-Lite resets");
+
+    // Frame 1 ends while the slave is held in reset
+    finish = finish + frame_length(16);
+    from = odd_from(finish - 9);
+    reset_axil(from, from + 16);
+    read_at(from + 20, ADDR_FRAME_COUNT, 2);
+    expect_status(FRAME_DONE);
+    note("frame 1 counted while the AXI4-Lite slave was in reset");
+
+    // Frame 2 cut by rst_n in its flush, with traffic up to the first edge after it
+    reg_write(ADDR_CTRL, 32'h1);
+    start = edge_count + 40;
+    finish = start + frame_length(16);
+    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
+    to = odd_from(finish - 150);
+    from = to - 200;
+    reset_core(from, to);
+    wait_edge(from - 300);
+    expect_status(BUSY | FRAME_DONE);
+    reg_expect(ADDR_FRAME_COUNT, 2);
+    frame_traffic(from - 40);
+    read_at(from - 2, ADDR_FRAME_COUNT, 2);
+    frame_traffic(to - 30);
+    read_at(to, ADDR_STATUS, 0);
+    note($sformatf("rst_n low for edges %0d to %0d, FRAME_COUNT 2 at R, STATUS clear at edge %0d", from, to - 1, to + 2));
+
+    // Its end passes with nothing set
+    wait_edge(finish + 8);
+    expect_status(0);
+    reg_expect(ADDR_FRAME_COUNT, 0);
+
+    // Frame 3 ends at R, and frame 4 starts at F + 2, with FRAME_COUNT read at R + 1 and F + 2
+    start = even_from(edge_count + 40);
+    finish = start + frame_length(16);
+    plan_frame(start, CASE_WORKLOAD_B, 16, MODE_CURVES);
+    from = finish;
+    to = odd_from(from + 100);
+    reset_core(from, to);
+    plan_frame(to + 2, CASE_WORKLOAD_A, 16, MODE_CURVES);
+    wait_edge(from - 200);
+    expect_status(BUSY);
+    reg_expect(ADDR_FRAME_COUNT, 0);
+    frame_traffic(from - 40);
+    read_at(from - 1, ADDR_FRAME_COUNT, 1);
+    frame_traffic(to - 30);
+    read_at(to, ADDR_FRAME_COUNT, 0);
+    note($sformatf("rst_n low for edges %0d to %0d, FRAME_COUNT 1 at R + 1 and clear at edge %0d", from, to - 1, to + 2));
+
+    // Frame 4 cut by a 1-edge rst_n with R + 2 = E_end, on an axil_clk edge
+    cut_at_end(to + 2, 2, 1, ADDR_STATUS, 0, BUSY | EXTRA_PIXEL, '1, 1'b0, 1, start);
+
+    // Frame 5 ends five edges before R, with FRAME_COUNT read at its end and at R + 3, and written at F + 2
+    finish = start + frame_length(16);
+    from = finish + 5;
+    to = odd_from(from + 100);
+    reset_core(from, to);
+    wait_edge(from - 200);
+    expect_status(BUSY);
+    reg_expect(ADDR_FRAME_COUNT, 0);
+    frame_traffic(finish - 40);
+    read_at(finish - 2, ADDR_FRAME_COUNT, 1);
+    read_at(from + 1, ADDR_FRAME_COUNT, 0);
+    frame_traffic(to - 30);
+    write_at(to + 2, ADDR_FRAME_COUNT, 32'hffff_ffff, OKAY);
+    reg_expect(ADDR_FRAME_COUNT, 0);
+    expect_status(0);
+    note($sformatf("rst_n low for edges %0d to %0d, FRAME_COUNT 1 at E_end and clear at R + 3, write at edge %0d",
+                   from, to - 1, to + 2));
+
+    // Frames 6 to 9 cut by rst_n with R + 2 = E_end, R + 3 = E_end, R + 1 = E_end and R + 3 = E_end
+    // Frames 6 and 9 end between axil_clk edges under an 8-edge reset, frame
+    // 7 on an edge at F + 2 and frame 8 on an edge at F. Frame 9 also has a
+    // curve write refused, so its read at R + 2 finds the bits that rst_n keeps.
+    start = even_from(edge_count + 40);
+    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
+    cut_at_end(start, 2, 8, ADDR_STATUS, 1, BUSY | EXTRA_PIXEL, '1, 1'b0, 1, start);
+    cut_at_end(start, 3, 1, ADDR_STATUS, 3, 0, '1, 1'b0, 1, start);
+    cut_at_end(start, 1, 1, ADDR_STATUS, 1, EXTRA_PIXEL, ~FRAME_DONE, 1'b0, 0, start);
+    cut_at_end(start, 3, 8, ADDR_STATUS, 2, CURVE_REFUSED | CURVES_INVALID, STATUS_KEPT, 1'b1, -1, start);
+    expect_status(CURVE_REFUSED | CURVES_INVALID);
+    reg_expect(ADDR_FRAME_COUNT, 0);
+  endtask
+
+  // Write FRAME_COUNT with every strobe and alias, on one more frame
+  // The count holds base frames at the start, with FRAME_DONE clear and the
+  // curves of the workload case loaded and enabled.
+  task automatic check_frame_count_map(int base);
+    int start;
+    logic [31:0] data;
+    reg_expect(ADDR_FRAME_COUNT, base);
+
+    // Every strobe while the frame is in flight
+    start = edge_count + 40;
+    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
+    wait_edge(start + 2000);
+    for (int strobe = 0; strobe < 16; strobe++) begin
+      reg_write(ADDR_FRAME_COUNT, 32'hffff_ffff, 4'(strobe));
+      reg_expect(ADDR_FRAME_COUNT, base);
+    end
+    expect_status(BUSY);
+
+    // Every strobe and address alias after its end, with data that would
+    // clear the count, or FRAME_DONE if it reached STATUS
+    wait_idle(start, 16);
+    for (int strobe = 0; strobe < 16; strobe++) begin
+      data = strobe % 2 == 0 ? 32'h0000_0080 : 32'hfffe_0000;
+      reg_write(ADDR_FRAME_COUNT + 12'(strobe % 4), data, 4'(strobe));
+      reg_expect(ADDR_FRAME_COUNT + 12'((strobe + 1) % 4), base + 1);
+      reg_write(ADDR_FRAME_COUNT, 32'hffff_ffff, 4'(strobe));
+      reg_expect(ADDR_FRAME_COUNT, base + 1);
+    end
+    expect_status(FRAME_DONE);
+    note("FRAME_COUNT read only under every strobe and alias");
+  endtask
+
   // Main sequence
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -1493,6 +1963,9 @@
       "reset_axil": run_reset_axil();
       "restart": run_restart();
       "axil": run_axil();
+      "frame_done": run_frame_done();
+      "frame_edges": run_frame_edges();
+      "frame_resets": run_frame_resets();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     wait_edge(edge_count + 16);
