module spmv_top (clk, rst_n, s_nz_tdata, s_nz_tkeep, s_nz_tuser, s_nz_tlast, s_nz_tvalid, s_nz_tready,
    s_vec_tdata, s_vec_tlast, s_vec_tvalid, s_vec_tready, m_res_tdata, m_res_tlast, m_res_tvalid, m_res_tready,
    reg_clk, reg_rst_n, reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input [383:0] s_nz_tdata;
 input [47:0] s_nz_tkeep;
 input [0:0] s_nz_tuser;
 input s_nz_tlast;
 input s_nz_tvalid;
 output s_nz_tready;
 input [127:0] s_vec_tdata;
 input s_vec_tlast;
 input s_vec_tvalid;
 output s_vec_tready;
 output [127:0] m_res_tdata;
 output m_res_tlast;
 output m_res_tvalid;
 input m_res_tready;
 input reg_clk;
 input reg_rst_n;
 input reg_req;
 input reg_write;
 input [7:0] reg_addr;
 input [31:0] reg_wdata;
 output reg_ack;
 output [31:0] reg_rdata;
 input scan_en;
 input [39:0] scan_in;
 output [39:0] scan_out;

 wire [7:0] middle;

 SDFHx1_ASAP7_75t_R \u_inbuf/in_valid$_SDFF_PN0_ (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_dist/err_col$_SDFF_PN0_ (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R \u_vecload/tready_q$_SDFF_PN0_ (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(middle[0]));
 SDFHx1_ASAP7_75t_R \u_vecload/half_free$_SDFF_PN1_ (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[0]), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R \u_vecload/err_q$_SDFF_PN0_ (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R \u_rowq/busy$_SDFF_PN0_ (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R \u_collect/u_output/nonfinite_sent$_SDFF_PN0_ (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R \u_resets/lane_stage\[0\].reset_q$_DFF_P_ (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R \u_regport/u_host/ack_q$_SDFF_PN0_ (.CLK(reg_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(middle[1]));
 SDFHx1_ASAP7_75t_R \u_regport/u_host/core_ready$_DFF_P_ (.CLK(reg_clk), .D(1'b0), .SE(scan_en), .SI(middle[1]), .QN(middle[2]));
 SDFHx1_ASAP7_75t_R \u_regport/u_host/request$_SDFFE_PN0P_ (.CLK(reg_clk), .D(1'b0), .SE(scan_en), .SI(middle[2]), .QN(scan_out[7]));

 DFFASRHQNx1_ASAP7_75t_R \u_resets/u_core_sync/stage1$_DFF_PN0_ (.CLK(clk), .D(1'b1), .RESETN(rst_n), .SETN(1'b1), .QN());
 DFFASRHQNx1_ASAP7_75t_R \u_resets/u_core_sync/rst_out_n$_DFF_PN0_ (.CLK(clk), .D(1'b1), .RESETN(rst_n), .SETN(1'b1), .QN());
 DFFASRHQNx1_ASAP7_75t_R \u_resets/u_reg_sync/stage1$_DFF_PN0_ (.CLK(reg_clk), .D(1'b1), .RESETN(reg_rst_n), .SETN(1'b1), .QN());
 DFFASRHQNx1_ASAP7_75t_R \u_resets/u_reg_sync/rst_out_n$_DFF_PN0_ (.CLK(reg_clk), .D(1'b1), .RESETN(reg_rst_n), .SETN(1'b1), .QN());
 DFFASRHQNx1_ASAP7_75t_R \u_regport/u_core_reset_sync/stage1$_DFF_PN0_ (.CLK(reg_clk), .D(1'b1), .RESETN(rst_n), .SETN(1'b1), .QN());
 DFFASRHQNx1_ASAP7_75t_R \u_regport/u_core_reset_sync/rst_out_n$_DFF_PN0_ (.CLK(reg_clk), .D(1'b1), .RESETN(rst_n), .SETN(1'b1), .QN());
 DFFASRHQNx1_ASAP7_75t_R \u_regport/u_host/u_ack_sync/stage1$_DFF_PN0_ (.CLK(reg_clk), .D(1'b1), .RESETN(reg_rst_n), .SETN(1'b1), .QN());
 DFFASRHQNx1_ASAP7_75t_R \u_regport/u_host/u_ack_sync/data_out$_DFF_PN0_ (.CLK(reg_clk), .D(1'b1), .RESETN(reg_rst_n), .SETN(1'b1), .QN());
 DFFASRHQNx1_ASAP7_75t_R \u_regport/u_core/u_request_sync/stage1$_DFF_PN0_ (.CLK(clk), .D(1'b1), .RESETN(rst_n), .SETN(1'b1), .QN());
 DFFASRHQNx1_ASAP7_75t_R \u_regport/u_core/u_request_sync/data_out$_DFF_PN0_ (.CLK(clk), .D(1'b1), .RESETN(rst_n), .SETN(1'b1), .QN());
 DFFASRHQNx1_ASAP7_75t_R \u_gate_ctrl/lane_gate\[0\].enable_q$_DFF_PN1_ (.CLK(clk), .D(1'b1), .RESETN(1'b1), .SETN(rst_n), .QN());
 DFFASRHQNx1_ASAP7_75t_R \u_gate_ctrl/lane_gate\[1\].enable_q$_DFF_PN1_ (.CLK(clk), .D(1'b1), .RESETN(1'b1), .SETN(rst_n), .QN());
 DFFASRHQNx1_ASAP7_75t_R \u_gate_ctrl/lane_gate\[2\].enable_q$_DFF_PN1_ (.CLK(clk), .D(1'b1), .RESETN(1'b1), .SETN(rst_n), .QN());
 DFFASRHQNx1_ASAP7_75t_R \u_gate_ctrl/lane_gate\[3\].enable_q$_DFF_PN1_ (.CLK(clk), .D(1'b1), .RESETN(1'b1), .SETN(rst_n), .QN());
 DFFASRHQNx1_ASAP7_75t_R \u_gate_ctrl/unit_enable\[0\]$_DFF_PN1_ (.CLK(clk), .D(1'b1), .RESETN(1'b1), .SETN(rst_n), .QN());
 DFFASRHQNx1_ASAP7_75t_R \u_gate_ctrl/unit_enable\[1\]$_DFF_PN1_ (.CLK(clk), .D(1'b1), .RESETN(1'b1), .SETN(rst_n), .QN());
 DFFASRHQNx1_ASAP7_75t_R \u_gate_ctrl/unit_enable\[2\]$_DFF_PN1_ (.CLK(clk), .D(1'b1), .RESETN(1'b1), .SETN(rst_n), .QN());
 DFFASRHQNx1_ASAP7_75t_R \u_gate_ctrl/unit_enable\[3\]$_DFF_PN1_ (.CLK(clk), .D(1'b1), .RESETN(1'b1), .SETN(rst_n), .QN());
 DFFASRHQNx1_ASAP7_75t_R \u_gate_ctrl/unit_enable\[4\]$_DFF_PN1_ (.CLK(clk), .D(1'b1), .RESETN(1'b1), .SETN(rst_n), .QN());

 spmv_lane u_lane0 (.clk(clk), .rst_n(1'b1), .scan_en(scan_en), .scan_in(scan_in[15:8]), .scan_out(scan_out[15:8]));
 spmv_lane u_lane1 (.clk(clk), .rst_n(1'b1), .scan_en(scan_en), .scan_in(scan_in[23:16]), .scan_out(scan_out[23:16]));
 spmv_lane u_lane2 (.clk(clk), .rst_n(1'b1), .scan_en(scan_en), .scan_in(scan_in[31:24]), .scan_out(scan_out[31:24]));
 spmv_lane u_lane3 (.clk(clk), .rst_n(1'b1), .scan_en(scan_en), .scan_in(scan_in[39:32]), .scan_out(scan_out[39:32]));
endmodule
