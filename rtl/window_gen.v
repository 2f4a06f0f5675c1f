// Window generators and job mux
module window_gen (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         frame_busy,
  input  wire [9:0]   cycle,

  input  wire         l0_window,
  input  wire         l0_jobs,
  input  wire         l1_jobs,
  input  wire         l2_jobs,

  input  wire [11:0]  window_pixel,
  input  wire [59:0]  l1_column,
  input  wire [59:0]  l2_column,

  output reg          job_valid,
  output reg  [15:0]  job_tag,
  output reg  [299:0] job_window
);

  // Latch the slot constants of each stream
  reg store_read_q;
  reg store_write_q;
  reg l0_jobs_q;
  reg l1_jobs_q;
  reg l2_jobs_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      store_read_q  <= 1'b0;
      store_write_q <= 1'b0;
      l0_jobs_q     <= 1'b0;
      l1_jobs_q     <= 1'b0;
      l2_jobs_q     <= 1'b0;
    end else if (frame_busy) begin
      if (cycle == 10'd13)
        store_read_q <= l0_window;
      if (cycle == 10'd19)
        store_write_q <= l0_window;
      if (cycle == 10'd22)
        l0_jobs_q <= l0_jobs;
      if (cycle == 10'd11)
        l1_jobs_q <= l1_jobs;
      if (cycle == 10'd77)
        l2_jobs_q <= l2_jobs;
    end
  end

  // Keep four rows in the level-0 window store
  // Word a holds G0 columns 2a and 2a + 1 of the four rows above the delay
  // line row. It is read in cycle 4a + 14 and written back in 4a + 20.
  wire [9:0]   read_position  = cycle - 10'd14;
  wire [9:0]   write_position = cycle - 10'd20;
  wire         store_read     = frame_busy & store_read_q & cycle[1:0] == 2'd2;
  wire         store_write    = frame_busy & store_write_q & cycle[1:0] == 2'd0;
  wire [127:0] store_word;
  wire [59:0]  l0_newest;
  wire [59:0]  l0_second;

  sram_256x128 #(
    .INSTANCE (0),
    .PORTS    (2)
  ) u_win0_wrap (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    ({store_write, store_read}),
    .write      (2'b10),
    .address    ({write_position[9:2], read_position[9:2]}),
    .write_data ({32'd0, l0_newest[59:12], l0_second[59:12], 128'd0}),
    .read_data  (store_word)
  );

  // Slide the level-0 window, a column in every odd cycle 2x + 17
  wire [59:0]  l0_column = {window_pixel, cycle[1] ? store_word[95:48] : store_word[47:0]};
  wire [299:0] l0_window_taps;

  sliding_window u_window0 (
    .clk    (clk),
    .shift  (cycle[0]),
    .column (l0_column),
    .first0 (cycle == 10'd23),
    .first1 (cycle == 10'd25),
    .last1  (cycle == 10'd19),
    .last0  (cycle == 10'd21),
    .newest (l0_newest),
    .second (l0_second),
    .window (l0_window_taps)
  );

  // Slide the level-1 window, a column in cycles 4x + 3
  wire [299:0] l1_window_taps;
  wire [9:0]   l1_position = cycle - 10'd12;

  sliding_window u_window1 (
    .clk    (clk),
    .shift  (cycle[1:0] == 2'd3),
    .column (l1_column),
    .first0 (cycle == 10'd12),
    .first1 (cycle == 10'd16),
    .last1  (cycle == 10'd4),
    .last0  (cycle == 10'd8),
    .newest (),
    .second (),
    .window (l1_window_taps)
  );

  // Slide the level-2 window, a column in cycles 8x + 59
  wire [299:0] l2_window_taps;
  wire [9:0]   l2_position = cycle - 10'd78;

  sliding_window u_window2 (
    .clk    (clk),
    .shift  (cycle[2:0] == 3'd3),
    .column (l2_column),
    .first0 (cycle == 10'd78),
    .first1 (cycle == 10'd86),
    .last1  (cycle == 10'd62),
    .last0  (cycle == 10'd70),
    .newest (),
    .second (),
    .window (l2_window_taps)
  );

  // Send one job a cycle
  // Level 0 takes the odd cycles 2x + 23, level 1 the cycles 4x + 12 and
  // level 2 the cycles 8x + 78, so the engine sees one job a cycle at most.
  // The level-0 tag carries the center pixel for the bypass.
  wire l0_event = frame_busy & cycle[0];
  wire l1_event = frame_busy & cycle[1:0] == 2'd0;
  wire l2_event = frame_busy & cycle[2:0] == 3'd6;

  always @(posedge clk) begin
    if (!rst_n)
      job_valid <= 1'b0;
    else
      job_valid <= (l0_event & l0_jobs_q) | (l1_event & l1_jobs_q) | (l2_event & l2_jobs_q);
  end

  always @(posedge clk) begin
    if (l0_event) begin
      job_window <= l0_window_taps;
      job_tag    <= {2'd0, 2'd0, l0_window_taps[12*12 +: 12]};
    end else if (l1_event) begin
      job_window <= l1_window_taps;
      job_tag    <= {2'd1, 6'd0, l1_position[9:2]};
    end else if (l2_event) begin
      job_window <= l2_window_taps;
      job_tag    <= {2'd2, 7'd0, l2_position[9:3]};
    end
  end

endmodule
