// Eight-word resolve output FIFO whose head entry drives the slice's resolve port.
module rop_output_fifo (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        push,
  input  wire [63:0] push_data,
  input  wire        r_ready,
  output wire        r_valid,
  output wire [63:0] r_data,
  output wire        pop
);

  // Entries collapse towards entry 0 on a pop, so the port comes straight from flops and the
  // ready input only reaches the entry clock enables.
  reg  [7:0]  filled;          // a prefix: entry i holds a word if bit i is set
  wire [7:0]  filled_above = {1'b0, filled[7:1]};
  wire [7:0]  filled_below = {filled[6:0], 1'b1};
  wire [575:0] entry_data;     // entry i at [64*i +: 64], entry 8 reads as the pushed word

  assign pop = filled[0] & r_ready;
  assign entry_data[575:512] = push_data;

  always @(posedge clk) begin
    if (!rst_n)
      filled <= 8'd0;
    else if (push & ~pop)
      filled <= {filled[6:0], 1'b1};
    else if (pop & ~push)
      filled <= {1'b0, filled[7:1]};
  end

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : entry
      wire        entry_clock;
      reg  [63:0] data;

      wire shift_in = filled_above[slot];
      wire load_on_pop = shift_in | (filled[slot] & push);
      wire load_on_hold = push & ~filled[slot] & filled_below[slot];

      rop_clock_gate u_gate (
        .clk        (clk),
        .enable     (pop ? load_on_pop : load_on_hold),
        .test_enable(test_mode),
        .gclk       (entry_clock)
      );

      always @(posedge entry_clock) begin
        data <= shift_in ? entry_data[64*(slot+1) +: 64] : push_data;
      end

      assign entry_data[64*slot +: 64] = data;
    end
  endgenerate

  assign r_valid = filled[0];
  assign r_data = entry_data[63:0];

endmodule
