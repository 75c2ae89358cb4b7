// In-order queue of the write-out descriptors of up to four tiles.
module rop_descriptor_queue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         start_waiting,
  input  wire [24:0]  start_base,
  input  wire [8:0]   start_pitch,
  input  wire [1:0]   start_format,
  input  wire         push,
  input  wire         close,
  input  wire         free,
  output wire         full,
  output wire         empty,
  output reg  [2:0]   push_pointer,
  output wire [1:0]   free_index,
  output reg  [3:0]   closed,          // tile end has passed the distributor
  output wire [99:0]  entry_base,
  output wire [35:0]  entry_pitch,
  output wire [7:0]   entry_format
);

  reg  [2:0] free_pointer;

  wire [1:0] push_index = push_pointer[1:0];
  wire [1:0] close_index = push_pointer[1:0] - 2'd1;

  assign free_index = free_pointer[1:0];
  assign empty = push_pointer == free_pointer;
  assign full = (push_index == free_pointer[1:0]) & (push_pointer[2] != free_pointer[2]);

  // ENTRIES
  // A waiting tile start writes the free entry in every cycle, so the entry
  // holds the descriptor as it stood at the edge where the tile start left.
  genvar entry;

  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
      localparam [1:0] INDEX = entry;

      reg  [24:0] base;
      reg  [8:0]  pitch;
      reg  [1:0]  format;
      wire        entry_clk;

      rop_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (start_waiting & !full & (push_index == INDEX)),
        .test_enable(test_mode),
        .gclk       (entry_clk)
      );

      always @(posedge entry_clk) begin
        base <= start_base;
        pitch <= start_pitch;
        format <= start_format;
      end

      assign entry_base[25*entry +: 25] = base;
      assign entry_pitch[9*entry +: 9] = pitch;
      assign entry_format[2*entry +: 2] = format;
    end
  endgenerate

  // POINTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      push_pointer <= 3'd0;
      free_pointer <= 3'd0;
      closed <= 4'd0;
    end else begin
      if (push) begin
        push_pointer <= push_pointer + 3'd1;
        closed[push_index] <= 1'b0;
      end
      if (close)
        closed[close_index] <= 1'b1;
      if (free)
        free_pointer <= free_pointer + 3'd1;
    end
  end

endmodule
