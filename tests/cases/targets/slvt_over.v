module spmv_lane (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;
 wire first;
 wire second;

 NAND2xp5_ASAP7_75t_SL u_first (.A(a), .B(b), .Y(first));
 INVx1_ASAP7_75t_SL u_second (.A(first), .Y(second));
 BUFx2_ASAP7_75t_L u_third (.A(second), .Y(y));
 TAPCELL_ASAP7_75t_L u_tap ();
endmodule
