// Top with one block instance between its input ports and its own registers.
module ocv_top (
  input        clk,
  input  [1:0] top_in,
  output [1:0] top_out
);

  wire       clock_0;
  wire       clock_1;
  wire       clock_2;
  wire [1:0] block_out;
  wire [1:0] sink_d;
  wire [1:0] sink_n;

  // CLOCK TREE
  BUFx4_ASAP7_75t_R clock_buffer_0 (.A(clk), .Y(clock_0));
  BUFx4_ASAP7_75t_R clock_buffer_1 (.A(clock_0), .Y(clock_1));
  BUFx4_ASAP7_75t_R clock_buffer_2 (.A(clock_1), .Y(clock_2));

  ocv_block u_block (.clk(clk), .data_in(top_in), .data_out(block_out));

  // OUT OF THE BLOCK
  BUFx2_ASAP7_75t_R from_block_0 (.A(block_out[0]), .Y(sink_d[0]));
  DFFHQNx1_ASAP7_75t_R sink_0 (.CLK(clock_2), .D(sink_d[0]), .QN(sink_n[0]));
  BUFx2_ASAP7_75t_R to_port_0 (.A(sink_n[0]), .Y(top_out[0]));
  BUFx2_ASAP7_75t_R from_block_1 (.A(block_out[1]), .Y(sink_d[1]));
  DFFHQNx1_ASAP7_75t_R sink_1 (.CLK(clock_2), .D(sink_d[1]), .QN(sink_n[1]));
  BUFx2_ASAP7_75t_R to_port_1 (.A(sink_n[1]), .Y(top_out[1]));

endmodule
