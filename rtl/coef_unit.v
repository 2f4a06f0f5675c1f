// Coefficient unit
module coef_unit (
  input  wire               clk,
  input  wire [11:0]        center,
  input  wire [11:0]        blur,
  output wire signed [12:0] coef
);

  reg signed [12:0] coef_q;

  // Subtract the blur from the center
  always @(posedge clk) begin
    coef_q <= {1'b0, center} - {1'b0, blur};
  end

  assign coef = coef_q;

endmodule
