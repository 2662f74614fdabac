module spmv_top_resets (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reg_clk,
  input  logic       reg_rst_n,
  output logic       core_rst_n,
  output logic       reg_side_rst_n,
  output logic [3:0] lane_rst_n
);

  spmv_reset_sync u_core_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .rst_out_n(core_rst_n)
  );

  spmv_reset_sync u_reg_sync (
    .clk      (reg_clk),
    .rst_in_n (reg_rst_n),
    .rst_out_n(reg_side_rst_n)
  );

  // one stage per lane, placed beside it
  for (genvar lane = 0; lane < 4; lane++) begin : lane_stage
    logic reset_q;

    // keep the four stages apart, since each is placed beside its own lane
    (* keep *) always_ff @(posedge clk) begin
      reset_q <= core_rst_n;
    end

    assign lane_rst_n[lane] = reset_q;
  end

endmodule
