// Callanderine-LTM tall-frame testbench

`timescale 1ns/1ps

module tall_frames_tb;

`include "callanderine_ltm_bench.svh"
`include "axil_access.svh"

  // Design under test
  `CALLANDERINE_LTM(callanderine_ltm, dut, block_outputs)

  // Frame limits
  localparam int LATENCY = 29 * 1024 + 35;
  localparam int MIN_HEIGHT = 16;
  localparam int MAX_HEIGHT = 4088;
  localparam int MAX_FRAMES = 2;
  localparam int REPORT_LIMIT = 10;

  // A slot holds the largest frame and one guard word, which catches a long file.
  localparam int SLOT_PIXELS = MAX_HEIGHT * WIDTH + 1;
  localparam logic [15:0] UNSET = 16'hf000;

  // Run settings
  string run_name = "tall";
  string data_dir = "";
  int frames = 0;
  int frame_height [MAX_FRAMES];
  int frame_start [MAX_FRAMES];
  int planned = 0;
  int watchdog_edges = 0;
  int bench_errors = 0;

  // Frame data
  // Words are preset to UNSET, so a short, long or missing file is caught.
  logic [15:0] pixels_in [MAX_FRAMES * SLOT_PIXELS];
  logic [15:0] pixels_out [MAX_FRAMES * SLOT_PIXELS];
  logic [31:0] curve_words [65];

  // Results of each frame
  int pixels_checked [MAX_FRAMES];
  int mismatches [MAX_FRAMES];
  int extra_outputs [MAX_FRAMES];
  int first_output [MAX_FRAMES];
  int last_output [MAX_FRAMES];
  int latency [MAX_FRAMES];
  int reports = 0;

  function automatic void bench_error(string message);
    bench_errors = bench_errors + 1;
    $display("ERROR at edge %0d: %s", edge_count, message);
  endfunction

  function automatic void report(string message);
    reports = reports + 1;
    if (reports <= REPORT_LIMIT) $display("ERROR: %s", message);
    if (reports == REPORT_LIMIT) $display("further output errors are counted, not printed");
  endfunction

  // Load the files of one frame into its slot
  task automatic load_frame(int f);
    int base;
    int pixels;
    int bad;
    base = f * SLOT_PIXELS;
    pixels = frame_height[f] * WIDTH;
    for (int i = 0; i < SLOT_PIXELS; i++) begin
      pixels_in[base + i] = UNSET;
      pixels_out[base + i] = UNSET;
    end
    $readmemh($sformatf("%s/frame%0d.in.hex", data_dir, f), pixels_in, base);
    $readmemh($sformatf("%s/frame%0d.out.hex", data_dir, f), pixels_out, base);

    // Check every word arrived, and no more
    bad = 0;
    for (int i = 0; i < pixels; i++) begin
      if (pixels_in[base + i][15:12] !== 4'h0 || pixels_out[base + i][15:12] !== 4'h0) bad = bad + 1;
    end
    if (bad != 0) bench_error($sformatf("frame %0d: %0d pixels missing or out of range in %s", f, bad, data_dir));
    if (pixels_in[base + pixels] !== UNSET || pixels_out[base + pixels] !== UNSET)
      bench_error($sformatf("frame %0d: the files hold more than %0d pixels", f, pixels));
    note($sformatf("loaded frame %0d, %0d lines", f, frame_height[f]));
  endtask

  // Drive the pixel input and rst_n for edge t
  // Bits 15:12 carry a pattern, which the block must ignore.
  function automatic void drive_stream(int t);
    bit valid = 1'b0;
    bit user = 1'b0;
    bit last = 1'b0;
    logic [15:0] data;
    int offset;
    int x;
    int y;
    data = {4'ha, t[11:0]};
    for (int f = 0; f < planned; f++) begin
      offset = t - frame_start[f];
      if (offset >= 0 && offset < LINE_CYCLES * frame_height[f] && offset % 2 == 0) begin
        x = (offset % LINE_CYCLES) / 2;
        y = offset / LINE_CYCLES;
        valid = 1'b1;
        user = offset == 0;
        last = x == WIDTH - 1;
        data = {4'(x ^ y ^ 5), pixels_in[f * SLOT_PIXELS + y * WIDTH + x][11:0]};
      end
    end
    drive_pixel(t, valid, data, user, last);
  endfunction

  // Check the output stream at edge t
  // Every pixel is due exactly LATENCY edges after its input pixel, and
  // between pixels all four outputs must be 0.
  function automatic void check_stream(int t);
    logic [18:0] want;
    logic [18:0] got;
    logic [11:0] pixel;
    int wanted = -1;
    int owner = 0;
    int offset;
    int x = 0;
    int y = 0;
    got = {m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast};
    for (int f = 0; f < planned; f++) begin
      if (t > frame_start[f]) owner = f;
      offset = t - frame_start[f] - LATENCY;
      if (offset >= 0 && offset < LINE_CYCLES * frame_height[f] && offset % 2 == 0) begin
        wanted = f;
        x = (offset % LINE_CYCLES) / 2;
        y = offset / LINE_CYCLES;
      end
    end

    // Measure the latency from the TUSER pixel of the frame in flight
    if (t > RESET_EDGES + 2 && planned > 0 && got[18] === 1'b1 && got[1] === 1'b1 && latency[owner] < 0)
      latency[owner] = t - frame_start[owner];

    if (wanted < 0) begin
      if (t > RESET_EDGES + 2 && got !== '0) begin
        extra_outputs[owner] = extra_outputs[owner] + 1;
        report($sformatf("frame %0d, edge %0d: output where none is due: valid %b data %04h user %b last %b",
                         owner, t, got[18], got[17:2], got[1], got[0]));
      end
      return;
    end

    pixel = pixels_out[wanted * SLOT_PIXELS + y * WIDTH + x][11:0];
    want = {1'b1, 4'h0, pixel, x == 0 && y == 0, x == WIDTH - 1};
    pixels_checked[wanted] = pixels_checked[wanted] + 1;
    if (got !== want) begin
      mismatches[wanted] = mismatches[wanted] + 1;
      report($sformatf("frame %0d pixel (%0d,%0d) at edge %0d: want data %03h user %b last %b, got valid %b data %04h user %b last %b",
                       wanted, x, y, t, want[13:2], want[1], want[0], got[18], got[17:2], got[1], got[0]));
    end
    if (x == 0 && y == 0) first_output[wanted] = t;
    if (x == WIDTH - 1 && y == frame_height[wanted] - 1) last_output[wanted] = t;

    // Report progress every 256 lines
    if (x == WIDTH - 1 && (y % 256 == 255 || y == frame_height[wanted] - 1))
      note($sformatf("frame %0d: %0d of %0d lines out, %0d mismatches", wanted, y + 1,
                     frame_height[wanted], mismatches[wanted]));
  endfunction

  // Prepare edge t at the falling edge before it
  always @(negedge clk) begin
    int t;
    t = edge_count + 1;
    if (watchdog_edges > 0 && t > watchdog_edges) begin
      bench_error("watchdog, the run did not finish");
      finish_run();
    end
    drive_stream(t);
    check_stream(t);
    if (t % 2 == 1) drive_access(t, '0, '0, 4'hf, '0);
  end

  // Sequencer tasks
  // These run on rising edges, so nothing they set races the falling-edge driver.
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    access_from(1'b1, address, data, 4'hf, 0, 0, 0);
    if (access_resp !== OKAY) bench_error($sformatf("write of %08h to %03h: BRESP %b", data, address, access_resp));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] want);
    access_from(1'b0, address, '0, 4'hf, 0, 0, 0);
    if (access_resp !== OKAY || access_rdata !== want)
      bench_error($sformatf("read of %03h: %08h with RRESP %b, want %08h", address, access_rdata, access_resp, want));
  endtask

  // Read with its address taken at edge j, so the register is sampled at j + 2
  task automatic reg_expect_at(int j, logic [11:0] address, logic [31:0] want);
    if (j % 2 == 0 || edge_count > j - 2) begin
      bench_error($sformatf("read at edge %0d cannot be placed", j));
      return;
    end
    wait_edge(j - 2);
    reg_expect(address, want);
    if (address_edge != j) bench_error($sformatf("read at edge %0d was taken at %0d", j, address_edge));
  endtask

  // Print the figures of every frame and the verdict, and stop
  function automatic void finish_run();
    int pixels;
    bit passed;
    bit all_passed;
    real per_kpixel;
    string period_text;
    all_passed = bench_errors == 0;
    for (int f = 0; f < frames; f++) begin
      pixels = frame_height[f] * WIDTH;
      passed = pixels_checked[f] == pixels && mismatches[f] == 0 && extra_outputs[f] == 0 && latency[f] == LATENCY;
      all_passed = all_passed && passed;
      per_kpixel = 0.0;
      if (first_output[f] >= 0 && last_output[f] >= 0)
        per_kpixel = (last_output[f] - first_output[f] + 2) * 1000.0 / pixels;
      period_text = "";
      if (f + 1 < planned)
        period_text = $sformatf(", next TUSER after %0d cycles (%.1f per kpixel)", frame_start[f + 1] - frame_start[f],
                                (frame_start[f + 1] - frame_start[f]) * 1000.0 / pixels);
      $display("FRAME %0d %s: %0d lines, %0d of %0d pixels checked, %0d mismatches, %0d extra outputs, latency %0d cycles, %.1f cycles per kpixel%s",
               f, passed ? "PASS" : "FAIL", frame_height[f], pixels_checked[f], pixels, mismatches[f], extra_outputs[f],
               latency[f], per_kpixel, period_text);
    end
    $display("run %s: %0d frames, %0d edges simulated, %0d bench errors", run_name, frames, edge_count, bench_errors);
    if (all_passed) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "run %s failed", run_name);
    end
  endfunction

  // Main sequence
  initial begin
    int end_edge;
    void'($value$plusargs("run=%s", run_name));
    if (!$value$plusargs("data=%s", data_dir)) bench_error("no +data folder given");
    if (!$value$plusargs("frames=%d", frames) || frames < 1 || frames > MAX_FRAMES) begin
      bench_error($sformatf("+frames must be 1 to %0d", MAX_FRAMES));
      frames = 0;
    end
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_height[f] = 0;
      pixels_checked[f] = 0;
      mismatches[f] = 0;
      extra_outputs[f] = 0;
      first_output[f] = -1;
      last_output[f] = -1;
      latency[f] = -1;
    end
    for (int f = 0; f < frames; f++) begin
      if (!$value$plusargs($sformatf("height%0d=%%d", f), frame_height[f]) || frame_height[f] < MIN_HEIGHT ||
          frame_height[f] > MAX_HEIGHT || frame_height[f] % 8 != 0) begin
        bench_error($sformatf("+height%0d must be a legal height", f));
        frames = 0;
      end
    end
    $display("tall_frames_tb: run %s, %0d frames from %s", run_name, frames, data_dir);
    if (frames == 0) finish_run();

    // Read the frames and the curves
    for (int f = 0; f < frames; f++) load_frame(f);
    for (int i = 0; i < 65; i++) curve_words[i] = 32'hffff_ffff;
    $readmemh({data_dir, "/curves.hex"}, curve_words);
    for (int i = 0; i < 64; i++) begin
      if ((curve_words[i] & ~CURVE_MASK) !== 0) bench_error($sformatf("curve word %0d missing or out of range", i));
    end
    if (curve_words[64] !== 32'hffff_ffff) bench_error("curves.hex holds more than 64 words");
    if (bench_errors != 0) finish_run();

    // Write the curves and the first height, then enable
    wait_edge(RESET_EDGES + 8);
    reg_write(ADDR_CTRL, 32'h2);
    for (int i = 0; i < 64; i++) reg_write(ADDR_CURVE + 12'(4 * i), curve_words[i]);
    reg_write(ADDR_CTRL, 32'h1);
    for (int i = 0; i < 64; i++) reg_expect(ADDR_CURVE + 12'(4 * i), curve_words[i] & CURVE_MASK);
    reg_write(ADDR_HEIGHT, frame_height[0]);
    reg_expect(ADDR_STATUS, 0);
    note("curves written and read back");

    // Plan every frame at the minimum blanking after the one before
    // The first TUSER edge is even, so the last edge in flight is one that
    // a STATUS read can sample.
    frame_start[0] = edge_count + 40 + edge_count % 2;
    for (int f = 1; f < frames; f++) frame_start[f] = frame_start[f - 1] + frame_length(frame_height[f - 1]);
    end_edge = frame_start[frames - 1] + frame_length(frame_height[frames - 1]);
    watchdog_edges = end_edge + 4000;
    planned = frames;
    for (int f = 0; f < frames; f++)
      note($sformatf("frame %0d: %0d lines, TUSER at edge %0d", f, frame_height[f], frame_start[f]));

    // Check each frame runs on the curves, set the height of the next, and
    // see BUSY still set at the last edge in flight
    for (int f = 0; f < frames; f++) begin
      wait_edge(frame_start[f] + 4000);
      reg_expect(ADDR_STATUS, BUSY);
      if (f + 1 < frames) reg_write(ADDR_HEIGHT, frame_height[f + 1]);
      reg_expect_at(frame_start[f] + frame_length(frame_height[f]) - 3, ADDR_STATUS, BUSY);
      note($sformatf("frame %0d: BUSY at edge %0d, its last in flight", f, frame_start[f] + frame_length(frame_height[f]) - 1));
    end

    // Wait for the last frame to end, with no sticky status bit set
    wait_edge(end_edge + 8);
    reg_expect(ADDR_STATUS, 0);
    finish_run();
  end

endmodule
