// Line slot schedule
module level_scheduler (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        frame_first,
  input  wire        frame_busy,
  input  wire [9:0]  cycle,
  input  wire [12:0] slot,
  input  wire [11:0] height,

  // Delay line
  output reg         delay_write,
  output reg  [10:0] delay_write_base,
  output reg         delay_fifth,
  output reg  [10:0] delay_fifth_base,
  output reg         delay_g1,
  output reg  [43:0] delay_g1_base,
  output reg         delay_window,
  output reg  [10:0] delay_window_base,

  // Level 1
  output reg         g1_tap0_live,
  output reg  [3:0]  g1_write_field,
  output reg         level1_base_read,
  output reg         g2_build,
  output reg  [19:0] g2_tap_field,
  output reg         g2_tap0_live,
  output reg         g2_tap4_live,
  output reg         o1_write,
  output reg  [19:0] l1_tap_field,
  output reg  [5:0]  o2_read_slot,
  output reg         o2_pair,
  output reg         o2_write,
  output reg  [1:0]  o2_write_slot,

  // Level 2
  output reg  [2:0]  g2_write_slot,
  output reg         g3_build,
  output reg  [14:0] g3_tap_slot,
  output reg         g3_tap0_live,
  output reg         g3_tap4_live,
  output reg  [1:0]  g3_write_slot,
  output reg         l2_window,
  output reg  [14:0] l2_tap_slot,
  output reg  [5:0]  o3_read_slot,
  output reg         o3_minus_live,
  output reg         o3_plus_live,
  output reg         o3_pair,

  // Level 0 and output
  output reg         l0_window,
  output reg         l0_jobs,
  output reg         out_first,
  output reg         o1_pair,
  output reg         o1_minus_live,
  output reg         o1_plus_low
);

  // Reduce by digit sums
  function [3:0] mod15;
    input [11:0] value;
    reg   [5:0]  sum;
    reg   [4:0]  fold;
    begin
      sum   = value[3:0] + value[7:4] + value[11:8];
      fold  = sum[5:4] + sum[3:0];
      mod15 = fold >= 5'd15 ? fold - 5'd15 : fold[3:0];
    end
  endfunction

  function [2:0] mod7;
    input [10:0] value;
    reg   [4:0]  sum;
    reg   [3:0]  fold;
    begin
      sum  = value[2:0] + value[5:3] + value[8:6] + value[10:9];
      fold = sum[4:3] + sum[2:0];
      mod7 = fold >= 4'd7 ? fold - 4'd7 : fold[2:0];
    end
  endfunction

  function [1:0] mod3;
    input [10:0] value;
    reg   [4:0]  sum;
    reg   [2:0]  fold;
    reg   [2:0]  last;
    begin
      sum  = value[1:0] + value[3:2] + value[5:4] + value[7:6] + value[9:8] + value[10];
      fold = sum[4] + sum[3:2] + sum[1:0];
      last = fold[2] + fold[1:0];
      mod3 = last >= 3'd3 ? last - 3'd3 : last[1:0];
    end
  endfunction

  // Wrap a residue after an offset
  function [3:0] wrap15;
    input [5:0] value;
    begin
      wrap15 = value >= 6'd30 ? value - 6'd30 : value >= 6'd15 ? value - 6'd15 : value[3:0];
    end
  endfunction

  function [2:0] wrap7;
    input [4:0] value;
    begin
      wrap7 = value >= 5'd14 ? value - 5'd14 : value >= 5'd7 ? value - 5'd7 : value[2:0];
    end
  endfunction

  function [1:0] wrap3;
    input [2:0] value;
    begin
      wrap3 = value >= 3'd6 ? value - 3'd6 : value >= 3'd3 ? value - 3'd3 : value[1:0];
    end
  endfunction

  function [5:0] line_back;
    input [5:0] line;
    input [5:0] back;
    reg   [6:0] difference;
    begin
      difference = {1'b0, line} - {1'b0, back};
      line_back  = difference[6] ? difference[5:0] + 6'd35 : difference[5:0];
    end
  endfunction

  function [10:0] line_base;
    input [5:0] line;
    begin
      line_base = {line, 5'd0} + {line, 4'd0} + {line, 3'd0} + {5'd0, line};
    end
  endfunction

  // Step to the next slot and its line
  reg [12:0] target;
  reg [5:0]  target_line;

  always @(posedge clk) begin
    target <= slot + 13'd1;
    if (frame_first)
      target_line <= 6'd1;
    else if (frame_busy && cycle == 10'd1023)
      target_line <= target_line == 6'd34 ? 6'd0 : target_line + 6'd1;
  end

  // Compare the next slot with both borders and take residues
  wire signed [13:0] target_signed = {1'b0, target};
  wire signed [13:0] height_signed = {2'b0, height};

  reg signed [13:0] excess;
  reg [3:0]  half_mod15;
  reg [2:0]  quarter_mod7;
  reg [1:0]  quarter_mod3;
  reg [1:0]  eighth_mod3;
  reg        at_2;
  reg        at_6;
  reg        at_14;
  reg        at_22;
  reg        at_25;
  reg        at_26;
  reg        at_27;
  reg        at_29;
  reg        from_2;
  reg        from_6;
  reg        from_14;
  reg        from_22;
  reg        from_25;
  reg        from_27;
  reg        from_29;
  reg [12:0] target_delayed;

  always @(posedge clk) begin
    excess       <= target_signed - height_signed;
    half_mod15   <= mod15(target[12:1]);
    quarter_mod7 <= mod7(target[12:2]);
    quarter_mod3 <= mod3(target[12:2]);
    eighth_mod3  <= mod3({1'b0, target[12:3]});
    at_2     <= target == 13'd2;
    at_6     <= target == 13'd6;
    at_14    <= target == 13'd14;
    at_22    <= target == 13'd22;
    at_25    <= target == 13'd25;
    at_26    <= target == 13'd26;
    at_27    <= target == 13'd27;
    at_29    <= target == 13'd29;
    from_2   <= target >= 13'd2;
    from_6   <= target >= 13'd6;
    from_14  <= target >= 13'd14;
    from_22  <= target >= 13'd22;
    from_25  <= target >= 13'd25;
    from_27  <= target >= 13'd27;
    from_29  <= target >= 13'd29;
    target_delayed <= target;
  end

  // Derive the activities of the next slot
  wire       even        = ~target_delayed[0];
  wire [1:0] target_mod4 = target_delayed[1:0];
  wire [2:0] target_mod8 = target_delayed[2:0];
  wire       input_slot  = excess < 0;

  // Offset the taps of a five-row window by the mirror, plus two
  function [2:0] mirror_offset;
    input [2:0] tap;
    input       top0;
    input       top1;
    input       bottom0;
    input       bottom1;
    begin
      case (tap)
        3'd0:    mirror_offset = top0 ? 3'd4 : top1 ? 3'd2 : 3'd0;
        3'd1:    mirror_offset = top0 ? 3'd3 : 3'd1;
        3'd2:    mirror_offset = 3'd2;
        3'd3:    mirror_offset = bottom0 ? 3'd1 : 3'd3;
        default: mirror_offset = bottom0 ? 3'd0 : bottom1 ? 3'd2 : 3'd4;
      endcase
    end
  endfunction

  reg         next_delay_write;
  reg         next_delay_fifth;
  reg         next_delay_g1;
  reg         next_delay_window;
  reg  [5:0]  next_line_write;
  reg  [5:0]  next_line_fifth;
  reg  [23:0] next_line_g1;
  reg  [5:0]  next_line_window;
  reg         next_g1_tap0_live;
  reg  [3:0]  next_g1_write_field;
  reg         next_level1_base_read;
  reg         next_g2_build;
  reg  [19:0] next_g2_tap_field;
  reg         next_g2_tap0_live;
  reg         next_g2_tap4_live;
  reg         next_o1_write;
  reg  [19:0] next_l1_tap_field;
  reg  [5:0]  next_o2_read_slot;
  reg         next_o2_pair;
  reg         next_o2_write;
  reg  [1:0]  next_o2_write_slot;
  reg  [2:0]  next_g2_write_slot;
  reg         next_g3_build;
  reg  [14:0] next_g3_tap_slot;
  reg         next_g3_tap0_live;
  reg         next_g3_tap4_live;
  reg  [1:0]  next_g3_write_slot;
  reg         next_l2_window;
  reg  [14:0] next_l2_tap_slot;
  reg  [5:0]  next_o3_read_slot;
  reg         next_o3_minus_live;
  reg         next_o3_plus_live;
  reg         next_o3_pair;
  reg         next_l0_window;
  reg         next_l0_jobs;
  reg         next_out_first;
  reg         next_o1_pair;
  reg         next_o1_minus_live;
  reg         next_o1_plus_low;

  // Find the window row and the border flags of the expands
  wire [5:0] window_back = at_25 ? 6'd23 : at_26 ? 6'd25 : excess == 27 ? 6'd29 : excess == 28 ? 6'd31 : 6'd27;
  wire       o2_top      = at_27;
  wire       o2_bottom   = target_mod4 == 2'd1 ? excess == 25 : excess == 23;
  wire       o3_top      = at_22;
  wire       o3_bottom   = target_mod8 == 3'd2 ? excess == 18 : excess == 14;
  integer    tap;

  // Place the rows of the next slot t in the rings
  // The ring slot of a row is its distance from t >> 1 (level 1), t >> 2
  // (level 2, O2) or t >> 3 (G3) taken modulo the ring size; the constants
  // below are those distances, with two added to fold in a mirror offset.
  wire [5:0] g2_base = {2'b0, half_mod15} + 6'd10;
  wire [5:0] l1_base = {2'b0, half_mod15} + 6'd15;
  wire [4:0] g3_base = {2'b0, quarter_mod7} + 5'd2;
  wire [4:0] l2_base = {2'b0, quarter_mod7} + 5'd7;

  always @(posedge clk) begin
    // Pick the delay line rows
    next_delay_write  <= input_slot;
    next_delay_fifth  <= excess == 0;
    next_delay_g1     <= even & from_2 & excess <= 0;
    next_delay_window <= from_25 & excess <= 28;
    next_line_write   <= target_line;
    next_line_fifth   <= line_back(target_line, 6'd2);
    next_line_g1      <= {line_back(target_line, 6'd1),
                          line_back(target_line, 6'd2),
                          line_back(target_line, at_2 ? 6'd1 : 6'd3),
                          line_back(target_line, at_2 ? 6'd0 : 6'd4)};
    next_line_window  <= line_back(target_line, window_back);

    // Place the G1 row
    next_g1_tap0_live     <= at_2;
    next_g1_write_field   <= wrap15({2'b0, half_mod15} + 6'd14);
    next_level1_base_read <= from_2 & excess <= 28;

    // Pick the G2 build rows
    next_g2_build     <= target_mod4 == 2'd2 & from_6 & excess <= 2;
    next_g2_tap0_live <= at_6;
    next_g2_tap4_live <= input_slot;
    for (tap = 0; tap < 5; tap = tap + 1)
      next_g2_tap_field[4*tap +: 4] <= wrap15(g2_base + mirror_offset(tap, at_6, 1'b0, 1'b0, excess == 2));

    // Pick the L1 window and O2 rows
    next_o1_write <= ~even & from_27 & excess <= 25;
    for (tap = 0; tap < 5; tap = tap + 1)
      next_l1_tap_field[4*tap +: 4] <= wrap15(l1_base + mirror_offset(tap, at_27, at_29, excess == 25, excess == 23));
    next_o2_pair <= target_mod4 == 2'd1;
    if (target_mod4 == 2'd1) begin
      next_o2_read_slot[1:0] <= wrap3({1'b0, quarter_mod3} + 3'd2);
      next_o2_read_slot[3:2] <= wrap3({1'b0, quarter_mod3} + 3'd2);
      next_o2_read_slot[5:4] <= wrap3({1'b0, quarter_mod3} + (o2_bottom ? 3'd4 : 3'd0));
    end else begin
      next_o2_read_slot[1:0] <= wrap3({1'b0, quarter_mod3} + (o2_top ? 3'd1 : 3'd2));
      next_o2_read_slot[3:2] <= quarter_mod3;
      next_o2_read_slot[5:4] <= wrap3({1'b0, quarter_mod3} + (o2_bottom ? 3'd2 : 3'd1));
    end
    next_o2_write      <= target_mod4 == 2'd2 & from_22 & excess <= 18;
    next_o2_write_slot <= wrap3({1'b0, quarter_mod3} + 3'd1);

    // Pick the G3 build rows
    next_g2_write_slot <= wrap7({2'b0, quarter_mod7} + 5'd6);
    next_g3_build      <= target_mod8 == 3'd6 & from_14 & excess <= 6;
    next_g3_tap0_live  <= at_14;
    next_g3_tap4_live  <= input_slot;
    for (tap = 0; tap < 5; tap = tap + 1)
      next_g3_tap_slot[3*tap +: 3] <= wrap7(g3_base + mirror_offset(tap, at_14, 1'b0, 1'b0, excess == 6));
    next_g3_write_slot <= wrap3({1'b0, eighth_mod3} + 3'd2);

    // Pick the L2 window and O3 rows
    next_l2_window <= target_mod4 == 2'd2 & from_22 & excess <= 18;
    for (tap = 0; tap < 5; tap = tap + 1)
      next_l2_tap_slot[3*tap +: 3] <= wrap7(l2_base + mirror_offset(tap, at_22, at_26, excess == 18, excess == 14));
    next_o3_pair       <= target_mod8 == 3'd2;
    next_o3_minus_live <= target_mod8 != 3'd2 & o3_top;
    next_o3_plus_live  <= target_mod8 != 3'd2 & ~o3_bottom;
    if (target_mod8 == 3'd2) begin
      next_o3_read_slot[1:0] <= eighth_mod3;
      next_o3_read_slot[3:2] <= eighth_mod3;
      next_o3_read_slot[5:4] <= wrap3({1'b0, eighth_mod3} + (o3_bottom ? 3'd2 : 3'd1));
    end else begin
      next_o3_read_slot[1:0] <= wrap3({1'b0, eighth_mod3} + 3'd3);
      next_o3_read_slot[3:2] <= wrap3({1'b0, eighth_mod3} + 3'd1);
      next_o3_read_slot[5:4] <= wrap3({1'b0, eighth_mod3} + (o3_bottom ? 3'd3 : 3'd2));
    end

    // Enable the level-0 window and the output
    next_l0_window     <= from_25 & excess <= 28;
    next_l0_jobs       <= from_29 & excess <= 28;
    next_out_first     <= at_29;
    next_o1_pair       <= even;
    next_o1_minus_live <= at_29;
    next_o1_plus_low   <= excess == 27;
  end

  // Load the constants at the slot boundary
  // A frame starts with the constants of slot 0, in which only the first
  // input row is written. They are loaded at the end of the first cycle,
  // which no stream of slot 0 uses.
  wire [5:0] line_g1_0 = next_line_g1[5:0];
  wire [5:0] line_g1_1 = next_line_g1[11:6];
  wire [5:0] line_g1_2 = next_line_g1[17:12];
  wire [5:0] line_g1_3 = next_line_g1[23:18];

  reg [10:0] next_write_base;
  reg [10:0] next_fifth_base;
  reg [43:0] next_g1_base;
  reg [10:0] next_window_base;

  always @(posedge clk) begin
    next_write_base  <= line_base(next_line_write);
    next_fifth_base  <= line_base(next_line_fifth);
    next_g1_base     <= {line_base(line_g1_3), line_base(line_g1_2), line_base(line_g1_1), line_base(line_g1_0)};
    next_window_base <= line_base(next_line_window);
  end

  wire boundary = frame_busy && cycle == 10'd1023;

  always @(posedge clk) begin
    if (!rst_n || frame_first) begin
      delay_write       <= frame_first;
      delay_write_base  <= 11'd0;
      delay_fifth       <= 1'b0;
      delay_fifth_base  <= 11'd0;
      delay_g1          <= 1'b0;
      delay_g1_base     <= 44'd0;
      delay_window      <= 1'b0;
      delay_window_base <= 11'd0;
      g1_tap0_live   <= 1'b0;
      g1_write_field       <= 4'd0;
      level1_base_read <= 1'b0;
      g2_build       <= 1'b0;
      g2_tap_field   <= 20'd0;
      g2_tap0_live   <= 1'b0;
      g2_tap4_live   <= 1'b0;
      o1_write       <= 1'b0;
      l1_tap_field   <= 20'd0;
      o2_read_slot        <= 6'd0;
      o2_pair        <= 1'b0;
      o2_write       <= 1'b0;
      o2_write_slot        <= 2'd0;
      g2_write_slot        <= 3'd0;
      g3_build       <= 1'b0;
      g3_tap_slot    <= 15'd0;
      g3_tap0_live   <= 1'b0;
      g3_tap4_live   <= 1'b0;
      g3_write_slot        <= 2'd0;
      l2_window      <= 1'b0;
      l2_tap_slot    <= 15'd0;
      o3_read_slot        <= 6'd0;
      o3_minus_live  <= 1'b0;
      o3_plus_live   <= 1'b0;
      o3_pair        <= 1'b0;
      l0_window      <= 1'b0;
      l0_jobs        <= 1'b0;
      out_first      <= 1'b0;
      o1_pair        <= 1'b0;
      o1_minus_live  <= 1'b0;
      o1_plus_low    <= 1'b0;
    end else if (boundary) begin
      delay_write       <= next_delay_write;
      delay_write_base  <= next_write_base;
      delay_fifth       <= next_delay_fifth;
      delay_fifth_base  <= next_fifth_base;
      delay_g1          <= next_delay_g1;
      delay_g1_base     <= next_g1_base;
      delay_window      <= next_delay_window;
      delay_window_base <= next_window_base;
      g1_tap0_live   <= next_g1_tap0_live;
      g1_write_field       <= next_g1_write_field;
      level1_base_read <= next_level1_base_read;
      g2_build       <= next_g2_build;
      g2_tap_field   <= next_g2_tap_field;
      g2_tap0_live   <= next_g2_tap0_live;
      g2_tap4_live   <= next_g2_tap4_live;
      o1_write       <= next_o1_write;
      l1_tap_field   <= next_l1_tap_field;
      o2_read_slot        <= next_o2_read_slot;
      o2_pair        <= next_o2_pair;
      o2_write       <= next_o2_write;
      o2_write_slot        <= next_o2_write_slot;
      g2_write_slot        <= next_g2_write_slot;
      g3_build       <= next_g3_build;
      g3_tap_slot    <= next_g3_tap_slot;
      g3_tap0_live   <= next_g3_tap0_live;
      g3_tap4_live   <= next_g3_tap4_live;
      g3_write_slot        <= next_g3_write_slot;
      l2_window      <= next_l2_window;
      l2_tap_slot    <= next_l2_tap_slot;
      o3_read_slot        <= next_o3_read_slot;
      o3_minus_live  <= next_o3_minus_live;
      o3_plus_live   <= next_o3_plus_live;
      o3_pair        <= next_o3_pair;
      l0_window      <= next_l0_window;
      l0_jobs        <= next_l0_jobs;
      out_first      <= next_out_first;
      o1_pair        <= next_o1_pair;
      o1_minus_live  <= next_o1_minus_live;
      o1_plus_low    <= next_o1_plus_low;
    end
  end

endmodule
