module scan_shift_dut (
  input  logic       clk,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  spmv_lane u_lane (
    .clk        (clk),
    .rst_n      (1'b1),
    .ent_valid  (1'b0),
    .ent_has_rec(1'b0),
    .ent_value  (64'h0),
    .ent_col    (9'h0),
    .ent_close  (1'b0),
    .ent_win_end(1'b0),
    .ent_credit (),
    .vec_valid  (1'b0),
    .vec_addr   (8'h0),
    .vec_data   (128'h0),
    .win_ready  (1'b0),
    .win_swapped(),
    .part_valid (),
    .part_value (),
    .part_credit(1'b0),
    .lane_busy  (),
    .lane_error (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
