// Remap engine testbench
`timescale 1ns/1ps

module remap_engine_tb #(
  parameter BROADCAST_COPIES = 1
);

  localparam MAX_SETS    = 255;
  localparam MAX_JOBS    = 65536;
  localparam LATENCY     = 7;
  localparam END_OF_JOBS = 8'hff;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          job_valid = 1'b0;
  reg [15:0]   job_tag = 16'd0;
  reg [299:0]  job_window = 300'd0;
  reg [1279:0] curves = 1280'd0;

  wire               coef_valid;
  wire [15:0]        coef_tag;
  wire signed [12:0] coef;

  remap_engine #(
    .BROADCAST_COPIES (BROADCAST_COPIES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .job_valid  (job_valid),
    .job_tag    (job_tag),
    .job_window (job_window),
    .curves     (curves),
    .coef_valid (coef_valid),
    .coef_tag   (coef_tag),
    .coef       (coef)
  );

  // Clock
  real period_ns = 0.941;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("remap_engine_tb: clock period %0.3f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Vectors
  reg [1279:0] curve_sets [0:MAX_SETS-1];
  reg [323:0]  jobs [0:MAX_JOBS-1];
  integer      job_count;

  initial begin : load
    reg [1023:0] curves_path;
    reg [1023:0] jobs_path;

    if (!$value$plusargs("curves=%s", curves_path))
      curves_path = "build/unit/engine_curves.hex";
    if (!$value$plusargs("jobs=%s", jobs_path))
      jobs_path = "build/unit/engine_jobs.hex";
    $readmemh(curves_path, curve_sets);
    $readmemh(jobs_path, jobs);

    // Count up to the end marker
    job_count = 0;
    while (job_count < MAX_JOBS && jobs[job_count][323:316] !== END_OF_JOBS && jobs[job_count][323:316] !== 8'hxx)
      job_count = job_count + 1;
    if (job_count == 0 || job_count == MAX_JOBS || jobs[job_count][323:316] !== END_OF_JOBS) begin
      $display("remap_engine_tb: no usable job list in %0s", jobs_path);
      $display("BENCH FAIL");
      $fatal(1, "vectors missing, run tb/unit/make_engine_vectors.py");
    end
    $display("remap_engine_tb: %0d jobs loaded", job_count);
  end

  // Scoreboard, one slot per edge of the next 16
  integer due_job [0:15];
  integer edge_count = 0;
  integer next_job = 0;
  integer checked = 0;
  integer failed = 0;
  integer dropped = 0;
  integer idle_edges = 0;
  integer reset_edges = 0;
  integer gap_seed = 7;
  integer slot;
  bit     done = 1'b0;

  initial begin
    for (slot = 0; slot < 16; slot = slot + 1)
      due_job[slot] = -1;
  end

  function automatic signed [12:0] expected_coef(input integer number);
    expected_coef = jobs[number][12:0];
  endfunction

  always @(posedge clk) begin : drive_and_check
    integer job;
    integer due;
    integer later;
    integer pending;
    reg     issue;
    reg     reset_next;

    edge_count = edge_count + 1;

    // Check what a consumer register takes at this edge
    due = due_job[edge_count % 16];
    due_job[edge_count % 16] = -1;
    if (due >= 0) begin
      checked = checked + 1;
      if (coef_valid !== 1'b1 || coef_tag !== due[15:0] || coef !== expected_coef(due)) begin
        failed = failed + 1;
        if (failed <= 10)
          $error("job %0d at edge %0d: valid %b tag %h coef %0d, expected tag %h coef %0d",
                 due, edge_count, coef_valid, coef_tag, coef, due[15:0], expected_coef(due));
      end
    end else if (edge_count > 3 && coef_valid !== 1'b0) begin
      failed = failed + 1;
      if (failed <= 10)
        $error("edge %0d: coef_valid %b with no job due", edge_count, coef_valid);
    end

    // Issue back to back for the first half, then with random gaps
    issue = 1'b0;
    if (edge_count >= 3 && next_job < job_count)
      issue = next_job < job_count / 2 || ($random(gap_seed) & 3) != 0;

    if (issue) begin
      job = next_job;
      next_job = next_job + 1;
      job_valid  <= 1'b1;
      job_tag    <= job[15:0];
      job_window <= jobs[job][315:16];
      curves     <= curve_sets[jobs[job][323:316]];
      due_job[(edge_count + 1 + LATENCY) % 16] = job;
      if (next_job % 5000 == 0)
        $display("remap_engine_tb: %0d jobs issued", next_job);
    end else begin
      job_valid  <= 1'b0;
      job_tag    <= 16'hdead;
      job_window <= {25{12'hbad}};
      curves     <= ~curves;
      if (edge_count >= 3 && next_job < job_count)
        idle_edges = idle_edges + 1;
    end

    // Hold reset for three edges at the start and three edges at three quarters
    reset_next = edge_count < 3 || (next_job > (3 * job_count) / 4 && reset_edges < 3);
    if (reset_next && edge_count >= 3)
      reset_edges = reset_edges + 1;
    rst_n <= !reset_next;

    // Drop the jobs that the reset meets on their way
    if (reset_next) begin
      for (later = 2; later <= LATENCY + 1; later = later + 1) begin
        if (due_job[(edge_count + later) % 16] >= 0)
          dropped = dropped + 1;
        due_job[(edge_count + later) % 16] = -1;
      end
    end

    // Stop once every job is issued and checked
    if (next_job == job_count) begin
      pending = 0;
      for (slot = 0; slot < 16; slot = slot + 1)
        if (due_job[slot] >= 0)
          pending = pending + 1;
      if (pending == 0)
        done = 1'b1;
    end
  end

  // Finish
  always @(posedge clk) begin
    if (done) begin
      $display("remap_engine_tb: every coefficient checked %0d edges after its job was sampled", LATENCY);
      $display("remap_engine_tb: %0d idle edges, %0d reset edges, %0d jobs dropped by the reset", idle_edges, reset_edges, dropped);
      $display("engine: %0d passed, %0d failed", checked - failed, failed);
      if (failed == 0 && checked + dropped == job_count)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
  end

  // Watchdog
  initial begin
    #(period_ns * 200000.0);
    $display("BENCH FAIL");
    $fatal(1, "remap_engine_tb: watchdog expired");
  end

endmodule
