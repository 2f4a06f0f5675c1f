// Curve table
module curve_table (
  input  wire          clk,
  input  wire          scan_en,
  input  wire          curve_write,
  input  wire [5:0]    curve_index,
  input  wire [19:0]   curve_data,
  input  wire [5:0]    curve_read_index,
  output wire [19:0]   curve_read_data,
  output wire [1279:0] curves
);

  // One gated clock per entry, so the flops need no load enable
  genvar entry;
  generate
    for (entry = 0; entry < 64; entry = entry + 1) begin : entries
      wire gated_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (curve_write && curve_index == entry),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      reg [19:0] word_q;

      always @(posedge gated_clk) begin
        word_q <= curve_data;
      end

      assign curves[20*entry +: 20] = word_q;
    end
  endgenerate

  // Read one entry back
  assign curve_read_data = curves[20*curve_read_index +: 20];

endmodule
