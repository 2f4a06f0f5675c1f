// Binomial blur tree
module blur_tree (
  input  wire         clk,
  input  wire [299:0] remapped,
  output wire [11:0]  blur
);

  // B1 row pass, one sum per window row
  reg [59:0] row_sum_q;

  genvar row;
  generate
    for (row = 0; row < 5; row = row + 1) begin : rows
      wire [11:0] left_far   = remapped[12*(5*row + 0) +: 12];
      wire [11:0] left_near  = remapped[12*(5*row + 1) +: 12];
      wire [11:0] middle     = remapped[12*(5*row + 2) +: 12];
      wire [11:0] right_near = remapped[12*(5*row + 3) +: 12];
      wire [11:0] right_far  = remapped[12*(5*row + 4) +: 12];

      wire [15:0] weighted = left_far + 4 * left_near + 6 * middle + 4 * right_near + right_far + 16'd8;

      always @(posedge clk) begin
        row_sum_q[12*row +: 12] <= weighted[15:4];
      end
    end
  endgenerate

  // B2 column pass
  wire [15:0] column_weighted = row_sum_q[11:0] + 4 * row_sum_q[23:12] + 6 * row_sum_q[35:24]
                              + 4 * row_sum_q[47:36] + row_sum_q[59:48] + 16'd8;

  reg [11:0] blur_q;

  always @(posedge clk) begin
    blur_q <= column_weighted[15:4];
  end

  assign blur = blur_q;

endmodule
