// Remap engine comparison testbench

`timescale 1ns/1ps

module engine_compare_tb #(
  parameter BROADCAST_COPIES = 5
);

  localparam DEPTH          = 7;
  localparam PROGRESS_EVERY = 10000;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          job_valid = 1'b0;
  reg [15:0]   job_tag = 16'd0;
  reg [299:0]  job_window = 300'd0;
  reg [1279:0] curves = 1280'd0;

  `include "engine_pair.svh"

  always #0.5 clk = ~clk;

  // Run bookkeeping
  int     job_target = 100000;
  int     jobs = 0;
  int     edges = 0;
  longint compared = 0;
  int     window_kinds [0:7];
  int     curve_kinds [0:5];
  int     lane_zero = 0;
  int     lane_full = 0;
  int     curve_kind = 0;
  int     directed = 0;
  string  directed_path;

  // Pick a 12-bit value, the ends of the range often
  function automatic logic [11:0] pick_value();
    case ($urandom_range(0, 5))
      0:       return 12'h000;
      1:       return 12'hfff;
      2:       return 12'($urandom_range(0, 15));
      3:       return 12'hfff - 12'($urandom_range(0, 15));
      default: return 12'($urandom);
    endcase
  endfunction

  // Draw a set of eight curves of eight segments
  // Each segment is a slope byte over a 12-bit offset.
  function automatic logic [1279:0] draw_curves(int kind);
    logic [1279:0] set;
    for (int segment = 0; segment < 64; segment++) begin
      case (kind)
        0: set[20*segment +: 20] = 20'h00000;
        1: set[20*segment +: 20] = 20'hfffff;
        2: set[20*segment +: 20] = {8'hff, 12'h000};
        3: set[20*segment +: 20] = {8'h00, 12'hfff};
        4: set[20*segment +: 20] = {8'($urandom_range(0, 1) ? 8'hff : $urandom), pick_value()};
        default: set[20*segment +: 20] = 20'($urandom);
      endcase
    end
    return set;
  endfunction

  // Draw a 5 by 5 window around the center tap 12
  function automatic logic [299:0] draw_window(int kind);
    logic [299:0] window;
    logic [11:0]  center;
    center = pick_value();
    for (int tap = 0; tap < 25; tap++) begin
      case (kind)
        0: window[12*tap +: 12] = center;
        1: window[12*tap +: 12] = $urandom_range(0, 1) ? 12'h000 : 12'hfff;
        2: window[12*tap +: 12] = $urandom_range(0, 1) ? center : pick_value();
        3: window[12*tap +: 12] = center + 12'($urandom_range(0, 2)) - 12'd1;
        4: window[12*tap +: 12] = 12'h000;
        5: window[12*tap +: 12] = 12'hfff;
        6: window[12*tap +: 12] = pick_value();
        default: window[12*tap +: 12] = 12'($urandom);
      endcase
    end
    if (kind != 4 && kind != 5)
      window[12*12 +: 12] = center;
    return window;
  endfunction

  // Drive the inputs for the next edge
  // The curves change about every 200 edges, and on every job while the
  // curve kind is 6.
  task automatic drive();
    int window_kind;
    if (edges < 3 || $urandom_range(0, 1999) == 0)
      rst_n = 1'b0;
    else
      rst_n = 1'b1;
    if ($urandom_range(0, 199) == 0) begin
      curve_kind = $urandom_range(0, 6);
      curves = draw_curves(curve_kind);
    end else if (curve_kind == 6) begin
      curves = draw_curves(5);
    end
    window_kind = $urandom_range(0, 7);
    job_valid = $urandom_range(0, 9) != 0;
    job_tag = 16'($urandom);
    job_window = draw_window(window_kind);
    if (rst_n && job_valid) begin
      jobs++;
      window_kinds[window_kind]++;
      curve_kinds[curve_kind == 6 ? 5 : curve_kind]++;
    end
  endtask

  // Compare every output after the edge
  // Outputs are judged once DEPTH edges have passed, so the registers'
  // start of x has left the pipeline.
  task automatic compare();
    if (edges < DEPTH)
      return;
    if ($isunknown({released_valid, released_tag, released_coef, grade_valid, grade_tag, grade_coef})
        || grade_valid !== released_valid || grade_tag !== released_tag || grade_coef !== released_coef) begin
      $display("engine-compare: MISMATCH at edge %0d after %0d jobs", edges, jobs);
      $display("  released: valid %b tag %h coef %0d", released_valid, released_tag, released_coef);
      $display("  grade:    valid %b tag %h coef %0d", grade_valid, grade_tag, grade_coef);
      $display("BENCH FAIL");
      $fatal(1, "the grade's remap engine differs from the released one");
    end
    compared++;
    for (int lane = 0; lane < 25; lane++) begin
      if (released.remapped[12*lane +: 12] == 12'h000)
        lane_zero++;
      if (released.remapped[12*lane +: 12] == 12'hfff)
        lane_full++;
    end
  endtask

  initial begin
    if ($value$plusargs("jobs=%d", job_target))
      $display("engine-compare: %0d jobs", job_target);
    $display("engine-compare: broadcast copies %0d, outputs compared from edge %0d", BROADCAST_COPIES, DEPTH);
    curves = draw_curves(0);

    // Play the directed jobs first, each with its own curves
    if ($value$plusargs("directed=%s", directed_path)) begin
      int            file;
      logic [1279:0] directed_curves;
      logic [299:0]  directed_window;
      file = $fopen(directed_path, "r");
      if (file == 0) begin
        $display("BENCH FAIL");
        $fatal(1, "cannot open %0s", directed_path);
      end
      repeat (3) begin
        @(posedge clk);
        edges++;
        @(negedge clk);
      end
      rst_n = 1'b1;
      job_valid = 1'b1;
      while ($fscanf(file, "%h %h", directed_curves, directed_window) == 2) begin
        curves = directed_curves;
        job_window = directed_window;
        job_tag = 16'(directed);
        directed++;
        jobs++;
        @(posedge clk);
        edges++;
        @(negedge clk);
        compare();
      end
      $fclose(file);
      if (directed == 0) begin
        $display("BENCH FAIL");
        $fatal(1, "no jobs in %0s", directed_path);
      end
      $display("engine-compare: %0d directed jobs from %0s", directed, directed_path);
    end

    while (jobs < job_target) begin
      drive();
      @(posedge clk);
      edges++;
      @(negedge clk);
      compare();
      if (jobs % PROGRESS_EVERY == 0 && rst_n && job_valid)
        $display("engine-compare: %0d jobs, %0d edges compared", jobs, compared);
    end

    // Let the last jobs leave the pipeline
    job_valid = 1'b0;
    repeat (DEPTH) begin
      @(posedge clk);
      edges++;
      @(negedge clk);
      compare();
    end

    $display("engine-compare: windows by kind (center, ends, center mix, near center, all 0, all 4095, picked, random): %0d %0d %0d %0d %0d %0d %0d %0d",
             window_kinds[0], window_kinds[1], window_kinds[2], window_kinds[3],
             window_kinds[4], window_kinds[5], window_kinds[6], window_kinds[7]);
    $display("engine-compare: curves by kind (zero, ones, steepest, offsets only, picked, random): %0d %0d %0d %0d %0d %0d",
             curve_kinds[0], curve_kinds[1], curve_kinds[2], curve_kinds[3], curve_kinds[4], curve_kinds[5]);
    $display("engine-compare: released lanes at 0 %0d times, at 4095 %0d times", lane_zero, lane_full);
    $display("engine-compare: %0d jobs over %0d edges, every output equal on %0d edges", jobs, edges, compared);
    $display("BENCH PASS");
    $finish;
  end

endmodule
