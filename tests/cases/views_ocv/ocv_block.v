// Block with a long clock tree ahead of its port registers.
module ocv_block (
  input        clk,
  input  [1:0] data_in,
  output [1:0] data_out
);

  wire clock_0;
  wire clock_1;
  wire clock_2;
  wire input_stage_0;
  wire input_stage_1;
  wire input_stage_2;
  wire captured_0_n;
  wire captured_1_n;
  wire launch_d;
  wire launched_n;
  wire output_stage;

  // CLOCK TREE
  BUFx4_ASAP7_75t_R clock_buffer_0 (.A(clk), .Y(clock_0));
  BUFx4_ASAP7_75t_R clock_buffer_1 (.A(clock_0), .Y(clock_1));
  BUFx4_ASAP7_75t_R clock_buffer_2 (.A(clock_1), .Y(clock_2));

  // INPUT PATHS
  BUFx2_ASAP7_75t_R input_buffer_0 (.A(data_in[0]), .Y(input_stage_0));
  BUFx2_ASAP7_75t_R input_buffer_1 (.A(input_stage_0), .Y(input_stage_1));
  DFFHQNx1_ASAP7_75t_R capture_0 (.CLK(clock_2), .D(input_stage_1), .QN(captured_0_n));
  BUFx2_ASAP7_75t_R input_buffer_2 (.A(data_in[1]), .Y(input_stage_2));
  DFFHQNx1_ASAP7_75t_R capture_1 (.CLK(clock_2), .D(input_stage_2), .QN(captured_1_n));

  // REGISTER TO REGISTER
  NAND2xp5_ASAP7_75t_R combine (.A(captured_0_n), .B(captured_1_n), .Y(launch_d));

  // OUTPUT PATHS
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clock_2), .D(launch_d), .QN(launched_n));
  BUFx2_ASAP7_75t_R output_buffer_0 (.A(launched_n), .Y(output_stage));
  BUFx2_ASAP7_75t_R output_buffer_1 (.A(output_stage), .Y(data_out[0]));
  BUFx2_ASAP7_75t_R output_buffer_2 (.A(launched_n), .Y(data_out[1]));

endmodule
