// Frame control
module frame_ctrl (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        s_axis_tvalid,
  input  wire        s_axis_tuser,

  input  wire        ctrl_enable,
  input  wire        ctrl_curve_update,
  input  wire        curves_invalid,
  input  wire [11:0] frame_height_setting,
  input  wire [5:0]  status_clear,

  input  wire        missing_pixel,
  input  wire        tlast_error,
  input  wire        tuser_error,
  input  wire        extra_pixel,

  output wire        frame_start,
  output reg         frame_first,
  output reg         frame_busy,
  output reg  [9:0]  cycle,
  output reg  [12:0] slot,
  output reg  [11:0] height,
  output wire        input_row,
  output reg         bypass,
  output wire [5:0]  status_core
);

  // Decode a start at the pins
  // The start is decided from the pins so that BUSY reads 1 from the edge
  // after the TUSER pixel is sampled.
  wire height_legal = frame_height_setting[2:0] == 3'd0 && frame_height_setting[11:4] != 8'd0;
  wire tuser_idle   = s_axis_tvalid & s_axis_tuser & ~frame_busy;
  wire curves_ready = ~ctrl_curve_update & ~curves_invalid;

  assign frame_start = rst_n & tuser_idle & height_legal;

  // Count the slots and cycles of the frame
  reg  [12:0] last_slot;
  wire        frame_end = slot == last_slot && cycle == 10'd254;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_busy <= 1'b0;
      cycle      <= 10'd0;
      slot       <= 13'd0;
    end else if (frame_start) begin
      frame_busy <= 1'b1;
      cycle      <= 10'd0;
      slot       <= 13'd0;
    end else if (frame_busy) begin
      frame_busy <= ~frame_end;
      cycle      <= cycle + 10'd1;
      slot       <= slot + {12'd0, cycle == 10'd1023};
    end
  end

  // Latch the settings of the frame
  // The settings are registered every cycle, and the copy taken at the TUSER
  // edge is latched one cycle later, so the pins drive only the counters.
  reg [11:0] height_setting_q;
  reg        enable_q;
  reg        curves_ready_q;

  always @(posedge clk) begin
    height_setting_q <= frame_height_setting;
    enable_q         <= ctrl_enable;
    curves_ready_q   <= curves_ready;
  end

  always @(posedge clk) begin
    if (!rst_n)
      frame_first <= 1'b0;
    else
      frame_first <= frame_start;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      height    <= 12'd16;
      last_slot <= 13'd45;
      bypass    <= 1'b1;
    end else if (frame_first) begin
      height    <= height_setting_q;
      last_slot <= {1'b0, height_setting_q} + 13'd29;
      bypass    <= ~(enable_q & curves_ready_q);
    end
  end

  assign input_row = slot < {1'b0, height};

  // Keep the sticky status
  // Every set reaches the register two edges after the pixel that causes
  // it, as the protocol errors do through the input registers. A clear
  // judged at that pixel's edge acts on the two following edges, so the
  // set of the same edge wins.
  reg        height_error;
  reg        height_error_delayed;
  reg        curve_bypass;
  reg  [5:0] status_q;
  wire [5:0] status_set = {curve_bypass, height_error_delayed, extra_pixel, tuser_error, tlast_error, missing_pixel};

  always @(posedge clk) begin
    if (!rst_n) begin
      height_error         <= 1'b0;
      height_error_delayed <= 1'b0;
      curve_bypass         <= 1'b0;
      status_q             <= 6'd0;
    end else begin
      height_error         <= tuser_idle & ~height_legal;
      height_error_delayed <= height_error;
      curve_bypass         <= frame_first & enable_q & ~curves_ready_q;
      status_q             <= (status_q & ~status_clear) | status_set;
    end
  end

  assign status_core = status_q;

endmodule
