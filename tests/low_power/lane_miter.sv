// Remap lane product miter

module lane_miter (
  input wire         clk,
  input wire         rst_n,
  input wire         job_valid,
  input wire [11:0]  tap,
  input wire [11:0]  center,
  input wire [159:0] curve,
  input wire [11:0]  center_r2
);

  wire [11:0] released_remapped;
  wire [11:0] gated_remapped;

  released_remap_lane released (
    .clk       (clk),
    .tap       (tap),
    .center    (center),
    .curve     (curve),
    .center_r2 (center_r2),
    .remapped  (released_remapped)
  );

  gated_remap_lane gated (
    .clk       (clk),
    .rst_n     (rst_n),
    .job_valid (job_valid),
    .tap       (tap),
    .center    (center),
    .curve     (curve),
    .center_r2 (center_r2),
    .remapped  (gated_remapped)
  );

  // Compare the R2 sums on equal R1 fields
  // Both lanes start in any state, so this holds for any value of the fields.
  always @* begin
    if ({released.r1_offset, released.r1_slope, released.r1_low} == {gated.r1_offset, gated.r1_slope, gated.r1_low})
      assert (released.scaled == gated.scaled);
  end

endmodule
