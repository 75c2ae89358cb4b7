package rop_model_pkg;

  // BEAT TYPES
  localparam bit [1:0] BEAT_QUAD       = 2'd0;
  localparam bit [1:0] BEAT_TILE_START = 2'd1;
  localparam bit [1:0] BEAT_TILE_END   = 2'd2;
  localparam bit [1:0] BEAT_RESERVED   = 2'd3;

  // TILE FORMATS
  localparam bit [1:0] FORMAT_RGBA8    = 2'd0;
  localparam bit [1:0] FORMAT_RGB10A2  = 2'd1;
  localparam bit [1:0] FORMAT_RGB565   = 2'd2;
  localparam bit [1:0] FORMAT_RESERVED = 2'd3;

  // REGISTER MAP
  localparam bit [9:0] ADDR_BLEND   = 10'h000;
  localparam bit [9:0] ADDR_TILE    = 10'h010;
  localparam bit [9:0] ADDR_CONTROL = 10'h020;
  localparam bit [9:0] ADDR_STATUS  = 10'h021;

  localparam bit [31:0] BLEND_CONTROL_RESET = 32'h03C0_0101;  // one, zero, add, mask RGBA, blend off
  localparam bit [31:0] BLEND_CONTROL_MASK  = 32'h07FF_FFFF;
  localparam bit [31:0] TILE_BASE_MASK      = 32'hFFFF_FF80;
  localparam bit [31:0] TILE_PITCH_MASK     = 32'h0003_FF80;

  localparam int TILE_PIXELS = 1024;
  localparam int TILE_ROWS   = 32;

  // Bank reads of one tile's resolve: 8 slices, 128 pixels, both banks of the buffer
  localparam int RESOLVE_READS = 2048;

  // OWNER MAP
  function automatic bit [2:0] owner(bit [3:0] qx, bit [3:0] qy);
    return qx[2:0] ^ {qy[0], qy[1], qy[2]};
  endfunction

  function automatic bit [6:0] bank_address(int unsigned x, int unsigned y);
    bit [4:0] px;
    bit [4:0] py;
    px = x[4:0];
    py = y[4:0];
    return {py[4:1], px[4], py[0], px[0]};
  endfunction

  // FRAGMENT BEATS
  function automatic bit [159:0] quad_beat(bit [3:0] qx, bit [3:0] qy, bit [2:0] state,
                                           bit [127:0] colours, bit [15:0] coverage);
    bit [159:0] beat;
    beat = '0;
    beat[159:158] = BEAT_QUAD;
    beat[127:0]   = colours;
    beat[143:128] = coverage;
    beat[147:144] = qx;
    beat[151:148] = qy;
    beat[154:152] = state;
    return beat;
  endfunction

  function automatic bit [159:0] tile_start_beat(bit [1:0] descriptor);
    bit [159:0] beat;
    beat = '0;
    beat[159:158] = BEAT_TILE_START;
    beat[1:0]     = descriptor;
    return beat;
  endfunction

  function automatic bit [159:0] tile_end_beat();
    bit [159:0] beat;
    beat = '0;
    beat[159:158] = BEAT_TILE_END;
    return beat;
  endfunction

  function automatic bit [1:0] beat_type(bit [159:0] beat);
    return beat[159:158];
  endfunction

  function automatic int unsigned covered_samples(bit [159:0] beat);
    int unsigned count;
    count = 0;
    if (beat[159:158] == BEAT_QUAD)
      for (int k = 0; k < 16; k++)
        count += beat[128 + k];
    return count;
  endfunction

  // BLEND ARITHMETIC
  function automatic int unsigned scale(int unsigned value, int unsigned factor);
    int unsigned product;
    product = value * factor;
    return (product + 128 + ((product + 128) >> 8)) >> 8;
  endfunction

  // For the alpha channel the caller passes alpha values as the channel values.
  function automatic int unsigned factor_value(bit [3:0] code, bit alpha,
                                               int unsigned source, int unsigned destination,
                                               int unsigned constant, int unsigned source_alpha,
                                               int unsigned destination_alpha,
                                               int unsigned constant_alpha);
    case (code)
      4'd0:    return 0;
      4'd1:    return 255;
      4'd2:    return source;
      4'd3:    return 255 - source;
      4'd4:    return destination;
      4'd5:    return 255 - destination;
      4'd6:    return source_alpha;
      4'd7:    return 255 - source_alpha;
      4'd8:    return destination_alpha;
      4'd9:    return 255 - destination_alpha;
      4'd10:   return constant;
      4'd11:   return 255 - constant;
      4'd12:   return constant_alpha;
      4'd13:   return 255 - constant_alpha;
      4'd14: begin
        if (alpha)
          return 255;
        if (source_alpha < 255 - destination_alpha)
          return source_alpha;
        return 255 - destination_alpha;
      end
      default: return 0;
    endcase
  endfunction

  function automatic int unsigned blend_channel(bit [2:0] equation, int unsigned source,
                                                int unsigned destination,
                                                int unsigned source_term,
                                                int unsigned destination_term);
    case (equation)
      3'd1:    return (source_term > destination_term) ? source_term - destination_term : 0;
      3'd2:    return (destination_term > source_term) ? destination_term - source_term : 0;
      3'd3:    return (source < destination) ? source : destination;
      3'd4:    return (source > destination) ? source : destination;
      default: return (source_term + destination_term > 255) ? 255 : source_term + destination_term;
    endcase
  endfunction

  function automatic bit [31:0] blend_sample(bit [31:0] source, bit [31:0] destination,
                                             bit [31:0] control, bit [31:0] constant);
    bit [31:0]   result;
    bit          alpha;
    bit [3:0]    source_factor;
    bit [3:0]    destination_factor;
    bit [2:0]    equation;
    int unsigned s;
    int unsigned d;
    int unsigned c;
    int unsigned source_term;
    int unsigned destination_term;
    int unsigned value;
    for (int channel = 0; channel < 4; channel++) begin
      alpha              = (channel == 3);
      source_factor      = alpha ? control[11:8] : control[3:0];
      destination_factor = alpha ? control[15:12] : control[7:4];
      equation           = alpha ? control[21:19] : control[18:16];
      s = 32'(source[8*channel +: 8]);
      d = 32'(destination[8*channel +: 8]);
      c = 32'(constant[8*channel +: 8]);
      source_term = scale(s, factor_value(source_factor, alpha, s, d, c,
                                          32'(source[31:24]), 32'(destination[31:24]),
                                          32'(constant[31:24])));
      destination_term = scale(d, factor_value(destination_factor, alpha, s, d, c,
                                               32'(source[31:24]), 32'(destination[31:24]),
                                               32'(constant[31:24])));
      value = blend_channel(equation, s, d, source_term, destination_term);
      if (!control[26])
        value = s;
      if (!control[22 + channel])
        value = d;
      result[8*channel +: 8] = value[7:0];
    end
    return result;
  endfunction

  // RESOLVE AND PACKING
  function automatic bit [31:0] resolve_pixel(bit [31:0] sample0, bit [31:0] sample1,
                                              bit [31:0] sample2, bit [31:0] sample3,
                                              bit [1:0] format);
    int unsigned sum [4];
    int unsigned c8 [4];
    int unsigned c10 [3];
    int unsigned a2;
    int unsigned r5;
    int unsigned g6;
    int unsigned b5;
    for (int channel = 0; channel < 4; channel++) begin
      sum[channel] = 32'(sample0[8*channel +: 8]) + 32'(sample1[8*channel +: 8])
                   + 32'(sample2[8*channel +: 8]) + 32'(sample3[8*channel +: 8]);
      c8[channel] = (sum[channel] + 2) >> 2;
    end
    case (format)
      FORMAT_RGB10A2: begin
        for (int channel = 0; channel < 3; channel++)
          c10[channel] = sum[channel] + ((3 * sum[channel] + 512) >> 10);
        a2 = (3 * c8[3] + 128) >> 8;
        return {a2[1:0], c10[2][9:0], c10[1][9:0], c10[0][9:0]};
      end
      FORMAT_RGB565: begin
        r5 = (31 * c8[0] + 128) >> 8;
        g6 = (63 * c8[1] + 128) >> 8;
        b5 = (31 * c8[2] + 128) >> 8;
        return {16'h0000, b5[4:0], g6[5:0], r5[4:0]};
      end
      default:
        return {c8[3][7:0], c8[2][7:0], c8[1][7:0], c8[0][7:0]};
    endcase
  endfunction

  // ONE TILE: SAMPLES, RESOLVE AND THE IMAGE IN MEMORY
  class rop_tile;
    int unsigned id;
    bit [31:0]   base;
    bit [15:0]   pitch;
    bit [1:0]    format;
    bit [31:0]   clear;
    bit [31:0]   sample [TILE_PIXELS][4];
    int unsigned quads;
    bit          written [TILE_PIXELS][2];  // word w of a pixel has had a job in this tile
    int unsigned word_jobs;
    int unsigned repeat_jobs;               // jobs on a word that an earlier job wrote

    function new(int unsigned tile_id, bit [31:0] tile_base, bit [15:0] tile_pitch,
                 bit [1:0] tile_format, bit [31:0] clear_colour);
      id     = tile_id;
      base   = tile_base & TILE_BASE_MASK;
      pitch  = tile_pitch & 16'hFF80;
      format = tile_format;
      clear  = clear_colour;
      quads  = 0;
      word_jobs   = 0;
      repeat_jobs = 0;
      // An unwritten sample reads as the clear colour
      for (int p = 0; p < TILE_PIXELS; p++) begin
        for (int k = 0; k < 4; k++)
          sample[p][k] = clear_colour;
        written[p][0] = 0;
        written[p][1] = 0;
      end
    endfunction

    function void blend_quad(bit [159:0] beat, bit [31:0] control, bit [31:0] constant);
      int unsigned qx;
      int unsigned qy;
      int unsigned x;
      int unsigned y;
      bit [31:0]   colour;
      bit [3:0]    coverage;
      qx = 32'(beat[147:144]);
      qy = 32'(beat[151:148]);
      quads++;
      for (int p = 0; p < 4; p++) begin
        x        = 2 * qx + (p & 1);
        y        = 2 * qy + (p >> 1);
        colour   = beat[32*p +: 32];
        coverage = beat[128 + 4*p +: 4];
        for (int k = 0; k < 4; k++)
          if (coverage[k])
            sample[32*y + x][k] = blend_sample(colour, sample[32*y + x][k], control, constant);

        // One word job per covered word, which reads its bank only after an earlier write
        for (int w = 0; w < 2; w++)
          if (coverage[2*w] || coverage[2*w + 1]) begin
            word_jobs++;
            if (written[32*y + x][w])
              repeat_jobs++;
            written[32*y + x][w] = 1;
          end
      end
    endfunction

    function bit [31:0] pixel(int unsigned x, int unsigned y);
      int unsigned p;
      p = 32 * y + x;
      return resolve_pixel(sample[p][0], sample[p][1], sample[p][2], sample[p][3], format);
    endfunction

    function int unsigned row_beats();
      return (format == FORMAT_RGB565) ? 4 : 8;
    endfunction

    function bit [31:0] row_address(int unsigned y);
      return base + y * pitch;
    endfunction

    function bit [127:0] row_beat(int unsigned y, int unsigned beat);
      bit [127:0] data;
      bit [31:0]  value;
      data = '0;
      if (format == FORMAT_RGB565) begin
        for (int i = 0; i < 8; i++) begin
          value = pixel(8 * beat + i, y);
          data[16*i +: 16] = value[15:0];
        end
      end else begin
        for (int i = 0; i < 4; i++)
          data[32*i +: 32] = pixel(4 * beat + i, y);
      end
      return data;
    endfunction

    // Resolve word of one slice, as it leaves on r_data
    function bit [63:0] slice_word(int unsigned slice, int unsigned index);
      int unsigned y;
      int unsigned half;
      int unsigned qx;
      int unsigned qy;
      bit [31:0]   left;
      bit [31:0]   right;
      y    = index / 2;
      half = index % 2;
      qy   = y / 2;
      qx   = 0;
      for (int candidate = 0; candidate < 16; candidate++)
        if (owner(candidate[3:0], qy[3:0]) == slice[2:0] && (candidate / 8) == half)
          qx = candidate;
      left  = pixel(2 * qx, y);
      right = pixel(2 * qx + 1, y);
      if (format == FORMAT_RGB565)
        return {32'h0, right[15:0], left[15:0]};
      return {right, left};
    endfunction
  endclass

  // REGISTER RING NODE
  class rop_ring_node;
    bit [31:0] blend_word [16];
    bit [31:0] tile_base [4];
    bit [31:0] tile_pitch [4];
    bit [31:0] tile_clear [4];

    function new();
      reset();
    endfunction

    function void reset();
      for (int w = 0; w < 16; w++)
        blend_word[w] = (w % 2 == 0) ? BLEND_CONTROL_RESET : 32'h0;
      for (int d = 0; d < 4; d++) begin
        tile_base[d]  = 32'h0;
        tile_pitch[d] = 32'h0;
        tile_clear[d] = 32'h0;
      end
    endfunction

    function void copy_from(rop_ring_node other);
      for (int w = 0; w < 16; w++)
        blend_word[w] = other.blend_word[w];
      for (int d = 0; d < 4; d++) begin
        tile_base[d]  = other.tile_base[d];
        tile_pitch[d] = other.tile_pitch[d];
        tile_clear[d] = other.tile_clear[d];
      end
    endfunction

    function bit same_as(rop_ring_node other);
      for (int w = 0; w < 16; w++)
        if (blend_word[w] != other.blend_word[w])
          return 0;
      for (int d = 0; d < 4; d++)
        if (tile_base[d] != other.tile_base[d] || tile_pitch[d] != other.tile_pitch[d]
            || tile_clear[d] != other.tile_clear[d])
          return 0;
      return 1;
    endfunction

    function bit [31:0] read(bit [9:0] address, bit [31:0] status);
      if (address < ADDR_TILE)
        return blend_word[address[3:0]];
      if (address < ADDR_CONTROL) begin
        case (address[1:0])
          2'd0:    return tile_base[address[3:2]];
          2'd1:    return tile_pitch[address[3:2]];
          2'd2:    return tile_clear[address[3:2]];
          default: return 32'h0;
        endcase
      end
      if (address == ADDR_STATUS)
        return status;
      return 32'h0;
    endfunction

    // Returns 1 for a write that clears the sticky error
    function bit write(bit [9:0] address, bit [31:0] data);
      if (address < ADDR_TILE) begin
        blend_word[address[3:0]] = address[0] ? data : (data & BLEND_CONTROL_MASK);
        return 0;
      end
      if (address < ADDR_CONTROL) begin
        case (address[1:0])
          2'd0:    tile_base[address[3:2]]  = data & TILE_BASE_MASK;
          2'd1:    tile_pitch[address[3:2]] = data & TILE_PITCH_MASK;
          2'd2:    tile_clear[address[3:2]] = data;
          default: ;
        endcase
        return 0;
      end
      return (address == ADDR_CONTROL) && data[0];
    endfunction

    // One flit through the node in one ring cycle
    function bit [47:0] pass(bit [47:0] flit_in, bit in_reset, bit [31:0] status,
                             output bit served, output bit error_clear);
      bit       is_write;
      bit [3:0] hop;
      bit [9:0] address;
      is_write    = flit_in[47];
      hop         = flit_in[45:42];
      address     = flit_in[41:32];
      served      = 0;
      error_clear = 0;
      if (flit_in[46])
        return flit_in;
      if (hop != 4'd0)
        return {is_write, 1'b0, hop - 4'd1, address, flit_in[31:0]};
      if (in_reset)
        return {is_write, 1'b0, 4'd15, address, flit_in[31:0]};
      served = 1;
      if (is_write) begin
        error_clear = write(address, flit_in[31:0]);
        return {is_write, 1'b1, 4'd0, address, flit_in[31:0]};
      end
      return {is_write, 1'b1, 4'd0, address, read(address, status)};
    endfunction

    function bit [31:0] descriptor_base(bit [1:0] descriptor);
      return tile_base[descriptor];
    endfunction

    function bit [15:0] descriptor_pitch(bit [1:0] descriptor);
      return tile_pitch[descriptor][15:0];
    endfunction

    function bit [1:0] descriptor_format(bit [1:0] descriptor);
      return tile_pitch[descriptor][17:16];
    endfunction

    function bit [31:0] descriptor_clear(bit [1:0] descriptor);
      return tile_clear[descriptor];
    endfunction
  endclass

  function automatic bit [47:0] make_flit(bit is_write, bit acknowledge, bit [3:0] hop,
                                          bit [9:0] address, bit [31:0] data);
    return {is_write, acknowledge, hop, address, data};
  endfunction

  function automatic bit [31:0] status_word(bit idle, bit error, bit [15:0] tiles_done);
    return {tiles_done, 14'h0, error, idle};
  endfunction

endpackage
