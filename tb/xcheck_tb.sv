// Four-state reset testbench
`timescale 1ns/1ps

module xcheck_tb;

  localparam integer RESET_CYCLES = 16;
  localparam integer LONE_RESET_CYCLES = 6;
  localparam integer IDLE_CYCLES = 40;
  localparam integer REPORT_LIMIT = 10;

  real clk_period_ns = 0.941;

  reg        clk = 1'b0;
  reg        axil_clk = 1'b0;
  reg        rst_n = 1'b0;
  reg        axil_rst_n = 1'b0;

  wire        m_axis_tvalid;
  wire [15:0] m_axis_tdata;
  wire        m_axis_tuser;
  wire        m_axis_tlast;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_bvalid;
  wire        s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire        s_axil_rvalid;
  wire [31:0] scan_out;

  // Hold the inputs idle and known, so only the design starts at X
  callanderine_ltm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tvalid  (1'b0),
    .s_axis_tdata   (16'd0),
    .s_axis_tuser   (1'b0),
    .s_axis_tlast   (1'b0),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (1'b0),
    .scan_in        (32'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  // axil_clk toggles in the same step as every second clk rise, as the divider at the pins does.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
      if (clk)
        axil_clk = ~axil_clk;
    end
  end

  integer cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Follow each reset as its synchronizer sees it
  // The registers are cleared from edge R + 2, and the outputs are held at 0 from R + 1 to F + 1.
  integer core_low = 0;
  integer core_high = 0;
  reg     core_quiet = 1'b0;
  reg     core_known = 1'b0;
  integer axil_low = 0;
  integer axil_high = 0;
  reg     axil_quiet = 1'b0;
  reg     axil_known = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low <= core_low + 1;
      core_high <= 0;
      if (core_low >= 1)
        core_quiet <= 1'b1;
      if (core_low >= 2)
        core_known <= 1'b1;
    end else begin
      core_low <= 0;
      core_high <= core_high + 1;
      if (core_high >= 1)
        core_quiet <= 1'b0;
    end
  end

  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      axil_low <= axil_low + 1;
      axil_high <= 0;
      if (axil_low >= 1)
        axil_quiet <= 1'b1;
      if (axil_low >= 2)
        axil_known <= 1'b1;
    end else begin
      axil_low <= 0;
      axil_high <= axil_high + 1;
      if (axil_high >= 1)
        axil_quiet <= 1'b0;
    end
  end

  // Judge the outputs in the middle of every clk cycle
  integer failures = 0;
  string  first_failure;
  reg     core_reported = 1'b0;
  reg     axil_reported = 1'b0;

  task automatic report(input string what);
    string line;
    line = $sformatf("%s at cycle %0d (%0.3f ns)", what, cycle, $realtime);
    if (failures == 0)
      first_failure = line;
    if (failures < REPORT_LIMIT)
      $display("xcheck: FAIL %s", line);
    failures = failures + 1;
  endtask

  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value))
      report($sformatf("%s is %b", name, value));
  endtask

  task automatic expect_low(input string name, input logic value);
    if (value !== 1'b0)
      report($sformatf("%s is %b during reset, want 0", name, value));
  endtask

  always @(negedge clk) begin
    if (core_known) begin
      if (!core_reported)
        $display("xcheck: core outputs judged from cycle %0d", cycle);
      core_reported = 1'b1;
      expect_known("m_axis_tvalid", m_axis_tvalid);
      expect_known("m_axis_tuser", m_axis_tuser);
      expect_known("m_axis_tlast", m_axis_tlast);
    end
    if (core_quiet)
      expect_low("m_axis_tvalid", m_axis_tvalid);

    if (axil_known) begin
      if (!axil_reported)
        $display("xcheck: AXI4-Lite outputs judged from cycle %0d", cycle);
      axil_reported = 1'b1;
      expect_known("s_axil_awready", s_axil_awready);
      expect_known("s_axil_wready", s_axil_wready);
      expect_known("s_axil_arready", s_axil_arready);
      expect_known("s_axil_bvalid", s_axil_bvalid);
      expect_known("s_axil_rvalid", s_axil_rvalid);
      if (s_axil_bvalid === 1'b1)
        for (int bit_index = 0; bit_index < 2; bit_index++)
          expect_known($sformatf("s_axil_bresp[%0d]", bit_index), s_axil_bresp[bit_index]);
      if (s_axil_rvalid === 1'b1)
        for (int bit_index = 0; bit_index < 2; bit_index++)
          expect_known($sformatf("s_axil_rresp[%0d]", bit_index), s_axil_rresp[bit_index]);
    end
    if (axil_quiet) begin
      expect_low("s_axil_awready", s_axil_awready);
      expect_low("s_axil_wready", s_axil_wready);
      expect_low("s_axil_arready", s_axil_arready);
      expect_low("s_axil_bvalid", s_axil_bvalid);
      expect_low("s_axil_rvalid", s_axil_rvalid);
    end

    if (core_known && axil_known)
      for (int bit_index = 0; bit_index < 32; bit_index++)
        expect_known($sformatf("scan_out[%0d]", bit_index), scan_out[bit_index]);
  end

  // Drive a reset low for some cycles of its own clock, changing it on a clk fall
  task automatic pulse_core(input integer cycles);
    @(negedge clk);
    rst_n = 1'b0;
    $display("xcheck: rst_n asserted at cycle %0d", cycle);
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck: rst_n released at cycle %0d", cycle);
  endtask

  task automatic pulse_axil(input integer cycles);
    @(negedge clk);
    axil_rst_n = 1'b0;
    $display("xcheck: axil_rst_n asserted at cycle %0d", cycle);
    repeat (2 * cycles) @(negedge clk);
    axil_rst_n = 1'b1;
    $display("xcheck: axil_rst_n released at cycle %0d", cycle);
  endtask

  task automatic idle(input integer cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Sequence
  // Both resets are asserted from the start. +resets=core or +resets=axil then
  // releases only that one and holds the other domain in reset to the end.
  string resets;

  initial begin
    if (!$value$plusargs("resets=%s", resets))
      resets = "both";
    $display("xcheck: resets=%s, clk %0.3f ns, design starts at X", resets, clk_period_ns);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    $display("xcheck: both resets asserted at cycle 0");
    idle(RESET_CYCLES);
    case (resets)
      "both": begin
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
        $display("xcheck: both resets released at cycle %0d", cycle);
        idle(IDLE_CYCLES);
        pulse_core(LONE_RESET_CYCLES);
        idle(IDLE_CYCLES);
        pulse_axil(LONE_RESET_CYCLES);
        idle(IDLE_CYCLES);
      end
      "core": begin
        rst_n = 1'b1;
        $display("xcheck: rst_n released at cycle %0d, axil_rst_n held", cycle);
        idle(IDLE_CYCLES);
        pulse_core(LONE_RESET_CYCLES);
        idle(IDLE_CYCLES);
      end
      "axil": begin
        axil_rst_n = 1'b1;
        $display("xcheck: axil_rst_n released at cycle %0d, rst_n held", cycle);
        idle(IDLE_CYCLES);
        pulse_axil(LONE_RESET_CYCLES);
        idle(IDLE_CYCLES);
      end
      default: begin
        $error("unknown +resets=%s, want both, core or axil", resets);
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    // Verdict
    if (!core_known)
      report("the core reset never acted");
    if (!axil_known)
      report("the AXI4-Lite reset never acted");
    $display("xcheck: %0d cycles, %0d failures", cycle, failures);
    if (failures > 0) begin
      $error("%0d failures, the first: %s", failures, first_failure);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  end

endmodule
