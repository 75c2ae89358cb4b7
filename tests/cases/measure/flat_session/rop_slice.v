module rop_slice (clk, q_valid, q_credit);
 input clk;
 input q_valid;
 output q_credit;

 wire sampled;
 wire held;

 BUFx2_ASAP7_75t_L u_input (.A(q_valid), .Y(sampled));
 DFFHQNx1_ASAP7_75t_L u_register (.CLK(clk), .D(sampled), .QN(held));
 INVx1_ASAP7_75t_L u_output (.A(held), .Y(q_credit));
endmodule
