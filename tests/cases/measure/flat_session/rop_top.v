module rop_top (clk, d, q);
 input clk;
 input d;
 output [7:0] q;

 wire link;

 DFFHQNx1_ASAP7_75t_L u_link (.CLK(clk), .D(d), .QN(link));
 rop_slice u_slice0 (.clk(clk), .q_valid(link), .q_credit(q[0]));
 rop_slice u_slice1 (.clk(clk), .q_valid(link), .q_credit(q[1]));
 rop_slice u_slice2 (.clk(clk), .q_valid(link), .q_credit(q[2]));
 rop_slice u_slice3 (.clk(clk), .q_valid(link), .q_credit(q[3]));
 rop_slice u_slice4 (.clk(clk), .q_valid(link), .q_credit(q[4]));
 rop_slice u_slice5 (.clk(clk), .q_valid(link), .q_credit(q[5]));
 rop_slice u_slice6 (.clk(clk), .q_valid(link), .q_credit(q[6]));
 rop_slice u_slice7 (.clk(clk), .q_valid(link), .q_credit(q[7]));
endmodule
