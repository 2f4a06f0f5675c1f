// Level-0 delay line
module delay_line (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        frame_busy,
  input  wire [9:0]  cycle,
  input  wire [11:0] pixel,

  input  wire        write_row,
  input  wire [10:0] write_base,
  input  wire        fifth_read,
  input  wire [10:0] fifth_base,
  input  wire        g1_read,
  input  wire [43:0] g1_base,
  input  wire        window_read,
  input  wire [10:0] window_base,

  output wire [59:0] g1_taps,
  output wire [11:0] window_pixel
);

  localparam LAST_WORD = 8'd170;

  // Count the words of phase 0
  // Phase p touches word w in cycle 6w + 5 + p of its slot; the other
  // phases follow phase 0 through a delay chain, so a slot's last words
  // overlap the next slot's first ones without disturbing them.
  reg       sequence_active;
  reg [2:0] sequence_step;
  reg [7:0] sequence_word;
  reg [1:0] sequence_macro;
  reg [5:0] sequence_address;

  always @(posedge clk) begin
    if (!rst_n) begin
      sequence_active  <= 1'b0;
      sequence_step    <= 3'd0;
      sequence_word    <= 8'd0;
      sequence_macro   <= 2'd0;
      sequence_address <= 6'd0;
    end else if (frame_busy && cycle == 10'd4) begin
      sequence_active  <= 1'b1;
      sequence_step    <= 3'd0;
      sequence_word    <= 8'd0;
      sequence_macro   <= 2'd0;
      sequence_address <= 6'd0;
    end else if (sequence_active) begin
      if (sequence_step == 3'd5) begin
        sequence_step    <= 3'd0;
        sequence_word    <= sequence_word + 8'd1;
        sequence_macro   <= sequence_macro == 2'd2 ? 2'd0 : sequence_macro + 2'd1;
        sequence_address <= sequence_address + {5'd0, sequence_macro == 2'd2};
      end else begin
        sequence_step <= sequence_step + 3'd1;
      end
      if (sequence_word == LAST_WORD && sequence_step == 3'd3)
        sequence_active <= 1'b0;
    end
  end

  wire word_event = sequence_active && sequence_step == 3'd0;

  // Delay the word events
  reg [14:1] event_delay;
  reg [1:0]  macro_delay   [1:14];
  reg [5:0]  address_delay [1:5];
  integer    stage;

  always @(posedge clk) begin
    if (!rst_n)
      event_delay <= 14'd0;
    else
      event_delay <= {event_delay[13:1], word_event};
    macro_delay[1]   <= sequence_macro;
    address_delay[1] <= sequence_address;
    for (stage = 2; stage <= 14; stage = stage + 1)
      macro_delay[stage] <= macro_delay[stage-1];
    for (stage = 2; stage <= 5; stage = stage + 1)
      address_delay[stage] <= address_delay[stage-1];
  end

  // Latch each phase's slot constants before its first word
  reg        write_q;
  reg        fifth_q;
  reg [10:0] base0_q;
  reg [4:1]  g1_q;
  reg [10:0] base_q [1:4];
  reg        window_q;
  reg [10:0] base5_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_q  <= 1'b0;
      fifth_q  <= 1'b0;
      g1_q     <= 4'd0;
      window_q <= 1'b0;
    end else if (frame_busy) begin
      if (cycle == 10'd4) begin
        write_q <= write_row;
        fifth_q <= fifth_read;
        base0_q <= fifth_read ? fifth_base : write_base;
      end
      for (stage = 1; stage <= 4; stage = stage + 1) begin
        if (cycle == 10'd4 + stage) begin
          g1_q[stage]   <= g1_read;
          base_q[stage] <= g1_base[11*(stage-1) +: 11];
        end
      end
      if (cycle == 10'd9) begin
        window_q <= window_read;
        base5_q  <= window_base;
      end
    end
  end

  // Pack three pixels into a word
  reg [1:0]  pack_count;
  reg [11:0] pack0;
  reg [11:0] pack1;

  always @(posedge clk) begin
    if (cycle == 10'd0)
      pack_count <= 2'd0;
    else if (cycle[0])
      pack_count <= pack_count == 2'd2 ? 2'd0 : pack_count + 2'd1;
    if (cycle[0] && pack_count == 2'd0)
      pack0 <= pixel;
    if (cycle[0] && pack_count == 2'd1)
      pack1 <= pixel;
  end

  wire [11:0] pack2      = sequence_word == LAST_WORD ? 12'd0 : pixel;
  wire [38:0] write_word = {1'b0, pack2, 1'b0, pack1, 1'b0, pack0};

  // Request the six phases
  wire [5:0]  phase_request;
  wire [11:0] phase_macro;
  wire [65:0] phase_address;

  assign phase_request[0]    = word_event & (write_q | fifth_q);
  assign phase_macro[1:0]    = sequence_macro;
  assign phase_address[10:0] = base0_q + {5'd0, sequence_address};

  genvar phase;
  generate
    for (phase = 1; phase <= 4; phase = phase + 1) begin : g1_phase
      assign phase_request[phase]           = event_delay[phase] & g1_q[phase];
      assign phase_macro[2*phase +: 2]      = macro_delay[phase];
      assign phase_address[11*phase +: 11]  = base_q[phase] + {5'd0, address_delay[phase]};
    end
  endgenerate

  assign phase_request[5]     = event_delay[5] & window_q;
  assign phase_macro[11:10]   = macro_delay[5];
  assign phase_address[65:55] = base5_q + {5'd0, address_delay[5]};

  // Instantiate the macros
  wire [38:0] macro_data [0:2];

  genvar macro;
  generate
    for (macro = 0; macro < 3; macro = macro + 1) begin : macros
      wire [5:0] request;
      genvar     port;
      for (port = 0; port < 6; port = port + 1) begin : ports
        assign request[port] = phase_request[port] & phase_macro[2*port +: 2] == macro;
      end

      sram_2048x39 #(
        .INSTANCE (macro),
        .PORTS    (6)
      ) u_wrap (
        .clk        (clk),
        .rst_n      (rst_n),
        .request    (request),
        .write      ({5'd0, write_q}),
        .address    (phase_address),
        .write_data ({195'd0, write_word}),
        .read_data  (macro_data[macro])
      );
    end
  endgenerate

  // Select the macro of a word
  function [38:0] macro_word;
    input [1:0] macro_index;
    begin
      case (macro_index)
        2'd1:    macro_word = macro_data[1];
        2'd2:    macro_word = macro_data[2];
        default: macro_word = macro_data[0];
      endcase
    end
  endfunction

  // Capture the read words
  // Phases 1, 2 and the live or fifth row are held until every G1 tap can
  // load its pixel shifter in the same two cycles. The live word passes two
  // holds because the next slot's first word follows the last one after
  // only four cycles.
  reg [38:0] hold_1;
  reg [38:0] hold_2;
  reg [38:0] hold_written;
  reg [38:0] hold_4;
  reg [38:0] shift_1;
  reg [38:0] shift_2;
  reg [38:0] shift_3;
  reg [38:0] shift_4;
  reg [38:0] shift_live;
  reg [38:0] shift_5;

  always @(posedge clk) begin
    if (word_event)
      hold_written <= write_word;
    if (event_delay[3])
      hold_4 <= fifth_q ? macro_word(macro_delay[3]) : hold_written;
    if (event_delay[4])
      hold_1 <= macro_word(macro_delay[4]);
    if (event_delay[5])
      hold_2 <= macro_word(macro_delay[5]);

    if (event_delay[6])
      shift_live <= hold_4;
    else if (event_delay[8] | event_delay[10])
      shift_live <= {13'd0, shift_live[38:13]};

    if (event_delay[6])
      shift_3 <= macro_word(macro_delay[6]);
    else if (event_delay[8] | event_delay[10])
      shift_3 <= {13'd0, shift_3[38:13]};

    if (event_delay[7]) begin
      shift_1 <= hold_1;
      shift_2 <= hold_2;
      shift_4 <= macro_word(macro_delay[7]);
    end else if (event_delay[9] | event_delay[11]) begin
      shift_1 <= {13'd0, shift_1[38:13]};
      shift_2 <= {13'd0, shift_2[38:13]};
      shift_4 <= {13'd0, shift_4[38:13]};
    end

    if (event_delay[10])
      shift_5 <= macro_word(macro_delay[10]);
    else if (event_delay[12] | event_delay[14])
      shift_5 <= {13'd0, shift_5[38:13]};
  end

  assign g1_taps      = {shift_live[11:0], shift_4[11:0], shift_3[11:0], shift_2[11:0], shift_1[11:0]};
  assign window_pixel = shift_5[11:0];

endmodule
