// Level-1 memory
module level1_memory (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         frame_busy,
  input  wire [9:0]   cycle,

  input  wire         base_read,
  input  wire         g1_write,
  input  wire [3:0]   g1_write_field,
  input  wire         g2_build,
  input  wire [19:0]  g2_tap_field,
  input  wire         g2_tap0_live,
  input  wire         g2_tap4_live,
  input  wire         o1_write,
  input  wire         l1_window,
  input  wire [19:0]  l1_tap_field,
  input  wire [5:0]   o2_read_slot,
  input  wire         o2_write,
  input  wire [1:0]   o2_write_slot,

  input  wire [11:0]  g1_value,
  input  wire [14:0]  o1_value,
  input  wire [13:0]  o2_value,

  output reg  [59:0]  g2_taps,
  output wire [59:0]  l1_column,
  output reg  [41:0]  o2_rows,
  output reg  [29:0]  o1_rows
);

  // Pick one G1 ring row, or one O2 ring row
  function [11:0] ring_row;
    input [179:0] ring;
    input [3:0]   index;
    integer       slot;
    begin
      ring_row = ring[11:0];
      for (slot = 1; slot < 15; slot = slot + 1) begin
        if (index == slot)
          ring_row = ring[12*slot +: 12];
      end
    end
  endfunction

  function [13:0] o2_row;
    input [41:0] ring;
    input [1:0]  index;
    begin
      case (index)
        2'd1:    o2_row = ring[27:14];
        2'd2:    o2_row = ring[41:28];
        default: o2_row = ring[13:0];
      endcase
    end
  endfunction

  // Latch the slot constants of each stream
  reg        base_read_q;
  reg        g1_write_q;
  reg [3:0]  g1_write_field_q;
  reg        o1_write_q;
  reg [19:0] g2_tap_field_q;
  reg        g2_tap0_live_q;
  reg        g2_tap4_live_q;
  reg        o2_write_q;
  reg [1:0]  o2_write_slot_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      base_read_q <= 1'b0;
      g1_write_q  <= 1'b0;
      o1_write_q  <= 1'b0;
      o2_write_q  <= 1'b0;
    end else if (frame_busy) begin
      if (cycle == 10'd18)
        base_read_q <= base_read;
      if (cycle == 10'd21) begin
        g1_write_q <= g1_write;
        o1_write_q <= o1_write;
      end
      if (cycle == 10'd84)
        o2_write_q <= o2_write;
    end
    if (frame_busy && cycle == 10'd21) begin
      g1_write_field_q <= g1_write_field;
      g2_tap_field_q   <= g2_tap_field;
      g2_tap0_live_q   <= g2_tap0_live;
      g2_tap4_live_q   <= g2_tap4_live;
    end
    if (frame_busy && cycle == 10'd84)
      o2_write_slot_q <= o2_write_slot;
  end

  // Place the streams
  // Base reads come in cycles 4x + 19 and their writes in 4x + 22, window
  // reads in 4x, and the O2 read and write of word 2x in 8x + 85 and 8x + 89.
  wire [9:0] base_position     = cycle - 10'd19;
  wire [9:0] write_position    = cycle - 10'd22;
  wire [9:0] o2_position       = cycle - 10'd85;
  wire [9:0] o2_write_position = cycle - 10'd89;

  wire base_event     = frame_busy & base_read_q & cycle[1:0] == 2'd3;
  wire write_event    = frame_busy & (g1_write_q | o1_write_q) & cycle[1:0] == 2'd2;
  wire window_event   = frame_busy & l1_window & cycle[1:0] == 2'd0;
  wire o2_read_event  = frame_busy & o2_write_q & cycle[2:0] == 3'd5;
  wire o2_write_event = frame_busy & o2_write_q & cycle[2:0] == 3'd1;

  // Merge the new rows into the word just read
  wire [255:0] read_word;
  reg  [255:0] merged_word;
  reg  [255:0] o2_word;
  integer      field;

  always @(*) begin
    merged_word = read_word;
    if (o1_write_q) begin
      merged_word[194:180] = read_word[209:195];
      merged_word[209:195] = o1_value;
    end else begin
      for (field = 0; field < 15; field = field + 1) begin
        if (g1_write_field_q == field)
          merged_word[12*field +: 12] = g1_value;
      end
    end

    o2_word = read_word;
    for (field = 0; field < 3; field = field + 1) begin
      if (o2_write_slot_q == field)
        o2_word[210 + 14*field +: 14] = o2_value;
    end
  end

  // Connect the base read, window read, O2 read, row write and O2 write
  wire [4:0]  request = {o2_write_event, write_event, o2_read_event, window_event, base_event};
  wire [4:0]  write   = 5'b11000;
  wire [39:0] address = {o2_write_position[9:3], 1'b0,
                         write_position[9:2],
                         o2_position[9:3], 1'b0,
                         cycle[9:2],
                         base_position[9:2]};

  sram_256x128 #(
    .INSTANCE (1),
    .PORTS    (5)
  ) u_lvl_a_wrap (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (request),
    .write      (write),
    .address    (address),
    .write_data ({o2_word[127:0], merged_word[127:0], 384'd0}),
    .read_data  (read_word[127:0])
  );

  sram_256x128 #(
    .INSTANCE (2),
    .PORTS    (5)
  ) u_lvl_b_wrap (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (request),
    .write      (write),
    .address    (address),
    .write_data ({o2_word[255:128], merged_word[255:128], 384'd0}),
    .read_data  (read_word[255:128])
  );

  // Capture the rows of the base read in cycle 4x + 22
  // The outer G2 taps take the live G1 row instead where it is real, or
  // where the top row mirrors onto it.
  integer tap;

  always @(posedge clk) begin
    if (cycle[1:0] == 2'd2) begin
      for (tap = 1; tap < 4; tap = tap + 1)
        g2_taps[12*tap +: 12] <= ring_row(read_word[179:0], g2_tap_field_q[4*tap +: 4]);
      g2_taps[11:0]  <= g2_tap0_live_q ? g1_value : ring_row(read_word[179:0], g2_tap_field_q[3:0]);
      g2_taps[59:48] <= g2_tap4_live_q ? g1_value : ring_row(read_word[179:0], g2_tap_field_q[19:16]);
      o1_rows        <= read_word[209:180];
    end
  end

  // Select the L1 window column from the window read in cycle 4x + 3
  genvar row;
  generate
    for (row = 0; row < 5; row = row + 1) begin : l1_rows
      assign l1_column[12*row +: 12] = ring_row(read_word[179:0], l1_tap_field[4*row +: 4]);
    end
  endgenerate

  // Capture the O2 rows of even words in cycle 8x + 3
  always @(posedge clk) begin
    if (cycle[2:0] == 3'd3) begin
      for (tap = 0; tap < 3; tap = tap + 1)
        o2_rows[14*tap +: 14] <= o2_row(read_word[251:210], o2_read_slot[2*tap +: 2]);
    end
  end

  // Hold the checks until the reset has been sampled
  // A simulation may start from a random state, so the flag has a start
  // value. Synthesis drops it because only the assertions read it.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Check the G1 ring order
  // The ring slot that a G1 row replaces held the oldest row, which the L1
  // windows of the slot before were the last to read. Neither the G2 build
  // beside the write (apart from a tap mirrored onto the live row) nor the
  // L1 windows of the next slot may select it.
  reg       ring_written;
  reg [3:0] ring_written_field;

  always @(posedge clk) begin
    if (!rst_n)
      ring_written <= 1'b0;
    else if (frame_busy && cycle == 10'd21)
      ring_written <= g1_write;
    if (frame_busy && cycle == 10'd21)
      ring_written_field <= g1_write_field;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen && frame_busy && cycle == 10'd21 && g1_write && g2_build) begin
      for (tap = 1; tap < 4; tap = tap + 1)
        assert (g2_tap_field[4*tap +: 4] != g1_write_field)
          else $error("level1_memory: G2 tap %0d reads G1 ring slot %0d as it is written", tap, g1_write_field);
    end
    if (rst_n && reset_seen && frame_busy && cycle == 10'd1 && l1_window && ring_written) begin
      for (tap = 0; tap < 5; tap = tap + 1)
        assert (l1_tap_field[4*tap +: 4] != ring_written_field)
          else $error("level1_memory: L1 tap %0d reads G1 ring slot %0d after it was replaced", tap, ring_written_field);
    end
  end

  // Check the O2 ring
  // The checks keep their own record of the O2 row in each ring slot,
  // counted from 0 in every frame, with -1 for a slot not yet written. An O2
  // row may replace only a row at least three rows older. O1 row n takes O2
  // rows n/2 - 1 to n/2 + 1, or n/2 and n/2 + 1 on its last two taps for odd
  // n, mirrored at the top and at the last row written.
  integer o2_made;
  integer o2_held [0:2];
  integer o1_row;
  integer ring_slot;
  integer o2_wanted;

  always @(posedge clk) begin
    if (!rst_n || !frame_busy) begin
      o2_made <= 0;
      o1_row  <= 0;
      for (ring_slot = 0; ring_slot < 3; ring_slot = ring_slot + 1)
        o2_held[ring_slot] <= -1;
    end else begin
      if (cycle == 10'd85 && o2_write_q && o2_write_slot_q < 2'd3) begin
        o2_held[o2_write_slot_q] <= o2_made;
        o2_made <= o2_made + 1;
      end
      if (cycle == 10'd3 && l1_window)
        o1_row <= o1_row + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen && frame_busy && cycle == 10'd85 && o2_write_q) begin
      assert (o2_write_slot_q < 2'd3)
        else $error("level1_memory: O2 row %0d goes to ring slot %0d, outside the ring", o2_made, o2_write_slot_q);
      assert (o2_write_slot_q == 2'd3 || o2_held[o2_write_slot_q] < 0 || o2_held[o2_write_slot_q] + 3 <= o2_made)
        else $error("level1_memory: O2 row %0d replaces row %0d in ring slot %0d before its last read",
                    o2_made, o2_held[o2_write_slot_q], o2_write_slot_q);
    end
    if (rst_n && reset_seen && frame_busy && cycle == 10'd3 && l1_window) begin
      for (tap = 0; tap < 3; tap = tap + 1) begin
        o2_wanted = o1_row / 2 + tap - 1;
        if (o2_wanted < 0)
          o2_wanted = -o2_wanted;
        if (o2_wanted >= o2_made)
          o2_wanted = 2 * (o2_made - 1) - o2_wanted;
        if (tap > 0 || o1_row % 2 == 0)
          assert (o2_read_slot[2*tap +: 2] < 2'd3 && o2_held[o2_read_slot[2*tap +: 2]] == o2_wanted)
            else $error("level1_memory: O1 row %0d takes O2 tap %0d from ring slot %0d, which does not hold O2 row %0d",
                        o1_row, tap, o2_read_slot[2*tap +: 2], o2_wanted);
      end
    end
  end

endmodule
