// Five-column sliding window
module sliding_window (
  input  wire         clk,
  input  wire         shift,
  input  wire [59:0]  column,
  input  wire         first0,
  input  wire         first1,
  input  wire         last1,
  input  wire         last0,
  output wire [59:0]  newest,
  output wire [59:0]  second,
  output wire [299:0] window
);

  // Shift in a column, newest first
  reg [59:0] column0;
  reg [59:0] column1;
  reg [59:0] column2;
  reg [59:0] column3;
  reg [59:0] column4;

  always @(posedge clk) begin
    if (shift) begin
      column0 <= column;
      column1 <= column0;
      column2 <= column1;
      column3 <= column2;
      column4 <= column3;
    end
  end

  assign newest = column0;
  assign second = column1;

  // Mirror the columns at both borders
  wire [59:0] offset_p2 = last1 ? column2 : last0 ? column4 : column0;
  wire [59:0] offset_p1 = last0 ? column3 : column1;
  wire [59:0] offset_0  = column2;
  wire [59:0] offset_m1 = first0 ? column1 : column3;
  wire [59:0] offset_m2 = first0 ? column0 : first1 ? column2 : column4;

  // Lay out tap (u, v) at 12 * (5 (u + 2) + v + 2)
  genvar row;
  generate
    for (row = 0; row < 5; row = row + 1) begin : rows
      assign window[60*row +: 60] = {offset_p2[12*row +: 12], offset_p1[12*row +: 12], offset_0[12*row +: 12],
                                     offset_m1[12*row +: 12], offset_m2[12*row +: 12]};
    end
  endgenerate

endmodule
