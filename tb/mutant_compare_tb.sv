// Mutant comparison testbench

`timescale 1ns/1ps

module mutant_compare_tb;

`include "callanderine_ltm_bench.svh"
`include "axil_access.svh"

  // Both designs on the same inputs
  // The named outputs are slices of the reference's vector, so the AXI4-Lite
  // master takes its handshakes from the unchanged RTL.
  wire [OUTPUT_BITS - 1:0] mutant_outputs;

  `CALLANDERINE_LTM(callanderine_ltm, reference, block_outputs)
  `CALLANDERINE_LTM(mutant_callanderine_ltm, mutant, mutant_outputs)

  // Switch off the mutant's assertions
  // The sign-off's mutant check runs without them. The reference keeps its own.
  initial $assertoff(0, mutant);

  // Watch the mutated signal
  mutant_watch watch ();

  // Run bookkeeping
  int first_seed = 1;
  int seeds = 4;
  int frames_per_seed = 8;
  int seed = 0;
  int seeds_done = 0;
  int watchdog_edge = NEVER;
  int bench_errors = 0;
  int difference_edge = -1;
  int frames_started = 0;
  int frames_cut = 0;
  int frames_dropped = 0;
  int core_resets = 0;
  int axil_resets = 0;
  int accesses = 0;
  longint edges_compared = 0;

  // Print the verdict and stop
  // A difference is an outcome of the comparison, so it ends with exit 0.
  // Only a fault of the bench itself fails the run.
  function automatic void finish_run();
    $display("compared %0d seeds from %0d: %0d frames started, %0d cut by a core reset, %0d dropped, %0d core and %0d AXI4-Lite resets, %0d accesses, %0d edges",
             seeds_done, first_seed, frames_started, frames_cut, frames_dropped, core_resets, axil_resets,
             accesses, edges_compared);
    watch.report();
    if (bench_errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "mutant comparison failed with %0d bench errors", bench_errors);
    end
    if (difference_edge >= 0) $display("COMPARE DIFFER");
    else $display("COMPARE AGREE");
    $finish;
  endfunction

  function automatic void bench_error(string message);
    bench_errors = bench_errors + 1;
    $display("ERROR at edge %0d: %s", edge_count, message);
  endfunction

  // Random numbers
  // The per-edge drivers draw from a generator of their own, so the pixel
  // stream does not shift when the sequence draws more.
  int unsigned plan_state = 1;
  int unsigned edge_state = 1;

  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb_352d;
    value = value ^ (value >> 15);
    value = value * 32'h846c_a68b;
    value = value ^ (value >> 16);
    return value == 0 ? 32'h1 : value;
  endfunction

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Draw a value or a chance
  function automatic int pick(int n);
    return int'(next_random(plan_state) % n);
  endfunction

  function automatic bit plan_chance(int per_mille);
    return int'(next_random(plan_state) % 1000) < per_mille;
  endfunction

  function automatic bit edge_chance(int per_ten_thousand);
    return int'(next_random(edge_state) % 10000) < per_ten_thousand;
  endfunction

  // Pixel stream plan
  // One frame is planned at a time, and its pixels stop at the core reset that cuts it.
  int plan_start = NEVER;
  int plan_lines = 0;
  int plan_stop = NEVER;
  int plan_end = NEVER;
  int plan_pattern = 0;
  int unsigned plan_key = 0;
  int drop_rate = 0;
  int stray_rate = 0;
  int tuser_rate = 0;
  int tlast_rate = 0;

  // Pick the luma of a pixel
  function automatic logic [11:0] pixel_value(int x, int y);
    int unsigned noise;
    noise = mix(plan_key ^ (x * 32'h9e37) ^ (y * 32'h7f4a_7c15));
    case (plan_pattern)
      0: return noise[11:0];
      1: return 12'((x * 7 + y * 61) % 4096) ^ 12'(noise % 32);
      2: return 12'(mix(plan_key ^ ((x / 24) << 8) ^ (y / 3)));
      3: return noise[0] ? 12'hfff : 12'h000;
      default: return 12'(2048 + (noise % 257) - 128 + ((x % 64 < 32) ? 1200 : -1200));
    endcase
  endfunction

  // Drive the pixel input and rst_n for edge t
  // Data, TUSER and TLAST are random whenever TVALID is 0.
  function automatic void drive_stream(int t);
    bit valid;
    bit user;
    bit last;
    logic [15:0] data;
    int offset;
    int x;
    int y;
    int unsigned noise;
    noise = next_random(edge_state);
    valid = 1'b0;
    user = noise[16];
    last = noise[17];
    data = noise[15:0];
    offset = t - plan_start;
    if (t >= plan_start && t < plan_stop && offset < LINE_CYCLES * plan_lines && offset % 2 == 0) begin
      x = (offset % LINE_CYCLES) / 2;
      y = offset / LINE_CYCLES;
      if (offset == 0 || !edge_chance(drop_rate)) begin
        valid = 1'b1;
        data = {noise[23:20], pixel_value(x, y)};
        user = offset == 0 || edge_chance(tuser_rate);
        last = (x == WIDTH - 1) ^ edge_chance(tlast_rate);
      end
    end else if (edge_chance(stray_rate)) begin
      // Stray pixels carry TUSER only while the planned frame is in flight
      valid = 1'b1;
      user = t > plan_start && t < plan_stop && t < plan_end - 1 && edge_chance(500);
    end
    drive_pixel(t, valid, data, user, last);
  endfunction

  // Compare every output at every edge
  always @(posedge clk) begin
    edges_compared = edges_compared + 1;
    if (difference_edge < 0 && block_outputs !== mutant_outputs) begin
      difference_edge = edge_count;
      $display("DIFFERENCE at edge %0d of seed %0d", edge_count, seed);
      $display("  m_axis valid data user last: reference %b %h %b %b, mutant %b %h %b %b",
               block_outputs[91], block_outputs[90:75], block_outputs[74], block_outputs[73],
               mutant_outputs[91], mutant_outputs[90:75], mutant_outputs[74], mutant_outputs[73]);
      $display("  AWREADY WREADY BVALID BRESP ARREADY RVALID: reference %b %b %b %b %b %b, mutant %b %b %b %b %b %b",
               block_outputs[72], block_outputs[71], block_outputs[70], block_outputs[69:68], block_outputs[67],
               block_outputs[66], mutant_outputs[72], mutant_outputs[71], mutant_outputs[70], mutant_outputs[69:68],
               mutant_outputs[67], mutant_outputs[66]);
      $display("  RDATA RRESP scan_out: reference %h %b %h, mutant %h %b %h",
               block_outputs[65:34], block_outputs[33:32], block_outputs[31:0],
               mutant_outputs[65:34], mutant_outputs[33:32], mutant_outputs[31:0]);
      seeds_done = seeds_done + 1;

      // Stop at the falling edge, so the watch has counted this edge too. A
      // watched register that drives a pin differs first at this same edge.
      @(negedge clk);
      finish_run();
    end
  end

  // Prepare edge t at the falling edge before it
  always @(negedge clk) begin
    int t;
    t = edge_count + 1;
    if (t > watchdog_edge) begin
      bench_error("watchdog, the sequence did not finish");
      finish_run();
    end
    drive_stream(t);
    if (t % 2 == 1) drive_axil(t);
  end

  // Drive the AXI4-Lite inputs for edge t, with random values on idle channels
  function automatic void drive_axil(int t);
    int unsigned noise;
    noise = next_random(edge_state);
    drive_access(t, noise[11:0], mix(noise), noise[15:12], noise[27:16]);
  endfunction

  // Sequencer tasks
  // An access waits a random number of edges on each of its channels.
  task automatic access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    int address_from;
    int data_from;
    int response_from;
    address_from = edge_count + 1 + 2 * pick(pick(4) == 0 ? 8 : 2);
    data_from = edge_count + 1 + 2 * pick(pick(4) == 0 ? 8 : 2);
    response_from = edge_count + 1 + 2 * pick(pick(4) == 0 ? 16 : 3);
    accesses = accesses + 1;
    access_from(write, address, data, strobe, address_from, data_from, response_from);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    access(1'b1, address, data, 4'hf);
  endtask

  // Write a random set of curves, as software does while idle
  task automatic write_curves();
    logic [7:0] slope;
    logic [11:0] offset;
    int style;
    style = pick(4);
    reg_write(ADDR_CTRL, 32'h2);
    for (int i = 0; i < 64; i++) begin
      case (style)
        0: begin slope = 8'd128; offset = 12'(512 * (i % 8)); end
        1: begin slope = 8'd0; offset = 12'hfff; end
        default: begin slope = 8'(pick(256)); offset = 12'(pick(4096)); end
      endcase
      reg_write(ADDR_CURVE + 12'(4 * i), {8'(pick(256)), slope, 4'(pick(16)), offset});
    end
    reg_write(ADDR_CTRL, plan_chance(900) ? 32'h1 : 32'h0);
  endtask

  // Make one random access of the kind software makes at any time
  task automatic random_access();
    logic [11:0] address;
    case (pick(10))
      0, 1, 2: access(1'b0, ADDR_STATUS, '0, '0);
      3: access(1'b0, 12'(pick(4096)), '0, '0);
      4: access(1'b0, ADDR_CURVE + 12'(pick(256)), '0, '0);
      5: access(1'b1, ADDR_STATUS, mix(pick(65536)), 4'(pick(16)));
      6: access(1'b1, ADDR_CTRL, plan_chance(800) ? 32'h1 : 32'(pick(4)), 4'(pick(16)));
      7: access(1'b1, 12'(pick(4096)) | 12'h200, mix(pick(65536)), 4'(pick(16)));
      8: access(1'b1, ADDR_CURVE + 12'(pick(256)), mix(pick(65536)), 4'(pick(16)));
      default: access(1'b0, ADDR_CTRL, '0, '0);
    endcase
  endtask

  // Place a core reset
  task automatic place_core_reset(int from, int length);
    core_reset_from = from;
    core_reset_to = from + length;
  endtask

  // Place an AXI4-Lite reset on axil_clk edges
  task automatic place_axil_reset(int from, int length);
    from = from | 1;
    axil_reset_from = from;
    axil_reset_to = from + 2 * length;
  endtask

  // Pick the faults and the picture of the next frame
  task automatic plan_frame(int start, int lines);
    plan_key = mix(next_random(plan_state));
    plan_pattern = pick(5);
    drop_rate = plan_chance(300) ? 1 + pick(40) : 0;
    stray_rate = plan_chance(400) ? 1 + pick(200) : 0;
    tuser_rate = plan_chance(100) ? 1 : 0;
    tlast_rate = plan_chance(100) ? 1 : 0;
    plan_lines = lines;
    plan_stop = NEVER;
    plan_end = start + frame_length(lines);
    plan_start = start;
  endtask

  // Run one frame from its settings to its end
  // It returns the first edge at which the next frame may start.
  task automatic run_frame(int idle_from, output int next_from);
    int lines;
    int start;
    int stop;
    int cut;
    int length;
    int heights [6] = '{16, 16, 16, 24, 32, 40};

    // Pick the settings and the start
    lines = heights[pick(6)];
    if (idle_from - edge_count > 3000 && plan_chance(500)) begin
      reg_write(ADDR_HEIGHT, lines);
      if (plan_chance(200)) reg_write(ADDR_CTRL, plan_chance(500) ? 32'h1 : 32'h0);
      start = idle_from;
    end else begin
      wait_edge(idle_from);
      stray_rate = plan_chance(500) ? 1 + pick(300) : 0;
      if (plan_chance(200)) write_curves();

      // Drop a frame at an illegal height now and then
      if (plan_chance(100)) begin
        reg_write(ADDR_HEIGHT, plan_chance(500) ? 8 : 20);
        plan_frame(edge_count + 20 + pick(200), 1);
        plan_end = plan_start;
        frames_dropped = frames_dropped + 1;
        wait_edge(plan_start + LINE_CYCLES + pick(500));
      end
      reg_write(ADDR_HEIGHT, lines);
      start = edge_count + 20 + (plan_chance(300) ? pick(20) : pick(3000));
    end
    stop = start + frame_length(lines);
    if (start <= edge_count + 1) start = edge_count + 2;
    plan_frame(start, lines);
    frames_started = frames_started + 1;

    // Cut a third of the frames with a core reset, sometimes before TUSER
    next_from = stop;
    if (plan_chance(330)) begin
      cut = start - 4 + pick(stop - start + 8);
      length = plan_chance(300) ? 1 + pick(4) : 1 + pick(600);
      place_core_reset(cut, length);
      plan_stop = cut;
      core_resets = core_resets + 1;
      if (cut >= start) frames_cut = frames_cut + 1;

      // The next TUSER comes at F + 2, at F + 1, or later
      next_from = cut + length + 1 + pick(2) + (plan_chance(500) ? 0 : pick(2000));
    end

    // Reset the AXI4-Lite domain in flight now and then
    if (plan_chance(100)) begin
      place_axil_reset(start + pick(stop - start), 1 + pick(12));
      axil_resets = axil_resets + 1;
    end

    // Make random accesses while the frame runs
    while (edge_count < next_from - 3000) begin
      wait_edge(edge_count + 200 + pick(6000));
      if (edge_count < next_from - 3000 && !(edge_count >= axil_reset_from - 40 && edge_count < axil_reset_to + 8))
        random_access();
    end

    // Put the settings back after an AXI4-Lite reset
    if (axil_reset_to > start && axil_reset_to < next_from) begin
      wait_edge(axil_reset_to + 8);
      reg_write(ADDR_CTRL, 32'h1);
    end
  endtask

  // Run one seed from both resets
  task automatic run_seed();
    int idle_from;
    plan_state = mix(seed * 32'h2545_f491);
    edge_state = mix(plan_state ^ 32'h5bd1_e995);
    plan_start = NEVER;
    place_core_reset(edge_count + 4, RESET_EDGES);
    place_axil_reset(edge_count + 4, RESET_EDGES / 2);
    wait_edge(edge_count + 4 + RESET_EDGES + 8);
    write_curves();
    reg_write(ADDR_STATUS, 32'h7f);
    idle_from = edge_count + 100;
    for (int f = 0; f < frames_per_seed; f++) run_frame(idle_from, idle_from);
    wait_edge(idle_from + 2000);
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("first_seed=%d", first_seed));
    void'($value$plusargs("seeds=%d", seeds));
    void'($value$plusargs("frames=%d", frames_per_seed));
    $display("mutant_compare_tb: seeds %0d to %0d, %0d frames each", first_seed, first_seed + seeds - 1, frames_per_seed);
    for (seed = first_seed; seed < first_seed + seeds; seed++) begin
      watchdog_edge = edge_count + frames_per_seed * 200000 + 100000;
      run_seed();
      seeds_done = seeds_done + 1;
      note($sformatf("seed %0d: no difference, %0d frames so far, %0d cut, %0d dropped, %0d core and %0d AXI4-Lite resets",
                     seed, frames_started, frames_cut, frames_dropped, core_resets, axil_resets));
    end
    finish_run();
  end

endmodule
