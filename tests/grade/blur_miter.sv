// Blur tree and coefficient unit miter

module blur_miter #(
  parameter ROW = 5
) (
  input wire         clk,
  input wire [299:0] remapped,
  input wire [11:0]  center
);

  // Grade blur tree and its stand-in, each with the grade's coefficient unit
  wire [11:0]        grade_sum;
  wire [11:0]        grade_carry;
  wire               grade_round;
  wire signed [12:0] grade_coef;
  wire [11:0]        abstract_sum;
  wire [11:0]        abstract_carry;
  wire               abstract_round;
  wire signed [12:0] abstract_coef;

  grade_blur_tree grade_tree (
    .clk        (clk),
    .remapped   (remapped),
    .blur_sum   (grade_sum),
    .blur_carry (grade_carry),
    .blur_round (grade_round)
  );

  grade_coef_unit grade_unit (
    .clk        (clk),
    .center     (center),
    .blur_sum   (grade_sum),
    .blur_carry (grade_carry),
    .blur_round (grade_round),
    .coef       (grade_coef)
  );

  abstract_blur_tree abstract_tree (
    .clk        (clk),
    .remapped   (remapped),
    .blur_sum   (abstract_sum),
    .blur_carry (abstract_carry),
    .blur_round (abstract_round)
  );

  grade_coef_unit abstract_unit (
    .clk        (clk),
    .center     (center),
    .blur_sum   (abstract_sum),
    .blur_carry (abstract_carry),
    .blur_round (abstract_round),
    .coef       (abstract_coef)
  );

  // Count edges up to the depth of B1, B2 and C
  // Only this counter has a start value, so both sides start in any state.
  localparam DEPTH = 3;

  reg [1:0] edges = 2'd0;

  always @(posedge clk) begin
    if (edges != DEPTH)
      edges <= edges + 2'd1;
  end

  // Row values after B1
  // A row task (ROW below 5) proves its row from any state. The column task
  // (ROW at 5) assumes every row from edge 1 on and proves B2 and C. The
  // solver takes about 20 s on one row alone and many minutes on all five
  // at once.
  genvar row;
  generate
    for (row = 0; row < 5; row = row + 1) begin : rows
      wire [11:0] grade_value = grade_tree.row_sum_q[12*row +: 12] + grade_tree.row_carry_q[12*row +: 12]
                              + grade_tree.row_round_q[row];
      wire        agree       = grade_value == abstract_tree.tree.row_sum_q[12*row +: 12];

      always @* begin
        if (ROW == row && edges == 2'd1)
          assert (agree);
        if (ROW == 5 && edges != 2'd0)
          assume (agree);
      end
    end
  endgenerate

  // Blur after B2 and the coefficient
  wire [11:0] grade_blur = grade_sum + grade_carry + grade_round;

  always @* begin
    if (ROW == 5) begin
      if (edges == 2'd2)
        assert (grade_blur == abstract_sum);
      if (edges == DEPTH)
        assert (grade_coef == abstract_coef);
    end
  end

endmodule
