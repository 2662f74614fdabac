module spmv_lane (clk, rst_n, ent_valid, ent_has_rec, ent_value, ent_col, ent_close, ent_win_end,
    ent_credit, vec_valid, vec_addr, vec_data, win_ready, win_swapped, part_valid, part_value,
    part_credit, lane_busy, lane_error, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input ent_valid;
 input ent_has_rec;
 input [63:0] ent_value;
 input [8:0] ent_col;
 input ent_close;
 input ent_win_end;
 output ent_credit;
 input vec_valid;
 input [7:0] vec_addr;
 input [127:0] vec_data;
 input win_ready;
 output win_swapped;
 output part_valid;
 output [63:0] part_value;
 input part_credit;
 output lane_busy;
 output lane_error;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire [7:0] middle;

 SDFHx1_ASAP7_75t_L first0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(middle[0]));
 SDFHx1_ASAP7_75t_L second0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[0]), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_L first1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(middle[1]));
 SDFHx1_ASAP7_75t_L second1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[1]), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_L first2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(middle[2]));
 SDFHx1_ASAP7_75t_L second2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[2]), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_L first3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(middle[3]));
 SDFHx1_ASAP7_75t_L second3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[3]), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_L first4 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(middle[4]));
 SDFHx1_ASAP7_75t_L second4 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[4]), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_L first5 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(middle[5]));
 SDFHx1_ASAP7_75t_L second5 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(1'b0), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_L first6 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(middle[6]));
 SDFHx1_ASAP7_75t_L second6 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[6]), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_L first7 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(middle[7]));
 SDFHx1_ASAP7_75t_L second7 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[7]), .QN(scan_out[7]));
endmodule
