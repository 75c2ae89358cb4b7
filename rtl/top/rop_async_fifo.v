// Eight-entry FIFO with Gray pointers between two asynchronous clocks.
module rop_async_fifo #(
  parameter WIDTH = 38
) (
  input  wire             write_clk,
  input  wire             write_rst_n,
  input  wire             test_mode,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  output wire             full,
  input  wire             read_clk,
  input  wire             read_rst_n,
  output wire             read_valid,
  output wire [WIDTH-1:0] read_data,
  input  wire             pop
);

  // WRITE POINTER
  reg  [3:0] write_binary;
  reg  [3:0] write_gray;
  wire [3:0] write_binary_next;
  wire [3:0] read_gray_sync;
  wire       write_enable;

  assign full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
  assign write_enable = push & ~full;
  assign write_binary_next = write_binary + 4'd1;

  always @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ {1'b0, write_binary_next[3:1]};
    end
  end

  // ENTRIES
  // Entries have no reset, since the pointers qualify them. An entry is not
  // rewritten before its read has crossed back, so it holds still while read.
  wire [8*WIDTH-1:0] entries;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_entry
      localparam [2:0] ENTRY_INDEX = i;

      wire             entry_clk;
      reg  [WIDTH-1:0] entry;

      rop_clock_gate u_gate (
        .clk        (write_clk),
        .enable     (write_enable & (write_binary[2:0] == ENTRY_INDEX)),
        .test_enable(test_mode),
        .gclk       (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= push_data;
      end

      assign entries[WIDTH*i +: WIDTH] = entry;
    end
  endgenerate

  // READ POINTER
  reg  [3:0] read_binary;
  reg  [3:0] read_gray;
  wire [3:0] read_binary_next;
  wire [3:0] write_gray_sync;
  wire       read_enable;

  assign read_valid = (read_gray != write_gray_sync);
  assign read_enable = pop & read_valid;
  assign read_binary_next = read_binary + 4'd1;
  assign read_data = entries[WIDTH*read_binary[2:0] +: WIDTH];

  always @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ {1'b0, read_binary_next[3:1]};
    end
  end

  // POINTER SYNCHRONIZERS
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_pointer_sync
      rop_sync #(
        .RESET_VALUE(1'b0)
      ) u_write_gray_sync (
        .clk  (read_clk),
        .rst_n(read_rst_n),
        .d    (write_gray[i]),
        .q    (write_gray_sync[i])
      );

      rop_sync #(
        .RESET_VALUE(1'b0)
      ) u_read_gray_sync (
        .clk  (write_clk),
        .rst_n(write_rst_n),
        .d    (read_gray[i]),
        .q    (read_gray_sync[i])
      );
    end
  endgenerate

endmodule
