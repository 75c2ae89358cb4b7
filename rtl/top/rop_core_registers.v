// Core copy of the ring registers, loaded from the crossing FIFO.
module rop_core_registers (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         read_rst_n,        // core and ring reset both released
  input  wire         test_mode,
  input  wire         entry_valid,
  input  wire [37:0]  entry_data,
  output wire         entry_pop,
  output wire [511:0] blend_words,
  output wire [15:0]  blend_pending,
  input  wire [15:0]  blend_sent,
  output wire [127:0] tile_base,
  output wire [63:0]  tile_pitch,
  output wire [7:0]   tile_format,
  output wire [127:0] tile_clear,
  output wire         configured,
  output wire         error_clear
);

  // ENTRY CAPTURE
  // Every entry is taken as soon as it is seen, whatever the fragment stream
  // does, so the FIFO drains at the core rate.
  wire        entry_clk;
  reg  [37:0] popped;
  reg         popped_valid;

  assign entry_pop = entry_valid;

  rop_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (entry_valid),
    .test_enable(test_mode),
    .gclk       (entry_clk)
  );

  always @(posedge entry_clk) begin
    popped <= entry_data;
  end

  always @(posedge clk) begin
    if (!read_rst_n)
      popped_valid <= 1'b0;
    else
      popped_valid <= entry_valid;
  end

  // ENTRY DECODE
  wire [5:0]  popped_address;
  wire [31:0] popped_data;
  wire        blend_range;
  wire        tile_range;
  wire        clear_error;
  wire        refresh_done;
  wire [15:0] blend_load;

  assign popped_address = popped[37:32];
  assign popped_data = popped[31:0];
  assign blend_range = popped_valid & (popped_address[5:4] == 2'b00);
  assign tile_range = popped_valid & (popped_address[5:4] == 2'b01);
  assign clear_error = popped_valid & (popped_address == 6'h20);
  assign refresh_done = popped_valid & (popped_address == 6'h21);

  // BLEND STATES
  genvar w;
  genvar d;
  generate
    for (w = 0; w < 16; w = w + 1) begin : g_blend_load
      localparam [3:0] WORD_INDEX = w;

      assign blend_load[w] = blend_range & (popped_address[3:0] == WORD_INDEX);
    end

    for (w = 0; w < 16; w = w + 2) begin : g_blend
      wire [26:0] control;
      wire [31:0] constant;

      rop_ring_register #(
        .WIDTH      (27),
        .RESET_VALUE(27'h3C00101)
      ) u_control (
        .clk      (clk),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .load     (blend_load[w]),
        .d        (popped_data[26:0]),
        .q        (control)
      );

      rop_ring_register #(
        .WIDTH      (32),
        .RESET_VALUE(32'd0)
      ) u_constant (
        .clk      (clk),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .load     (blend_load[w+1]),
        .d        (popped_data),
        .q        (constant)
      );

      assign blend_words[32*w +: 32] = {5'd0, control};
      assign blend_words[32*w+32 +: 32] = constant;
    end

    // TILE DESCRIPTORS
    for (d = 0; d < 4; d = d + 1) begin : g_tile
      localparam [1:0] TILE_INDEX = d;

      wire        tile_hit;
      wire [24:0] base;
      wire [10:0] pitch_format;
      wire [31:0] clear;

      assign tile_hit = tile_range & (popped_address[3:2] == TILE_INDEX);

      rop_ring_register #(
        .WIDTH      (25),
        .RESET_VALUE(25'd0)
      ) u_base (
        .clk      (clk),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .load     (tile_hit & (popped_address[1:0] == 2'd0)),
        .d        (popped_data[31:7]),
        .q        (base)
      );

      rop_ring_register #(
        .WIDTH      (11),
        .RESET_VALUE(11'd0)
      ) u_pitch (
        .clk      (clk),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .load     (tile_hit & (popped_address[1:0] == 2'd1)),
        .d        (popped_data[17:7]),
        .q        (pitch_format)
      );

      rop_ring_register #(
        .WIDTH      (32),
        .RESET_VALUE(32'd0)
      ) u_clear (
        .clk      (clk),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .load     (tile_hit & (popped_address[1:0] == 2'd2)),
        .d        (popped_data),
        .q        (clear)
      );

      assign tile_base[32*d +: 32] = {base, 7'd0};
      assign tile_pitch[16*d +: 16] = {pitch_format[8:0], 7'd0};
      assign tile_format[2*d +: 2] = pitch_format[10:9];
      assign tile_clear[32*d +: 32] = clear;
    end
  endgenerate

  // PENDING BITS
  // A word written in the cycle that sends it stays pending
  reg [15:0] pending;

  always @(posedge clk) begin
    if (!rst_n)
      pending <= 16'd0;
    else
      pending <= blend_load | (pending & ~blend_sent);
  end

  assign blend_pending = pending;

  // CONFIGURED AND ERROR CLEAR
  reg configured_flag;
  reg error_clear_pulse;

  always @(posedge clk) begin
    if (!read_rst_n)
      configured_flag <= 1'b0;
    else if (refresh_done)
      configured_flag <= 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n)
      error_clear_pulse <= 1'b0;
    else
      error_clear_pulse <= clear_error;
  end

  assign configured = configured_flag;
  assign error_clear = error_clear_pulse;

endmodule
