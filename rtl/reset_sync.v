// Reset synchronizer
module reset_sync (
  input  wire clk,
  input  wire reset_n_in,
  output wire reset_n_out
);

  reg stage1_q;
  reg stage2_q;

  // Sample the reset through two plain flops
  always @(posedge clk) begin
    stage1_q <= reset_n_in;
    stage2_q <= stage1_q;
  end

  assign reset_n_out = stage2_q;

endmodule
