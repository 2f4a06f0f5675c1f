// Callanderine-LTM top-level testbench

`timescale 1ns/1ps

module callanderine_ltm_tb;

`include "callanderine_ltm_bench.svh"

  // Design under test
  `CALLANDERINE_LTM(callanderine_ltm, dut, block_outputs)

  // Limits of the runs
  localparam int LATENCY_FLOOR = 29 * 1024;
  localparam int LATENCY_GOAL = 40960;
  localparam int MAX_HEIGHT = 32;
  localparam int CASE_PIXELS = MAX_HEIGHT * WIDTH;

  // Test cases
  localparam int CASE_WORKLOAD_A = 0;
  localparam int CASE_WORKLOAD_B = 1;
  localparam int CASE_TALL = 2;
  localparam int CASE_IDENTITY = 3;
  localparam int CASE_BRIGHT_PEAK = 4;
  localparam int CASE_EXTREMES = 5;
  localparam int CASE_BOTTOM_BORDER = 6;
  localparam int CASE_MISSING_PIXEL = 7;
  localparam int CASE_COUNT = 8;

  // Frame outcomes
  localparam int MODE_CURVES = 0;
  localparam int MODE_BYPASS = 1;
  localparam int MODE_DROP = 2;

  // Run bookkeeping
  int error_count = 0;
  int error_limit = 8;
  int watchdog_edges = 2000000;
  int pixels_checked = 0;
  int reads_checked = 0;
  int writes_checked = 0;
  string test_name = "workload";

  // Print the verdict and stop
  // A failing run also ends through $fatal, so the exit code tells as well.
  function automatic void end_run();
    $display("run %s: %0d output pixels, %0d writes and %0d reads checked, %0d errors, %0d edges",
             test_name, pixels_checked, writes_checked, reads_checked, error_count, edge_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "run %s failed", test_name);
    end
  endfunction

  function automatic void fail(string message);
    error_count = error_count + 1;
    $display("ERROR at edge %0d: %s", edge_count, message);
    if (error_count >= error_limit) begin
      $display("stopping after %0d errors", error_count);
      end_run();
    end
  endfunction

  function automatic void fail_now(string message);
    error_count = error_count + 1;
    $display("ERROR at edge %0d: %s", edge_count, message);
    end_run();
  endfunction

  function automatic int odd_from(int edge_number);
    return (edge_number % 2 == 1) ? edge_number : edge_number + 1;
  endfunction

  function automatic int even_from(int edge_number);
    return (edge_number % 2 == 0) ? edge_number : edge_number + 1;
  endfunction

  // Test case data
  // Arrays are preset to an out-of-range value, so a short or missing file is caught.
  logic [15:0] case_in [CASE_COUNT * CASE_PIXELS];
  logic [15:0] case_out [CASE_COUNT * CASE_PIXELS];
  logic [31:0] case_curves [CASE_COUNT * 64];
  logic [31:0] missing_words [4];
  bit case_loaded [CASE_COUNT];

  function automatic string case_name(int case_id);
    case (case_id)
      CASE_WORKLOAD_A: return "workload_a";
      CASE_WORKLOAD_B: return "workload_b";
      CASE_TALL: return "tall";
      CASE_IDENTITY: return "identity";
      CASE_BRIGHT_PEAK: return "bright_peak";
      CASE_EXTREMES: return "extremes";
      CASE_BOTTOM_BORDER: return "bottom_border";
      default: return "missing_pixel";
    endcase
  endfunction

  function automatic int case_height(int case_id);
    case (case_id)
      CASE_TALL: return 32;
      CASE_BOTTOM_BORDER: return 24;
      default: return 16;
    endcase
  endfunction

  task automatic load_case(int case_id);
    string path;
    int base;
    int pixels;
    if (case_loaded[case_id]) return;
    base = case_id * CASE_PIXELS;
    pixels = case_height(case_id) * WIDTH;
    for (int i = 0; i < CASE_PIXELS; i++) begin
      case_in[base + i] = 16'hf000;
      case_out[base + i] = 16'hf000;
    end
    for (int i = 0; i < 64; i++) case_curves[case_id * 64 + i] = 32'hffff_ffff;
    path = {"tests/cases/", case_name(case_id)};
    $readmemh({path, ".in.hex"}, case_in, base);
    $readmemh({path, ".out.hex"}, case_out, base);
    $readmemh({path, ".curves.hex"}, case_curves, case_id * 64);

    // Check every word arrived
    for (int i = 0; i < pixels; i++) begin
      if (case_in[base + i] > 16'h0fff || case_out[base + i] > 16'h0fff) begin
        fail($sformatf("case %s: pixel %0d missing or out of range", case_name(case_id), i));
        break;
      end
    end
    for (int i = 0; i < 64; i++) begin
      if ((case_curves[case_id * 64 + i] & ~CURVE_MASK) != 0) begin
        fail($sformatf("case %s: curve word %0d missing or out of range", case_name(case_id), i));
        break;
      end
    end

    if (case_id == CASE_MISSING_PIXEL) begin
      for (int i = 0; i < 4; i++) missing_words[i] = 32'hffff_ffff;
      $readmemh({path, ".missing.hex"}, missing_words);
      for (int i = 0; i < 4; i++) begin
        if (missing_words[i] >= pixels) fail($sformatf("case %s: missing position %0d absent", case_name(case_id), i));
      end
    end
    case_loaded[case_id] = 1'b1;
    note($sformatf("loaded case %s (%0d lines)", case_name(case_id), case_height(case_id)));
  endtask

  // Pixel plans
  // A plan drives the lines of one case from its TUSER edge, up to its stop
  // edge. An override replaces what is driven at one edge, to inject a fault.
  // Stray input fills the edges of its window that no plan drives.
  localparam int PLAN_SLOTS = 16;
  int plan_count = 0;
  int plan_start [PLAN_SLOTS];
  int plan_stop [PLAN_SLOTS];
  int plan_lines [PLAN_SLOTS];
  int plan_case [PLAN_SLOTS];
  int plan_mode [PLAN_SLOTS];
  int stray_from = 0;
  int stray_to = 0;

  localparam int OVERRIDE_SLOTS = 64;
  int override_count = 0;
  int override_edge [OVERRIDE_SLOTS];
  bit override_keep_data [OVERRIDE_SLOTS];
  bit override_valid [OVERRIDE_SLOTS];
  logic [15:0] override_data [OVERRIDE_SLOTS];
  bit override_user [OVERRIDE_SLOTS];
  bit override_last [OVERRIDE_SLOTS];

  function automatic void plan_frame(int start, int case_id, int lines, int mode);
    if (plan_count == PLAN_SLOTS) begin
      fail("bench: too many planned frames");
      return;
    end
    if (start <= edge_count + 1) fail($sformatf("bench: frame planned at edge %0d, which has passed", start));
    plan_start[plan_count] = start;
    plan_stop[plan_count] = NEVER;
    plan_lines[plan_count] = lines;
    plan_case[plan_count] = case_id;
    plan_mode[plan_count] = mode;
    plan_count = plan_count + 1;
  endfunction

  function automatic void add_override(int edge_number, bit keep_data, bit valid, logic [15:0] data, bit user, bit last);
    if (override_count == OVERRIDE_SLOTS) begin
      fail("bench: too many overrides");
      return;
    end
    override_edge[override_count] = edge_number;
    override_keep_data[override_count] = keep_data;
    override_valid[override_count] = valid;
    override_data[override_count] = data;
    override_user[override_count] = user;
    override_last[override_count] = last;
    override_count = override_count + 1;
  endfunction

  function automatic int pixel_edge(int start, int x, int y);
    return start + LINE_CYCLES * y + 2 * x;
  endfunction

  // Reset history
  // The last levels driven tell when each synchronized reset acts.
  bit core_reset_history [4] = '{4{1'b0}};
  bit axil_reset_history [8] = '{8{1'b0}};
  int core_reset_edge = -100;

  function automatic bit core_reset_acts(int t);
    return t >= 3 && core_reset_history[(t - 2) % 4] == 1'b0;
  endfunction

  function automatic bit axil_reset_acts(int t);
    return t >= 5 && axil_reset_history[(t - 4) % 8] == 1'b0;
  endfunction

  // Core model
  localparam int FRAME_SLOTS = 32;
  int frame_count = 0;
  int flight = -1;
  int frame_start [FRAME_SLOTS];
  int frame_height [FRAME_SLOTS];
  int frame_case [FRAME_SLOTS];
  bit frame_curves [FRAME_SLOTS];
  int frame_end [FRAME_SLOTS];
  int frame_cut [FRAME_SLOTS];
  int frame_first_output [FRAME_SLOTS];
  int frame_last_output [FRAME_SLOTS];
  int frame_pixels_out [FRAME_SLOTS];
  logic [11:0] taken [2][CASE_PIXELS];
  int latency = -1;
  bit output_timeout_reported = 1'b0;

  // Register model
  logic [1:0] ctrl = 2'b10;
  logic [11:0] height = 12'd16;
  logic [6:0] sticky = '0;
  bit curves_invalid = 1'b0;
  logic [19:0] curve_table [64];
  bit curve_known [64];

  typedef struct packed {
    bit known;
    logic [1:0] resp;
    logic [31:0] data;
  } reg_value_t;

  // BUSY as a read or a curve write sees it at edge t: 1, 0, or -1 next to a core reset.
  function automatic int busy_at(int t);
    if (t > core_reset_edge && t <= core_reset_edge + 3) return -1;
    return (flight >= 0 && t < frame_end[flight]) ? 1 : 0;
  endfunction

  function automatic reg_value_t read_register(logic [11:0] address, int busy);
    reg_value_t value;
    int index;
    value.known = 1'b1;
    value.resp = OKAY;
    value.data = '0;
    if (address[11:2] == ADDR_CTRL[11:2]) begin
      value.data = {30'b0, ctrl};
    end else if (address[11:2] == ADDR_HEIGHT[11:2]) begin
      value.data = {20'b0, height};
    end else if (address[11:2] == ADDR_STATUS[11:2]) begin
      value.data = {22'b0, curves_invalid, busy == 1, 1'b0, sticky};
      value.known = busy >= 0;
    end else if (address[11:8] == 4'h1) begin
      index = int'(address[7:2]);
      value.data = {8'b0, curve_table[index][19:12], 4'b0, curve_table[index][11:0]};
      value.known = curve_known[index];
    end else begin
      value.resp = DECERR;
    end
    return value;
  endfunction

  function automatic logic [1:0] judge_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int busy);
    int index;
    if (address[11:2] == ADDR_CTRL[11:2]) begin
      if (strobe[0]) begin
        ctrl = data[1:0];
        if (data[1]) begin
          if (busy < 0) fail("bench: CTRL.CURVE_UPDATE written next to a core reset");
          if (busy == 0) curves_invalid = 1'b0;
        end
      end
      return OKAY;
    end
    if (address[11:2] == ADDR_HEIGHT[11:2]) begin
      if (strobe[0]) height[7:0] = data[7:0];
      if (strobe[1]) height[11:8] = data[11:8];
      return OKAY;
    end
    if (address[11:2] == ADDR_STATUS[11:2]) begin
      if (strobe[0]) sticky = sticky & ~data[6:0];
      return OKAY;
    end
    if (address[11:8] == 4'h1) begin
      index = int'(address[7:2]);
      if (busy < 0) fail("bench: curve written next to a core reset");
      if (busy != 0) begin
        sticky[6] = 1'b1;
        curves_invalid = 1'b1;
        return SLVERR;
      end
      curve_table[index] = {data[23:16], data[11:0]};
      curve_known[index] = 1'b1;
      return OKAY;
    end
    return DECERR;
  endfunction

  function automatic logic [11:0] expected_pixel(int f, int x, int y);
    if (frame_curves[f]) return case_out[frame_case[f] * CASE_PIXELS + y * WIDTH + x][11:0];
    return taken[f % 2][y * WIDTH + x];
  endfunction

  function automatic void start_frame(int t, logic [11:0] data, bit last);
    int plan = -1;
    int f;
    bit legal;
    string mode_text;
    for (int p = 0; p < plan_count; p++) begin
      if (plan_start[p] == t) plan = p;
    end
    legal = height[2:0] == 3'b000 && height >= 16;
    if (!legal) begin
      sticky[4] = 1'b1;
      note($sformatf("TUSER with HEIGHT %0d dropped", height));
      if (plan < 0 || plan_mode[plan] != MODE_DROP) fail($sformatf("bench: TUSER at edge %0d meets HEIGHT %0d", t, height));
      return;
    end
    if (plan < 0) begin
      fail($sformatf("bench: a frame starts at edge %0d, which no plan holds", t));
      return;
    end
    if (frame_count == FRAME_SLOTS) begin
      fail("bench: too many frames");
      return;
    end
    f = frame_count;
    frame_start[f] = t;
    frame_height[f] = int'(height);
    frame_case[f] = plan_case[plan];
    frame_curves[f] = ctrl == 2'b01 && !curves_invalid;
    frame_end[f] = t + frame_length(int'(height));
    frame_cut[f] = NEVER;
    frame_first_output[f] = -1;
    frame_last_output[f] = -1;
    frame_pixels_out[f] = 0;
    if (ctrl[0] && !frame_curves[f]) sticky[5] = 1'b1;
    if (plan_mode[plan] != (frame_curves[f] ? MODE_CURVES : MODE_BYPASS))
      fail($sformatf("bench: frame at edge %0d runs against its plan", t));
    if (int'(height) != plan_lines[plan]) fail($sformatf("bench: frame at edge %0d has HEIGHT %0d", t, height));
    taken[f % 2][0] = data;
    if (last) sticky[1] = 1'b1;
    frame_count = frame_count + 1;
    flight = f;
    mode_text = frame_curves[f] ? "on the curves" : "in bypass";
    note($sformatf("frame %0d (%s, %0d lines) starts %s", f, case_name(frame_case[f]), height, mode_text));
  endfunction

  // Advance the core model over edge t
  function automatic void core_edge(int t);
    bit valid;
    bit user;
    bit last;
    logic [11:0] data;
    int offset;
    int x;
    int y;
    valid = s_axis_tvalid;
    user = s_axis_tuser;
    last = s_axis_tlast;
    data = s_axis_tdata[11:0];
    if (t >= 2 && !core_reset_history[t % 4] && core_reset_history[(t - 1) % 4]) core_reset_edge = t;
    if (t < 3) return;

    // Clear the core while its synchronized reset acts
    if (core_reset_acts(t)) begin
      for (int f = 0; f < frame_count; f++) begin
        if (frame_cut[f] == NEVER) frame_cut[f] = t;
      end
      flight = -1;
      sticky[5:0] = '0;
      return;
    end

    if (flight >= 0 && t == frame_end[flight]) begin
      note($sformatf("frame %0d ends", flight));
      flight = -1;
    end

    // Judge the input of a frame in flight
    if (flight >= 0) begin
      offset = t - frame_start[flight];
      if (offset < LINE_CYCLES * frame_height[flight] && offset % 2 == 0) begin
        x = (offset % LINE_CYCLES) / 2;
        y = offset / LINE_CYCLES;
        if (valid) begin
          taken[flight % 2][y * WIDTH + x] = data;
          if (user) sticky[2] = 1'b1;
          if (last != (x == WIDTH - 1)) sticky[1] = 1'b1;
        end else begin
          taken[flight % 2][y * WIDTH + x] = '0;
          sticky[0] = 1'b1;
        end
      end else if (valid) begin
        sticky[3] = 1'b1;
        if (user) sticky[2] = 1'b1;
      end
    end else if (valid && user) begin
      start_frame(t, data, last);
    end
  endfunction

  // Check the output stream at edge t
  function automatic void check_stream(int t);
    logic [18:0] want;
    logic [18:0] got;
    int f;
    int offset;
    int x = 0;
    int y = 0;
    int wanted_frame = -1;
    want = '0;
    got = {m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast};
    if (t < 3) return;
    if (!core_reset_acts(t) && frame_count > 0) begin
      f = frame_count - 1;
      if (latency < 0 && t < frame_cut[f]) begin
        if (got[18] === 1'b1) begin
          latency = t - frame_start[f];
          note($sformatf("first output pixel: latency %0d cycles", latency));
          if (latency < LATENCY_FLOOR || latency > LATENCY_GOAL)
            fail($sformatf("latency %0d outside %0d to %0d", latency, LATENCY_FLOOR, LATENCY_GOAL));
        end else if (t - frame_start[f] > LATENCY_GOAL && !output_timeout_reported) begin
          output_timeout_reported = 1'b1;
          fail($sformatf("frame %0d gave no output within %0d cycles", f, LATENCY_GOAL));
        end
      end
      if (latency >= 0) begin
        for (int back = 0; back < 2 && f - back >= 0; back++) begin
          offset = t - frame_start[f - back] - latency;
          if (t < frame_cut[f - back] && offset >= 0 && offset < LINE_CYCLES * frame_height[f - back] && offset % 2 == 0) begin
            wanted_frame = f - back;
            x = (offset % LINE_CYCLES) / 2;
            y = offset / LINE_CYCLES;
          end
        end
      end
    end
    if (wanted_frame >= 0) begin
      want = {1'b1, 4'h0, expected_pixel(wanted_frame, x, y), x == 0 && y == 0, x == WIDTH - 1};
    end
    if (got !== want) begin
      if (wanted_frame >= 0)
        fail($sformatf("output at edge %0d, frame %0d pixel (%0d,%0d): want data %03h user %b last %b, got valid %b data %04h user %b last %b",
                       t, wanted_frame, x, y, want[13:2], want[1], want[0], got[18], got[17:2], got[1], got[0]));
      else
        fail($sformatf("output at edge %0d: want no pixel, got valid %b data %04h user %b last %b", t, got[18], got[17:2], got[1], got[0]));
    end else if (wanted_frame >= 0) begin
      pixels_checked = pixels_checked + 1;
      frame_pixels_out[wanted_frame] = frame_pixels_out[wanted_frame] + 1;
      if (x == 0 && y == 0) frame_first_output[wanted_frame] = t;
      if (x == WIDTH - 1 && y == frame_height[wanted_frame] - 1) begin
        frame_last_output[wanted_frame] = t;
        note($sformatf("frame %0d output complete, %0d pixels bit exact", wanted_frame, frame_pixels_out[wanted_frame]));
      end
    end
  endfunction

  // Drive the pixel input and rst_n for edge t
  function automatic void drive_stream(int t);
    bit valid = 1'b0;
    bit user = 1'b0;
    bit last = 1'b0;
    logic [15:0] data;
    int offset;
    int x;
    int y;
    data = {4'h5, t[11:0]};
    for (int p = 0; p < plan_count; p++) begin
      offset = t - plan_start[p];
      if (offset >= 0 && offset < LINE_CYCLES * plan_lines[p] && offset % 2 == 0 && t < plan_stop[p]) begin
        x = (offset % LINE_CYCLES) / 2;
        y = offset / LINE_CYCLES;
        valid = 1'b1;
        user = offset == 0;
        last = x == WIDTH - 1;
        data = {4'(x ^ y ^ 9), case_in[plan_case[p] * CASE_PIXELS + y * WIDTH + x][11:0]};
      end
    end

    // Send a pixel without TUSER on odd edges of the stray window, and TUSER without TVALID on even ones
    if (!valid && t >= stray_from && t < stray_to) begin
      valid = t % 2 == 1;
      user = t % 2 == 0;
      last = t % 8 == 1;
      data = {4'h3, 12'(t * 29)};
    end
    for (int i = 0; i < override_count; i++) begin
      if (override_edge[i] == t) begin
        if (!override_keep_data[i]) begin
          valid = override_valid[i];
          data = override_data[i];
        end
        user = override_user[i];
        last = override_last[i];
      end
    end
    drive_pixel(t, valid, data, user, last);
    core_reset_history[t % 4] = rst_n;
  endfunction

  // AXI4-Lite master
  // One write and one read may be open at once. Each channel starts at its
  // own edge, so address, data and response timing can be set apart.
  bit write_active = 1'b0;
  bit write_done = 1'b0;
  bit write_dropped = 1'b0;
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  int write_aw_from = 0;
  int write_w_from = 0;
  int write_b_from = 0;
  bit write_aw_taken = 1'b0;
  bit write_w_taken = 1'b0;
  int write_aw_edge = 0;
  int write_w_edge = 0;
  int write_b_edge = 0;
  logic [1:0] write_resp = '0;

  bit read_active = 1'b0;
  bit read_done = 1'b0;
  bit read_dropped = 1'b0;
  logic [11:0] read_address = '0;
  int read_ar_from = 0;
  int read_r_from = 0;
  bit read_ar_taken = 1'b0;
  int read_ar_edge = 0;
  int read_r_edge = 0;
  logic [31:0] read_data = '0;
  logic [1:0] read_resp = '0;

  function automatic void drive_axil(int t);
    drive_axil_reset(t);
    axil_reset_history[t % 8] = axil_rst_n;
    if (!axil_rst_n) begin
      if (write_active) write_dropped = 1'b1;
      if (read_active) read_dropped = 1'b1;
      write_active = 1'b0;
      read_active = 1'b0;
    end
    s_axil_awvalid = write_active && !write_aw_taken && t >= write_aw_from;
    s_axil_awaddr = s_axil_awvalid ? write_address : 12'(t * 37);
    s_axil_wvalid = write_active && !write_w_taken && t >= write_w_from;
    s_axil_wdata = s_axil_wvalid ? write_data : 32'hc3c3_0000 ^ t;
    s_axil_wstrb = s_axil_wvalid ? write_strobe : 4'(t);
    s_axil_bready = write_active && t >= write_b_from;
    s_axil_arvalid = read_active && !read_ar_taken && t >= read_ar_from;
    s_axil_araddr = s_axil_arvalid ? read_address : 12'(t * 41);
    s_axil_rready = read_active && t >= read_r_from;
  endfunction

  // Slave model
  bit slave_write_open = 1'b0;
  bit slave_aw = 1'b0;
  bit slave_w = 1'b0;
  bit slave_judged = 1'b0;
  bit slave_b_pending = 1'b0;
  int slave_judge_edge = 0;
  int slave_b_seen = 0;
  logic [11:0] slave_write_address = '0;
  logic [31:0] slave_write_data = '0;
  logic [3:0] slave_write_strobe = '0;
  logic [1:0] slave_write_resp = '0;
  bit slave_read_open = 1'b0;
  bit slave_read_mixed = 1'b0;
  bit slave_r_pending = 1'b0;
  int slave_ar_edge = 0;
  logic [11:0] slave_read_address = '0;
  reg_value_t slave_read_value;
  reg_value_t read_sample_now;
  reg_value_t read_sample_before;

  function automatic void slave_clear();
    slave_write_open = 1'b0;
    slave_aw = 1'b0;
    slave_w = 1'b0;
    slave_judged = 1'b0;
    slave_b_pending = 1'b0;
    slave_read_open = 1'b0;
    slave_read_mixed = 1'b0;
    slave_r_pending = 1'b0;
  endfunction

  // Check the slave's outputs at axil_clk edge t and advance both sides
  function automatic void axil_edge(int t);
    bit idle;
    bit want_awready;
    bit want_wready;
    bit want_arready;
    bit aw_hs;
    bit w_hs;
    bit ar_hs;
    bit b_hs;
    bit r_hs;
    bit write_was_open;
    int busy;
    if (t < 5) return;
    busy = busy_at(t);

    // Hold every handshake output low in reset
    if (axil_reset_acts(t)) begin
      if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0)
        fail($sformatf("AXI4-Lite in reset at edge %0d: READY %b%b%b BVALID %b RVALID %b, want all 0",
                       t, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      slave_clear();
      ctrl = 2'b10;
      height = 12'd16;
      curves_invalid = 1'b0;
      sticky[6] = 1'b0;
      return;
    end

    // Sample the register of an open read
    if (slave_read_open && !slave_r_pending) begin
      read_sample_before = read_sample_now;
      read_sample_now = read_register(slave_read_address, busy);
    end

    // A read taken with a write may answer at any edge after BVALID was seen
    if (slave_read_open && slave_read_mixed && !slave_r_pending && s_axil_rvalid === 1'b1) begin
      if (!(slave_b_seen > slave_ar_edge && slave_b_seen < t))
        fail($sformatf("RVALID at edge %0d before the BVALID of the write taken with it", t));
      slave_r_pending = 1'b1;
      slave_read_value = read_sample_before;
    end

    // Compare READY and VALID
    idle = !slave_write_open && !slave_read_open;
    want_awready = idle || (slave_write_open && !slave_aw);
    want_wready = idle || (slave_write_open && !slave_w);
    want_arready = idle;
    if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !==
        {want_awready, want_wready, want_arready, slave_b_pending, slave_r_pending})
      fail($sformatf("AXI4-Lite at edge %0d: AWREADY WREADY ARREADY BVALID RVALID %b%b%b%b%b, want %b%b%b%b%b",
                     t, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid,
                     want_awready, want_wready, want_arready, slave_b_pending, slave_r_pending));
    if (slave_b_pending && s_axil_bvalid === 1'b1) begin
      if (slave_b_seen <= slave_judge_edge) slave_b_seen = t;
      if (s_axil_bresp !== slave_write_resp)
        fail($sformatf("BRESP %b for the write of %03h, want %b", s_axil_bresp, slave_write_address, slave_write_resp));
    end
    if (slave_r_pending && s_axil_rvalid === 1'b1) begin
      if (s_axil_rresp !== slave_read_value.resp)
        fail($sformatf("RRESP %b for the read of %03h, want %b", s_axil_rresp, slave_read_address, slave_read_value.resp));
      if (slave_read_value.known && s_axil_rdata !== slave_read_value.data)
        fail($sformatf("RDATA %08h for the read of %03h, want %08h", s_axil_rdata, slave_read_address, slave_read_value.data));
    end

    // Take the handshakes from the pins
    aw_hs = s_axil_awvalid && s_axil_awready === 1'b1;
    w_hs = s_axil_wvalid && s_axil_wready === 1'b1;
    ar_hs = s_axil_arvalid && s_axil_arready === 1'b1;
    b_hs = s_axil_bready && s_axil_bvalid === 1'b1;
    r_hs = s_axil_rready && s_axil_rvalid === 1'b1;

    // Master side
    if (write_active) begin
      if (aw_hs) begin
        write_aw_taken = 1'b1;
        write_aw_edge = t;
      end
      if (w_hs) begin
        write_w_taken = 1'b1;
        write_w_edge = t;
      end
      if (b_hs) begin
        write_resp = s_axil_bresp;
        write_b_edge = t;
        write_active = 1'b0;
        write_done = 1'b1;
      end
    end
    if (read_active) begin
      if (ar_hs) begin
        read_ar_taken = 1'b1;
        read_ar_edge = t;
      end
      if (r_hs) begin
        read_data = s_axil_rdata;
        read_resp = s_axil_rresp;
        read_r_edge = t;
        read_active = 1'b0;
        read_done = 1'b1;
      end
    end

    // Slave side
    write_was_open = slave_write_open;
    if (b_hs) begin
      slave_write_open = 1'b0;
      slave_aw = 1'b0;
      slave_w = 1'b0;
      slave_judged = 1'b0;
      slave_b_pending = 1'b0;
      writes_checked = writes_checked + 1;
    end
    if (r_hs) begin
      slave_read_open = 1'b0;
      slave_r_pending = 1'b0;
      reads_checked = reads_checked + 1;
    end
    if (aw_hs) begin
      slave_write_open = 1'b1;
      slave_aw = 1'b1;
      slave_write_address = s_axil_awaddr;
    end
    if (w_hs) begin
      slave_write_open = 1'b1;
      slave_w = 1'b1;
      slave_write_data = s_axil_wdata;
      slave_write_strobe = s_axil_wstrb;
    end
    if (ar_hs) begin
      slave_read_open = 1'b1;
      slave_read_address = s_axil_araddr;
      slave_ar_edge = t;
      slave_read_mixed = aw_hs || w_hs || write_was_open;
    end
    if (slave_write_open && slave_aw && slave_w && !slave_judged) begin
      slave_write_resp = judge_write(slave_write_address, slave_write_data, slave_write_strobe, busy);
      slave_judged = 1'b1;
      slave_judge_edge = t;
      slave_b_pending = 1'b1;
    end
    if (slave_read_open && !slave_read_mixed && !slave_r_pending && t == slave_ar_edge + 2) begin
      slave_r_pending = 1'b1;
      slave_read_value = read_sample_now;
    end
  endfunction

  // Prepare edge t at the falling edge before it
  always @(negedge clk) begin
    int t;
    t = edge_count + 1;
    if (t > watchdog_edges) fail_now("watchdog, the run did not finish");
    drive_stream(t);
    check_stream(t);
    if (t % 2 == 1) begin
      drive_axil(t);
      axil_edge(t);
    end
    core_edge(t);
  end

  // Sequencer tasks
  task automatic write_start(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int aw_from, int w_from, int b_from);
    int limit;
    limit = edge_count + ACCESS_TIMEOUT;
    while (write_active) begin
      @(posedge clk);
      if (edge_count > limit) begin
        fail("bench: write channel never freed");
        return;
      end
    end
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_aw_from = aw_from > 0 ? aw_from : edge_count + 1;
    write_w_from = w_from > 0 ? w_from : edge_count + 1;
    write_b_from = b_from > 0 ? b_from : edge_count + 1;
    write_aw_taken = 1'b0;
    write_w_taken = 1'b0;
    write_done = 1'b0;
    write_dropped = 1'b0;
    write_active = 1'b1;
  endtask

  task automatic write_finish(output logic [1:0] resp);
    int limit;
    limit = edge_count + ACCESS_TIMEOUT;
    while (!write_done && !write_dropped) begin
      @(posedge clk);
      if (edge_count > limit) fail_now($sformatf("write of %03h got no response", write_address));
    end
    resp = write_resp;
  endtask

  task automatic read_start(logic [11:0] address, int ar_from, int r_from);
    int limit;
    limit = edge_count + ACCESS_TIMEOUT;
    while (read_active) begin
      @(posedge clk);
      if (edge_count > limit) begin
        fail("bench: read channel never freed");
        return;
      end
    end
    read_address = address;
    read_ar_from = ar_from > 0 ? ar_from : edge_count + 1;
    read_r_from = r_from > 0 ? r_from : edge_count + 1;
    read_ar_taken = 1'b0;
    read_done = 1'b0;
    read_dropped = 1'b0;
    read_active = 1'b1;
  endtask

  task automatic read_finish(output logic [31:0] data, output logic [1:0] resp);
    int limit;
    limit = edge_count + ACCESS_TIMEOUT;
    while (!read_done && !read_dropped) begin
      @(posedge clk);
      if (edge_count > limit) fail_now($sformatf("read of %03h got no response", read_address));
    end
    data = read_data;
    resp = read_resp;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf, logic [1:0] want = OKAY);
    logic [1:0] resp;
    write_start(address, data, strobe, 0, 0, 0);
    write_finish(resp);
    if (resp !== want) fail($sformatf("write of %08h to %03h: BRESP %b, want %b", data, address, resp, want));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] want, logic [1:0] want_resp = OKAY);
    logic [31:0] data;
    logic [1:0] resp;
    read_start(address, 0, 0);
    read_finish(data, resp);
    if (resp !== want_resp || data !== want)
      fail($sformatf("read of %03h: %08h with RRESP %b, want %08h with %b", address, data, resp, want, want_resp));
  endtask

  // Write with address and data both taken at edge j
  task automatic write_at(int j, logic [11:0] address, logic [31:0] data, logic [1:0] want);
    logic [1:0] resp;
    if (j % 2 == 0 || edge_count > j - 2) fail($sformatf("bench: write at edge %0d cannot be placed", j));
    wait_edge(j - 2);
    write_start(address, data, 4'hf, j, j, 0);
    write_finish(resp);
    if (write_aw_edge != j || write_w_edge != j) fail($sformatf("write at edge %0d was taken at %0d and %0d", j, write_aw_edge, write_w_edge));
    if (resp !== want) fail($sformatf("write of %08h to %03h at edge %0d: BRESP %b, want %b", data, address, j, resp, want));
  endtask

  // Read with its address taken at edge j, so the register is sampled at j + 2
  // A hold keeps RREADY low until edge j + hold, and RDATA must keep the sample.
  task automatic read_at(int j, logic [11:0] address, logic [31:0] want, int hold = 0);
    logic [31:0] data;
    logic [1:0] resp;
    if (j % 2 == 0 || edge_count > j - 2) fail($sformatf("bench: read at edge %0d cannot be placed", j));
    wait_edge(j - 2);
    read_start(address, j, hold > 0 ? j + hold : 0);
    read_finish(data, resp);
    if (read_ar_edge != j) fail($sformatf("read at edge %0d was taken at %0d", j, read_ar_edge));
    if (resp !== OKAY || data !== want)
      fail($sformatf("read of %03h sampled at edge %0d: %08h, want %08h", address, j + 2, data, want));
  endtask

  task automatic load_curves(int case_id, logic [1:0] final_ctrl);
    reg_write(ADDR_CTRL, 32'h2);
    for (int i = 0; i < 64; i++) reg_write(ADDR_CURVE + 12'(4 * i), case_curves[case_id * 64 + i]);
    reg_write(ADDR_CTRL, {30'b0, final_ctrl});
    note($sformatf("curves of %s written", case_name(case_id)));
  endtask

  task automatic check_curves(int case_id);
    for (int i = 0; i < 64; i++) reg_expect(ADDR_CURVE + 12'(4 * i), case_curves[case_id * 64 + i] & CURVE_MASK);
    note($sformatf("curves of %s read back", case_name(case_id)));
  endtask

  task automatic wait_output(int start, int lines);
    wait_edge(start + (latency < 0 ? LATENCY_GOAL : latency) + LINE_CYCLES * lines + 4);
  endtask

  task automatic wait_idle(int start, int lines);
    wait_edge(start + frame_length(lines) + 4);
  endtask

  // Status with BUSY, once a fault has had time to settle
  task automatic expect_status(logic [31:0] want);
    reg_expect(ADDR_STATUS, want);
  endtask

  task automatic reset_core(int from, int to);
    if (edge_count > from - 2) fail($sformatf("bench: core reset at edge %0d cannot be placed", from));
    core_reset_from = from;
    core_reset_to = to;
  endtask

  task automatic reset_axil(int from, int to);
    if (from % 2 == 0 || to % 2 == 0 || edge_count > from - 2) fail($sformatf("bench: AXI4-Lite reset at edge %0d cannot be placed", from));
    axil_reset_from = from;
    axil_reset_to = to;
  endtask

  task automatic print_figures(int f);
    int cycles;
    int per_kpixel;
    if (frame_first_output[f] < 0 || frame_last_output[f] < 0) begin
      fail($sformatf("frame %0d has no complete output for the figures", f));
      return;
    end
    cycles = frame_last_output[f] - frame_first_output[f] + 2;
    per_kpixel = (cycles * 1000 + frame_pixels_out[f] / 2) / frame_pixels_out[f];
    $display("FIGURE cycles_per_kpixel %0d", per_kpixel);
    $display("FIGURE latency_cycles %0d", latency);
  endtask

  // Run workload
  task automatic run_workload();
    int first;
    watchdog_edges = 200000;
    load_case(CASE_WORKLOAD_A);
    load_case(CASE_WORKLOAD_B);
    for (int i = 0; i < 64; i++) begin
      if (case_curves[CASE_WORKLOAD_A * 64 + i] !== case_curves[CASE_WORKLOAD_B * 64 + i])
        fail("workload_a and workload_b have different curves, so they cannot run back to back");
    end
    load_curves(CASE_WORKLOAD_A, 2'b01);
    reg_write(ADDR_HEIGHT, 16);

    // Send three frames at the minimum blanking
    first = edge_count + 40;
    plan_frame(first, CASE_WORKLOAD_A, 16, MODE_CURVES);
    plan_frame(first + frame_length(16), CASE_WORKLOAD_B, 16, MODE_CURVES);
    plan_frame(first + 2 * frame_length(16), CASE_WORKLOAD_A, 16, MODE_CURVES);
    wait_output(first + 2 * frame_length(16), 16);
    wait_idle(first + 2 * frame_length(16), 16);
    expect_status(0);
    print_figures(0);
  endtask

  // Run cases
  task automatic run_cases();
    int order [5] = '{CASE_IDENTITY, CASE_BRIGHT_PEAK, CASE_EXTREMES, CASE_TALL, CASE_BOTTOM_BORDER};
    int start;
    int lines;
    watchdog_edges = 320000;
    foreach (order[i]) load_case(order[i]);
    foreach (order[i]) begin
      lines = case_height(order[i]);
      load_curves(order[i], 2'b01);
      reg_write(ADDR_HEIGHT, lines);
      start = edge_count + 40;
      plan_frame(start, order[i], lines, MODE_CURVES);
      wait_edge(start + frame_length(lines));
    end
    wait_output(start, lines);
    expect_status(0);
  endtask

  // Run curves
  task automatic run_curves();
    int fix;
    int count [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
    logic [31:0] good;
    logic [31:0] bad;
    logic [31:0] word;
    int start;
    int finish;
    watchdog_edges = 230000;
    load_case(CASE_WORKLOAD_A);
    load_case(CASE_WORKLOAD_B);

    // Pick segment 0 of the curve that most workload_a pixels select
    for (int i = 0; i < 16 * WIDTH; i++) count[case_in[CASE_WORKLOAD_A * CASE_PIXELS + i][11:9]]++;
    fix = 0;
    for (int c = 1; c < 8; c++) if (count[c] > count[fix]) fix = c;
    fix = fix * 8;
    good = case_curves[CASE_WORKLOAD_A * 64 + fix];
    bad = good ^ 32'h0040_0100;

    load_curves(CASE_WORKLOAD_A, 2'b01);
    check_curves(CASE_WORKLOAD_A);
    expect_status(0);

    // Frame 0: an early update start, then a curve write at the last in-flight edge
    start = even_from(edge_count + 40);
    finish = start + frame_length(16);
    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
    wait_edge(start + 2000);
    expect_status(BUSY);
    reg_write(ADDR_CTRL, 32'h3);
    expect_status(BUSY);
    word = case_curves[CASE_WORKLOAD_A * 64 + 9] ^ 32'h0001_0001;
    write_at(finish - 1, ADDR_CURVE + 12'(4 * 9), word, SLVERR);
    note("curve write at the last in-flight edge refused");
    reg_write(ADDR_CTRL, 32'h1);
    expect_status(CURVE_REFUSED | CURVES_INVALID);
    reg_expect(ADDR_CURVE + 12'(4 * 9), case_curves[CASE_WORKLOAD_A * 64 + 9] & CURVE_MASK);

    // Frame 1: bypass while CURVES_INVALID, a curve write at the first idle edge
    start = odd_from(edge_count + 40);
    finish = start + frame_length(16);
    plan_frame(start, CASE_WORKLOAD_B, 16, MODE_BYPASS);
    read_at(start - 2, ADDR_STATUS, CURVE_REFUSED | CURVES_INVALID, 64);
    note("STATUS read held across the TUSER edge kept its sample");
    wait_edge(start + 2000);
    expect_status(BUSY | CURVES_INVALID | CURVE_REFUSED | CURVE_BYPASS);
    reg_write(ADDR_CTRL, 32'h3);
    expect_status(BUSY | CURVES_INVALID | CURVE_REFUSED | CURVE_BYPASS);
    reg_write(ADDR_CTRL, 32'h1);
    word = case_curves[CASE_WORKLOAD_A * 64 + 10] ^ 32'h0002_0002;
    write_at(finish, ADDR_CURVE + 12'(4 * 10), word, OKAY);
    note("curve write at the first idle edge accepted");
    reg_expect(ADDR_CURVE + 12'(4 * 10), word & CURVE_MASK);
    expect_status(CURVES_INVALID | CURVE_REFUSED | CURVE_BYPASS);
    reg_write(ADDR_STATUS, CURVE_REFUSED | CURVE_BYPASS);
    expect_status(CURVES_INVALID);
    reg_write(ADDR_CTRL, 32'h3);
    expect_status(0);

    // Frame 2: TUSER while CURVE_UPDATE is set, BUSY at the last in-flight edge
    start = even_from(edge_count + 40);
    finish = start + frame_length(16);
    plan_frame(start, CASE_WORKLOAD_B, 16, MODE_BYPASS);
    wait_edge(start + 2000);
    expect_status(BUSY | CURVE_BYPASS);
    reg_write(ADDR_STATUS, CURVE_BYPASS);
    read_at(finish - 3, ADDR_STATUS, BUSY);

    // Rewrite the set with one wrong word, to be mended at the next TUSER
    for (int i = 0; i < 64; i++) reg_write(ADDR_CURVE + 12'(4 * i), i == fix ? bad : case_curves[CASE_WORKLOAD_A * 64 + i]);
    reg_write(ADDR_CTRL, 32'h1);
    expect_status(0);

    // Frame 3: a curve write at the TUSER edge, which the frame uses
    start = odd_from(edge_count + 40);
    finish = start + frame_length(16);
    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
    write_at(start, ADDR_CURVE + 12'(4 * fix), good, OKAY);
    read_at(finish - 2, ADDR_STATUS, 0);
    check_curves(CASE_WORKLOAD_A);
    wait_output(start, 16);
  endtask

  // Run bypass
  task automatic run_bypass();
    int start;
    watchdog_edges = 140000;
    load_case(CASE_WORKLOAD_A);
    load_curves(CASE_WORKLOAD_A, 2'b00);
    reg_write(ADDR_HEIGHT, 16);
    start = edge_count + 40;
    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_BYPASS);
    plan_frame(start + frame_length(16), CASE_WORKLOAD_A, 16, MODE_CURVES);
    wait_edge(start + 3000);
    expect_status(BUSY);
    reg_write(ADDR_CTRL, 32'h1);
    wait_output(start + frame_length(16), 16);
    wait_idle(start + frame_length(16), 16);
    expect_status(0);
  endtask

  // Run errors
  task automatic run_errors();
    int start;
    int fault;
    int position;
    watchdog_edges = 330000;
    load_case(CASE_WORKLOAD_A);
    load_case(CASE_MISSING_PIXEL);

    // HEIGHT 8 drops the frame, and its pixels are ignored
    reg_write(ADDR_HEIGHT, 8);
    start = edge_count + 40;
    plan_frame(start, CASE_WORKLOAD_A, 2, MODE_DROP);
    wait_edge(start + 2 * LINE_CYCLES + 8);
    expect_status(HEIGHT_ERROR);

    // HEIGHT 20, with HEIGHT_ERROR cleared at the edge that sets it again
    reg_write(ADDR_HEIGHT, 20);
    start = odd_from(edge_count + 40);
    plan_frame(start, CASE_WORKLOAD_A, 1, MODE_DROP);
    write_at(start, ADDR_STATUS, HEIGHT_ERROR, OKAY);
    wait_edge(start + LINE_CYCLES + 8);
    expect_status(HEIGHT_ERROR);
    reg_write(ADDR_STATUS, HEIGHT_ERROR);
    expect_status(0);

    // HEIGHT 0, cleared only by the strobe of byte 0
    reg_write(ADDR_HEIGHT, 0);
    start = edge_count + 40;
    plan_frame(start, CASE_WORKLOAD_A, 1, MODE_DROP);
    wait_edge(start + LINE_CYCLES + 8);
    expect_status(HEIGHT_ERROR);
    reg_write(ADDR_STATUS, 32'hffff_ffff, 4'b1110);
    expect_status(HEIGHT_ERROR);
    reg_write(ADDR_STATUS, 32'hffff_ffff, 4'b0001);
    expect_status(0);
    note("illegal heights dropped");

    // Missing pixels at the minimum height
    load_curves(CASE_MISSING_PIXEL, 2'b01);
    reg_write(ADDR_HEIGHT, 16);
    start = edge_count + 40;
    plan_frame(start, CASE_MISSING_PIXEL, 16, MODE_CURVES);
    for (int i = 0; i < 4; i++) begin
      position = missing_words[i];
      add_override(pixel_edge(start, position % WIDTH, position / WIDTH), 1'b0, 1'b0, 16'h0abc, 1'b0, 1'b0);
    end
    wait_edge(start + LINE_CYCLES * 16 + 8);
    expect_status(BUSY | MISSING_PIXEL);
    reg_write(ADDR_STATUS, MISSING_PIXEL);
    expect_status(BUSY);
    wait_edge(start + frame_length(16));
    load_curves(CASE_WORKLOAD_A, 2'b01);

    // Extra pixels between expected edges, one with TLAST
    start = edge_count + 40;
    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
    add_override(pixel_edge(start, 100, 3) + 1, 1'b0, 1'b1, 16'h0fff, 1'b0, 1'b0);
    add_override(pixel_edge(start, 7, 5) + 1, 1'b0, 1'b1, 16'h0000, 1'b0, 1'b1);
    wait_edge(pixel_edge(start, 0, 7));
    expect_status(BUSY | EXTRA_PIXEL);
    reg_write(ADDR_STATUS, EXTRA_PIXEL);
    expect_status(BUSY);

    // TLAST missing at pixel 511
    start = start + frame_length(16);
    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
    add_override(pixel_edge(start, WIDTH - 1, 4), 1'b1, 1'b0, '0, 1'b0, 1'b0);
    wait_edge(pixel_edge(start, 0, 6));
    expect_status(BUSY | TLAST_ERROR);
    reg_write(ADDR_STATUS, TLAST_ERROR);
    expect_status(BUSY);

    // TLAST at pixel 200
    start = start + frame_length(16);
    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
    add_override(pixel_edge(start, 200, 6), 1'b1, 1'b0, '0, 1'b0, 1'b1);
    wait_edge(pixel_edge(start, 0, 8));
    expect_status(BUSY | TLAST_ERROR);
    reg_write(ADDR_STATUS, TLAST_ERROR);
    expect_status(BUSY);

    // TUSER with pixel (37, 9)
    start = start + frame_length(16);
    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
    add_override(pixel_edge(start, 37, 9), 1'b1, 1'b0, '0, 1'b1, 1'b0);
    wait_edge(pixel_edge(start, 0, 11));
    expect_status(BUSY | TUSER_ERROR);
    reg_write(ADDR_STATUS, TUSER_ERROR);
    expect_status(BUSY);

    // TUSER pixel in the flush, which must not start a frame
    start = start + frame_length(16);
    fault = pixel_edge(start, 0, 20) + 11;
    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
    add_override(fault, 1'b0, 1'b1, 16'h0123, 1'b1, 1'b0);
    wait_edge(fault + 200);
    expect_status(BUSY | EXTRA_PIXEL | TUSER_ERROR);
    reg_write(ADDR_STATUS, 32'h7f);
    expect_status(BUSY);
    wait_output(start, 16);
    wait_edge(start + frame_length(16) + 8);
    expect_status(0);
  endtask

  // Run reset_core
  task automatic run_reset_core();
    int start;
    int from;
    int to;
    logic [31:0] word;
    watchdog_edges = 120000;
    load_case(CASE_WORKLOAD_A);
    load_case(CASE_WORKLOAD_B);
    load_curves(CASE_WORKLOAD_A, 2'b01);
    reg_write(ADDR_HEIGHT, 16);

    // Frame 0 with a sticky fault and a refused curve write
    start = edge_count + 40;
    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
    add_override(pixel_edge(start, 150, 2) + 1, 1'b0, 1'b1, 16'h0777, 1'b0, 1'b0);
    wait_edge(start + 5000);
    expect_status(BUSY | EXTRA_PIXEL);
    word = case_curves[CASE_WORKLOAD_A * 64 + 3] ^ 32'h0000_0800;
    reg_write(ADDR_CURVE + 12'(4 * 3), word, 4'hf, SLVERR);
    expect_status(BUSY | EXTRA_PIXEL | CURVE_REFUSED | CURVES_INVALID);
    reg_write(ADDR_HEIGHT, 24);

    // Reset the core in mid-output, with a pixel due at R + 2
    while (latency < 0 && edge_count < start + LATENCY_GOAL) @(posedge clk);
    if (latency < 0) return;
    from = pixel_edge(start + latency, 300, 2) - 2;
    to = from + 1500;
    reset_core(from, to);
    note($sformatf("rst_n low for edges %0d to %0d", from, to - 1));
    for (int i = 0; i < 20; i++) add_override(to - 40 + 2 * i, 1'b0, 1'b1, 16'h0800 + 16'(i), 1'b0, 1'b0);
    add_override(to + 1, 1'b0, 1'b1, {4'h0, case_in[CASE_WORKLOAD_B * CASE_PIXELS][11:0]}, 1'b1, 1'b0);
    plan_frame(to + 2, CASE_WORKLOAD_B, 16, MODE_CURVES);

    // Settings survive, the sticky core bits do not, and the set is redone while idle
    wait_edge(from + 20);
    expect_status(CURVE_REFUSED | CURVES_INVALID);
    reg_expect(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_HEIGHT, 24);
    check_curves(CASE_WORKLOAD_A);
    reg_write(ADDR_HEIGHT, 16);
    load_curves(CASE_WORKLOAD_A, 2'b01);
    expect_status(CURVE_REFUSED);
    reg_write(ADDR_STATUS, CURVE_REFUSED);
    expect_status(0);
    if (edge_count > to - 60) fail("bench: the curve update overran the core reset");

    // Frame 1 from the first edge after the reset
    wait_edge(to + 2000);
    expect_status(BUSY);
    wait_output(to + 2, 16);
    wait_idle(to + 2, 16);
    expect_status(0);
  endtask

  // Run reset_axil
  task automatic run_reset_axil();
    int start;
    int from;
    watchdog_edges = 130000;
    load_case(CASE_WORKLOAD_A);
    load_case(CASE_WORKLOAD_B);
    load_curves(CASE_WORKLOAD_A, 2'b01);
    reg_write(ADDR_HEIGHT, 16);

    // Frame 0 with a sticky fault and a refused curve write
    start = edge_count + 40;
    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
    add_override(pixel_edge(start, 20, 1) + 1, 1'b0, 1'b1, 16'h0555, 1'b0, 1'b0);
    wait_edge(start + 3000);
    reg_write(ADDR_CURVE, case_curves[CASE_WORKLOAD_A * 64] ^ 32'h1, 4'hf, SLVERR);
    expect_status(BUSY | EXTRA_PIXEL | CURVE_REFUSED | CURVES_INVALID);

    // Reset with a write whose data never came
    from = odd_from(edge_count + 20);
    write_start(ADDR_HEIGHT, 32'h18, 4'hf, from - 4, NEVER, 0);
    reset_axil(from, from + 16);
    wait_edge(from + 8);
    if (!write_dropped || write_aw_edge != from - 4) fail("bench: the open write was not set up as planned");
    read_at(from + 20, ADDR_CTRL, 32'h2);
    note("access at the first edge after the AXI4-Lite reset accepted");
    expect_status(BUSY | EXTRA_PIXEL);
    reg_expect(ADDR_HEIGHT, 16);

    // Reset with BVALID held by BREADY low, while the frame is output
    while (latency < 0 && edge_count < start + LATENCY_GOAL) @(posedge clk);
    wait_edge(start + latency + 1000);
    reg_write(ADDR_CTRL, 32'h1);
    write_start(ADDR_HEIGHT, 32'h20, 4'hf, 0, 0, NEVER);
    wait_edge(edge_count + 12);
    from = odd_from(edge_count + 4);
    reset_axil(from, from + 8);
    wait_edge(from + 6);
    if (!write_dropped) fail("bench: the write was not open at the reset");
    write_at(from + 12, ADDR_HEIGHT, 32'h10, OKAY);
    note("write at the first edge after the AXI4-Lite reset accepted");
    reg_expect(ADDR_CTRL, 32'h2);

    // Reset with RVALID held by RREADY low
    read_start(ADDR_STATUS, 0, NEVER);
    wait_edge(edge_count + 12);
    from = odd_from(edge_count + 4);
    reset_axil(from, from + 8);
    wait_edge(from + 6);
    if (!read_dropped) fail("bench: the read was not open at the reset");
    wait_edge(from + 12);
    expect_status(BUSY | EXTRA_PIXEL);

    // The curve tables survive, and CURVE_UPDATE from reset bypasses the next frame
    check_curves(CASE_WORKLOAD_A);
    reg_write(ADDR_CTRL, 32'h3);
    reg_write(ADDR_STATUS, EXTRA_PIXEL);
    wait_edge(start + frame_length(16));
    plan_frame(start + frame_length(16) + 40, CASE_WORKLOAD_B, 16, MODE_BYPASS);
    wait_edge(start + frame_length(16) + 3000);
    expect_status(BUSY | CURVE_BYPASS);
    wait_output(start + frame_length(16) + 40, 16);
  endtask

  // Send stray input while idle or in reset
  task automatic send_strays(int from, int to);
    if (edge_count > from - 2) fail($sformatf("bench: stray input at edge %0d cannot be placed", from));
    stray_from = from;
    stray_to = to;
  endtask

  // Cut a planned frame with rst_n, and start the next one at F + 2
  task automatic restart(int plan, int slot, int cycle, int length, int next_case, output int next_start);
    int from;
    from = plan_start[plan] + LINE_CYCLES * slot + cycle;
    reset_core(from, from + length);
    send_strays(from + 2, from + length + 2);
    plan_stop[plan] = from + length;
    next_start = from + length + 2;
    plan_frame(next_start, next_case, 16, MODE_CURVES);
    note($sformatf("rst_n low for edges %0d to %0d, from cycle %0d of slot %0d", from, from + length - 1, cycle, slot));
    wait_edge(next_start + 40);
    expect_status(BUSY);
  endtask

  // Run restart
  task automatic run_restart();
    int start;
    watchdog_edges = 220000;
    load_case(CASE_WORKLOAD_A);
    load_case(CASE_WORKLOAD_B);
    load_curves(CASE_WORKLOAD_A, 2'b01);
    reg_write(ADDR_HEIGHT, 16);

    // Stray input before the first frame sets nothing
    send_strays(edge_count + 4, edge_count + 1000);
    wait_edge(edge_count + 1000);
    expect_status(0);

    // Cut four frames at their first G1 write, the first G3 row, the first
    // L2 row and the last lead-in row, each restarted at F + 2
    start = edge_count + 40;
    plan_frame(start, CASE_WORKLOAD_A, 16, MODE_CURVES);
    restart(plan_count - 1, 2, 300, 200, CASE_WORKLOAD_B, start);
    restart(plan_count - 1, 14, 500, 50, CASE_WORKLOAD_A, start);
    restart(plan_count - 1, 22, 700, 1, CASE_WORKLOAD_B, start);
    restart(plan_count - 1, 28, 1000, 30, CASE_WORKLOAD_A, start);

    // The fifth runs to its end, and is followed by stray input and a bypassed frame
    send_strays(start + frame_length(16), start + frame_length(16) + 2000);
    wait_idle(start, 16);
    reg_write(ADDR_CTRL, 32'h0);
    wait_edge(start + frame_length(16) + 2000);
    expect_status(0);
    start = edge_count + 40;
    plan_frame(start, CASE_WORKLOAD_B, 16, MODE_BYPASS);
    wait_output(start, 16);
    wait_idle(start, 16);
    expect_status(0);
  endtask

  // Run axil
  task automatic run_axil();
    logic [11:0] unmapped [8] = '{12'h00c, 12'h010, 12'h0fc, 12'h200, 12'h3fc, 12'h800, 12'h904, 12'hffc};
    logic [31:0] pattern;
    logic [31:0] data;
    logic [1:0] resp;
    int j;
    watchdog_edges = 20000;

    // Reset values
    reg_expect(ADDR_CTRL, 32'h2);
    reg_expect(ADDR_HEIGHT, 32'h10);
    reg_expect(ADDR_STATUS, 32'h0);

    // Named bits only
    reg_write(ADDR_CTRL, 32'hffff_ffff);
    reg_expect(ADDR_CTRL, 32'h3);
    reg_write(ADDR_HEIGHT, 32'hffff_ffff);
    reg_expect(ADDR_HEIGHT, 32'hfff);
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    reg_expect(ADDR_STATUS, 32'h0);
    reg_write(ADDR_CURVE + 12'h0fc, 32'hffff_ffff);
    reg_expect(ADDR_CURVE + 12'h0fc, CURVE_MASK);

    // Address bits 1:0 are ignored
    reg_expect(ADDR_CTRL + 12'h1, 32'h3);
    reg_expect(ADDR_CTRL + 12'h2, 32'h3);
    reg_expect(ADDR_HEIGHT + 12'h3, 32'hfff);
    reg_write(ADDR_CURVE + 12'h0fe, 32'h0012_0345);
    reg_expect(ADDR_CURVE + 12'h0fd, 32'h0012_0345);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 32'h0, DECERR);
      reg_write(unmapped[i], 32'h0000_0000, 4'hf, DECERR);
    end
    reg_expect(ADDR_CTRL, 32'h3);
    reg_expect(ADDR_HEIGHT, 32'hfff);
    reg_expect(ADDR_CURVE + 12'h0fc, 32'h0012_0345);
    note("register map and unmapped addresses checked");

    // WSTRB on CTRL and HEIGHT
    reg_write(ADDR_CTRL, 32'h0, 4'b1110);
    reg_expect(ADDR_CTRL, 32'h3);
    reg_write(ADDR_CTRL, 32'h0, 4'b0001);
    reg_expect(ADDR_CTRL, 32'h0);
    reg_write(ADDR_HEIGHT, 32'h0, 4'b0001);
    reg_expect(ADDR_HEIGHT, 32'hf00);
    reg_write(ADDR_HEIGHT, 32'h0, 4'b0010);
    reg_expect(ADDR_HEIGHT, 32'h000);
    reg_write(ADDR_HEIGHT, 32'hffff_fabc, 4'b1100);
    reg_expect(ADDR_HEIGHT, 32'h000);
    reg_write(ADDR_HEIGHT, 32'hffff_fabc, 4'b0010);
    reg_expect(ADDR_HEIGHT, 32'ha00);
    reg_write(ADDR_HEIGHT, 32'h0000_00bc, 4'b0001);
    reg_expect(ADDR_HEIGHT, 32'habc);

    // CURVE written whole whatever WSTRB holds
    pattern = 32'h1234_5678;
    for (int i = 0; i < 64; i++) begin
      pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
      reg_write(ADDR_CURVE + 12'(4 * i), pattern, 4'(i));
    end
    pattern = 32'h1234_5678;
    for (int i = 0; i < 64; i++) begin
      pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
      reg_expect(ADDR_CURVE + 12'(4 * i), pattern & CURVE_MASK);
    end
    note("strobes checked");

    // Read and write at one edge, the write served first
    j = odd_from(edge_count + 8);
    write_start(ADDR_HEIGHT, 32'h123, 4'hf, j, j, 0);
    read_start(ADDR_HEIGHT, j, 0);
    write_finish(resp);
    read_finish(data, resp);
    if (write_aw_edge != j || read_ar_edge != j) fail("bench: write and read were not taken at one edge");
    if (data !== 32'h123 || write_b_edge >= read_r_edge) fail($sformatf("read with a write: %03h, BVALID at %0d, RVALID at %0d", data, write_b_edge, read_r_edge));

    // Read with the address of a write whose data comes later
    j = odd_from(edge_count + 8);
    write_start(ADDR_CTRL, 32'h1, 4'hf, j, j + 6, 0);
    read_start(ADDR_CTRL, j, 0);
    write_finish(resp);
    read_finish(data, resp);
    if (read_ar_edge != j || write_w_edge != j + 6 || data !== 32'h1) fail($sformatf("read with a write address: %08h", data));

    // Read with the data of a write whose address comes later
    j = odd_from(edge_count + 8);
    write_start(ADDR_CURVE + 12'h044, 32'h00aa_0bbb, 4'hf, j + 4, j, 0);
    read_start(ADDR_CURVE + 12'h044, j, 0);
    write_finish(resp);
    read_finish(data, resp);
    if (read_ar_edge != j || write_aw_edge != j + 4 || data !== 32'h00aa_0bbb) fail($sformatf("read with write data: %08h", data));
    note("reads taken with writes checked");

    // Address before data, and data before address
    j = odd_from(edge_count + 8);
    write_start(ADDR_HEIGHT, 32'h0010, 4'hf, j, j + 8, 0);
    write_finish(resp);
    if (write_aw_edge != j || write_w_edge != j + 8) fail("address before data not taken as driven");
    j = odd_from(edge_count + 8);
    write_start(ADDR_CTRL, 32'h2, 4'hf, j + 10, j, 0);
    write_finish(resp);
    if (write_w_edge != j || write_aw_edge != j + 10) fail("data before address not taken as driven");
    reg_expect(ADDR_HEIGHT, 32'h10);
    reg_expect(ADDR_CTRL, 32'h2);

    // BREADY low, with a read waiting behind the write
    j = odd_from(edge_count + 8);
    write_start(ADDR_HEIGHT, 32'h0018, 4'hf, j, j, j + 30);
    read_start(ADDR_HEIGHT, j + 4, 0);
    write_finish(resp);
    read_finish(data, resp);
    if (write_b_edge != j + 30 || read_ar_edge <= write_b_edge || data !== 32'h18)
      fail($sformatf("BREADY low: B at %0d, read taken at %0d with %08h", write_b_edge, read_ar_edge, data));

    // RREADY low, with a write waiting behind the read
    j = odd_from(edge_count + 8);
    read_start(ADDR_CTRL, j, j + 24);
    write_start(ADDR_CTRL, 32'h0, 4'hf, j + 4, j + 4, 0);
    read_finish(data, resp);
    write_finish(resp);
    if (read_r_edge != j + 24 || write_aw_edge <= read_r_edge || data !== 32'h2)
      fail($sformatf("RREADY low: R at %0d, write taken at %0d, read %08h", read_r_edge, write_aw_edge, data));
    reg_expect(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_STATUS, 32'h0);
    note("held responses checked");
  endtask

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("max_errors=%d", error_limit)) error_limit = 8;
    for (int i = 0; i < 64; i++) begin
      curve_table[i] = '0;
      curve_known[i] = 1'b0;
    end
    foreach (case_loaded[i]) case_loaded[i] = 1'b0;
    $display("callanderine_ltm_tb: run %s", test_name);
    wait_edge(24);
    case (test_name)
      "workload": run_workload();
      "cases": run_cases();
      "curves": run_curves();
      "bypass": run_bypass();
      "errors": run_errors();
      "reset_core": run_reset_core();
      "reset_axil": run_reset_axil();
      "restart": run_restart();
      "axil": run_axil();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    wait_edge(edge_count + 16);
    end_run();
  end

endmodule
