// Clock-gated remap engine miter

module engine_miter #(
  parameter BROADCAST_COPIES = 5,
  parameter STAGE            = 0
) (
  input wire          clk,
  input wire          rst_n,
  input wire          frame_busy,
  input wire [9:0]    cycle,
  input wire          l0_window,
  input wire          l0_jobs,
  input wire          l1_jobs,
  input wire          l2_jobs,
  input wire [11:0]   window_pixel,
  input wire [59:0]   l1_column,
  input wire [59:0]   l2_column,
  input wire [1279:0] curves
);

  localparam LANES  = 25;
  localparam COPIES = LANES + BROADCAST_COPIES;

  // Jobs for both engines
  // The revision's window generator drives both, because its job outputs are
  // the released ones and only its valid copies are new. The script cuts its
  // sliding windows and window store, so the windows are free.
  wire              job_valid;
  wire [COPIES-1:0] job_valid_copies;
  wire [15:0]       job_tag;
  wire [299:0]      job_window;

  gated_window_gen #(
    .VALID_COPIES (COPIES)
  ) jobs (
    .clk              (clk),
    .rst_n            (rst_n),
    .frame_busy       (frame_busy),
    .cycle            (cycle),
    .l0_window        (l0_window),
    .l0_jobs          (l0_jobs),
    .l1_jobs          (l1_jobs),
    .l2_jobs          (l2_jobs),
    .window_pixel     (window_pixel),
    .l1_column        (l1_column),
    .l2_column        (l2_column),
    .job_valid        (job_valid),
    .job_valid_copies (job_valid_copies),
    .job_tag          (job_tag),
    .job_window       (job_window)
  );

  // Released and gated engines
  wire               released_valid;
  wire [15:0]        released_tag;
  wire signed [12:0] released_coef;
  wire               gated_valid;
  wire [15:0]        gated_tag;
  wire signed [12:0] gated_coef;

  released_remap_engine #(
    .LANES            (LANES),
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

  gated_remap_engine #(
    .LANES            (LANES),
    .TAG_WIDTH        (16),
    .BROADCAST_COPIES (BROADCAST_COPIES)
  ) gated (
    .clk              (clk),
    .rst_n            (rst_n),
    .job_valid        (job_valid),
    .job_valid_copies (job_valid_copies),
    .job_tag          (job_tag),
    .job_window       (job_window),
    .curves           (curves),
    .coef_valid       (gated_valid),
    .coef_tag         (gated_tag),
    .coef             (gated_coef)
  );

  // Outputs on a coefficient
  wire outputs_match = released_valid == gated_valid &&
                       (!released_valid || (released_tag == gated_tag && released_coef == gated_coef));

  // Cut the slope products
  // The script cuts scaled in every lane of both engines. Where the R1
  // fields of a lane agree, its two products agree, as the product task
  // proves on the lane itself, so no solver meets 50 multipliers here.
  genvar k;
  generate
    for (k = 0; k < LANES; k = k + 1) begin : products
      always @* begin
        if ({released.lane[k].u_lane.r1_offset, released.lane[k].u_lane.r1_slope, released.lane[k].u_lane.r1_low} ==
            {gated.lane[k].u_lane.r1_offset, gated.lane[k].u_lane.r1_slope, gated.lane[k].u_lane.r1_low})
          assume (released.lane[k].u_lane.scaled == gated.lane[k].u_lane.scaled);
      end
    end
  endgenerate

  // Pair the stages
  // A stage pairs when its valid is the same in both engines, every copy
  // of that valid in the gated engine equals it, and while it is 1 both
  // engines hold the same data in the stage. Stage 0 is the job register,
  // whose valid copies must equal job_valid.
  wire e0_valid = gated.e0_valid_q;
  wire r1_valid = gated.r1_valid_q;
  wire r2_valid = gated.r2_valid_q;
  wire r3_valid = gated.r3_valid_q;
  wire b1_valid = gated.b1_valid_q;
  wire b2_valid = gated.b2_valid_q;
  wire c_valid  = gated.c_valid_q;

  wire [LANES-1:0] lane_e0;
  wire [LANES-1:0] lane_r1;
  wire [LANES-1:0] lane_r2;
  wire [LANES-1:0] lane_r3;

  generate
    for (k = 0; k < LANES; k = k + 1) begin : lanes
      assign lane_e0[k] = gated.lane[k].u_lane.window_valid_q == e0_valid &&
                          (!e0_valid || released.lane[k].u_lane.window_q == gated.lane[k].u_lane.window_q);

      assign lane_r1[k] = gated.lane[k].u_lane.segment_valid_q == r1_valid &&
                          (!r1_valid || {released.lane[k].u_lane.r1_sign, released.lane[k].u_lane.r1_low,
                                         released.lane[k].u_lane.r1_slope, released.lane[k].u_lane.r1_offset} ==
                                        {gated.lane[k].u_lane.r1_sign, gated.lane[k].u_lane.r1_low,
                                         gated.lane[k].u_lane.r1_slope, gated.lane[k].u_lane.r1_offset});

      assign lane_r2[k] = gated.lane[k].u_lane.product_valid_q == r2_valid &&
                          (!r2_valid || {released.lane[k].u_lane.r2_sign, released.lane[k].u_lane.r2_f} ==
                                        {gated.lane[k].u_lane.r2_sign, gated.lane[k].u_lane.r2_f});

      assign lane_r3[k] = !r3_valid || released.lane[k].u_lane.r3_value == gated.lane[k].u_lane.r3_value;
    end
  endgenerate

  wire [BROADCAST_COPIES-1:0] center_e0;
  wire [BROADCAST_COPIES-1:0] center_r1;
  wire [BROADCAST_COPIES-1:0] center_r2;

  genvar copy;
  generate
    for (copy = 0; copy < BROADCAST_COPIES; copy = copy + 1) begin : centers
      assign center_e0[copy] = !e0_valid || released.u_curve_select.copies[copy].broadcast_q ==
                                            gated.u_curve_select.copies[copy].broadcast_q;

      assign center_r1[copy] = gated.r2_g_copies[copy].r1_valid_copy_q == r1_valid;

      assign center_r2[copy] = !r2_valid || released.r2_g_copies[copy].r2_g_q == gated.r2_g_copies[copy].r2_g_q;
    end
  endgenerate

  wire [7:0] stage_match;

  assign stage_match[0] = job_valid_copies == {COPIES{job_valid}};

  assign stage_match[1] = released.e0_valid_q == e0_valid && &lane_e0 && &center_e0 &&
                          (!e0_valid || released.e0_tag_q == gated.e0_tag_q);

  assign stage_match[2] = released.r1_valid_q == r1_valid && &lane_r1 && &center_r1 &&
                          (!r1_valid || {released.r1_g_q, released.r1_tag_q} == {gated.r1_g_q, gated.r1_tag_q});

  assign stage_match[3] = released.r2_valid_q == r2_valid && &lane_r2 && &center_r2 &&
                          (!r2_valid || released.r2_tag_q == gated.r2_tag_q);

  assign stage_match[4] = released.r3_valid_q == r3_valid && &lane_r3 &&
                          gated.u_blur_tree.remapped_valid_q == r3_valid &&
                          (!r3_valid || {released.r3_g_q, released.r3_tag_q} == {gated.r3_g_q, gated.r3_tag_q});

  assign stage_match[5] = released.b1_valid_q == b1_valid && gated.u_blur_tree.row_sum_valid_q == b1_valid &&
                          (!b1_valid || {released.u_blur_tree.row_sum_q, released.b1_g_q, released.b1_tag_q} ==
                                        {gated.u_blur_tree.row_sum_q, gated.b1_g_q, gated.b1_tag_q});

  assign stage_match[6] = released.b2_valid_q == b2_valid && gated.u_coef_unit.blur_valid_q == b2_valid &&
                          (!b2_valid || {released.u_blur_tree.blur_q, released.b2_g_q, released.b2_tag_q} ==
                                        {gated.u_blur_tree.blur_q, gated.b2_g_q, gated.b2_tag_q});

  assign stage_match[7] = released.c_valid_q == c_valid &&
                          (!c_valid || {released.u_coef_unit.coef_q, released.c_tag_q} ==
                                       {gated.u_coef_unit.coef_q, gated.c_tag_q});

  // Count edges
  // Only this counter has a start value, so every other register of the
  // window generator and both engines starts in any state.
  reg edges = 1'b0;

  always @(posedge clk) begin
    edges <= 1'b1;
  end

  // Check one stage
  // From any state in which stage STAGE - 1 pairs, stage STAGE pairs one
  // edge later, and stage 0 pairs one edge after any state. Over the eight
  // tasks, every stage pairs at every edge from the eighth after any state
  // on, so the outputs of every coefficient agree from then on. A core
  // reset clears the valids, so no coefficient comes sooner after it.
  generate
    if (STAGE > 0) begin : earlier_stage
      always @* begin
        if (!edges)
          assume (stage_match[STAGE-1]);
      end
    end
  endgenerate

  always @* begin
    if (edges) begin
      assert (stage_match[STAGE]);
      if (STAGE == 7)
        assert (outputs_match);
    end
  end

endmodule
