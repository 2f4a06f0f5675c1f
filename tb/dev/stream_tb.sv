// Streaming datapath testbench
`timescale 1ns/1ps

module stream_tb;

  localparam WIDTH      = 512;
  localparam MAX_PIXELS = 512 * 4096;

  // Make both clocks in one process
  // axil_clk rises with every second edge of clk in the same time step, so
  // the crossings between the domains see no delta-cycle race.
  reg     clk         = 1'b0;
  reg     axil_clk    = 1'b0;
  reg     rst_n       = 1'b0;
  reg     axil_rst_n  = 1'b0;
  integer half_cycles = 0;

  always #0.5 begin
    half_cycles = half_cycles + 1;
    clk         = half_cycles % 2 == 1;
    axil_clk    = half_cycles % 4 == 1 || half_cycles % 4 == 2;
  end

  // Connect the block
  reg         s_axis_tvalid = 1'b0;
  reg  [15:0] s_axis_tdata  = 16'd0;
  reg         s_axis_tuser  = 1'b0;
  reg         s_axis_tlast  = 1'b0;
  wire        m_axis_tvalid;
  wire [15:0] m_axis_tdata;
  wire        m_axis_tuser;
  wire        m_axis_tlast;

  reg  [11:0] awaddr  = 12'd0;
  reg         awvalid = 1'b0;
  wire        awready;
  reg  [31:0] wdata   = 32'd0;
  reg  [3:0]  wstrb   = 4'hf;
  reg         wvalid  = 1'b0;
  wire        wready;
  wire [1:0]  bresp;
  wire        bvalid;
  reg         bready  = 1'b1;
  reg  [11:0] araddr  = 12'd0;
  reg         arvalid = 1'b0;
  wire        arready;
  wire [31:0] rdata;
  wire [1:0]  rresp;
  wire        rvalid;
  reg         rready  = 1'b1;
  wire [31:0] scan_out;

  callanderine_ltm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .scan_en        (1'b0),
    .scan_in        (32'd0),
    .scan_out       (scan_out)
  );

  // Read the case
  reg [11:0] image    [0:MAX_PIXELS-1];
  reg [11:0] expected [0:MAX_PIXELS-1];
  reg [31:0] curve_words [0:63];

  string  case_dir;
  string  case_name;
  integer height;
  integer frames;
  integer bypass_frames;
  integer errors = 0;
  integer checked = 0;

  // Write a register on axil_clk
  // Handshakes are judged at the falling edge, before the rising edge
  // that takes them.
  task automatic axil_write(input [11:0] address, input [31:0] data);
    reg address_taken;
    reg data_taken;
    begin
      @(negedge axil_clk);
      awaddr  = address;
      awvalid = 1'b1;
      wdata   = data;
      wvalid  = 1'b1;
      while (awvalid || wvalid) begin
        address_taken = awvalid && awready;
        data_taken    = wvalid && wready;
        @(negedge axil_clk);
        if (address_taken)
          awvalid = 1'b0;
        if (data_taken)
          wvalid = 1'b0;
      end
      while (!bvalid)
        @(negedge axil_clk);
      if (bresp != 2'b00) begin
        $display("stream_tb: write to 0x%03x answered %b", address, bresp);
        errors = errors + 1;
      end
      @(negedge axil_clk);
    end
  endtask

  // Count the cycles and frames
  integer out_frame = 0;
  integer out_index = 0;
  longint tuser_in_time [0:7];
  longint latency = -1;
  longint cycle_count = 0;

  always @(posedge clk) cycle_count <= cycle_count + 1;

  // Judge the outputs between edges, as the next stage samples them at the
  // following rising edge.
  always @(negedge clk) begin
    if (m_axis_tvalid) begin
      if (m_axis_tuser) begin
        if (out_index != 0 && out_frame < frames) begin
          $display("stream_tb: TUSER at output pixel %0d", out_index);
          errors = errors + 1;
        end
        if (latency < 0)
          latency = cycle_count + 1 - tuser_in_time[out_frame];
        else if (cycle_count + 1 - tuser_in_time[out_frame] != latency) begin
          $display("stream_tb: frame %0d latency %0d, first frame %0d", out_frame,
                   cycle_count + 1 - tuser_in_time[out_frame], latency);
          errors = errors + 1;
        end
      end
      if (m_axis_tlast != (out_index % WIDTH == WIDTH - 1)) begin
        $display("stream_tb: TLAST wrong at output pixel %0d", out_index);
        errors = errors + 1;
      end
      if (m_axis_tdata !== {4'd0, (out_frame < frames - bypass_frames) ? expected[out_index] : image[out_index]}) begin
        if (errors < 20)
          $display("stream_tb: frame %0d pixel (%0d, %0d) is %0d, expected %0d", out_frame,
                   out_index % WIDTH, out_index / WIDTH, m_axis_tdata,
                   (out_frame < frames - bypass_frames) ? expected[out_index] : image[out_index]);
        errors = errors + 1;
      end
      checked = checked + 1;
      out_index = out_index + 1;
      if (out_index == WIDTH * height) begin
        $display("stream_tb: frame %0d out, %0d pixels checked", out_frame, out_index);
        out_index = 0;
        out_frame = out_frame + 1;
      end
    end
  end

  // Probe every level against the model's planes (+dump=DIR)
  // A plane value is sampled at frame time 1024 (a row + b) + period column
  // + offset, the cycle at which its register holds it in the schedule.
  string  dump_dir;
  integer probe_errors [0:8];
  reg [15:0] plane_g1 [0:MAX_PIXELS-1];
  reg [15:0] plane_g2 [0:MAX_PIXELS-1];
  reg [15:0] plane_g3 [0:MAX_PIXELS-1];
  reg [15:0] plane_l0 [0:MAX_PIXELS-1];
  reg [15:0] plane_l1 [0:MAX_PIXELS-1];
  reg [15:0] plane_l2 [0:MAX_PIXELS-1];
  reg [15:0] plane_o2 [0:MAX_PIXELS-1];
  reg [15:0] plane_o1 [0:MAX_PIXELS-1];
  reg [15:0] plane_o0 [0:MAX_PIXELS-1];
  reg probing = 1'b0;

  initial begin
    for (index = 0; index < 9; index = index + 1)
      probe_errors[index] = 0;
    if ($value$plusargs("dump=%s", dump_dir)) begin
      probing = 1'b1;
      $readmemh({dump_dir, "/G1.hex"}, plane_g1);
      $readmemh({dump_dir, "/G2.hex"}, plane_g2);
      $readmemh({dump_dir, "/G3.hex"}, plane_g3);
      $readmemh({dump_dir, "/L0.hex"}, plane_l0);
      $readmemh({dump_dir, "/L1.hex"}, plane_l1);
      $readmemh({dump_dir, "/L2.hex"}, plane_l2);
      $readmemh({dump_dir, "/O2.hex"}, plane_o2);
      $readmemh({dump_dir, "/O1.hex"}, plane_o1);
      $readmemh({dump_dir, "/O0.hex"}, plane_o0);
    end
  end

  function automatic void probe(input integer plane, input string name, input longint frame_time,
                                input integer offset, input integer period, input integer columns,
                                input integer slot_scale, input integer slot_base, input integer rows,
                                input integer bits, input [15:0] value, ref reg [15:0] model [0:MAX_PIXELS-1]);
    longint position;
    integer slot_number;
    integer column;
    integer row;
    reg [15:0] mask;
    begin
      position = frame_time - offset;
      if (position < 0 || (position % 1024) % period != 0)
        return;
      slot_number = position / 1024;
      column = (position % 1024) / period;
      if (column >= columns || (slot_number - slot_base) % slot_scale != 0 || slot_number < slot_base)
        return;
      row = (slot_number - slot_base) / slot_scale;
      if (row >= rows)
        return;
      mask = (16'd1 << bits) - 1;
      if ((value & mask) !== (model[row * columns + column] & mask)) begin
        if (probe_errors[plane] < 5)
          $display("probe: %s[%0d][%0d] is %0h, model %0h", name, row, column, value & mask,
                   model[row * columns + column] & mask);
        probe_errors[plane] = probe_errors[plane] + 1;
      end
    end
  endfunction

  longint frame_time;

  always @(posedge clk) begin
    if (probing && dut.frame_busy && out_frame == 0) begin
      frame_time = dut.slot * 1024 + dut.cycle;
      probe(0, "G1", frame_time, 22, 4, 256, 2, 2, height / 2, 12, dut.u_pyramid_builder.g1_value, plane_g1);
      probe(1, "G2", frame_time, 36, 8, 128, 4, 6, height / 4, 12, dut.u_pyramid_builder.g2_value, plane_g2);
      probe(2, "G3", frame_time, 59, 16, 64, 8, 14, height / 8, 12, dut.u_pyramid_builder.g3_value, plane_g3);
      probe(3, "L0", frame_time, 32, 2, 512, 1, 29, height, 13, dut.u_coef_store.l0_coef, plane_l0);
      probe(4, "L1", frame_time, 21, 4, 256, 2, 27, height / 2, 13, dut.u_coef_store.l1_coef, plane_l1);
      probe(5, "L2", frame_time, 87, 8, 128, 4, 22, height / 4, 13, dut.u_coef_store.l2_coef, plane_l2);
      probe(6, "O2", frame_time, 88, 8, 128, 4, 22, height / 4, 14, dut.u_collapse.o2_value, plane_o2);
      probe(7, "O1", frame_time, 22, 4, 256, 2, 27, height / 2, 15, dut.u_collapse.o1_value, plane_o1);
      probe(8, "O0", frame_time, 33, 2, 512, 1, 29, height, 16, dut.u_collapse.o0_value, plane_o0);
    end
  end


  final begin
    if (probing)
      $display("probe: mismatches G1 %0d G2 %0d G3 %0d L0 %0d L1 %0d L2 %0d O2 %0d O1 %0d O0 %0d",
               probe_errors[0], probe_errors[1], probe_errors[2], probe_errors[3], probe_errors[4],
               probe_errors[5], probe_errors[6], probe_errors[7], probe_errors[8]);
  end

  // Load the curves and send the frames
  integer frame;
  integer row;
  integer column;
  integer index;

  initial begin
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases/";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload_a";
    if (!$value$plusargs("height=%d", height))
      height = 16;
    if (!$value$plusargs("frames=%d", frames))
      frames = 1;
    if (!$value$plusargs("bypass=%d", bypass_frames))
      bypass_frames = 0;
    $readmemh({case_dir, case_name, ".in.hex"}, image);
    $readmemh({case_dir, case_name, ".out.hex"}, expected);
    $readmemh({case_dir, case_name, ".curves.hex"}, curve_words);
    $display("stream_tb: case %s, height %0d, %0d frames", case_name, height, frames);

    repeat (8) @(posedge clk);
    rst_n      <= 1'b1;
    axil_rst_n <= 1'b1;
    repeat (8) @(posedge clk);

    // Load the curves
    axil_write(12'h004, height);
    for (index = 0; index < 64; index = index + 1)
      axil_write(12'h100 + 4 * index, curve_words[index]);
    axil_write(12'h000, 32'h1);
    $display("stream_tb: curves loaded");

    // Send the frames back to back at the minimum blanking
    // Pins change at the falling edge, so the rising edge that samples them
    // is never in doubt.
    for (frame = 0; frame < frames; frame = frame + 1) begin
      @(negedge clk);
      tuser_in_time[frame] = cycle_count + 1;
      for (row = 0; row < height; row = row + 1) begin
        for (column = 0; column < WIDTH; column = column + 1) begin
          s_axis_tvalid = 1'b1;
          s_axis_tdata  = {4'h5, image[row * WIDTH + column]};
          s_axis_tuser  = row == 0 && column == 0;
          s_axis_tlast  = column == WIDTH - 1;
          @(negedge clk);
          s_axis_tvalid = 1'b0;
          s_axis_tuser  = 1'b0;
          s_axis_tlast  = 1'b0;
          @(negedge clk);
        end
      end
      $display("stream_tb: frame %0d in", frame);
      if (frame + 1 == frames - bypass_frames)
        fork
          axil_write(12'h000, 32'h0);
        join_none
      repeat (1024 * 29 + 256 - 1) @(negedge clk);
    end

    repeat (2000) @(posedge clk);
    if (out_frame != frames) begin
      $display("stream_tb: %0d of %0d frames came out", out_frame, frames);
      errors = errors + 1;
    end
    $display("stream_tb: latency %0d cycles, %0d pixels checked", latency, checked);
    $display("FIGURE latency_cycles %0d", latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100_000_000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
