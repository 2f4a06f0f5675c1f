// Coefficient store
module coef_store (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               frame_busy,
  input  wire [9:0]         cycle,
  input  wire               coef_valid,
  input  wire [15:0]        coef_tag,
  input  wire signed [12:0] coef,
  output reg  signed [12:0] l0_coef,
  output reg  [11:0]        l0_center,
  output reg  signed [12:0] l1_coef,
  output reg  signed [12:0] l2_coef
);

  // Sort the coefficients by level
  always @(posedge clk) begin
    if (coef_valid && coef_tag[15:14] == 2'd0) begin
      l0_coef   <= coef;
      l0_center <= coef_tag[11:0];
    end
    if (coef_valid && coef_tag[15:14] == 2'd1)
      l1_coef <= coef;
    if (coef_valid && coef_tag[15:14] == 2'd2)
      l2_coef <= coef;
  end

  // Check the arrival cycles
  // A level-0 coefficient arrives in an odd cycle, level 1 in 4x + 20 and
  // level 2 in 8x + 86, each with its own column.
  wire [9:0] l1_position = cycle - 10'd20;
  wire [9:0] l2_position = cycle - 10'd86;

  // Hold the checks until the reset has been sampled
  // A simulation may start from a random state, so the flag has a start
  // value. Synthesis drops it because only the assertions read it.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (rst_n && reset_seen && frame_busy && coef_valid) begin
      case (coef_tag[15:14])
        2'd0:
          assert (cycle[0])
            else $error("coef_store: level-0 coefficient in cycle %0d", cycle);
        2'd1:
          assert (l1_position[1:0] == 2'd0 && coef_tag[7:0] == l1_position[9:2])
            else $error("coef_store: level-1 coefficient for column %0d in cycle %0d", coef_tag[7:0], cycle);
        2'd2:
          assert (l2_position[2:0] == 3'd0 && coef_tag[6:0] == l2_position[9:3])
            else $error("coef_store: level-2 coefficient for column %0d in cycle %0d", coef_tag[6:0], cycle);
        default:
          assert (1'b0)
            else $error("coef_store: coefficient without a level");
      endcase
    end
  end

endmodule
