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

  // Frame state and settings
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

  always @(posedge clk) begin
    if (!rst_n) begin
      height    <= 12'd16;
      last_slot <= 13'd45;
      bypass    <= 1'b1;
    end else if (frame_start) begin
      height    <= frame_height_setting;
      last_slot <= {1'b0, frame_height_setting} + 13'd29;
      bypass    <= ~(ctrl_enable & curves_ready);
    end
  end

  assign input_row = slot < {1'b0, height};

  // Sticky status
  // Every set reaches the register two edges after the pixel that causes
  // it, as the protocol errors do through the input registers. A clear
  // judged at that pixel's edge acts on the two following edges, so the
  // set of the same edge wins.
  reg  [1:0] start_error;
  reg  [1:0] start_error_delayed;
  reg  [5:0] status_q;
  wire [5:0] status_set = {start_error_delayed, extra_pixel, tuser_error, tlast_error, missing_pixel};

  always @(posedge clk) begin
    if (!rst_n) begin
      start_error         <= 2'd0;
      start_error_delayed <= 2'd0;
      status_q            <= 6'd0;
    end else begin
      start_error         <= {frame_start & ctrl_enable & ~curves_ready, tuser_idle & ~height_legal};
      start_error_delayed <= start_error;
      status_q            <= (status_q & ~status_clear) | status_set;
    end
  end

  assign status_core = status_q;

endmodule
