STATUS read taken with a clear: the status_read run judges reads taken with a clear of bits 0 to 5 against a cause at j - 2, j - 1 and j, the model shows those bits two edges after their cause, and +then=NAME runs a second test after both resets in the same simulation

--- a/tb/callanderine_ltm_tb.sv
+++ b/tb/callanderine_ltm_tb.sv
@@ -46,12 +46,19 @@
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
@@ -245,6 +252,7 @@
   logic [1:0] ctrl = 2'b10;
   logic [11:0] height = 12'd16;
   logic [6:0] sticky = '0;
+  logic [5:0] sticky_new [4] = '{4{6'b0}};
   bit frame_done = 1'b0;
   logic [15:0] frames_ended = '0;
   bit curves_invalid = 1'b0;
@@ -279,6 +287,13 @@
     return '1;
   endfunction
 
+  // Bits 0 to 5 as a read sampling at edge t sees them
+  // The model sets a bit at the edge that samples its cause, and the block
+  // two edges later, so a read sees a cause three edges on at the earliest.
+  function automatic logic [5:0] sticky_seen(int t);
+    return sticky[5:0] & ~sticky_new[(t - 1) % 4] & ~sticky_new[(t - 2) % 4];
+  endfunction
+
   function automatic logic [31:0] count_care(int t);
     if (t == core_reset_edge + 2 || (t == core_reset_edge + 1 && frame_ends_at(t))) return 32'hffff_0000;
     return '1;
@@ -299,7 +314,7 @@
     end else if (address[11:2] == ADDR_HEIGHT[11:2]) begin
       value.data = {20'b0, height};
     end else if (address[11:2] == ADDR_STATUS[11:2]) begin
-      value.data = {22'b0, curves_invalid, busy, frame_done || ending, sticky};
+      value.data = {22'b0, curves_invalid, busy, frame_done || ending, sticky[6], sticky_seen(t)};
       value.care = status_care(t);
     end else if (address[11:2] == ADDR_FRAME_COUNT[11:2]) begin
       value.data = {16'b0, frames_ended + 16'(ending)};
@@ -794,15 +809,18 @@
   // Prepare edge t at the falling edge before it
   always @(negedge clk) begin
     int t;
+    logic [5:0] sticky_before;
     t = edge_count + 1;
-    if (t > watchdog_edges) fail_now("watchdog, the run did not finish");
+    if (t > run_from + watchdog_edges) fail_now("watchdog, the run did not finish");
     drive_stream(t);
     check_stream(t);
     if (t % 2 == 1) begin
       drive_axil(t);
       axil_edge(t);
     end
+    sticky_before = sticky[5:0];
     core_edge(t);
+    sticky_new[t % 4] = sticky[5:0] & ~sticky_before;
   end
 
   // Sequencer tasks
@@ -1910,6 +1928,152 @@
     reg_expect(ADDR_FRAME_COUNT, 0);
   endtask
 
+  // Names of STATUS bits 0 to 5
+  function automatic string status_name(int k);
+    case (k)
+      0: return "MISSING_PIXEL";
+      1: return "TLAST_ERROR";
+      2: return "TUSER_ERROR";
+      3: return "EXTRA_PIXEL";
+      4: return "HEIGHT_ERROR";
+      default: return "CURVE_BYPASS";
+    endcase
+  endfunction
+
+  function automatic string phase_text(int edge_number);
+    return edge_number % 2 == 1 ? "on an axil_clk edge" : "between axil_clk edges";
+  endfunction
+
+  function automatic string offset_text(int offset);
+    return offset == 0 ? "j" : $sformatf("j - %0d", -offset);
+  endfunction
+
+  // Clear STATUS bits with a write and a read both taken at edge j, then read STATUS alone at j + 6
+  task automatic clear_and_read(int j, logic [31:0] bits, output logic [31:0] first, output logic [31:0] later);
+    logic [1:0] write_resp;
+    logic [1:0] first_resp;
+    logic [1:0] later_resp;
+    if (j % 2 == 0 || edge_count > j - 2) fail($sformatf("bench: clear and read at edge %0d cannot be placed", j));
+    wait_edge(j - 2);
+    write_start(ADDR_STATUS, bits, 4'h1, j, j, 0);
+    read_start(ADDR_STATUS, j, 0);
+    write_finish(write_resp);
+    read_finish(first, first_resp);
+    if (write_aw_edge != j || write_w_edge != j || read_ar_edge != j)
+      fail($sformatf("clear and read at edge %0d were taken at %0d, %0d and %0d", j, write_aw_edge, write_w_edge, read_ar_edge));
+    if (write_b_edge >= read_r_edge) fail($sformatf("read with a clear at edge %0d: BVALID at %0d, RVALID at %0d", j, write_b_edge, read_r_edge));
+    read_start(ADDR_STATUS, j + 6, 0);
+    read_finish(later, later_resp);
+    if (read_ar_edge != j + 6) fail($sformatf("STATUS read after the clear at edge %0d was taken at %0d", j, read_ar_edge));
+    if (write_resp !== OKAY || first_resp !== OKAY || later_resp !== OKAY)
+      fail($sformatf("clear and reads at edge %0d: BRESP %b, RRESP %b and %b", j, write_resp, first_resp, later_resp));
+  endtask
+
+  // Clear bit k with a read taken at j = cause - offset, and judge both reads
+  // The cause must already be planned. Bits 0 to 7 are cleared 40 edges ahead
+  // of it. Both reads must show base, and the bits of also once the cause has
+  // set them. Bit k must read 0 with the clear, and 1 after it only for a
+  // cause at j.
+  task automatic status_case(int k, int offset, int cause, logic [31:0] base, logic [31:0] also, string where);
+    logic [31:0] bit_mask;
+    logic [31:0] first;
+    logic [31:0] later;
+    logic [31:0] want_first;
+    logic [31:0] want_later;
+    int j;
+    bit good;
+    bit_mask = 32'(1) << k;
+    j = cause - offset;
+    if (edge_count > cause - 44) fail($sformatf("bench: case with a cause at edge %0d cannot be placed", cause));
+    wait_edge(cause - 40);
+    reg_write(ADDR_STATUS, 32'hff);
+    clear_and_read(j, bit_mask, first, later);
+    want_first = base | (offset < 0 ? also : 0);
+    want_later = base | also | (offset == 0 ? bit_mask : 0);
+    good = first === want_first && later === want_later && (first & ~later & ~BUSY) == 0;
+    note($sformatf("case %s caused at %s, j = %0d, %s: STATUS %03h with the clear and %03h after it, %s",
+                   status_name(k), offset_text(offset), j, where, first, later, good ? "pass" : "fail"));
+    if (!good)
+      fail($sformatf("%s caused at %s, j = %0d: STATUS %03h with the clear and %03h after it, want %03h and %03h",
+                     status_name(k), offset_text(offset), j, first, later, want_first, want_later));
+  endtask
+
+  // Stream error cases in the 16-line frame that starts at edge start
+  // MISSING_PIXEL, TLAST_ERROR and TUSER_ERROR take pixel 32 of one line each,
+  // from line 1 on. Every expected pixel has the parity of E0, so where the
+  // cause edge must have the other parity, TUSER_ERROR comes from an extra
+  // pixel with TUSER one edge later, which sets EXTRA_PIXEL as well, and the
+  // other two have no case. EXTRA_PIXEL comes from pixels in the first flush
+  // lines, where every edge expects none.
+  task automatic stream_cases(int start);
+    int line = 1;
+    int cause;
+    string where;
+    where = {"E0 ", phase_text(start)};
+    for (int k = 0; k < 4; k++) begin
+      for (int offset = -2; offset <= 0; offset++) begin
+        if (k < 3) begin
+          cause = pixel_edge(start, 32, line);
+          if ((cause - offset) % 2 == 1) begin
+            case (k)
+              0: add_override(cause, 1'b0, 1'b0, 16'h0abc, 1'b0, 1'b0);
+              1: add_override(cause, 1'b1, 1'b0, '0, 1'b0, 1'b1);
+              default: add_override(cause, 1'b1, 1'b0, '0, 1'b1, 1'b0);
+            endcase
+            status_case(k, offset, cause, BUSY, 0, where);
+            line++;
+          end else if (k == 2) begin
+            add_override(cause + 1, 1'b0, 1'b1, 16'h0a5a, 1'b1, 1'b0);
+            status_case(k, offset, cause + 1, BUSY, EXTRA_PIXEL, {where, ", extra pixel"});
+            line++;
+          end else begin
+            note($sformatf("%s has no case at %s with %s, since no expected pixel falls there",
+                           status_name(k), offset_text(offset), where));
+          end
+        end else begin
+          cause = start + LINE_CYCLES * (18 + offset) + 64;
+          if ((cause - offset) % 2 == 0) cause++;
+          add_override(cause, 1'b0, 1'b1, 16'h05a5, 1'b0, 1'b0);
+          status_case(k, offset, cause, BUSY, 0, {where, ", in the flush"});
+        end
+      end
+    end
+  endtask
+
+  // Run status_read
+  task automatic run_status_read();
+    int cause;
+    int start;
+    watchdog_edges = 160000;
+    load_case(CASE_WORKLOAD_A);
+
+    // HEIGHT_ERROR from a TUSER pixel at HEIGHT 8 while idle
+    reg_write(ADDR_HEIGHT, 8);
+    for (int offset = -2; offset <= 0; offset++) begin
+      cause = edge_count + 80;
+      if ((cause - offset) % 2 == 0) cause++;
+      plan_frame(cause, CASE_WORKLOAD_A, 1, MODE_DROP);
+      status_case(4, offset, cause, 0, 0, {"TUSER ", phase_text(cause)});
+      wait_edge(cause + LINE_CYCLES + 8);
+    end
+    reg_write(ADDR_HEIGHT, 16);
+
+    // CURVE_BYPASS from the TUSER of a frame with CTRL 0x3, then the stream error cases in that frame
+    // The TUSER at j - 2 and j starts a frame on an axil_clk edge, and the
+    // one at j - 1 between two, so the first two frames give both phases.
+    reg_write(ADDR_CTRL, 32'h3);
+    for (int offset = -2; offset <= 0; offset++) begin
+      start = edge_count + 80;
+      if ((start - offset) % 2 == 0) start++;
+      plan_frame(start, CASE_WORKLOAD_A, 16, MODE_BYPASS);
+      status_case(5, offset, start, BUSY, 0, {"E0 ", phase_text(start)});
+      if (offset < 0) stream_cases(start);
+      wait_idle(start, 16);
+    end
+    expect_status(CURVE_BYPASS | FRAME_DONE);
+    reg_expect(ADDR_FRAME_COUNT, 3);
+  endtask
+
   // Write FRAME_COUNT with every strobe and alias, on one more frame
   // The count holds base frames at the start, with FRAME_DONE clear and the
   // curves of the workload case loaded and enabled.
@@ -1945,14 +2109,33 @@
   // Main sequence
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("then=%s", then_name)) then_name = "";
     if (!$value$plusargs("max_errors=%d", error_limit)) error_limit = 8;
     for (int i = 0; i < 64; i++) begin
       curve_table[i] = '0;
       curve_known[i] = 1'b0;
     end
     foreach (case_loaded[i]) case_loaded[i] = 1'b0;
-    $display("callanderine_ltm_tb: run %s", test_name);
+    $display("callanderine_ltm_tb: run %s%s", test_name, then_name == "" ? "" : {", then ", then_name});
     wait_edge(24);
+    run_test();
+
+    // Chain the second run
+    // With +then=NAME a run that passed is followed, after both resets, by run
+    // NAME in the same simulation, and the verdict covers both.
+    if (then_name != "") begin
+      if (error_count > 0) end_run();
+      report_run();
+      restart_run();
+      $display("callanderine_ltm_tb: run %s after %s", then_name, test_name);
+      test_name = then_name;
+      run_test();
+    end
+    end_run();
+  end
+
+  // Run the test of test_name
+  task automatic run_test();
     case (test_name)
       "workload": run_workload();
       "cases": run_cases();
@@ -1963,13 +2146,38 @@
       "reset_axil": run_reset_axil();
       "restart": run_restart();
       "axil": run_axil();
+      "status_read": run_status_read();
       "frame_done": run_frame_done();
       "frame_edges": run_frame_edges();
       "frame_resets": run_frame_resets();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     wait_edge(edge_count + 16);
-    end_run();
-  end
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
 
 endmodule
