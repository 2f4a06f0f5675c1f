// Both remap engines on the same inputs
// Included by the proof's miter and the comparison bench, inside a module
// that declares clk, rst_n, the job inputs, curves and BROADCAST_COPIES.

  wire               released_valid;
  wire [15:0]        released_tag;
  wire signed [12:0] released_coef;
  wire               grade_valid;
  wire [15:0]        grade_tag;
  wire signed [12:0] grade_coef;

  released_remap_engine #(
    .LANES            (25),
    .TAG_WIDTH        (16),
    .BROADCAST_COPIES (BROADCAST_COPIES)
  ) released (
    .clk        (clk),
    .rst_n      (rst_n),
    .job_valid  (job_valid),
    .job_tag    (job_tag),
    .job_window (job_window),
    .curves     (curves),
    .coef_valid (released_valid),
    .coef_tag   (released_tag),
    .coef       (released_coef)
  );

  grade_remap_engine #(
    .LANES            (25),
    .TAG_WIDTH        (16),
    .BROADCAST_COPIES (BROADCAST_COPIES)
  ) grade (
    .clk        (clk),
    .rst_n      (rst_n),
    .job_valid  (job_valid),
    .job_tag    (job_tag),
    .job_window (job_window),
    .curves     (curves),
    .coef_valid (grade_valid),
    .coef_tag   (grade_tag),
    .coef       (grade_coef)
  );
