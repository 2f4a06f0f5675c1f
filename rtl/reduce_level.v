// Reduce one pyramid level
module reduce_level (
  input  wire        clk,
  input  wire        strobe,
  input  wire        column_even,
  input  wire        column_first,
  input  wire        column_wrap,
  input  wire [59:0] taps,
  output reg  [11:0] value
);

  wire [11:0] tap_m2 = taps[11:0];
  wire [11:0] tap_m1 = taps[23:12];
  wire [11:0] tap_0  = taps[35:24];
  wire [11:0] tap_p1 = taps[47:36];
  wire [11:0] tap_p2 = taps[59:48];

  // Delay the strobe and the column flags
  reg [4:1] strobe_delay;
  reg [4:1] even_delay;
  reg [3:1] first_delay;
  reg [3:1] wrap_delay;

  always @(posedge clk) begin
    strobe_delay <= {strobe_delay[3:1], strobe};
    even_delay   <= {even_delay[3:1], column_even};
    first_delay  <= {first_delay[2:1], column_first};
    wrap_delay   <= {wrap_delay[2:1], column_wrap};
  end

  // Filter the column
  reg [13:0] column_outer;
  reg [13:0] column_inner;
  reg [11:0] column_value;

  always @(posedge clk) begin
    if (strobe) begin
      column_outer <= {2'd0, tap_m2} + {2'd0, tap_p2} + {1'd0, tap_0, 1'd0};
      column_inner <= {2'd0, tap_m1} + {2'd0, tap_0} + {2'd0, tap_p1};
    end
    if (strobe_delay[1])
      column_value <= ({2'd0, column_outer} + {column_inner, 2'd0} + 16'd8) >> 4;
  end

  // Keep the last five columns, newest in the low bits
  reg [59:0] history;

  always @(posedge clk) begin
    if (strobe_delay[2])
      history <= {history[47:0], column_value};
  end

  // Filter the row at even columns, mirrored at both ends
  wire [11:0] row_p2 = wrap_delay[3]  ? history[35:24] : history[11:0];
  wire [11:0] row_p1 = history[23:12];
  wire [11:0] row_0  = history[35:24];
  wire [11:0] row_m1 = first_delay[3] ? history[23:12] : history[47:36];
  wire [11:0] row_m2 = first_delay[3] ? history[11:0]  : history[59:48];

  reg [13:0] row_outer;
  reg [13:0] row_inner;

  always @(posedge clk) begin
    if (strobe_delay[3] & even_delay[3]) begin
      row_outer <= {2'd0, row_m2} + {2'd0, row_p2} + {1'd0, row_0, 1'd0};
      row_inner <= {2'd0, row_m1} + {2'd0, row_0} + {2'd0, row_p1};
    end
    if (strobe_delay[4] & even_delay[4])
      value <= ({2'd0, row_outer} + {row_inner, 2'd0} + 16'd8) >> 4;
  end

endmodule
