// Remap lane
module remap_lane (
  input  wire         clk,
  input  wire [11:0]  tap,
  input  wire [11:0]  center,
  input  wire [159:0] curve,
  input  wire [11:0]  center_r1,
  output wire [11:0]  remapped
);

  // E0 window register
  reg [11:0] window_q;

  always @(posedge clk) begin
    window_q <= tap;
  end

  // Carries of first - second into bits 9 to 12
  // The segment select waits only for the magnitude's upper three bits, so
  // their carries come from a tree over the lower nine bits rather than from
  // the chain of the whole difference.
  function [3:0] upper_carries;
    input [11:0] first;
    input [11:0] second;
    reg   [11:0] generate_bits;
    reg   [11:0] propagate_bits;
    reg   [3:0]  generate_pairs;
    reg   [3:0]  propagate_pairs;
    reg   [1:0]  generate_quads;
    reg   [1:0]  propagate_quads;
    reg          generate_low;
    reg          propagate_low;
    reg          carry_9;
    reg          carry_10;
    reg          carry_11;
    integer      pair;
    begin
      generate_bits  = first & ~second;
      propagate_bits = first | ~second;
      for (pair = 0; pair < 4; pair = pair + 1) begin
        generate_pairs[pair]  = generate_bits[2*pair+1] | propagate_bits[2*pair+1] & generate_bits[2*pair];
        propagate_pairs[pair] = propagate_bits[2*pair+1] & propagate_bits[2*pair];
      end
      for (pair = 0; pair < 2; pair = pair + 1) begin
        generate_quads[pair]  = generate_pairs[2*pair+1] | propagate_pairs[2*pair+1] & generate_pairs[2*pair];
        propagate_quads[pair] = propagate_pairs[2*pair+1] & propagate_pairs[2*pair];
      end
      generate_low  = generate_bits[8] | propagate_bits[8] & (generate_quads[1] | propagate_quads[1] & generate_quads[0]);
      propagate_low = propagate_bits[8] & propagate_quads[1] & propagate_quads[0];
      carry_9       = generate_low | propagate_low;
      carry_10      = generate_bits[9] | propagate_bits[9] & carry_9;
      carry_11      = generate_bits[10] | propagate_bits[10] & carry_10;
      upper_carries = {generate_bits[11] | propagate_bits[11] & carry_11, carry_11, carry_10, carry_9};
    end
  endfunction

  // R1 difference, magnitude and segment
  wire [3:0]  rising_carries  = upper_carries(window_q, center);
  wire [3:0]  falling_carries = upper_carries(center, window_q);
  wire        negative        = !rising_carries[3];
  wire [11:0] rising          = window_q - center;
  wire [11:0] falling         = center - window_q;
  wire [2:0]  rising_upper    = window_q[11:9] ^ ~center[11:9] ^ rising_carries[2:0];
  wire [2:0]  falling_upper   = center[11:9] ^ ~window_q[11:9] ^ falling_carries[2:0];
  wire [11:0] magnitude       = negative ? {falling_upper, falling[8:0]} : {rising_upper, rising[8:0]};
  wire [19:0] segment         = curve[20*magnitude[11:9] +: 20];

  // Keep the difference in sign and magnitude form, so that R2 can tell the
  // center value by a zero magnitude and zero the offset there.
  reg [12:0] r1_difference;
  reg [7:0]  r1_slope;
  reg [11:0] r1_offset;

  always @(posedge clk) begin
    r1_difference <= {negative, magnitude};
    r1_slope      <= segment[19:12];
    r1_offset     <= segment[11:0];
  end

  wire       r1_sign = r1_difference[12];
  wire [8:0] r1_low  = r1_difference[8:0];

  // Add three words without carrying
  function [33:0] compress;
    input [16:0] first;
    input [16:0] second;
    input [16:0] third;
    begin
      compress[16:0]  = first ^ second ^ third;
      compress[33:17] = {(first[15:0] & second[15:0]) | (first[15:0] & third[15:0]) | (second[15:0] & third[15:0]), 1'b0};
    end
  endfunction

  // R2 slope product plus 64, kept as two words
  // The rows are never negative and their sum stays below 2^17, so no carry
  // leaves the words, and the product's upper ten bits are the sum of the two
  // words' upper bits and the carry out of their lower seven bits. That carry
  // goes into the center's sum below, so the product needs no carry chain.
  wire [16:0] rows [0:8];

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : product_rows
      assign rows[bit_index] = r1_low[bit_index] ? {1'b0, r1_slope} << bit_index : 17'd0;
    end
  endgenerate

  wire [33:0] level1_a = compress(rows[0], rows[1], rows[2]);
  wire [33:0] level1_b = compress(rows[3], rows[4], rows[5]);
  wire [33:0] level1_c = compress(rows[6], rows[7], rows[8]);
  wire [33:0] level2_a = compress(level1_a[16:0], level1_a[33:17], level1_b[16:0]);
  wire [33:0] level2_b = compress(level1_b[33:17], level1_c[16:0], level1_c[33:17]);
  wire [33:0] level3   = compress(level2_a[16:0], level2_a[33:17], level2_b[16:0]);
  wire [33:0] level4   = compress(level3[16:0], level3[33:17], level2_b[33:17]);
  wire [33:0] product  = compress(level4[16:0], level4[33:17], 17'd64);
  wire [7:0]  product_low = product[6:0] + product[23:17];
  wire [13:0] round       = {13'd0, product_low[7]};

  // Move the center by the offset and the product's rounding carry
  // f = offset + ((slope * low + 64) >> 7) holds exactly, since the offset
  // counts in units of 128 in the product's sum. The offset is zero on the
  // center value.
  wire [11:0] offset = r1_difference[11:0] == 12'd0 ? 12'd0 : r1_offset;

  reg        r2_sign;
  reg [9:0]  r2_product_sum;
  reg [9:0]  r2_product_carry;
  reg [13:0] r2_base;

  always @(posedge clk) begin
    r2_sign          <= r1_sign;
    r2_product_sum   <= product[16:7];
    r2_product_carry <= product[33:24];
    r2_base          <= r1_sign ? {2'b00, center_r1} - {2'b00, offset} - round
                                : {2'b00, center_r1} + {2'b00, offset} + round;
  end

  // R3 apply the rest of the product and clamp
  wire [14:0] raised  = {r2_base[13], r2_base} + {5'd0, r2_product_sum} + {5'd0, r2_product_carry};
  wire [14:0] lowered = {r2_base[13], r2_base} - {5'd0, r2_product_sum} - {5'd0, r2_product_carry};

  reg [11:0] r3_value;

  always @(posedge clk) begin
    if (r2_sign)
      r3_value <= lowered[14] ? 12'd0 : lowered[11:0];
    else
      r3_value <= raised[14:12] != 3'b000 ? 12'hfff : raised[11:0];
  end

  assign remapped = r3_value;

endmodule
