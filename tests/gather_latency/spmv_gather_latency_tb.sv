`timescale 1ns/1ps

module spmv_gather_latency_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ent_valid = 1'b0;
  logic         ent_has_rec = 1'b0;
  logic [63:0]  ent_value = '0;
  logic [8:0]   ent_col = '0;
  logic         ent_close = 1'b0;
  logic         ent_win_end = 1'b0;
  logic         ent_credit;
  logic         vec_valid = 1'b0;
  logic [7:0]   vec_addr = '0;
  logic [127:0] vec_data = '0;
  logic         win_ready = 1'b0;
  logic         win_swapped;
  logic         part_valid;
  logic [63:0]  part_value;
  logic         part_credit = 1'b0;
  logic         lane_busy;
  logic         lane_error;
  logic [7:0]   scan_out;

  int limit = 9;

  always #0.625 clk = ~clk;

  spmv_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ent_valid  (ent_valid),
    .ent_has_rec(ent_has_rec),
    .ent_value  (ent_value),
    .ent_col    (ent_col),
    .ent_close  (ent_close),
    .ent_win_end(ent_win_end),
    .ent_credit (ent_credit),
    .vec_valid  (vec_valid),
    .vec_addr   (vec_addr),
    .vec_data   (vec_data),
    .win_ready  (win_ready),
    .win_swapped(win_swapped),
    .part_valid (part_valid),
    .part_value (part_value),
    .part_credit(part_credit),
    .lane_busy  (lane_busy),
    .lane_error (lane_error),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  task automatic stop(input string reason);
    $display("gather latency FAIL: %s", reason);
    $fatal(1, "%s", reason);
  endtask

  task automatic wait_swapped(input logic level);
    int waited = 0;
    while (win_swapped !== level) begin
      @(negedge clk);
      waited++;
      if (waited > 100) stop($sformatf("win_swapped never went to %b", level));
    end
  endtask

  // inputs change on the falling edge, so the rising edge that takes them is unambiguous
  initial begin
    int edges;
    void'($value$plusargs("limit=%d", limit));
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    repeat (12) @(negedge clk);

    // window into the shadow half
    for (int address = 0; address < 256; address++) begin
      vec_valid = 1'b1;
      vec_addr = address[7:0];
      vec_data = {64'h3FF0_0000_0000_0000 + 64'(2 * address + 1), 64'h3FF0_0000_0000_0000 + 64'(2 * address)};
      @(negedge clk);
    end
    vec_valid = 1'b0;
    repeat (4) @(negedge clk);
    win_ready = 1'b1;
    wait_swapped(1'b1);
    win_ready = 1'b0;
    wait_swapped(1'b0);
    repeat (20) @(negedge clk);
    if (dut.u_math.u_acc.acc_in_valid !== 1'b0) stop("the accumulator input is busy before the entry");

    // one entry into the idle lane
    ent_valid = 1'b1;
    ent_has_rec = 1'b1;
    ent_value = 64'h4000_0000_0000_0000;
    ent_col = 9'd5;
    ent_close = 1'b1;
    @(posedge clk);
    edges = 1;
    @(negedge clk);
    ent_valid = 1'b0;
    while (dut.u_math.u_acc.acc_in_valid !== 1'b1) begin
      @(posedge clk);
      edges++;
      @(negedge clk);
      if (edges > 40) stop("the accumulator input register never took the product");
    end

    $display("gather_latency_cycles %0d", edges);
    if (edges > limit) stop($sformatf("%0d cycles, limit %0d", edges, limit));
    $display("gather latency PASS");
    $finish;
  end

endmodule
