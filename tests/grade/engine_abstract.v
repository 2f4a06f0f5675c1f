// Remap engine stand-ins

// Released lane with the grade's lane ports
// The released lane adds the center in R3 from center_r2, one cycle after the
// grade's lane reads center_r1, so the stand-in delays center_r1 by one
// register.
module abstract_remap_lane (
  input  wire         clk,
  input  wire [11:0]  tap,
  input  wire [11:0]  center,
  input  wire [159:0] curve,
  input  wire [11:0]  center_r1,
  output wire [11:0]  remapped
);

  reg [11:0] center_r2;

  always @(posedge clk) begin
    center_r2 <= center_r1;
  end

  released_remap_lane lane (
    .clk       (clk),
    .tap       (tap),
    .center    (center),
    .curve     (curve),
    .center_r2 (center_r2),
    .remapped  (remapped)
  );

endmodule

// Released blur tree with the grade's blur ports
module abstract_blur_tree (
  input  wire         clk,
  input  wire [299:0] remapped,
  output wire [11:0]  blur_sum,
  output wire [11:0]  blur_carry,
  output wire         blur_round
);

  released_blur_tree tree (
    .clk      (clk),
    .remapped (remapped),
    .blur     (blur_sum)
  );

  assign blur_carry = 12'd0;
  assign blur_round = 1'b0;

endmodule
