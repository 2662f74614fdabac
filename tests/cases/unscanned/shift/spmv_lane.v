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


 SDFHx1_ASAP7_75t_L \u_entry/fifo_count\[0\]$_SDFFE_PN0P_ (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_L \u_entry/fifo_count\[1\]$_SDFFE_PN0P_ (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_L \u_entry/fifo_count\[2\]$_SDFFE_PN0P_ (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_L \u_entry/fifo_count\[3\]$_SDFFE_PN0P_ (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_L \u_window/active_loaded$_SDFF_PN0_ (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_L \u_window/swap_pending$_SDFF_PN1_ (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_L \u_entry/write_pointer\[0\]$_SDFFE_PN0P_ (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_L \u_entry/read_pointer\[0\]$_SDFFE_PN0P_ (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
endmodule
