// Remap lane miter

module lane_miter #(
  parameter PROVE_PRODUCT = 0
) (
  input wire         clk,
  input wire [11:0]  tap,
  input wire [11:0]  center,
  input wire [159:0] curve,
  input wire [11:0]  center_r1
);

  // Grade lane and its stand-in on the same inputs
  wire [11:0] grade_remapped;
  wire [11:0] abstract_remapped;

  grade_remap_lane grade (
    .clk       (clk),
    .tap       (tap),
    .center    (center),
    .curve     (curve),
    .center_r1 (center_r1),
    .remapped  (grade_remapped)
  );

  abstract_remap_lane abstract (
    .clk       (clk),
    .tap       (tap),
    .center    (center),
    .curve     (curve),
    .center_r1 (center_r1),
    .remapped  (abstract_remapped)
  );

  // Count edges up to the lane depth
  // Only this counter has a start value, so both lanes start in any state.
  localparam DEPTH = 4;

  reg [2:0] edges = 3'd0;

  always @(posedge clk) begin
    if (edges != DEPTH)
      edges <= edges + 3'd1;
  end

  // Slope product of the grade's lane
  // Its two product words add up to the product of the R1 slope and low
  // magnitude bits plus 64. The solver needs about a minute for this
  // identity alone, and far longer inside the pipeline, so one task proves it
  // for any register values and the other assumes it.
  wire [16:0] product_words = grade.product[16:0] + grade.product[33:17];
  wire [16:0] product       = grade.r1_slope * grade.r1_difference[8:0];

  always @* begin
    if (PROVE_PRODUCT)
      assert (product_words == product + 17'd64);
    else
      assume (product_words == product + 17'd64);
  end

  // Released R2 sum on the grade's product
  // The script cuts scaled in the released lane, and at edge 2 it is set to
  // the released offset plus the grade's product. That is its own value
  // whenever the R1 registers agree, which the stage relations check at the
  // same edge, and it keeps a second multiplier out of the solver's way.
  always @* begin
    if (!PROVE_PRODUCT && edges == 3'd2)
      assume (abstract.lane.scaled == {1'b0, abstract.lane.r1_offset, 7'd64} + product);
  end

  // Stage relations
  // Each holds one edge after the one before it, whatever the start state.
  // Each is checked at one edge only, and the solver takes it as given at
  // the later edges.
  wire        same             = grade.r1_difference[11:0] == 12'd0;
  wire [11:0] released_offset  = same ? 12'd0 : grade.r1_offset;

  wire [14:0] grade_raised     = {grade.r2_base[13], grade.r2_base} + grade.r2_product_sum + grade.r2_product_carry;
  wire [14:0] grade_lowered    = {grade.r2_base[13], grade.r2_base} - grade.r2_product_sum - grade.r2_product_carry;
  wire [14:0] released_raised  = abstract.center_r2 + abstract.lane.r2_f;
  wire [14:0] released_lowered = abstract.center_r2 - abstract.lane.r2_f;

  always @* begin
    if (!PROVE_PRODUCT) begin
      if (edges == 3'd1)
        assert (grade.window_q == abstract.lane.window_q);
      if (edges == 3'd2) begin
        assert (grade.r1_difference[12] == abstract.lane.r1_sign);
        assert (grade.r1_difference[8:0] == abstract.lane.r1_low);
        assert (grade.r1_slope == abstract.lane.r1_slope);
        assert (released_offset == abstract.lane.r1_offset);
      end
      if (edges == 3'd3) begin
        assert (grade.r2_sign == abstract.lane.r2_sign);
        if (grade.r2_sign)
          assert (grade_lowered == released_lowered);
        else
          assert (grade_raised == released_raised);
      end
      if (edges == DEPTH)
        assert (grade_remapped == abstract_remapped);
    end
  end

endmodule
