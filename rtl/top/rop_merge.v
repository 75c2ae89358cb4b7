// Write-out merge: builds each 128-bit write beat from the slices' receive FIFOs in memory order.
module rop_merge (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire [511:0] fifo_data,      // head of slice s at [64*s +: 64]
  input  wire [7:0]   fifo_nonempty,
  output wire [7:0]   fifo_pop,
  input  wire [1:0]   free_index,     // queue entry of the tile in write-out
  input  wire [7:0]   entry_format,
  input  wire         address_ready,  // the burst of the next beat has its address
  output wire         burst_done,
  output wire         tile_free,
  output reg          beat_valid,
  output reg  [127:0] beat_data,
  output reg          beat_last,
  input  wire         beat_ready
);

  localparam FORMAT_RGB565 = 2'd2;

  reg  [4:0]   row;
  reg  [2:0]   beat;
  reg          rgb565;
  reg  [7:0]   need;
  reg  [7:0]   lane0_select;
  reg  [15:0]  lane1_select;         // upper halves in bits 15:8
  reg  [7:0]   lane2_select;
  reg  [15:0]  lane3_select;

  reg  [31:0]  lane0;
  reg  [31:0]  lane1;
  reg  [31:0]  lane2;
  reg  [31:0]  lane3;
  integer      slice;

  wire         merge_clk;

  // SLICES OF A BEAT
  // Quad qx of quad row qy sits in slice qx[2:0] ^ {qy[0], qy[1], qy[2]}, with
  // qy = row[4:1]. A 32-bit beat k holds quads 2k and 2k+1 (two words each
  // of slices a and b), an RGB565 beat k quads 4k to 4k+3 (low halves).
  function [55:0] beat_slices;        // need and the lane 3 to lane 0 selects
    input [2:0] qy;                   // bits 3:1 of the row
    input [1:0] beat_index;           // bits 1:0 of the beat
    input       packed565;
    reg   [2:0] rotation;
    reg   [2:0] slice_a;
    reg   [2:0] slice_q;
    reg   [7:0] lane0_onehot;
    reg   [7:0] lane1_onehot;
    reg   [7:0] lane2_onehot;
    reg   [7:0] lane3_onehot;
    reg   [15:0] lane1_halves;
    reg   [15:0] lane3_halves;
    begin
      rotation = {qy[0], qy[1], qy[2]};
      slice_a = {beat_index[1] ^ rotation[2], beat_index[0] ^ rotation[1], rotation[0]};
      slice_q = {beat_index[0] ^ rotation[2], rotation[1], rotation[0]};
      lane0_onehot = 8'd1 << (packed565 ? slice_q : slice_a);
      lane1_onehot = 8'd1 << (packed565 ? slice_q ^ 3'd1 : slice_a);
      lane2_onehot = 8'd1 << (packed565 ? slice_q ^ 3'd2 : slice_a ^ 3'd1);
      lane3_onehot = 8'd1 << (packed565 ? slice_q ^ 3'd3 : slice_a ^ 3'd1);
      lane1_halves = packed565 ? {8'd0, lane1_onehot} : {lane1_onehot, 8'd0};
      lane3_halves = packed565 ? {8'd0, lane3_onehot} : {lane3_onehot, 8'd0};
      beat_slices = {lane0_onehot | lane1_onehot | lane2_onehot | lane3_onehot, lane3_halves, lane2_onehot, lane1_halves, lane0_onehot};
    end
  endfunction

  // ISSUE
  wire last_beat = rgb565 ? (beat[1:0] == 2'd3) : (beat == 3'd7);
  wire stage_free = !beat_valid | beat_ready;
  wire issue = address_ready & stage_free & ((need & ~fifo_nonempty) == 8'd0);

  assign fifo_pop = {8{issue}} & need;
  assign burst_done = issue & last_beat;
  assign tile_free = burst_done & (row == 5'd31);

  // NEXT POSITION
  // The selects of the following beat and of the present one are both
  // formed from registers, so the issue decision only steers a multiplexer.
  wire [4:0]  advance_row = last_beat ? row + 5'd1 : row;
  wire [2:0]  advance_beat = last_beat ? 3'd0 : beat + 3'd1;
  wire [1:0]  advance_tile = free_index + {1'b0, last_beat & (row == 5'd31)};
  wire        advance_rgb565 = entry_format[2*advance_tile +: 2] == FORMAT_RGB565;
  wire        hold_rgb565 = entry_format[2*free_index +: 2] == FORMAT_RGB565;
  wire [55:0] advance_slices = beat_slices(advance_row[3:1], advance_beat[1:0], advance_rgb565);
  wire [55:0] hold_slices = beat_slices(row[3:1], beat[1:0], hold_rgb565);

  always @(posedge clk) begin
    if (!rst_n) begin
      row <= 5'd0;
      beat <= 3'd0;
      rgb565 <= 1'b0;
      {need, lane3_select, lane2_select, lane1_select, lane0_select} <= {8'h03, 16'h0200, 8'h02, 16'h0100, 8'h01};
    end else if (issue) begin
      row <= advance_row;
      beat <= advance_beat;
      rgb565 <= advance_rgb565;
      {need, lane3_select, lane2_select, lane1_select, lane0_select} <= advance_slices;
    end else begin
      rgb565 <= hold_rgb565;
      {need, lane3_select, lane2_select, lane1_select, lane0_select} <= hold_slices;
    end
  end

  // LANE MULTIPLEXERS
  // Lanes 1 and 3 take the upper pixel of a 32-bit word, or the packed low
  // half of another slice's word for RGB565.
  always @(*) begin
    lane0 = 32'd0;
    lane1 = 32'd0;
    lane2 = 32'd0;
    lane3 = 32'd0;
    for (slice = 0; slice < 8; slice = slice + 1) begin
      lane0 = lane0 | {32{lane0_select[slice]}} & fifo_data[64*slice +: 32];
      lane1 = lane1 | {32{lane1_select[slice]}} & fifo_data[64*slice +: 32] | {32{lane1_select[slice+8]}} & fifo_data[64*slice+32 +: 32];
      lane2 = lane2 | {32{lane2_select[slice]}} & fifo_data[64*slice +: 32];
      lane3 = lane3 | {32{lane3_select[slice]}} & fifo_data[64*slice +: 32] | {32{lane3_select[slice+8]}} & fifo_data[64*slice+32 +: 32];
    end
  end

  // MERGE STAGE
  rop_clock_gate u_merge_gate (
    .clk        (clk),
    .enable     (address_ready & stage_free),
    .test_enable(test_mode),
    .gclk       (merge_clk)
  );

  always @(posedge merge_clk) begin
    beat_data <= {lane3, lane2, lane1, lane0};
    beat_last <= last_beat;
  end

  always @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= issue | beat_valid & !beat_ready;
  end

endmodule
