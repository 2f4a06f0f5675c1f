// Pixel input
module axis_rx (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        s_axis_tvalid,
  input  wire [15:0] s_axis_tdata,
  input  wire        s_axis_tuser,
  input  wire        s_axis_tlast,

  input  wire        frame_first,
  input  wire        frame_busy,
  input  wire [9:0]  cycle,
  input  wire        input_row,

  output reg  [11:0] pixel,
  output reg         missing_pixel,
  output reg         tlast_error,
  output reg         tuser_error,
  output reg         extra_pixel
);

  // Register the pins
  // The in-flight flag is BUSY as seen at the edge that samples the pins,
  // and the first pixel of a frame is marked by frame_first.
  reg        valid_q;
  reg        in_flight_q;
  reg [11:0] data_q;
  reg        user_q;
  reg        last_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q     <= 1'b0;
      in_flight_q <= 1'b0;
    end else begin
      valid_q     <= s_axis_tvalid;
      in_flight_q <= frame_busy;
    end
    data_q <= s_axis_tdata[11:0];
    user_q <= s_axis_tuser;
    last_q <= s_axis_tlast;
  end

  // Check the pixel cadence
  wire expected      = frame_first | (in_flight_q & input_row & ~cycle[0]);
  wire last_expected = cycle == 10'd1022;

  always @(posedge clk) begin
    if (!rst_n) begin
      missing_pixel <= 1'b0;
      tlast_error   <= 1'b0;
      tuser_error   <= 1'b0;
      extra_pixel   <= 1'b0;
    end else begin
      missing_pixel <= expected & ~valid_q;
      tlast_error   <= expected & valid_q & (last_q != last_expected);
      tuser_error   <= in_flight_q & valid_q & user_q;
      extra_pixel   <= in_flight_q & valid_q & ~expected;
    end
  end

  // Take the pixel, or 0 when it is missing
  always @(posedge clk) begin
    if (!cycle[0])
      pixel <= (expected & valid_q) ? data_q : 12'd0;
  end

endmodule
