// Binomial blur tree
module blur_tree (
  input  wire         clk,
  input  wire [299:0] remapped,
  output wire [11:0]  blur_sum,
  output wire [11:0]  blur_carry,
  output wire         blur_round
);

  // Add three words without carrying
  function [31:0] compress;
    input [15:0] first;
    input [15:0] second;
    input [15:0] third;
    begin
      compress[15:0]  = first ^ second ^ third;
      compress[31:16] = {(first[14:0] & second[14:0]) | (first[14:0] & third[14:0]) | (second[14:0] & third[14:0]), 1'b0};
    end
  endfunction

  // Sum 1, 4, 6, 4, 1 times five words plus 8, kept as two words
  function [31:0] binomial;
    input [15:0] far_low;
    input [15:0] near_low;
    input [15:0] middle;
    input [15:0] near_high;
    input [15:0] far_high;
    reg   [31:0] first;
    reg   [31:0] second;
    reg   [31:0] third;
    reg   [31:0] fourth;
    begin
      first    = compress(far_low, near_low << 2, middle << 2);
      second   = compress(middle << 1, near_high << 2, far_high);
      third    = compress(first[15:0], first[31:16], second[15:0]);
      fourth   = compress(third[15:0], third[31:16], second[31:16]);
      binomial = compress(fourth[15:0], fourth[31:16], 16'd8);
    end
  endfunction

  // B1 row pass, one sum per window row
  // Each row sum is registered as the upper twelve bits of its two words and
  // the carry out of their lower four bits, so that B1 holds no carry chain.
  // The row value, its sum shifted right by four, is the sum of the three.
  reg [59:0] row_sum_q;
  reg [59:0] row_carry_q;
  reg [4:0]  row_round_q;

  genvar row;
  generate
    for (row = 0; row < 5; row = row + 1) begin : rows
      wire [31:0] words = binomial({4'd0, remapped[12*(5*row + 0) +: 12]},
                                   {4'd0, remapped[12*(5*row + 1) +: 12]},
                                   {4'd0, remapped[12*(5*row + 2) +: 12]},
                                   {4'd0, remapped[12*(5*row + 3) +: 12]},
                                   {4'd0, remapped[12*(5*row + 4) +: 12]});
      wire [4:0]  low = words[3:0] + words[19:16];

      always @(posedge clk) begin
        row_sum_q[12*row +: 12]   <= words[15:4];
        row_carry_q[12*row +: 12] <= words[31:20];
        row_round_q[row]          <= low[4];
      end
    end
  endgenerate

  // B2 column pass on the row values, kept as two words again
  wire [11:0] row_value [0:4];

  generate
    for (row = 0; row < 5; row = row + 1) begin : values
      assign row_value[row] = row_sum_q[12*row +: 12] + row_carry_q[12*row +: 12] + row_round_q[row];
    end
  endgenerate

  wire [31:0] column = binomial({4'd0, row_value[0]}, {4'd0, row_value[1]}, {4'd0, row_value[2]},
                                {4'd0, row_value[3]}, {4'd0, row_value[4]});
  wire [4:0]  column_low = column[3:0] + column[19:16];

  reg [11:0] blur_sum_q;
  reg [11:0] blur_carry_q;
  reg        blur_round_q;

  always @(posedge clk) begin
    blur_sum_q   <= column[15:4];
    blur_carry_q <= column[31:20];
    blur_round_q <= column_low[4];
  end

  assign blur_sum   = blur_sum_q;
  assign blur_carry = blur_carry_q;
  assign blur_round = blur_round_q;

endmodule
