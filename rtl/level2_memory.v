// Level-2 memory
module level2_memory (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        frame_busy,
  input  wire [9:0]  cycle,

  input  wire        g2_write,
  input  wire [2:0]  g2_write_slot,
  input  wire        g3_build,
  input  wire [14:0] g3_tap_slot,
  input  wire        g3_tap0_live,
  input  wire        g3_tap4_live,
  input  wire [1:0]  g3_write_slot,
  input  wire        l2_window,
  input  wire [14:0] l2_tap_slot,
  input  wire [5:0]  o3_read_slot,
  input  wire        o3_minus_live,
  input  wire        o3_plus_live,

  input  wire [11:0] g2_value,
  input  wire [11:0] g3_value,

  output reg  [59:0] g3_taps,
  output reg  [59:0] l2_column,
  output reg  [35:0] o3_rows
);

  // Latch the slot constants of each stream
  reg        g2_write_q;
  reg [2:0]  g2_write_slot_q;
  reg        g3_build_q;
  reg [14:0] g3_tap_slot_q;
  reg        g3_tap0_live_q;
  reg        g3_tap4_live_q;
  reg        l2_window_q;
  reg        g3_write_q;
  reg [1:0]  g3_write_slot_q;
  reg [14:0] l2_tap_slot_q;
  reg [5:0]  o3_read_slot_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      g2_write_q  <= 1'b0;
      g3_build_q  <= 1'b0;
      l2_window_q <= 1'b0;
      g3_write_q  <= 1'b0;
    end else if (frame_busy) begin
      if (cycle == 10'd32) begin
        g2_write_q <= g2_write;
        g3_build_q <= g3_build;
      end
      if (cycle == 10'd53)
        l2_window_q <= l2_window;
      if (cycle == 10'd55)
        g3_write_q <= g3_build;
    end
    if (frame_busy && cycle == 10'd32)
      g2_write_slot_q <= g2_write_slot;
    if (frame_busy && cycle == 10'd35) begin
      g3_tap_slot_q  <= g3_tap_slot;
      g3_tap0_live_q <= g3_tap0_live;
      g3_tap4_live_q <= g3_tap4_live;
    end
    if (frame_busy && cycle == 10'd55)
      g3_write_slot_q <= g3_write_slot;
    if (frame_busy && cycle == 10'd56)
      l2_tap_slot_q <= l2_tap_slot;
    if (frame_busy && cycle == 10'd57)
      o3_read_slot_q <= o3_read_slot;
  end

  // Place the streams
  // Column x uses words 2x and 2x + 1. Their reads for the G2 write and the
  // G3 taps come in cycles 8x + 33 and 8x + 34, the G2 write three cycles
  // after its read, the L2 reads in 8x + 54 and 8x + 55, and the G3 read
  // and write of word 4x + 1 in 16x + 56 and 16x + 59.
  wire [9:0] even_position     = cycle - 10'd33;
  wire [9:0] odd_position      = cycle - 10'd34;
  wire [9:0] g2_even_position  = cycle - 10'd36;
  wire [9:0] g2_odd_position   = cycle - 10'd37;
  wire [9:0] l2_even_position  = cycle - 10'd54;
  wire [9:0] l2_odd_position   = cycle - 10'd55;
  wire [9:0] g3_position       = cycle - 10'd56;
  wire [9:0] g3_write_position = cycle - 10'd59;

  wire g2_odd_word = g2_write_slot_q >= 3'd5;

  wire even_event     = frame_busy & ((g2_write_q & ~g2_odd_word) | g3_build_q) & cycle[2:0] == 3'd1;
  wire odd_event      = frame_busy & ((g2_write_q & g2_odd_word) | g3_build_q) & cycle[2:0] == 3'd2;
  wire g2_even_event  = frame_busy & g2_write_q & ~g2_odd_word & cycle[2:0] == 3'd4;
  wire g2_odd_event   = frame_busy & g2_write_q & g2_odd_word & cycle[2:0] == 3'd5;
  wire l2_even_event  = frame_busy & l2_window_q & cycle[2:0] == 3'd6;
  wire l2_odd_event   = frame_busy & l2_window_q & cycle[2:0] == 3'd7;
  wire g3_read_event  = frame_busy & g3_write_q & cycle[3:0] == 4'd8;
  wire g3_write_event = frame_busy & g3_write_q & cycle[3:0] == 4'd11;

  // Merge the new rows into the word just read
  wire [63:0] read_word;
  reg  [63:0] g2_word;
  reg  [63:0] g3_word;
  integer     field;

  always @(*) begin
    g2_word = read_word;
    for (field = 0; field < 5; field = field + 1) begin
      if (g2_write_slot_q == field || g2_write_slot_q == field + 5)
        g2_word[12*field +: 12] = g2_value;
    end

    g3_word = read_word;
    for (field = 0; field < 3; field = field + 1) begin
      if (g3_write_slot_q == field)
        g3_word[24 + 12*field +: 12] = g3_value;
    end
  end

  // Connect the even and odd reads, the G2 write, the L2 reads and the G3 read and write
  wire        g2_event = g2_even_event | g2_odd_event;
  wire [7:0]  g2_address = g2_odd_word ? {g2_odd_position[9:3], 1'b1} : {g2_even_position[9:3], 1'b0};
  wire [6:0]  request = {g3_write_event, g3_read_event, l2_odd_event, l2_even_event,
                         g2_event, odd_event, even_event};
  wire [6:0]  write   = 7'b1000100;
  wire [55:0] address = {g3_write_position[9:4], 2'b01,
                         g3_position[9:4], 2'b01,
                         l2_odd_position[9:3], 1'b1,
                         l2_even_position[9:3], 1'b0,
                         g2_address,
                         odd_position[9:3], 1'b1,
                         even_position[9:3], 1'b0};

  sram_256x64 #(
    .PORTS (7)
  ) u_lvl_c_wrap (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (request),
    .write      (write),
    .address    (address),
    .write_data ({g3_word, 192'd0, g2_word, 128'd0}),
    .read_data  (read_word)
  );

  // Pick a G2 ring row from the even or the odd word
  function [11:0] even_row;
    input [63:0] word;
    input [2:0]  index;
    begin
      case (index)
        3'd1:    even_row = word[23:12];
        3'd2:    even_row = word[35:24];
        3'd3:    even_row = word[47:36];
        3'd4:    even_row = word[59:48];
        default: even_row = word[11:0];
      endcase
    end
  endfunction

  function [11:0] odd_row;
    input [23:0] word;
    input [2:0]  index;
    begin
      odd_row = index[1] ? word[23:12] : word[11:0];
    end
  endfunction

  function [11:0] g3_row;
    input [35:0] ring;
    input [1:0]  index;
    begin
      case (index)
        2'd1:    g3_row = ring[23:12];
        2'd2:    g3_row = ring[35:24];
        default: g3_row = ring[11:0];
      endcase
    end
  endfunction

  // Capture the G3 taps from the reads of cycles 8x + 33 and 8x + 34
  // The outer taps take the live G2 row instead where it is real, or where
  // the top row mirrors onto it.
  wire [4:0] tap_live = {g3_tap4_live_q, 3'd0, g3_tap0_live_q};
  integer    tap;

  always @(posedge clk) begin
    for (tap = 0; tap < 5; tap = tap + 1) begin
      if (cycle[2:0] == 3'd4 && tap_live[tap])
        g3_taps[12*tap +: 12] <= g2_value;
      else if (cycle[2:0] == 3'd4 && g3_tap_slot_q[3*tap +: 3] < 3'd5)
        g3_taps[12*tap +: 12] <= even_row(read_word, g3_tap_slot_q[3*tap +: 3]);
      else if (cycle[2:0] == 3'd5 && !tap_live[tap] && g3_tap_slot_q[3*tap +: 3] >= 3'd5)
        g3_taps[12*tap +: 12] <= odd_row(read_word[23:0], g3_tap_slot_q[3*tap +: 3]);
    end
  end

  // Capture the L2 column from the reads of cycles 8x + 54 and 8x + 55
  always @(posedge clk) begin
    for (tap = 0; tap < 5; tap = tap + 1) begin
      if (cycle[2:0] == 3'd1 && l2_tap_slot_q[3*tap +: 3] < 3'd5)
        l2_column[12*tap +: 12] <= even_row(read_word, l2_tap_slot_q[3*tap +: 3]);
      if (cycle[2:0] == 3'd2 && l2_tap_slot_q[3*tap +: 3] >= 3'd5)
        l2_column[12*tap +: 12] <= odd_row(read_word[23:0], l2_tap_slot_q[3*tap +: 3]);
    end
  end

  // Capture the O3 rows from the odd word of even columns
  always @(posedge clk) begin
    if (cycle[3:0] == 4'd10) begin
      for (tap = 0; tap < 3; tap = tap + 1)
        o3_rows[12*tap +: 12] <= g3_row(read_word[59:24], o3_read_slot_q[2*tap +: 2]);
    end
  end

  // Check the ring order
  // A G2 or G3 row replaces the oldest row of its ring, which no read of the
  // same slot may select, apart from taps that take the live row instead.
  // The checks wait for the first sampled reset, because a simulation may
  // start from a random state. The flag has a start value for the same
  // reason, and synthesis drops it because only the assertions read it.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (rst_n && reset_seen && frame_busy && cycle == 10'd57) begin
      for (tap = 0; tap < 5; tap = tap + 1) begin
        if (g2_write && g3_build && tap >= 1 && tap <= 3)
          assert (g3_tap_slot[3*tap +: 3] != g2_write_slot)
            else $error("level2_memory: G3 tap %0d reads G2 ring slot %0d as it is written", tap, g2_write_slot);
        if (g2_write && l2_window)
          assert (l2_tap_slot[3*tap +: 3] != g2_write_slot)
            else $error("level2_memory: L2 tap %0d reads G2 ring slot %0d as it is written", tap, g2_write_slot);
      end
      if (g3_build && l2_window) begin
        assert (o3_read_slot[3:2] != g3_write_slot && (o3_minus_live || o3_read_slot[1:0] != g3_write_slot) &&
                (o3_plus_live || o3_read_slot[5:4] != g3_write_slot))
          else $error("level2_memory: O3 row read from G3 ring slot %0d as it is written", g3_write_slot);
      end
    end
  end

endmodule
