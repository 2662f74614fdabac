module scan_shift_dut (
  input  logic        clk,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  // both clocks shift at the same period in the shift mode
  spmv_top u_top (
    .clk         (clk),
    .rst_n       (1'b1),
    .s_nz_tdata  (384'h0),
    .s_nz_tkeep  (48'h0),
    .s_nz_tuser  (1'b0),
    .s_nz_tlast  (1'b0),
    .s_nz_tvalid (1'b0),
    .s_nz_tready (),
    .s_vec_tdata (128'h0),
    .s_vec_tlast (1'b0),
    .s_vec_tvalid(1'b0),
    .s_vec_tready(),
    .m_res_tdata (),
    .m_res_tlast (),
    .m_res_tvalid(),
    .m_res_tready(1'b0),
    .reg_clk     (clk),
    .reg_rst_n   (1'b1),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (8'h0),
    .reg_wdata   (32'h0),
    .reg_ack     (),
    .reg_rdata   (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
