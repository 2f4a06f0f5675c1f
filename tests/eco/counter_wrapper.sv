// FRAME_COUNT proof wrapper

module counter_wrapper (
  input wire        clk,
  input wire        rst_n,
  input wire        axil_rst_n,

  input wire        s_axis_tvalid,
  input wire        s_axis_tuser,
  input wire        missing_pixel,
  input wire        tlast_error,
  input wire        tuser_error,
  input wire        extra_pixel,

  input wire        reg_write,
  input wire [11:0] reg_write_address,
  input wire [31:0] reg_write_data,
  input wire [3:0]  reg_write_strobe,
  input wire        reg_read,
  input wire [11:0] reg_read_address,
  input wire [19:0] curve_read_data
);

  localparam [1:0] OKAY = 2'b00;

  // Connect the units as the top level does
  // Both units run on one clock here. Every property is either within the
  // core domain or combinational in the register domain, so the 2:1 ratio
  // of axil_clk to clk does not change any of them.
  wire [1:0]  reg_write_response;
  wire [31:0] reg_read_data;
  wire [1:0]  reg_read_response;
  wire        ctrl_enable;
  wire        ctrl_curve_update;
  wire        curves_invalid;
  wire [11:0] frame_height_setting;
  wire [5:0]  status_clear;
  wire [5:0]  status_core;
  wire        frame_busy;
  wire        frame_done_clear;
  wire        frame_done;
  wire [15:0] frame_count;
  wire        curve_write;
  wire [5:0]  curve_index;
  wire [19:0] curve_data;
  wire [5:0]  curve_read_index;

  ctrl_regs u_ctrl_regs (
    .clk                  (clk),
    .rst_n                (axil_rst_n),
    .reg_write            (reg_write),
    .reg_write_address    (reg_write_address),
    .reg_write_data       (reg_write_data),
    .reg_write_strobe     (reg_write_strobe),
    .reg_write_response   (reg_write_response),
    .reg_read             (reg_read),
    .reg_read_address     (reg_read_address),
    .reg_read_data        (reg_read_data),
    .reg_read_response    (reg_read_response),
    .ctrl_enable          (ctrl_enable),
    .ctrl_curve_update    (ctrl_curve_update),
    .curves_invalid       (curves_invalid),
    .frame_height_setting (frame_height_setting),
    .status_clear         (status_clear),
    .status_core          (status_core),
    .frame_busy           (frame_busy),
    .frame_done_clear     (frame_done_clear),
    .frame_done           (frame_done),
    .frame_count          (frame_count),
    .curve_write          (curve_write),
    .curve_index          (curve_index),
    .curve_data           (curve_data),
    .curve_read_index     (curve_read_index),
    .curve_read_data      (curve_read_data)
  );

  wire        frame_start;
  wire        frame_first;
  wire [9:0]  cycle;
  wire [12:0] slot;
  wire [11:0] height;
  wire        input_row;
  wire        bypass;

  frame_ctrl u_frame_ctrl (
    .clk                  (clk),
    .rst_n                (rst_n),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tuser         (s_axis_tuser),
    .ctrl_enable          (ctrl_enable),
    .ctrl_curve_update    (ctrl_curve_update),
    .curves_invalid       (curves_invalid),
    .frame_height_setting (frame_height_setting),
    .status_clear         (status_clear),
    .frame_done_clear     (frame_done_clear),
    .missing_pixel        (missing_pixel),
    .tlast_error          (tlast_error),
    .tuser_error          (tuser_error),
    .extra_pixel          (extra_pixel),
    .frame_start          (frame_start),
    .frame_first          (frame_first),
    .frame_busy           (frame_busy),
    .cycle                (cycle),
    .slot                 (slot),
    .height               (height),
    .input_row            (input_row),
    .bypass               (bypass),
    .status_core          (status_core),
    .frame_done           (frame_done),
    .frame_count          (frame_count)
  );

  // Keep the previous edge
  // Only checked has a start value. Every register of both units starts in
  // any state and rst_n is a free input, so a check at one edge stands for
  // that edge of every run, reachable or not.
  reg        checked = 1'b0;
  reg        last_rst_n;
  reg        last_busy;
  reg [15:0] last_count;

  always @(posedge clk) begin
    checked    <= 1'b1;
    last_rst_n <= rst_n;
    last_busy  <= frame_busy;
    last_count <= frame_count;
  end

  // Detect a normal frame end
  // BUSY falls at the edge after a cycle with BUSY, the end condition and
  // rst_n high, and at no other edge with rst_n high, because a start needs
  // BUSY low.
  wire normal_end = last_rst_n & last_busy & ~frame_busy;

  // Check the counter
  always @(*) begin
    if (checked) begin
      if (!last_rst_n)
        count_cleared: assert (frame_count == 16'd0);
      if (normal_end)
        count_stepped: assert (frame_count == last_count + 16'd1);
      if (normal_end && last_count == 16'hffff)
        count_wrapped: assert (frame_count == 16'd0);
      if (last_rst_n && !normal_end)
        count_held: assert (frame_count == last_count);
    end
  end

  // Check the read of FRAME_COUNT
  wire read_count = reg_read_address[11:2] == 10'h003;

  always @(*) begin
    if (read_count) begin
      read_data: assert (reg_read_data == {16'd0, frame_count});
      read_upper: assert (reg_read_data[31:16] == 16'd0);
      read_okay: assert (reg_read_response == OKAY);
    end
  end

  // Reach every checked case
  always @(*) begin
    if (checked) begin
      wrap_reached: cover (normal_end && last_count == 16'hffff);
      step_reached: cover (normal_end && last_count == 16'h7fff);
      clear_reached: cover (!last_rst_n && last_busy && last_count != 16'd0);
      hold_reached: cover (last_rst_n && last_busy && frame_busy && last_count != 16'd0);
    end
    if (read_count)
      read_reached: cover (frame_count[15] && reg_read);
  end

endmodule
