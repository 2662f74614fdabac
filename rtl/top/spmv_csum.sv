module spmv_csum #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic [3:0]            in_mask,
  input  logic [63:0]           in_share0,
  input  logic [63:0]           in_share1,
  input  logic [63:0]           in_share2,
  input  logic [63:0]           in_share3,
  input  logic [SIDE_WIDTH-1:0] in_side,

  output logic                  out_valid,
  output logic [63:0]           out_sum,
  output logic [SIDE_WIDTH-1:0] out_side
);

  localparam int LANES = 4;
  localparam int TERM_WIDTH = 128;

  // share classes, absent lanes count as zero
  logic [LANES-1:0][63:0] share;
  logic [LANES-1:0][10:0] exponent;
  logic [LANES-1:0]       normal;
  logic [LANES-1:0]       nan;
  logic [LANES-1:0]       positive_infinity;
  logic [LANES-1:0]       negative_infinity;
  logic [LANES-1:0]       sign;
  logic [LANES-1:0][51:0] fraction;

  assign share = {in_share3, in_share2, in_share1, in_share0};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_class
    logic special;

    assign special = &share[lane][62:52];
    assign normal[lane] = in_mask[lane] & ~special & |share[lane][62:52];
    assign nan[lane] = in_mask[lane] & special & |share[lane][51:0];
    assign positive_infinity[lane] = in_mask[lane] & special & ~|share[lane][51:0] & ~share[lane][63];
    assign negative_infinity[lane] = in_mask[lane] & special & ~|share[lane][51:0] & share[lane][63];
    assign exponent[lane] = normal[lane] ? share[lane][62:52] : 11'd0;
    assign sign[lane] = share[lane][63];
    assign fraction[lane] = share[lane][51:0] & {52{normal[lane]}};
  end

  // largest exponent, ties to the lowest lane
  logic [LANES-1:0] winner;
  logic [10:0]      top;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      winner[lane] = 1'b1;
      for (int other = 0; other < LANES; other++) begin
        if (other < lane) begin
          winner[lane] = winner[lane] & (exponent[lane] > exponent[other]);
        end else if (other > lane) begin
          winner[lane] = winner[lane] & (exponent[lane] >= exponent[other]);
        end
      end
    end
  end

  always_comb begin
    top = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      top = top | ({11{winner[lane]}} & exponent[lane]);
    end
  end

  // alignment distances, clamped at 127, which shifts a term out entirely
  logic [LANES-1:0][6:0] distance;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_distance
    logic [10:0] difference;

    assign difference = top - exponent[lane];
    assign distance[lane] = |difference[10:7] ? 7'd127 : difference[6:0];
  end

  // stage 1, exponents
  logic                   c1_valid;
  logic                   c1_nan;
  logic                   c1_positive_infinity;
  logic                   c1_negative_infinity;
  logic                   c1_zero;
  logic [SIDE_WIDTH-1:0]  c1_side;
  logic [LANES-1:0]       c1_normal;
  logic [LANES-1:0]       c1_sign;
  logic [LANES-1:0][51:0] c1_fraction;
  logic [LANES-1:0][6:0]  c1_distance;
  logic [10:0]            c1_top;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      c1_nan <= |nan;
      c1_positive_infinity <= |positive_infinity;
      c1_negative_infinity <= |negative_infinity;
      c1_zero <= ~|normal;
      c1_side <= in_side;
      c1_normal <= normal;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && |normal) begin
      c1_sign <= sign;
      c1_fraction <= fraction;
      c1_distance <= distance;
      c1_top <= top;
    end
  end

  // aligned terms in ones' complement, with the missing ones added as a fifth row
  logic [4:0][TERM_WIDTH-1:0] terms;
  logic [2:0]                 negatives;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_term
    logic [124:0] wide;
    logic [124:0] aligned;
    logic         negative;

    assign wide = {c1_normal[lane], c1_fraction[lane], 72'd0};

    // smallest steps first, so that the early steps stay narrow
    for (genvar level = 0; level < 7; level++) begin : g_step
      logic [124:0] shifted;

      if (level == 0) begin : g_first
        assign shifted = c1_distance[lane][0] ? wide >> 1 : wide;
      end else begin : g_next
        assign shifted = c1_distance[lane][level] ? g_step[level-1].shifted >> (1 << level) : g_step[level-1].shifted;
      end
    end

    assign aligned = g_step[6].shifted;
    assign negative = c1_normal[lane] & c1_sign[lane];
    assign terms[lane] = {3'b000, aligned} ^ {TERM_WIDTH{negative}};
  end

  always_comb begin
    negatives = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      negatives = negatives + 3'(c1_normal[lane] & c1_sign[lane]);
    end
  end

  assign terms[4] = TERM_WIDTH'(negatives);

  // carry-save tree, 5 4 3 2 rows
  localparam int LEVELS = 3;

  function automatic int rows_at(int level);
    int count = 5;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  for (genvar level = 0; level < LEVELS; level++) begin : g_tree
    localparam int ROWS_IN = rows_at(level);
    localparam int ROWS_OUT = rows_at(level + 1);

    logic [ROWS_IN-1:0][TERM_WIDTH-1:0]  rows_in;
    logic [ROWS_OUT-1:0][TERM_WIDTH-1:0] rows_out;

    if (level == 0) begin : g_terms
      assign rows_in = terms;
    end else begin : g_previous_rows
      assign rows_in = g_tree[level-1].rows_out;
    end

    for (genvar group = 0; group < ROWS_IN / 3; group++) begin : g_group
      logic [TERM_WIDTH-1:0] first;
      logic [TERM_WIDTH-1:0] second;
      logic [TERM_WIDTH-1:0] third;

      assign first = rows_in[3*group];
      assign second = rows_in[3*group+1];
      assign third = rows_in[3*group+2];
      assign rows_out[2*group] = first ^ second ^ third;
      assign rows_out[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar rest = 0; rest < ROWS_IN % 3; rest++) begin : g_pass
      assign rows_out[2*(ROWS_IN/3)+rest] = rows_in[3*(ROWS_IN/3)+rest];
    end
  end

  // stage 2, aligned terms compressed to two rows
  logic                  c2_valid;
  logic                  c2_nan;
  logic                  c2_positive_infinity;
  logic                  c2_negative_infinity;
  logic                  c2_zero;
  logic [SIDE_WIDTH-1:0] c2_side;
  logic [TERM_WIDTH-1:0] c2_sum;
  logic [TERM_WIDTH-1:0] c2_carry;
  logic [10:0]           c2_top;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_valid) begin
      c2_nan <= c1_nan;
      c2_positive_infinity <= c1_positive_infinity;
      c2_negative_infinity <= c1_negative_infinity;
      c2_zero <= c1_zero;
      c2_side <= c1_side;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_valid && !c1_zero) begin
      c2_sum <= g_tree[LEVELS-1].rows_out[0];
      c2_carry <= g_tree[LEVELS-1].rows_out[1];
      c2_top <= c1_top;
    end
  end

  // stage 3, exact sum
  logic                  c3_valid;
  logic                  c3_nan;
  logic                  c3_positive_infinity;
  logic                  c3_negative_infinity;
  logic                  c3_zero;
  logic [SIDE_WIDTH-1:0] c3_side;
  logic [TERM_WIDTH-1:0] c3_total;
  logic [12:0]           c3_scale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c2_valid) begin
      c3_nan <= c2_nan;
      c3_positive_infinity <= c2_positive_infinity;
      c3_negative_infinity <= c2_negative_infinity;
      c3_zero <= c2_zero;
      c3_side <= c2_side;
    end
  end

  // bit 0 of the total weighs 2 to the (top - 1147), so a leading one there has the biased exponent top - 124
  always_ff @(posedge clk) begin
    if (c2_valid && !c2_zero) begin
      c3_total <= c2_sum + c2_carry;
      c3_scale <= {2'b00, c2_top} - 13'd124;
    end
  end

  // stages 4 to 6, rounding
  spmv_retire #(
    .WIDTH(TERM_WIDTH)
  ) u_retire (
    .clk                 (clk),
    .rst_n               (rst_n),
    .in_valid            (c3_valid),
    .in_nan              (c3_nan),
    .in_positive_infinity(c3_positive_infinity),
    .in_negative_infinity(c3_negative_infinity),
    .in_zero             (c3_zero),
    .in_sum              (c3_total),
    .in_scale            (c3_scale),
    .out_valid           (out_valid),
    .out_value           (out_sum)
  );

  // side data beside the rounding stages
  logic                  c4_valid;
  logic                  c5_valid;
  logic [SIDE_WIDTH-1:0] c4_side;
  logic [SIDE_WIDTH-1:0] c5_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c4_valid <= 1'b0;
      c5_valid <= 1'b0;
    end else begin
      c4_valid <= c3_valid;
      c5_valid <= c4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c3_valid) begin
      c4_side <= c3_side;
    end
    if (c4_valid) begin
      c5_side <= c4_side;
    end
    if (c5_valid) begin
      out_side <= c5_side;
    end
  end

endmodule
