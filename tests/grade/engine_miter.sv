// Remap engine miter

module engine_miter #(
  parameter BROADCAST_COPIES = 5
) (
  input wire          clk,
  input wire          rst_n,
  input wire          job_valid,
  input wire [15:0]   job_tag,
  input wire [299:0]  job_window,
  input wire [1279:0] curves
);

  `include "engine_pair.svh"

  // Count edges up to the pipeline depth
  // Only this counter has a start value. Every register of both engines
  // starts in any state, and reset is an input like any other, so the check
  // at edge 7 stands for every edge from the seventh on in any run, because
  // the state of a run seven edges earlier is one of the start states. Both
  // engines are feed-forward, so no start state outlives seven edges, and a
  // failure always comes from a real run.
  localparam DEPTH = 7;

  reg [2:0] edges = 3'd0;

  always @(posedge clk) begin
    if (edges != DEPTH)
      edges <= edges + 3'd1;
  end

  // Compare the outputs once the pipeline has filled
  always @* begin
    if (edges == DEPTH) begin
      assert (grade_valid == released_valid);
      assert (grade_tag == released_tag);
      assert (grade_coef == released_coef);
    end
  end

endmodule
