// Register-file word of the register ring, loaded through its own clock gate.
module rop_ring_register #(
  parameter             WIDTH       = 32,
  parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             test_mode,
  input  wire             load,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  wire             gated_clk;
  reg  [WIDTH-1:0] value;

  // The gate also opens in reset, so the synchronous reset reaches the word
  rop_clock_gate u_gate (
    .clk        (clk),
    .enable     (load | ~rst_n),
    .test_enable(test_mode),
    .gclk       (gated_clk)
  );

  always @(posedge gated_clk) begin
    if (!rst_n)
      value <= RESET_VALUE;
    else
      value <= d;
  end

  assign q = value;

endmodule
