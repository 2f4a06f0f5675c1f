// Remap lane
module remap_lane (
  input  wire         clk,
  input  wire [11:0]  tap,
  input  wire [11:0]  center,
  input  wire [159:0] curve,
  input  wire [11:0]  center_r2,
  output wire [11:0]  remapped
);

  // E0 window register
  reg [11:0] window_q;

  always @(posedge clk) begin
    window_q <= tap;
  end

  // R1 difference, magnitude and segment
  wire        negative   = window_q < center;
  wire [11:0] rising     = window_q - center;
  wire [11:0] falling    = center - window_q;
  wire [11:0] magnitude  = negative ? falling : rising;
  wire [19:0] segment    = curve[20*magnitude[11:9] +: 20];

  // Force the offset to zero on the center value, so that f is 0 and r stays g
  wire        same       = window_q == center;

  reg        r1_sign;
  reg [8:0]  r1_low;
  reg [7:0]  r1_slope;
  reg [11:0] r1_offset;

  always @(posedge clk) begin
    r1_sign   <= negative;
    r1_low    <= magnitude[8:0];
    r1_slope  <= segment[19:12];
    r1_offset <= same ? 12'd0 : segment[11:0];
  end

  // R2 slope product and offset in one sum
  wire [19:0] scaled = {1'b0, r1_offset, 7'd64} + r1_slope * r1_low;

  reg        r2_sign;
  reg [12:0] r2_f;

  always @(posedge clk) begin
    r2_sign <= r1_sign;
    r2_f    <= scaled[19:7];
  end

  // R3 apply the sign and clamp
  wire [13:0] raised  = {2'b00, center_r2} + {1'b0, r2_f};
  wire [13:0] lowered = {2'b00, center_r2} - {1'b0, r2_f};

  reg [11:0] r3_value;

  always @(posedge clk) begin
    if (r2_sign)
      r3_value <= lowered[13] ? 12'd0 : lowered[11:0];
    else
      r3_value <= raised[13:12] != 2'b00 ? 12'hfff : raised[11:0];
  end

  assign remapped = r3_value;

endmodule
