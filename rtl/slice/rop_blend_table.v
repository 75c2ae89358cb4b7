// Eight blend states of two words each, written by configuration beats.
module rop_blend_table (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         write,
  input  wire [3:0]   write_address,     // 2s + w
  input  wire [31:0]  write_data,
  output wire [471:0] states             // state s at [59*s +: 59]: {constant, control}
);

  localparam [26:0] CONTROL_RESET = 27'h3C00101;   // one, zero, add, all channels, blend off

  genvar state;
  generate
    for (state = 0; state < 8; state = state + 1) begin : entry
      wire        control_clock;
      wire        constant_clock;
      wire        control_write = write & (write_address == 2*state);
      wire        constant_write = write & (write_address == 2*state + 1);
      reg  [26:0] control;
      reg  [31:0] constant;

      rop_clock_gate u_control_gate (
        .clk        (clk),
        .enable     (control_write | ~rst_n),
        .test_enable(test_mode),
        .gclk       (control_clock)
      );

      rop_clock_gate u_constant_gate (
        .clk        (clk),
        .enable     (constant_write | ~rst_n),
        .test_enable(test_mode),
        .gclk       (constant_clock)
      );

      always @(posedge control_clock) begin
        if (!rst_n)
          control <= CONTROL_RESET;
        else
          control <= write_data[26:0];
      end

      always @(posedge constant_clock) begin
        if (!rst_n)
          constant <= 32'd0;
        else
          constant <= write_data;
      end

      assign states[59*state +: 59] = {constant, control};
    end
  endgenerate

endmodule
