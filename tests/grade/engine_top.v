// Remap engine at the block's broadcast split

module engine_top #(
  parameter BROADCAST_COPIES = 5
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               job_valid,
  input  wire [15:0]        job_tag,
  input  wire [299:0]       job_window,
  input  wire [1279:0]      curves,
  output wire               coef_valid,
  output wire [15:0]        coef_tag,
  output wire signed [12:0] coef
);

  remap_engine #(
    .LANES            (25),
    .TAG_WIDTH        (16),
    .BROADCAST_COPIES (BROADCAST_COPIES)
  ) u_remap_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .job_valid  (job_valid),
    .job_tag    (job_tag),
    .job_window (job_window),
    .curves     (curves),
    .coef_valid (coef_valid),
    .coef_tag   (coef_tag),
    .coef       (coef)
  );

endmodule
