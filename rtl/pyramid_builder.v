// Pyramid builder
module pyramid_builder (
  input  wire        clk,
  input  wire        frame_busy,
  input  wire [9:0]  cycle,

  input  wire [59:0] g0_taps,
  input  wire        g1_tap0_live,

  input  wire [59:0] g2_taps,
  input  wire [59:0] g3_taps,

  output wire [11:0] g1_value,
  output wire [11:0] g2_value,
  output wire [11:0] g3_value
);

  // Latch the live select before the first G0 column
  reg g1_tap0_live_q;

  always @(posedge clk) begin
    if (frame_busy && cycle == 10'd12)
      g1_tap0_live_q <= g1_tap0_live;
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
  // The level-1 memory has put the live G1 row into the taps.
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
  // The level-2 memory has put the live G2 row into the taps.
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
