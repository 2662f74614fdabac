module spmv_lane (clk, enable, d, q);
 input clk;
 input enable;
 input d;
 output q;
 wire gated;

 NAND2xp5_ASAP7_75t_L u_gate (.A(clk), .B(enable), .Y(gated));
 DFFHQNx1_ASAP7_75t_L u_flop (.CLK(gated), .D(d), .QN(q));
endmodule
