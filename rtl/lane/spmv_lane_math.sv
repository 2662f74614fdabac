module spmv_lane_math (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_has_rec,
  input  logic        in_close,
  input  logic [63:0] in_value,
  input  logic [63:0] in_x,

  output logic        out_valid,
  output logic [63:0] out_share
);

  // multiplier, stages 4 to 8
  logic        product_valid;
  logic        product_close;
  logic        product_nan;
  logic        product_infinity;
  logic        product_normal;
  logic        product_sign;
  logic [5:0]  product_block;
  logic [4:0]  product_offset;
  logic [51:0] product_fraction;
  logic        product_round_up;

  spmv_fmul u_fmul (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_has_rec  (in_has_rec),
    .in_close    (in_close),
    .in_value    (in_value),
    .in_x        (in_x),
    .out_valid   (product_valid),
    .out_close   (product_close),
    .out_nan     (product_nan),
    .out_infinity(product_infinity),
    .out_normal  (product_normal),
    .out_sign    (product_sign),
    .out_block   (product_block),
    .out_offset  (product_offset),
    .out_fraction(product_fraction),
    .out_round_up(product_round_up)
  );

  // accumulator
  logic         close_valid;
  logic         close_nan;
  logic         close_positive_infinity;
  logic         close_negative_infinity;
  logic         close_zero;
  logic [159:0] close_sum;
  logic [12:0]  close_scale;

  spmv_acc u_acc (
    .clk                  (clk),
    .rst_n                (rst_n),
    .in_valid             (product_valid),
    .in_close             (product_close),
    .in_nan               (product_nan),
    .in_infinity          (product_infinity),
    .in_normal            (product_normal),
    .in_sign              (product_sign),
    .in_block             (product_block),
    .in_offset            (product_offset),
    .in_fraction          (product_fraction),
    .in_round_up          (product_round_up),
    .out_valid            (close_valid),
    .out_nan              (close_nan),
    .out_positive_infinity(close_positive_infinity),
    .out_negative_infinity(close_negative_infinity),
    .out_zero             (close_zero),
    .out_sum              (close_sum),
    .out_scale            (close_scale)
  );

  // retire
  spmv_retire #(
    .WIDTH(160)
  ) u_retire (
    .clk                 (clk),
    .rst_n               (rst_n),
    .in_valid            (close_valid),
    .in_nan              (close_nan),
    .in_positive_infinity(close_positive_infinity),
    .in_negative_infinity(close_negative_infinity),
    .in_zero             (close_zero),
    .in_sum              (close_sum),
    .in_scale            (close_scale),
    .out_valid           (out_valid),
    .out_value           (out_share)
  );

endmodule
