// Expand one collapse level
module expand_level #(
  parameter WIDTH     = 14,
  parameter ROW_DELAY = 0
) (
  input  wire               clk,
  input  wire               strobe,
  input  wire               pair,
  input  wire               column_first,
  input  wire               column_wrap,
  input  wire [3*WIDTH-1:0] taps,
  output reg  [WIDTH-1:0]   even_value,
  output reg  [WIDTH-1:0]   odd_value
);

  localparam ROW_STAGE = 3 + ROW_DELAY;

  wire signed [WIDTH-1:0] tap_m1 = taps[WIDTH-1:0];
  wire signed [WIDTH-1:0] tap_0  = taps[2*WIDTH-1:WIDTH];
  wire signed [WIDTH-1:0] tap_p1 = taps[3*WIDTH-1:2*WIDTH];

  // Delay the strobe and the column flags
  reg [ROW_STAGE+1:1] strobe_delay;
  reg [ROW_STAGE:1]   first_delay;
  reg [ROW_STAGE:1]   wrap_delay;
  reg                 pair_q;

  always @(posedge clk) begin
    strobe_delay <= {strobe_delay[ROW_STAGE:1], strobe};
    first_delay  <= {first_delay[ROW_STAGE-1:1], column_first};
    wrap_delay   <= {wrap_delay[ROW_STAGE-1:1], column_wrap};
  end

  // Expand the column, (A + 6B + C + 4) >> 3 for even rows and (B + C + 1) >> 1 for odd rows
  reg signed [WIDTH:0]   column_outer;
  reg signed [WIDTH+2:0] column_center;
  reg signed [WIDTH-1:0] column_value;

  wire signed [WIDTH+3:0] column_even_sum = column_outer + column_center + 4;
  wire signed [WIDTH+1:0] column_pair_sum = column_outer + 1;

  always @(posedge clk) begin
    if (strobe) begin
      column_outer  <= (pair ? tap_0 : tap_m1) + tap_p1;
      column_center <= (tap_0 <<< 2) + (tap_0 <<< 1);
      pair_q        <= pair;
    end
    if (strobe_delay[1])
      column_value <= pair_q ? column_pair_sum[WIDTH:1] : column_even_sum[WIDTH+2:3];
  end

  // Keep the last three columns, newest in the low bits
  reg [3*WIDTH-1:0] history;

  always @(posedge clk) begin
    if (strobe_delay[2])
      history <= {history[2*WIDTH-1:0], column_value};
  end

  // Expand the row for both phases, mirrored at both ends
  wire signed [WIDTH-1:0] row_p1 = wrap_delay[ROW_STAGE]  ? history[3*WIDTH-1:2*WIDTH] : history[WIDTH-1:0];
  wire signed [WIDTH-1:0] row_0  = history[2*WIDTH-1:WIDTH];
  wire signed [WIDTH-1:0] row_m1 = first_delay[ROW_STAGE] ? history[WIDTH-1:0] : history[3*WIDTH-1:2*WIDTH];

  reg signed [WIDTH:0]   row_outer;
  reg signed [WIDTH+2:0] row_center;
  reg signed [WIDTH:0]   row_pair;

  wire signed [WIDTH+3:0] row_even_sum = row_outer + row_center + 4;
  wire signed [WIDTH+1:0] row_pair_sum = row_pair + 1;

  always @(posedge clk) begin
    if (strobe_delay[ROW_STAGE]) begin
      row_outer  <= row_m1 + row_p1;
      row_center <= (row_0 <<< 2) + (row_0 <<< 1);
      row_pair   <= row_0 + row_p1;
    end
    if (strobe_delay[ROW_STAGE+1]) begin
      even_value <= row_even_sum[WIDTH+2:3];
      odd_value  <= row_pair_sum[WIDTH:1];
    end
  end

endmodule
