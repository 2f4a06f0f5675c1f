// Pyramid builder
module pyramid_builder (
  input  wire        clk,
  input  wire        frame_busy,
  input  wire [9:0]  cycle,

  input  wire [59:0] g0_taps,
  input  wire        g1_tap0_live,

  input  wire [59:0] g1_ring_taps,
  input  wire        g2_tap0_live,
  input  wire        g2_tap4_live,

  input  wire [59:0] g2_ring_taps,
  input  wire        g3_tap0_live,
  input  wire        g3_tap4_live,

  output wire [11:0] g1_value,
  output wire [11:0] g2_value,
  output wire [11:0] g3_value
);

  // Latch the live selects before the first column of each level
  reg g1_tap0_live_q;
  reg g2_tap0_live_q;
  reg g2_tap4_live_q;
  reg g3_tap0_live_q;
  reg g3_tap4_live_q;

  always @(posedge clk) begin
    if (frame_busy && cycle == 10'd12)
      g1_tap0_live_q <= g1_tap0_live;
    if (frame_busy && cycle == 10'd22) begin
      g2_tap0_live_q <= g2_tap0_live;
      g2_tap4_live_q <= g2_tap4_live;
    end
    if (frame_busy && cycle == 10'd37) begin
      g3_tap0_live_q <= g3_tap0_live;
      g3_tap4_live_q <= g3_tap4_live;
    end
  end

  // Reduce G0 to G1, a column every two cycles from cycle 13
  // The top row mirrors onto the live row 2 in slot 2, which is not yet
  // in the delay line.
  wire [59:0] g1_taps = {g0_taps[59:12], g1_tap0_live_q ? g0_taps[59:48] : g0_taps[11:0]};

  reduce_level u_reduce_g1 (
    .clk          (clk),
    .strobe       (frame_busy & cycle[0]),
    .column_even  (cycle[1:0] == 2'd1),
    .column_first (cycle == 10'd17),
    .column_wrap  (cycle == 10'd13),
    .taps         (g1_taps),
    .value        (g1_value)
  );

  // Reduce G1 to G2, a column every four cycles from cycle 23
  wire [59:0] g2_taps = {g2_tap4_live_q ? g1_value : g1_ring_taps[59:48],
                         g1_ring_taps[47:12],
                         g2_tap0_live_q ? g1_value : g1_ring_taps[11:0]};

  reduce_level u_reduce_g2 (
    .clk          (clk),
    .strobe       (frame_busy & cycle[1:0] == 2'd3),
    .column_even  (cycle[2:0] == 3'd7),
    .column_first (cycle == 10'd31),
    .column_wrap  (cycle == 10'd23),
    .taps         (g2_taps),
    .value        (g2_value)
  );

  // Reduce G2 to G3, a column every eight cycles from cycle 38
  wire [59:0] g3_taps = {g3_tap4_live_q ? g2_value : g2_ring_taps[59:48],
                         g2_ring_taps[47:12],
                         g3_tap0_live_q ? g2_value : g2_ring_taps[11:0]};

  reduce_level u_reduce_g3 (
    .clk          (clk),
    .strobe       (frame_busy & cycle[2:0] == 3'd6),
    .column_even  (cycle[3:0] == 4'd6),
    .column_first (cycle == 10'd54),
    .column_wrap  (cycle == 10'd38),
    .taps         (g3_taps),
    .value        (g3_value)
  );

endmodule
