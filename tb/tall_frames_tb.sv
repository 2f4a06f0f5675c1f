// Callanderine-LTM tall-frame testbench

`timescale 1ns/1ps

module tall_frames_tb;

  // Frame geometry and schedule
  localparam int WIDTH = 512;
  localparam int LINE_CYCLES = 1024;
  localparam int FLUSH_LINES = 29;
  localparam int FLUSH_TAIL = 256;
  localparam int LATENCY = 29 * 1024 + 35;
  localparam int MIN_HEIGHT = 16;
  localparam int MAX_HEIGHT = 4088;
  localparam int MAX_FRAMES = 2;
  localparam int RESET_EDGES = 16;
  localparam int ACCESS_TIMEOUT = 2000;
  localparam int REPORT_LIMIT = 10;

  // A slot holds the largest frame and one guard word, which catches a long file.
  localparam int SLOT_PIXELS = MAX_HEIGHT * WIDTH + 1;
  localparam logic [15:0] UNSET = 16'hf000;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_HEIGHT = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CURVE = 12'h100;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [31:0] CURVE_MASK = 32'h00ff_0fff;
  localparam logic [31:0] BUSY = 32'h100;

  // Ports
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic [15:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire m_axis_tvalid;
  wire [15:0] m_axis_tdata;
  wire m_axis_tuser;
  wire m_axis_tlast;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  wire [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire [31:0] scan_out;

  callanderine_ltm dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .scan_en(1'b0),
    .scan_in(32'b0),
    .scan_out(scan_out)
  );

  // Clocks
  // Edges of clk are counted from 1. axil_clk rises on the odd ones.
  real period_ns = 0.941;
  int edge_count = 0;

  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      edge_count = edge_count + 1;
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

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

  function automatic int frame_length(int height);
    return LINE_CYCLES * (height + FLUSH_LINES) + FLUSH_TAIL;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", edge_count, message);
  endfunction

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
    s_axis_tvalid = valid;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    rst_n = t > RESET_EDGES;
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

  // AXI4-Lite master
  // One access at a time. The channels are driven before an axil_clk edge,
  // and a handshake is taken from the slave's outputs for that edge.
  bit access_open = 1'b0;
  bit access_write = 1'b0;
  logic [11:0] access_address = '0;
  logic [31:0] access_data = '0;
  logic [31:0] access_rdata = '0;
  logic [1:0] access_resp = '0;
  bit address_taken = 1'b0;
  bit data_taken = 1'b0;
  int address_edge = 0;

  function automatic void drive_axil(int t);
    axil_rst_n = t > RESET_EDGES;
    s_axil_awvalid = access_open && access_write && !address_taken;
    s_axil_awaddr = s_axil_awvalid ? access_address : '0;
    s_axil_wvalid = access_open && access_write && !data_taken;
    s_axil_wdata = s_axil_wvalid ? access_data : '0;
    s_axil_wstrb = 4'hf;
    s_axil_bready = access_open && access_write;
    s_axil_arvalid = access_open && !access_write && !address_taken;
    s_axil_araddr = s_axil_arvalid ? access_address : '0;
    s_axil_rready = access_open && !access_write;

    // Take the handshakes of edge t
    if ((s_axil_awvalid && s_axil_awready === 1'b1) || (s_axil_arvalid && s_axil_arready === 1'b1)) begin
      address_taken = 1'b1;
      address_edge = t;
    end
    if (s_axil_wvalid && s_axil_wready === 1'b1) data_taken = 1'b1;
    if (s_axil_bready && s_axil_bvalid === 1'b1) begin
      access_resp = s_axil_bresp;
      access_open = 1'b0;
    end
    if (s_axil_rready && s_axil_rvalid === 1'b1) begin
      access_resp = s_axil_rresp;
      access_rdata = s_axil_rdata;
      access_open = 1'b0;
    end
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
    if (t % 2 == 1) drive_axil(t);
  end

  // Sequencer tasks
  // These run on rising edges, so nothing they set races the falling-edge driver.
  task automatic wait_edge(int edge_number);
    while (edge_count < edge_number) @(posedge clk);
  endtask

  task automatic access(bit write, logic [11:0] address, logic [31:0] data);
    int limit;
    access_write = write;
    access_address = address;
    access_data = data;
    address_taken = 1'b0;
    data_taken = 1'b0;
    access_open = 1'b1;
    limit = edge_count + ACCESS_TIMEOUT;
    while (access_open && edge_count < limit) @(posedge clk);
    if (access_open) begin
      access_open = 1'b0;
      bench_error($sformatf("%s of %03h got no response", write ? "write" : "read", address));
      access_resp = 2'bxx;
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    access(1'b1, address, data);
    if (access_resp !== OKAY) bench_error($sformatf("write of %08h to %03h: BRESP %b", data, address, access_resp));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] want);
    access(1'b0, address, '0);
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
