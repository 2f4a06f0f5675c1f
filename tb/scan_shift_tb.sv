// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = 32;
  localparam integer MAX_CYCLES = 1600;
  localparam integer REPORT_LIMIT = 10;

  real period_ns = 10.0;

  reg         clk = 1'b0;
  reg         axil_clk = 1'b0;
  reg         scan_en = 1'b1;
  reg  [31:0] scan_in = 32'd0;
  wire [31:0] scan_out;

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

  callanderine_ltm dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .axil_clk       (axil_clk),
    .axil_rst_n     (1'b0),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run both clocks in phase at the shift period
  initial begin
    void'($value$plusargs("shift_period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      axil_clk = ~axil_clk;
    end
  end

  // Chain length in bits 11:0, polarity in bit 12
  reg [15:0]           chain_words [0:CHAINS-1];
  reg [MAX_CYCLES:0]   sent [0:CHAINS-1];
  integer              length [0:CHAINS-1];
  reg                  inverted [0:CHAINS-1];
  integer              checked [0:CHAINS-1];
  integer              wrong [0:CHAINS-1];

  task automatic fail(input string why);
    $error("%s", why);
    $display("BENCH FAIL");
    $finish;
  endtask

  string  chain_file;
  integer longest;
  integer cycles;
  integer cycle;
  integer chain;
  integer reported;
  integer total_checked;
  integer total_wrong;
  reg     expected;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file))
      fail("no +chains=FILE with the traced chain lengths");
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      chain_words[chain] = 16'hxxxx;
    $readmemh(chain_file, chain_words);

    // Read the traced chains
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if ($isunknown(chain_words[chain]))
        fail($sformatf("%s has no entry for chain %0d", chain_file, chain));
      length[chain] = int'(chain_words[chain][11:0]);
      inverted[chain] = chain_words[chain][12];
      if (length[chain] == 0)
        fail($sformatf("chain %0d holds no flops", chain));
      checked[chain] = 0;
      wrong[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = 3 * longest;
    if (cycles < 64)
      cycles = 64;
    if (cycles > MAX_CYCLES)
      fail($sformatf("a chain of %0d flops needs more than %0d cycles", longest, MAX_CYCLES));
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles at %0.1f ns", CHAINS, longest, cycles, period_ns);

    // Shift random bits in and compare each output with the bit sent its chain length earlier
    reported = 0;
    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = 1'($urandom);
        sent[chain][cycle] = scan_in[chain];
      end
      @(posedge clk);
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain] + 1] ^ inverted[chain];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            wrong[chain] = wrong[chain] + 1;
            if (reported < REPORT_LIMIT)
              $display("scan shift: scan_out[%0d] is %b at cycle %0d, want %b", chain, scan_out[chain], cycle, expected);
            reported = reported + 1;
          end
        end
      end
      if (cycle % 500 == 0)
        $display("scan shift: cycle %0d of %0d", cycle, cycles);
    end

    // Summary
    total_checked = 0;
    total_wrong = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("scan shift: chain %2d %4d flops %s %5d bits checked, %0d wrong", chain, length[chain],
               inverted[chain] ? "inverted" : "true    ", checked[chain], wrong[chain]);
      total_checked = total_checked + checked[chain];
      total_wrong = total_wrong + wrong[chain];
    end
    $display("scan shift: %0d bits checked, %0d wrong", total_checked, total_wrong);
    if (total_wrong > 0 || total_checked == 0)
      fail($sformatf("%0d of %0d bits wrong", total_wrong, total_checked));
    else
      $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(100000.0);
    fail("watchdog");
  end

endmodule
