// Coefficient unit
module coef_unit (
  input  wire               clk,
  input  wire [11:0]        center,
  input  wire [11:0]        blur_sum,
  input  wire [11:0]        blur_carry,
  input  wire               blur_round,
  output wire signed [12:0] coef
);

  // Finish the blur, whose two words and carry B2 leaves apart
  wire [11:0] blur = blur_sum + blur_carry + blur_round;

  reg signed [12:0] coef_q;

  // Subtract the blur from the center
  always @(posedge clk) begin
    coef_q <= {1'b0, center} - {1'b0, blur};
  end

  assign coef = coef_q;

endmodule
