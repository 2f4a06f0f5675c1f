// Pyramid collapse
module collapse (
  input  wire               clk,
  input  wire               frame_busy,
  input  wire [9:0]         cycle,

  input  wire [35:0]        o3_rows,
  input  wire [11:0]        g3_value,
  input  wire               o3_pair,
  input  wire               o3_minus_live,
  input  wire               o3_plus_live,
  input  wire signed [12:0] l2_coef,

  input  wire [41:0]        o2_rows,
  input  wire               o2_pair,
  input  wire signed [12:0] l1_coef,

  input  wire [29:0]        o1_rows,
  input  wire               o1_pair,
  input  wire               o1_minus_live,
  input  wire               o1_plus_low,
  input  wire signed [12:0] l0_coef,
  input  wire [11:0]        l0_center,

  output reg  [13:0]        o2_value,
  output reg  [14:0]        o1_value,
  output reg  [15:0]        o0_value,
  output reg  [11:0]        center
);

  // Pick the expanded columns by local copies of the cycle bits
  // Each copy is taken a cycle ahead of the add that uses it, which keeps
  // the global cycle counter off the adders.
  reg pick_level2_odd;
  reg pick_level1_even;
  reg pick_level0_odd;

  always @(posedge clk) begin
    pick_level2_odd  <= cycle[3];
    pick_level1_even <= cycle[2];
    pick_level0_odd  <= cycle[1] ^ cycle[0];
  end

  // Latch the row selects before the first column of each level
  reg o3_pair_q;
  reg o3_minus_live_q;
  reg o3_plus_live_q;
  reg o1_pair_q;
  reg o1_pair_center_q;
  reg o1_minus_live_q;
  reg o1_plus_low_q;

  always @(posedge clk) begin
    if (frame_busy && cycle == 10'd58) begin
      o3_pair_q       <= o3_pair;
      o3_minus_live_q <= o3_minus_live;
      o3_plus_live_q  <= o3_plus_live;
    end
    if (frame_busy && cycle == 10'd22) begin
      o1_pair_q        <= o1_pair;
      o1_pair_center_q <= o1_pair;
      o1_minus_live_q  <= o1_minus_live;
      o1_plus_low_q    <= o1_plus_low;
    end
  end

  // Add L2 to the expanded G3
  // A G3 column arrives every 16 cycles from cycle 59; the even output
  // column meets L2 in cycle 16a + 87 and the odd one in 16a + 95.
  wire [12:0] o3_live  = {1'b0, g3_value};
  wire [12:0] o3_minus = o3_minus_live_q ? o3_live : {1'b0, o3_rows[11:0]};
  wire [12:0] o3_plus  = o3_plus_live_q ? o3_live : {1'b0, o3_rows[35:24]};
  wire signed [12:0] level2_even;
  wire signed [12:0] level2_odd;

  expand_level #(
    .WIDTH     (13),
    .ROW_DELAY (4)
  ) u_expand_o3 (
    .clk          (clk),
    .strobe       (frame_busy & cycle[3:0] == 4'd11),
    .pair         (o3_pair_q),
    .column_first (cycle == 10'd75),
    .column_wrap  (cycle == 10'd59),
    .taps         ({o3_plus, 1'b0, o3_rows[23:12], o3_minus}),
    .even_value   (level2_even),
    .odd_value    (level2_odd)
  );

  wire signed [12:0] level2_expanded = pick_level2_odd ? level2_odd : level2_even;

  always @(posedge clk) begin
    if (cycle[2:0] == 3'd7)
      o2_value <= level2_expanded + l2_coef;
  end

  // Add L1 to the expanded O2
  // O2 columns come every eight cycles from cycle 4; the even output column
  // meets L1 in cycle 8c + 21 and the odd one in 8c + 25.
  wire signed [13:0] level1_even;
  wire signed [13:0] level1_odd;

  expand_level #(
    .WIDTH     (14),
    .ROW_DELAY (2)
  ) u_expand_o2 (
    .clk          (clk),
    .strobe       (frame_busy & cycle[2:0] == 3'd4),
    .pair         (o2_pair),
    .column_first (cycle == 10'd12),
    .column_wrap  (cycle == 10'd4),
    .taps         (o2_rows),
    .even_value   (level1_even),
    .odd_value    (level1_odd)
  );

  wire signed [13:0] level1_expanded = pick_level1_even ? level1_even : level1_odd;

  always @(posedge clk) begin
    if (cycle[1:0] == 2'd1)
      o1_value <= level1_expanded + l1_coef;
  end

  // Add L0 to the expanded O1
  // The O1 store gives rows m - 1 (low) and m (high) and the live row is
  // m + 1; odd output rows take the two store rows.
  wire [14:0] store_low  = o1_rows[14:0];
  wire [14:0] store_high = o1_rows[29:15];
  wire [14:0] o1_minus   = o1_minus_live_q ? o1_value : store_low;
  // A copy of the pair select drives the center tap alone, since the six
  // times center sum behind it is the latest path of the expand.
  wire [14:0] o1_center  = o1_pair_center_q ? store_low : store_high;
  wire [14:0] o1_plus    = o1_pair_q ? store_high : o1_plus_low_q ? store_low : o1_value;
  wire signed [14:0] level0_even;
  wire signed [14:0] level0_odd;

  expand_level #(
    .WIDTH     (15),
    .ROW_DELAY (0)
  ) u_expand_o1 (
    .clk          (clk),
    .strobe       (frame_busy & cycle[1:0] == 2'd3),
    .pair         (o1_pair_q),
    .column_first (cycle == 10'd27),
    .column_wrap  (cycle == 10'd23),
    .taps         ({o1_plus, o1_center, o1_minus}),
    .even_value   (level0_even),
    .odd_value    (level0_odd)
  );

  wire signed [14:0] level0_expanded = pick_level0_odd ? level0_odd : level0_even;

  always @(posedge clk) begin
    if (!cycle[0]) begin
      o0_value <= level0_expanded + l0_coef;
      center   <= l0_center;
    end
  end

endmodule
