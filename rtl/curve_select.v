// Curve select and broadcast register
module curve_select #(
  parameter BROADCAST_COPIES = 1
) (
  input  wire                            clk,
  input  wire [11:0]                     center,
  input  wire [1279:0]                   curves,
  output wire [BROADCAST_COPIES*172-1:0] broadcast
);

  // Pick curve g[11:9]
  wire [159:0] curve_selected = curves[160*center[11:9] +: 160];

  // Register one broadcast word per copy
  genvar copy;
  generate
    for (copy = 0; copy < BROADCAST_COPIES; copy = copy + 1) begin : copies
      // Keep every copy, because merging them would undo the fan-out split
      (* keep *) reg [171:0] broadcast_q;

      always @(posedge clk) begin
        broadcast_q <= {curve_selected, center};
      end

      assign broadcast[172*copy +: 172] = broadcast_q;
    end
  endgenerate

endmodule
