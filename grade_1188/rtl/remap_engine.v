// Remap engine
module remap_engine #(
  parameter LANES            = 25,
  parameter TAG_WIDTH        = 16,
  parameter BROADCAST_COPIES = 1
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  job_valid,
  input  wire [TAG_WIDTH-1:0]  job_tag,
  input  wire [299:0]          job_window,
  input  wire [1279:0]         curves,
  output wire                  coef_valid,
  output wire [TAG_WIDTH-1:0]  coef_tag,
  output wire signed [12:0]    coef
);

  // Reject lane counts that this schedule cannot serve
  generate
    if (LANES != 25) begin : lane_count_check
      $error("remap_engine is built for 25 lanes only, LANES is %0d", LANES);
    end
  endgenerate

  // E0 curve select and broadcast
  wire [BROADCAST_COPIES*172-1:0] broadcast;

  curve_select #(
    .BROADCAST_COPIES (BROADCAST_COPIES)
  ) u_curve_select (
    .clk       (clk),
    .center    (job_window[12*12 +: 12]),
    .curves    (curves),
    .broadcast (broadcast)
  );

  wire [11:0] center_e0 = broadcast[11:0];

  // Carry g from E0 to C
  // Every lane adds the R1 center in R2, so r1_g_q fans out to all of them.
  reg [11:0] r1_g_q;
  reg [11:0] r2_g_q;
  reg [11:0] r3_g_q;
  reg [11:0] b1_g_q;
  reg [11:0] b2_g_q;

  always @(posedge clk) begin
    r1_g_q <= center_e0;
    r2_g_q <= r1_g_q;
    r3_g_q <= r2_g_q;
    b1_g_q <= r3_g_q;
    b2_g_q <= b1_g_q;
  end

  // R1 to R3 lanes
  wire [12*LANES-1:0] remapped;

  genvar k;
  generate
    for (k = 0; k < LANES; k = k + 1) begin : lane
      localparam COPY = (k / 5) * BROADCAST_COPIES / 5;

      wire [171:0] lane_broadcast = broadcast[172*COPY +: 172];

      remap_lane u_lane (
        .clk       (clk),
        .tap       (job_window[12*k +: 12]),
        .center    (lane_broadcast[11:0]),
        .curve     (lane_broadcast[171:12]),
        .center_r1 (r1_g_q),
        .remapped  (remapped[12*k +: 12])
      );
    end
  endgenerate

  // B1 and B2 blur
  wire [11:0] blur_sum;
  wire [11:0] blur_carry;
  wire        blur_round;

  blur_tree u_blur_tree (
    .clk        (clk),
    .remapped   (remapped[299:0]),
    .blur_sum   (blur_sum),
    .blur_carry (blur_carry),
    .blur_round (blur_round)
  );

  // C coefficient
  coef_unit u_coef_unit (
    .clk        (clk),
    .center     (b2_g_q),
    .blur_sum   (blur_sum),
    .blur_carry (blur_carry),
    .blur_round (blur_round),
    .coef       (coef)
  );

  // Valid and tag pipeline
  reg                 e0_valid_q;
  reg                 r1_valid_q;
  reg                 r2_valid_q;
  reg                 r3_valid_q;
  reg                 b1_valid_q;
  reg                 b2_valid_q;
  reg                 c_valid_q;
  reg [TAG_WIDTH-1:0] e0_tag_q;
  reg [TAG_WIDTH-1:0] r1_tag_q;
  reg [TAG_WIDTH-1:0] r2_tag_q;
  reg [TAG_WIDTH-1:0] r3_tag_q;
  reg [TAG_WIDTH-1:0] b1_tag_q;
  reg [TAG_WIDTH-1:0] b2_tag_q;
  reg [TAG_WIDTH-1:0] c_tag_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      e0_valid_q <= 1'b0;
      r1_valid_q <= 1'b0;
      r2_valid_q <= 1'b0;
      r3_valid_q <= 1'b0;
      b1_valid_q <= 1'b0;
      b2_valid_q <= 1'b0;
      c_valid_q  <= 1'b0;
    end else begin
      e0_valid_q <= job_valid;
      r1_valid_q <= e0_valid_q;
      r2_valid_q <= r1_valid_q;
      r3_valid_q <= r2_valid_q;
      b1_valid_q <= r3_valid_q;
      b2_valid_q <= b1_valid_q;
      c_valid_q  <= b2_valid_q;
    end
  end

  always @(posedge clk) begin
    e0_tag_q <= job_tag;
    r1_tag_q <= e0_tag_q;
    r2_tag_q <= r1_tag_q;
    r3_tag_q <= r2_tag_q;
    b1_tag_q <= r3_tag_q;
    b2_tag_q <= b1_tag_q;
    c_tag_q  <= b2_tag_q;
  end

  assign coef_valid = c_valid_q;
  assign coef_tag   = c_tag_q;

endmodule
