// Blend of one RGBA8 sample in two pipeline stages.
module rop_blender (
  input  wire        clk,
  input  wire        test_mode,
  input  wire        load,         // stage-1 register loads at this edge
  input  wire [31:0] source,       // S, RGBA8, R in [7:0]
  input  wire [31:0] destination,  // D, already chosen: forward, clear colour or bank
  input  wire        covered,      // low: result is D
  input  wire [26:0] control,      // blend-state word 0, bits 26:0
  input  wire [31:0] constant,     // blend-state word 1
  output wire [31:0] result        // stage 2: combinational from the stage-1 register
);

  // ARITHMETIC HELPERS

  // Radix-4 digits of a value, one-hot {3, 2, 1} per digit
  function [11:0] digits;
    input [7:0] value;
    integer j;
    begin
      for (j = 0; j < 4; j = j + 1) begin
        digits[3*j] = ~value[2*j+1] & value[2*j];
        digits[3*j+1] = value[2*j+1] & ~value[2*j];
        digits[3*j+2] = value[2*j+1] & value[2*j];
      end
    end
  endfunction

  // Digits of a value or, with invert set, of 255 minus the value
  function [11:0] digits_of;
    input [7:0] value;
    input       invert;
    begin
      digits_of = digits(value ^ {8{invert}});
    end
  endfunction

  // Carry out of a + b + carry_in, Kogge-Stone
  function carry8;
    input [7:0] a;
    input [7:0] b;
    input       carry_in;
    reg   [7:0] generate_bits;
    reg   [7:0] propagate_bits;
    integer     span;
    integer     i;
    begin
      generate_bits = a & b;
      propagate_bits = a | b;
      for (span = 1; span < 8; span = span * 2)
        for (i = 7; i >= span; i = i - 1) begin
          generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
        end
      carry8 = generate_bits[7] | (propagate_bits[7] & carry_in);
    end
  endfunction

  // a + b + carry_in, Kogge-Stone with the carry in applied last
  function [7:0] sum8;
    input [7:0] a;
    input [7:0] b;
    input       carry_in;
    reg   [7:0] half;
    reg   [7:0] generate_bits;
    reg   [7:0] propagate_bits;
    integer     span;
    integer     i;
    begin
      half = a ^ b;
      generate_bits = a & b;
      propagate_bits = half;
      for (span = 1; span < 8; span = span * 2)
        for (i = 7; i >= span; i = i - 1) begin
          generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
        end
      sum8[0] = half[0] ^ carry_in;
      for (i = 1; i < 8; i = i + 1)
        sum8[i] = half[i] ^ (generate_bits[i-1] | (propagate_bits[i-1] & carry_in));
    end
  endfunction

  // a + b, Kogge-Stone, complemented when invert is set
  function [15:0] sum16;
    input [15:0] a;
    input [15:0] b;
    input        invert;
    reg   [15:0] half;
    reg   [15:0] generate_bits;
    reg   [15:0] propagate_bits;
    integer      span;
    integer      i;
    begin
      half = a ^ b;
      generate_bits = a & b;
      propagate_bits = half;
      for (span = 1; span < 16; span = span * 2)
        for (i = 15; i >= span; i = i - 1) begin
          generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
        end
      sum16[0] = half[0] ^ invert;
      for (i = 1; i < 16; i = i + 1)
        sum16[i] = (half[i] ^ invert) ^ generate_bits[i-1];
    end
  endfunction

  // One radix-4 partial product
  function [9:0] multiple;
    input [2:0] digit;
    input [9:0] single;
    input [9:0] double;
    input [9:0] triple;
    begin
      multiple = ({10{digit[0]}} & single) | ({10{digit[1]}} & double) | ({10{digit[2]}} & triple);
    end
  endfunction

  // Product of a value and a factor given as radix-4 digit selects, complemented when invert is set
  function [15:0] product;
    input [7:0]  value;
    input [11:0] digit_selects;
    input        invert;
    reg   [9:0]  single;
    reg   [9:0]  double;
    reg   [9:0]  triple;
    reg   [15:0] row0;
    reg   [15:0] row1;
    reg   [15:0] row2;
    reg   [15:0] row3;
    reg   [15:0] partial_sum;
    reg   [15:0] partial_carry;
    reg   [15:0] mixed;
    reg   [15:0] sum_row;
    reg   [15:0] carry_row;
    begin
      single = {2'd0, value};
      double = {1'd0, value, 1'd0};
      triple = single + double;

      row0 = {6'd0, multiple(digit_selects[2:0], single, double, triple)};
      row1 = {4'd0, multiple(digit_selects[5:3], single, double, triple), 2'd0};
      row2 = {2'd0, multiple(digit_selects[8:6], single, double, triple), 4'd0};
      row3 = {multiple(digit_selects[11:9], single, double, triple), 6'd0};

      // 4:2 compression, the fourth row meets the first carries
      partial_sum = row0 ^ row1 ^ row2;
      partial_carry = {(row0[14:0] & row1[14:0]) | (row0[14:0] & row2[14:0]) | (row1[14:0] & row2[14:0]),
                       1'd0};
      mixed = row3 ^ partial_carry;
      sum_row = partial_sum ^ mixed;
      carry_row = {(partial_sum[14:0] & row3[14:0]) | (partial_sum[14:0] & partial_carry[14:0])
                   | (row3[14:0] & partial_carry[14:0]), 1'd0};

      product = sum16(sum_row, carry_row, invert);
    end
  endfunction

  // Factor as digit selects. Bits 3:1 of the code pick the value and bit 0 complements it, so the
  // complement is taken in parallel with the decode.
  function [11:0] factor;
    input [3:0]  code;
    input        alpha;
    input [7:0]  source_channel;
    input [7:0]  destination_channel;
    input [7:0]  source_alpha;
    input [7:0]  destination_alpha;
    input [7:0]  constant_channel;
    input [7:0]  constant_alpha;
    input        saturate_source;    // S.a is below 255 - D.a
    reg   [7:0]  group;
    reg   [11:0] common;
    reg   [11:0] saturate_high;
    reg   [11:0] saturate_low;
    integer      g;
    begin
      for (g = 0; g < 8; g = g + 1)
        group[g] = (code[3:1] == g[2:0]);
      common = ({12{group[0]}} & digits_of(8'h00, code[0]))
             | ({12{group[1]}} & digits_of(source_channel, code[0]))
             | ({12{group[2]}} & digits_of(destination_channel, code[0]))
             | ({12{group[3]}} & digits_of(source_alpha, code[0]))
             | ({12{group[4]}} & digits_of(destination_alpha, code[0]))
             | ({12{group[5]}} & digits_of(constant_channel, code[0]))
             | ({12{group[6]}} & digits_of(constant_alpha, code[0]));
      if (alpha) begin
        saturate_high = {12{group[7] & ~code[0]}} & digits(8'hFF);
        saturate_low = saturate_high;
      end else begin
        saturate_high = {12{group[7] & ~code[0]}} & digits(source_alpha);
        saturate_low = {12{group[7] & ~code[0]}} & digits(~destination_alpha);
      end
      factor = saturate_source ? (common | saturate_high) : (common | saturate_low);
    end
  endfunction

  // STAGE 1: FACTORS AND PRODUCTS

  wire [7:0]  source_alpha = source[31:24];
  wire [7:0]  destination_alpha = destination[31:24];
  wire [7:0]  constant_alpha = constant[31:24];
  wire        saturate_source = ~carry8(source_alpha, destination_alpha, 1'b1);

  // Channel controls
  // The equation flags are cleared in channels that keep D or pass S. This gives each colour channel
  // its own flag registers, which would otherwise merge into one with a fanout of about 35.
  wire [2:0]  colour_equation = control[18:16];
  wire [2:0]  alpha_equation = control[21:19];
  wire [3:0]  keep_next = ~control[25:22] | {4{~covered}};
  wire [3:0]  blend_next = ~keep_next & {4{control[26]}};
  wire [3:0]  pass_next = ~keep_next & {4{~control[26]}};
  wire [3:0]  subtract_next = blend_next & {alpha_equation == 3'd1, {3{colour_equation == 3'd1}}};
  wire [3:0]  reverse_next = blend_next & {alpha_equation == 3'd2, {3{colour_equation == 3'd2}}};
  wire [3:0]  minimum_next = blend_next & {alpha_equation == 3'd3, {3{colour_equation == 3'd3}}};
  wire [3:0]  maximum_next = blend_next & {alpha_equation == 3'd4, {3{colour_equation == 3'd4}}};

  // The subtracted term is registered complemented, which takes the inversion out of stage 2
  wire [63:0] source_term;       // channel c at [16c +: 16]
  wire [63:0] destination_term;

  genvar channel;
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : stage1
      wire        alpha = (channel == 3);
      wire [3:0]  source_code = alpha ? control[11:8] : control[3:0];
      wire [3:0]  destination_code = alpha ? control[15:12] : control[7:4];
      wire [7:0]  source_channel = source[8*channel +: 8];
      wire [7:0]  destination_channel = destination[8*channel +: 8];
      wire [7:0]  constant_channel = constant[8*channel +: 8];

      wire [11:0] source_factor = factor(source_code, alpha, source_channel, destination_channel,
                                         source_alpha, destination_alpha, constant_channel, constant_alpha,
                                         saturate_source);
      wire [11:0] destination_factor = factor(destination_code, alpha, source_channel, destination_channel,
                                              source_alpha, destination_alpha, constant_channel,
                                              constant_alpha, saturate_source);

      assign source_term[16*channel +: 16] = product(source_channel, source_factor,
                                                     reverse_next[channel]);
      assign destination_term[16*channel +: 16] = product(destination_channel, destination_factor,
                                                          subtract_next[channel]);
    end
  endgenerate

  // STAGE-1 REGISTER

  // No reset on this datapath register, because the lane qualifies every result with its own valid bits.
  wire        stage_clock;

  rop_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(test_mode),
    .gclk       (stage_clock)
  );

  reg  [63:0] source_product;
  reg  [63:0] destination_product;
  reg  [31:0] source_held;
  reg  [31:0] destination_held;
  reg  [3:0]  keep;               // per channel: result is D
  reg  [3:0]  pass;               // per channel: result is S
  reg  [3:0]  subtract;           // per channel, equation decoded
  reg  [3:0]  reverse_subtract;
  reg  [3:0]  minimum;
  reg  [3:0]  maximum;

  always @(posedge stage_clock) begin
    source_product <= source_term;
    destination_product <= destination_term;
    source_held <= source;
    destination_held <= destination;
    keep <= keep_next;
    pass <= pass_next;
    subtract <= subtract_next;
    reverse_subtract <= reverse_next;
    minimum <= minimum_next;
    maximum <= maximum_next;
  end

  // STAGE 2: ROUNDING, EQUATION AND MERGE

  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : stage2
      wire        difference = subtract[channel] | reverse_subtract[channel];

      wire [7:0]  source_channel = source_held[8*channel +: 8];
      wire [7:0]  destination_channel = destination_held[8*channel +: 8];

      // Rounded term = p[15:8] + p[7] + carry of ((p + 128) mod 256) + ((p + 128) >> 8). On a complemented
      // product the same carry logic gives the complemented carry, which is what the subtracted term needs.
      wire [15:0] source_p = source_product[16*channel +: 16];
      wire [15:0] destination_p = destination_product[16*channel +: 16];
      wire        source_half = source_p[7];
      wire        destination_half = destination_p[7];
      wire        source_late = carry8({~source_half, source_p[6:0]}, source_p[15:8], source_half);
      wire        destination_late = carry8({~destination_half, destination_p[6:0]}, destination_p[15:8],
                                            destination_half);

      // High bytes as operands, the subtracted one is already complemented
      wire [8:0]  source_operand = {reverse_subtract[channel], source_p[15:8]};
      wire [8:0]  destination_operand = {subtract[channel], destination_p[15:8]};

      // Half bits as a third row: their sum, or their difference for an equation that subtracts
      wire        half_borrow = difference & ~source_half & ~destination_half;
      wire [8:0]  half_row = {{7{half_borrow}},
                              half_borrow | (~difference & source_half & destination_half),
                              source_half ^ destination_half ^ difference};

      wire [8:0]  partial_sum = source_operand ^ destination_operand ^ half_row;
      wire [8:1]  partial_carry = (source_operand[7:0] & destination_operand[7:0])
                                | (source_operand[7:0] & half_row[7:0])
                                | (destination_operand[7:0] & half_row[7:0]);
      wire        low_carry = (partial_sum[0] & source_late) | (partial_sum[0] & destination_late)
                            | (source_late & destination_late);
      wire [8:0]  total = {sum8(partial_sum[8:1], partial_carry, low_carry),
                           partial_sum[0] ^ source_late ^ destination_late};

      // Clamp, bit 8 is overflow of a sum or sign of a difference
      wire [7:0]  arithmetic = difference ? (total[7:0] & {8{~total[8]}}) : (total[7:0] | {8{total[8]}});

      wire        source_smaller = (source_channel < destination_channel);
      wire [7:0]  lower = source_smaller ? source_channel : destination_channel;
      wire [7:0]  upper = source_smaller ? destination_channel : source_channel;

      wire [7:0]  bypass = keep[channel] ? destination_channel
                         : pass[channel] ? source_channel
                         : minimum[channel] ? lower
                         : upper;
      wire        use_bypass = keep[channel] | pass[channel] | minimum[channel] | maximum[channel];

      assign result[8*channel +: 8] = use_bypass ? bypass : arithmetic;
    end
  endgenerate

endmodule
