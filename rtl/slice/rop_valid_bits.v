// Written-word flags of both tile buffers, one bit per word of every pixel.
module rop_valid_bits #(
  parameter LANES = 2
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               test_mode,
  input  wire [1:0]         clear,           // buffer takes a new tile
  input  wire [LANES-1:0]   set,
  input  wire [LANES-1:0]   set_buffer,
  input  wire [7*LANES-1:0] set_address,
  output wire [511:0]       valid            // buffer b, word w at [128*(2b+w) +: 128]
);

  genvar buffer;
  genvar word;
  generate
    for (buffer = 0; buffer < 2; buffer = buffer + 1) begin : buffers
      for (word = 0; word < LANES; word = word + 1) begin : words
        wire         group_clock;
        wire         wipe = ~rst_n | clear[buffer];
        wire         write_here = set[word] & (set_buffer[word] == buffer);
        wire [127:0] hit = 128'd1 << set_address[7*word +: 7];
        reg  [127:0] flags;

        rop_clock_gate u_gate (
          .clk        (clk),
          .enable     (wipe | write_here),
          .test_enable(test_mode),
          .gclk       (group_clock)
        );

        // Reset doubles as the tile clear, so no tile ever starts from stale flags
        always @(posedge group_clock) begin
          if (wipe)
            flags <= 128'd0;
          else
            flags <= flags | hit;
        end

        assign valid[128*(2*buffer+word) +: 128] = flags;
      end
    end
  endgenerate

endmodule
