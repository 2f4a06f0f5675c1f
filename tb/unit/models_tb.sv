// Macro and clock gate model testbench
`timescale 1ns/1ps

module models_tb;

  reg clk = 1'b0;

  initial forever #0.5 clk = ~clk;

  // Count checks and failures
  integer checks = 0;
  integer failures = 0;

  task automatic expect_equal(input [8*40-1:0] what, input [127:0] seen, input [127:0] wanted);
    checks = checks + 1;
    if (seen !== wanted) begin
      failures = failures + 1;
      if (failures <= 20)
        $error("%0s is %h, expected %h", what, seen, wanted);
    end
  endtask

  // Tell a four-state simulator from a two-state one
  reg  probe = 1'bx;
  wire four_state = probe === 1'bx;

  // Macros
  reg          ce_in = 1'b0;
  reg          we_in = 1'b0;
  reg  [10:0]  addr_in = 11'd0;
  reg  [127:0] wd_in = 128'd0;
  wire [38:0]  rd_2048x39;
  wire [127:0] rd_256x128;
  wire [63:0]  rd_256x64;

  fakeram7_2048x39 u_ram_2048x39 (
    .rd_out  (rd_2048x39),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in[38:0]),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  fakeram_256x128 u_ram_256x128 (
    .rd_out  (rd_256x128),
    .addr_in (addr_in[7:0]),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  fakeram_256x64 u_ram_256x64 (
    .rd_out  (rd_256x64),
    .addr_in (addr_in[7:0]),
    .we_in   (we_in),
    .wd_in   (wd_in[63:0]),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  // Clock gate
  reg  enable = 1'b0;
  reg  test_enable = 1'b0;
  wire gated_clk;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

  integer gated_edges = 0;

  always @(posedge gated_clk)
    gated_edges = gated_edges + 1;

  // Drive a quarter period after the edge
  task automatic next_cycle();
    @(posedge clk);
    #0.25;
  endtask

  task automatic access(input reg write, input [10:0] address, input [127:0] data);
    ce_in = 1'b1;
    we_in = write;
    addr_in = address;
    wd_in = data;
    next_cycle();
    ce_in = 1'b0;
    we_in = 1'b0;
    addr_in = $random;
    wd_in = {4{$random}};
  endtask

  function automatic [127:0] pattern(input [10:0] address, input integer round);
    pattern = {4{address * 32'h9e37_79b9 + round * 32'h7f4a_7c15}};
  endfunction

  integer index;
  integer round;

  initial begin : tests
    next_cycle();

    $display("models_tb: macro writes and reads");
    for (round = 0; round < 2; round = round + 1) begin
      for (index = 0; index < 256; index = index + 1)
        access(1'b1, index[10:0] | 11'h700, pattern(index[10:0], round));
      for (index = 0; index < 256; index = index + 1) begin
        access(1'b0, index[10:0] | 11'h700, 128'd0);
        expect_equal("2048x39 read", rd_2048x39, pattern(index[10:0], round) & {89'd0, {39{1'b1}}});
        expect_equal("256x128 read", rd_256x128, pattern(index[10:0], round));
        expect_equal("256x64 read", rd_256x64, pattern(index[10:0], round) & {64'd0, {64{1'b1}}});
      end
    end

    $display("models_tb: read of the old word during a write");
    access(1'b1, 11'h705, 128'hffff_0000_ffff_0000_ffff_0000_ffff_0000);
    expect_equal("256x128 read during write", rd_256x128, pattern(11'h005, 1));
    access(1'b0, 11'h705, 128'd0);
    expect_equal("256x128 read after write", rd_256x128, 128'hffff_0000_ffff_0000_ffff_0000_ffff_0000);

    $display("models_tb: read data without an access");
    access(1'b0, 11'h706, 128'd0);
    next_cycle();
    if (four_state) begin
      expect_equal("2048x39 idle read is unknown", $isunknown(rd_2048x39), 1'b1);
      expect_equal("256x128 idle read is unknown", $isunknown(rd_256x128), 1'b1);
      expect_equal("256x64 idle read is unknown", $isunknown(rd_256x64), 1'b1);
    end
    access(1'b0, 11'h706, 128'd0);
    expect_equal("256x64 read after idle", rd_256x64, pattern(11'h006, 1) & {64'd0, {64{1'b1}}});

    $display("models_tb: clock gate");
    gated_edges = 0;
    next_cycle();
    next_cycle();
    expect_equal("edges while disabled", gated_edges, 0);
    enable = 1'b1;
    next_cycle();
    next_cycle();
    expect_equal("edges while enabled", gated_edges, 2);
    enable = 1'b0;
    test_enable = 1'b1;
    next_cycle();
    expect_equal("edges with the test enable", gated_edges, 3);
    test_enable = 1'b0;

    // Change the enable while the clock is high, which must neither start nor cut a pulse
    @(posedge clk);
    #0.1;
    enable = 1'b1;
    #0.2;
    expect_equal("gated clock after a late enable", gated_clk, 1'b0);
    @(posedge clk);
    #0.1;
    expect_equal("gated clock at the next edge", gated_clk, 1'b1);
    enable = 1'b0;
    #0.2;
    expect_equal("gated clock after an early disable", gated_clk, 1'b1);
    next_cycle();
    expect_equal("edges after the enable changes", gated_edges, 4);

    // Finish
    $display("models: %0d passed, %0d failed", checks - failures, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("BENCH FAIL");
    $fatal(1, "models_tb: watchdog expired");
  end

endmodule
