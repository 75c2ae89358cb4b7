// Tile resolve: four-sample average, format packing and two-pixel words in write-out order.
module rop_resolve (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         start,
  input  wire         start_buffer,
  input  wire [3:0]   formats,          // buffer b at [2*b +: 2]
  input  wire [63:0]  clear_colours,    // buffer b at [32*b +: 32]
  input  wire [511:0] valid_bits,       // bank k at [128*k +: 128]
  input  wire [255:0] bank_rdata,       // bank k at [64*k +: 64]
  input  wire         pop,
  output wire         active,
  output wire         buffer,
  output wire         read,
  output wire [6:0]   address,
  output wire         push,
  output wire [63:0]  push_data,
  output wire         pipeline_busy
);

  localparam [1:0] RGB10A2 = 2'd1;
  localparam [1:0] RGB565 = 2'd2;

  // READ SEQUENCE

  reg        running;
  reg        read_buffer;
  reg  [6:0] pixel_count;     // {y, qx[3], px} of the next pixel
  reg  [3:0] space;           // output words not yet claimed

  // A word claims its output slot when its first pixel is read
  assign read = running & (pixel_count[0] | (space != 4'd0));
  assign address = {pixel_count[6:3], pixel_count[1], pixel_count[2], pixel_count[0]};

  wire claim = read & ~pixel_count[0];

  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      read_buffer <= 1'b0;
      pixel_count <= 7'd0;
      space <= 4'd8;
    end else begin
      if (start) begin
        running <= 1'b1;
        read_buffer <= start_buffer;
        pixel_count <= 7'd0;
      end else if (read) begin
        pixel_count <= pixel_count + 7'd1;
        if (pixel_count == 7'd127)
          running <= 1'b0;
      end
      if (claim & ~pop)
        space <= space - 4'd1;
      else if (pop & ~claim)
        space <= space + 4'd1;
    end
  end

  // STAGE 1: BANK READ

  reg         read_valid;
  reg         samples_valid;
  reg         sums_valid;
  reg         channels_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      samples_valid <= 1'b0;
      sums_valid <= 1'b0;
      channels_valid <= 1'b0;
    end else begin
      read_valid <= read;
      samples_valid <= read_valid;
      sums_valid <= samples_valid;
      channels_valid <= sums_valid;
    end
  end

  wire        read_clock;
  reg         read_second;
  reg         read_from;
  reg  [1:0]  read_format;
  reg  [1:0]  read_words_valid;

  wire [255:0] buffer_valid = read_buffer ? valid_bits[511:256] : valid_bits[255:0];

  rop_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read),
    .test_enable(test_mode),
    .gclk       (read_clock)
  );

  always @(posedge read_clock) begin
    read_second <= pixel_count[0];
    read_from <= read_buffer;
    read_format <= formats[2*read_buffer +: 2];
    read_words_valid[0] <= buffer_valid[{1'b0, address}];
    read_words_valid[1] <= buffer_valid[{1'b1, address}];
  end

  // STAGE 2: SAMPLES WITH CLEAR COLOUR

  // The next tile can take this buffer's context one edge after its last read, which is the edge
  // that samples the clear colour here, so the old colour is still seen.
  wire         samples_clock;
  reg          samples_second;
  reg  [1:0]   samples_format;
  reg  [127:0] samples;

  wire [31:0]  clear_colour = read_from ? clear_colours[63:32] : clear_colours[31:0];
  wire [127:0] read_pixel = read_from ? bank_rdata[255:128] : bank_rdata[127:0];

  rop_clock_gate u_samples_gate (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(test_mode),
    .gclk       (samples_clock)
  );

  always @(posedge samples_clock) begin
    samples_second <= read_second;
    samples_format <= read_format;
    samples[63:0] <= read_words_valid[0] ? read_pixel[63:0] : {clear_colour, clear_colour};
    samples[127:64] <= read_words_valid[1] ? read_pixel[127:64] : {clear_colour, clear_colour};
  end

  // STAGE 3: CHANNEL SUMS

  wire        sums_clock;
  reg         sums_second;
  reg  [1:0]  sums_format;
  reg  [39:0] sums;           // channel c at [10*c +: 10]

  rop_clock_gate u_sums_gate (
    .clk        (clk),
    .enable     (samples_valid),
    .test_enable(test_mode),
    .gclk       (sums_clock)
  );

  genvar channel;
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : add
      wire [9:0] pair_low = {2'd0, samples[8*channel +: 8]} + {2'd0, samples[32+8*channel +: 8]};
      wire [9:0] pair_high = {2'd0, samples[64+8*channel +: 8]} + {2'd0, samples[96+8*channel +: 8]};

      always @(posedge sums_clock) begin
        sums[10*channel +: 10] <= pair_low + pair_high;
      end
    end
  endgenerate

  always @(posedge sums_clock) begin
    sums_second <= samples_second;
    sums_format <= samples_format;
  end

  // STAGE 4: 8-BIT AND 10-BIT CHANNELS

  wire        channels_clock;
  reg         channels_second;
  reg  [1:0]  channels_format;
  reg  [31:0] unorm8;         // channel c at [8*c +: 8]
  reg  [29:0] unorm10;        // red, green, blue at [10*c +: 10]

  rop_clock_gate u_channels_gate (
    .clk        (clk),
    .enable     (sums_valid),
    .test_enable(test_mode),
    .gclk       (channels_clock)
  );

  wire [39:0] rounded;        // channel c at [10*c +: 10]
  wire [35:0] triple;

  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : scale
      wire [9:0]  sum = sums[10*channel +: 10];

      assign rounded[10*channel +: 10] = sum + 10'd2;

      always @(posedge channels_clock) begin
        unorm8[8*channel +: 8] <= rounded[10*channel+2 +: 8];
      end
    end

    // Full range for 10 bits, so that four samples of 255 give 1023
    for (channel = 0; channel < 3; channel = channel + 1) begin : widen
      wire [9:0]  sum = sums[10*channel +: 10];

      assign triple[12*channel +: 12] = {2'd0, sum} + {1'd0, sum, 1'd0} + 12'd512;

      always @(posedge channels_clock) begin
        unorm10[10*channel +: 10] <= sum + {8'd0, triple[12*channel+10 +: 2]};
      end
    end
  endgenerate

  always @(posedge channels_clock) begin
    channels_second <= sums_second;
    channels_format <= sums_format;
  end

  // PACKING

  wire [9:0]  alpha_scaled = {2'd0, unorm8[31:24]} + {1'd0, unorm8[31:24], 1'd0} + 10'd128;
  wire [12:0] red_scaled = {unorm8[7:0], 5'd0} - {5'd0, unorm8[7:0]} + 13'd128;
  wire [13:0] green_scaled = {unorm8[15:8], 6'd0} - {6'd0, unorm8[15:8]} + 14'd128;
  wire [12:0] blue_scaled = {unorm8[23:16], 5'd0} - {5'd0, unorm8[23:16]} + 13'd128;

  // Fractions dropped by the rounding shifts
  wire unused_fractions = ^{rounded[31:30], rounded[21:20], rounded[11:10], rounded[1:0],
                            triple[33:24], triple[21:12], triple[9:0],
                            alpha_scaled[7:0], red_scaled[7:0], green_scaled[7:0], blue_scaled[7:0]};

  wire [31:0] pixel_rgb10a2 = {alpha_scaled[9:8], unorm10};
  wire [15:0] pixel_rgb565 = {blue_scaled[12:8], green_scaled[13:8], red_scaled[12:8]};

  wire [31:0] pixel = (channels_format == RGB10A2) ? pixel_rgb10a2
                    : (channels_format == RGB565) ? {16'd0, pixel_rgb565}
                    : unorm8;

  // WORD ASSEMBLY

  wire        first_clock;
  reg  [31:0] first_pixel;

  rop_clock_gate u_first_gate (
    .clk        (clk),
    .enable     (channels_valid & ~channels_second),
    .test_enable(test_mode),
    .gclk       (first_clock)
  );

  always @(posedge first_clock) begin
    first_pixel <= pixel;
  end

  assign push = channels_valid & channels_second;
  assign push_data = (channels_format == RGB565) ? {32'd0, pixel[15:0], first_pixel[15:0]}
                                                 : {pixel, first_pixel};

  assign active = running;
  assign buffer = read_buffer;
  assign pipeline_busy = running | read_valid | samples_valid | sums_valid | channels_valid;

endmodule
