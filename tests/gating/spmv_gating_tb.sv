`timescale 1ns/1ps

module spmv_gating_tb;

  spmv_tb bench ();

  string path = "gating.trace";
  int    trace = 0;

  initial begin
    void'($value$plusargs("trace=%s", path));
    trace = $fopen(path, "w");
    if (trace == 0) begin
      $display("gating FAIL: cannot write %s", path);
      $finish;
    end
  end

  // sampled on the rising edge, before the design's registers move, so each
  // enable is the one that decides this edge
  always @(posedge bench.clk) begin
    $fwrite(trace, "%0t %b %b%b%b%b%b%b%b%b%b %b %b %b%b%b%b %032x %b %08x\n",
            $realtime, bench.dut.core_rst_n,
            bench.dut.u_gate_lane0.enable, bench.dut.u_gate_lane1.enable,
            bench.dut.u_gate_lane2.enable, bench.dut.u_gate_lane3.enable,
            bench.dut.u_gate_inbuf.enable, bench.dut.u_gate_dist.enable,
            bench.dut.u_gate_vecload.enable, bench.dut.u_gate_rowq.enable,
            bench.dut.u_gate_collect.enable,
            bench.dut.win_ready, bench.dut.win_swapped,
            bench.s_nz_tready, bench.s_vec_tready, bench.m_res_tvalid, bench.m_res_tlast,
            bench.m_res_tdata, bench.reg_ack, bench.reg_rdata);
  end

  final begin
    if (trace != 0) $fclose(trace);
  end

endmodule
