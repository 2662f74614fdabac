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

  // valid flag of every stage, from the port register to the accumulator input
  localparam int STAGES = 9;
  localparam logic [63:0] PRODUCT = 64'h4000_0000_0000_0005;

  logic [STAGES-1:0] stage_raw;
  logic [STAGES-1:0] stage_reset = '0;
  logic [STAGES-1:0] stage;
  logic              macro_read;

  string stage_name [STAGES] = '{
    "entry port register",
    "issue, read stage register",
    "operand register",
    "multiplier stage 4",
    "multiplier stage 5",
    "multiplier stage 6",
    "multiplier stage 7",
    "product register",
    "accumulator input register"
  };

`ifdef NETLIST
  // A scan flop has only an inverting output, so every flag is read against
  // the level that it shows in reset.
  assign stage_raw = {
    dut.\u_math/u_acc/acc_in_valid$_SDFF_PN0_ .QN,
    dut.\u_math/u_fmul/out_valid$_SDFF_PN0_ .QN,
    dut.\u_math/u_fmul/s7_valid$_SDFF_PN0_ .QN,
    dut.\u_math/u_fmul/s6_valid$_SDFF_PN0_ .QN,
    dut.\u_math/u_fmul/s5_valid$_SDFF_PN0_ .QN,
    dut.\u_math/u_fmul/s4_valid$_SDFF_PN0_ .QN,
    dut.\u_window/operand_valid$_SDFF_PN0_ .QN,
    dut.\u_window/read_valid$_SDFF_PN0_ .QN,
    dut.\u_entry/port_valid$_SDFF_PN0_ .QN
  };
  assign macro_read = (dut.\u_window/u_bank0/u_macro .ce_in & !dut.\u_window/u_bank0/u_macro .we_in)
                    | (dut.\u_window/u_bank1/u_macro .ce_in & !dut.\u_window/u_bank1/u_macro .we_in)
                    | (dut.\u_window/u_bank2/u_macro .ce_in & !dut.\u_window/u_bank2/u_macro .we_in)
                    | (dut.\u_window/u_bank3/u_macro .ce_in & !dut.\u_window/u_bank3/u_macro .we_in);
`else
  assign stage_raw = {
    dut.u_math.u_acc.acc_in_valid,
    dut.u_math.u_fmul.out_valid,
    dut.u_math.u_fmul.s7_valid,
    dut.u_math.u_fmul.s6_valid,
    dut.u_math.u_fmul.s5_valid,
    dut.u_math.u_fmul.s4_valid,
    dut.u_window.operand_valid,
    dut.u_window.read_valid,
    dut.u_entry.port_valid
  };
  assign macro_read = (dut.u_window.u_bank0.u_macro.ce_in & !dut.u_window.u_bank0.u_macro.we_in)
                    | (dut.u_window.u_bank1.u_macro.ce_in & !dut.u_window.u_bank1.u_macro.we_in)
                    | (dut.u_window.u_bank2.u_macro.ce_in & !dut.u_window.u_bank2.u_macro.we_in)
                    | (dut.u_window.u_bank3.u_macro.ce_in & !dut.u_window.u_bank3.u_macro.we_in);
`endif

  assign stage = stage_raw ^ stage_reset;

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
    int first [STAGES];
    int read_edge;
    int partial_edge;
    logic read_next;

    void'($value$plusargs("limit=%d", limit));
    repeat (12) @(negedge clk);
    stage_reset = stage_raw;
    if ($isunknown(stage_reset)) stop("a stage flag is unknown in reset");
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
    if (stage !== '0 || macro_read !== 1'b0) stop("the pipeline is busy before the entry");

    // one entry into the idle lane, x[5] times 2.0
    ent_valid = 1'b1;
    ent_has_rec = 1'b1;
    ent_value = 64'h4000_0000_0000_0000;
    ent_col = 9'd5;
    ent_close = 1'b1;
    edges = 0;
    read_edge = 0;
    partial_edge = 0;
    foreach (first[k]) first[k] = 0;
    while (partial_edge == 0) begin
      read_next = macro_read;
      @(posedge clk);
      edges++;
      @(negedge clk);
      ent_valid = 1'b0;
      if (read_next === 1'b1 && read_edge == 0) read_edge = edges;
      foreach (first[k]) begin
        if (stage[k] === 1'b1 && first[k] == 0) first[k] = edges;
      end
      if (part_valid === 1'b1) begin
        partial_edge = edges;
        if (part_value !== PRODUCT) stop($sformatf("partial %h, expected %h", part_value, PRODUCT));
      end
      if (edges > 60) stop("no partial left the lane");
    end

    // stage by stage, counted from the edge that takes ent_col
    foreach (first[k]) begin
      if (first[k] == 0) stop($sformatf("the %s never took the entry", stage_name[k]));
      $display("stage %0d edge %0d %s", k + 1, first[k], stage_name[k]);
    end
    if (read_edge == 0) stop("no window macro latched a read address");
    $display("window macro latched the address at edge %0d", read_edge);
    $display("partial at the lane port at edge %0d, %h", partial_edge, part_value);

    $display("gather_latency_cycles %0d", first[STAGES-1]);
    if (first[STAGES-1] > limit) stop($sformatf("%0d cycles, limit %0d", first[STAGES-1], limit));
    $display("gather latency PASS");
    $finish;
  end

endmodule
