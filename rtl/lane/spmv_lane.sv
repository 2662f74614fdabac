module spmv_lane
  import spmv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ent_valid,
  input  logic         ent_has_rec,
  input  logic [63:0]  ent_value,
  input  logic [8:0]   ent_col,
  input  logic         ent_close,
  input  logic         ent_win_end,
  output logic         ent_credit,

  input  logic         vec_valid,
  input  logic [7:0]   vec_addr,
  input  logic [127:0] vec_data,
  input  logic         win_ready,
  output logic         win_swapped,

  output logic         part_valid,
  output logic [63:0]  part_value,
  input  logic         part_credit,

  output logic         lane_busy,
  output logic         lane_error,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // issue to the partial buffer write
  localparam int DRAIN_CYCLES = MATH_CLOSE_LATENCY + 2;
  localparam int DRAIN_WIDTH = $clog2(DRAIN_CYCLES + 1);

  // reset port register
  logic lane_rst_n;

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // entries and issue
  logic        issue_allowed;
  logic        issue;
  logic        issue_has_rec;
  logic [63:0] issue_value;
  logic [8:0]  issue_col;
  logic        issue_close;
  logic        issue_win_end;
  logic        entry_busy;
  logic        window_open;
  logic        room;

  assign issue_allowed = window_open & room;

  spmv_lane_entry u_entry (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .ent_valid    (ent_valid),
    .ent_has_rec  (ent_has_rec),
    .ent_value    (ent_value),
    .ent_col      (ent_col),
    .ent_close    (ent_close),
    .ent_win_end  (ent_win_end),
    .ent_credit   (ent_credit),
    .lane_error   (lane_error),
    .issue_allowed(issue_allowed),
    .issue        (issue),
    .issue_has_rec(issue_has_rec),
    .issue_value  (issue_value),
    .issue_col    (issue_col),
    .issue_close  (issue_close),
    .issue_win_end(issue_win_end),
    .busy         (entry_busy)
  );

  // window and gather
  logic        operand_valid;
  logic        operand_has_rec;
  logic        operand_close;
  logic [63:0] operand_value;
  logic [63:0] operand_x;
  logic        window_busy;

  spmv_lane_window u_window (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .vec_valid      (vec_valid),
    .vec_addr       (vec_addr),
    .vec_data       (vec_data),
    .win_ready      (win_ready),
    .win_swapped    (win_swapped),
    .issue          (issue),
    .issue_has_rec  (issue_has_rec),
    .issue_value    (issue_value),
    .issue_col      (issue_col),
    .issue_close    (issue_close),
    .issue_win_end  (issue_win_end),
    .window_open    (window_open),
    .operand_valid  (operand_valid),
    .operand_has_rec(operand_has_rec),
    .operand_close  (operand_close),
    .operand_value  (operand_value),
    .operand_x      (operand_x),
    .busy           (window_busy)
  );

  // arithmetic
  logic        share_valid;
  logic [63:0] share;

  spmv_lane_math u_math (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .in_valid  (operand_valid),
    .in_has_rec(operand_has_rec),
    .in_close  (operand_close),
    .in_value  (operand_value),
    .in_x      (operand_x),
    .out_valid (share_valid),
    .out_share (share)
  );

  // partials
  logic partial_busy;

  spmv_lane_partial u_partial_buffer (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .close_issued(issue & issue_close),
    .room        (room),
    .share_valid (share_valid),
    .share       (share),
    .part_valid  (part_valid),
    .part_value  (part_value),
    .part_credit (part_credit),
    .busy        (partial_busy)
  );

  // the pipeline is not visible here past the operand register, so a counter
  // reloaded at every issue keeps the lane busy until the last partial is written
  logic [DRAIN_WIDTH-1:0] drain_count;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      drain_count <= '0;
    end else if (issue) begin
      drain_count <= DRAIN_WIDTH'(DRAIN_CYCLES);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 1'b1;
    end
  end

  // lane state
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      lane_busy <= 1'b0;
    end else begin
      lane_busy <= entry_busy | window_busy | partial_busy | (drain_count != '0);
    end
  end

  // chains are stitched after placement
  assign scan_out = 8'b0;

endmodule
