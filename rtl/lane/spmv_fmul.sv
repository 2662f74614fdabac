module spmv_fmul (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_has_rec,
  input  logic        in_close,
  input  logic [63:0] in_value,
  input  logic [63:0] in_x,

  output logic        out_valid,
  output logic        out_close,
  output logic        out_nan,
  output logic        out_infinity,
  output logic        out_normal,
  output logic        out_sign,
  output logic [5:0]  out_block,
  output logic [4:0]  out_offset,
  output logic [51:0] out_fraction,
  output logic        out_round_up
);

  localparam int DIGITS = 27;
  localparam int PRODUCT_WIDTH = 106;

  // operand classes
  logic value_zero;
  logic value_special;
  logic value_nan;
  logic x_zero;
  logic x_special;
  logic x_nan;
  logic product_nan;
  logic product_infinity;
  logic product_normal;

  assign value_zero = in_value[62:52] == 11'd0;
  assign value_special = &in_value[62:52];
  assign value_nan = value_special & |in_value[51:0];
  assign x_zero = in_x[62:52] == 11'd0;
  assign x_special = &in_x[62:52];
  assign x_nan = x_special & |in_x[51:0];

  assign product_nan = in_has_rec & (value_nan | x_nan | (value_special & x_zero) | (value_zero & x_special));
  assign product_infinity = in_has_rec & ~product_nan & (value_special | x_special);
  assign product_normal = in_has_rec & ~value_zero & ~x_zero & ~value_special & ~x_special;

  // booth digits of the x significand, hidden bit included
  logic [54:0]       recoded;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negative;
  logic [12:0]       exponent_sum;

  assign recoded = {2'b01, in_x[51:0], 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_recode
    logic [2:0] triplet;

    assign triplet = recoded[2*digit +: 3];
    assign digit_one[digit] = triplet[1] ^ triplet[0];
    assign digit_two[digit] = (triplet == 3'b100) | (triplet == 3'b011);
    assign digit_negative[digit] = triplet[2];
  end

  // product exponent minus one, before normalization and rounding
  assign exponent_sum = {2'b00, in_value[62:52]} + {2'b00, in_x[62:52]} - 13'd1024;

  // stage 4 register
  logic              s4_valid;
  logic              s4_close;
  logic              s4_nan;
  logic              s4_infinity;
  logic              s4_normal;
  logic              s4_sign;
  logic [DIGITS-1:0] s4_one;
  logic [DIGITS-1:0] s4_two;
  logic [DIGITS-1:0] s4_negative;
  logic [51:0]       s4_multiplicand;
  logic [12:0]       s4_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s4_close <= in_close;
      s4_nan <= product_nan;
      s4_infinity <= product_infinity;
      s4_normal <= product_normal;
      s4_sign <= in_value[63] ^ in_x[63];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && product_normal) begin
      s4_one <= digit_one;
      s4_two <= digit_two;
      s4_negative <= digit_negative;
      s4_multiplicand <= in_value[51:0];
      s4_exponent <= exponent_sum;
    end
  end

  // partial products
  logic [52:0]                          multiplicand;
  logic [DIGITS-1:0][PRODUCT_WIDTH-1:0] partial;

  assign multiplicand = {1'b1, s4_multiplicand};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_partial
    logic [53:0] magnitude;
    logic [53:0] selected;

    assign magnitude = ({54{s4_one[digit]}} & {1'b0, multiplicand}) | ({54{s4_two[digit]}} & {multiplicand, 1'b0});
    assign selected = magnitude ^ {54{s4_negative[digit]}};

    // sign extension is folded into constant ones, and the +1 of a negative digit goes into the next row
    if (digit == 0) begin : g_first
      assign partial[digit] = PRODUCT_WIDTH'({~s4_negative[0], s4_negative[0], s4_negative[0], selected});
    end else begin : g_other
      assign partial[digit] = (PRODUCT_WIDTH'({1'b1, ~s4_negative[digit], selected}) << (2 * digit))
                            | (PRODUCT_WIDTH'(s4_negative[digit-1]) << (2 * digit - 2));
    end
  end

  // carry-save tree, 27 18 12 8 6 4 rows in stage 5 and 3 2 rows in stage 6
  localparam int LEVELS = 7;
  localparam int FIRST_LEVELS = 5;

  function automatic int rows_at(int level);
    int count = DIGITS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  logic [rows_at(FIRST_LEVELS)-1:0][PRODUCT_WIDTH-1:0] s5_rows;
  logic [rows_at(FIRST_LEVELS)-1:0][PRODUCT_WIDTH-1:0] s5_rows_used;

  // bit 101 of the first stored row sums only the constant ones of the sign
  // extension and is 1 for every operand. it is taken as a constant, since a
  // stored copy would hold an unknown value until the first product.
  always_comb begin
    s5_rows_used = s5_rows;
    s5_rows_used[0][101] = 1'b1;
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_tree
    localparam int ROWS_IN = rows_at(level);
    localparam int ROWS_OUT = rows_at(level + 1);

    logic [ROWS_IN-1:0][PRODUCT_WIDTH-1:0]  rows_in;
    logic [ROWS_OUT-1:0][PRODUCT_WIDTH-1:0] rows_out;

    if (level == 0) begin : g_partial_rows
      assign rows_in = partial;
    end else if (level == FIRST_LEVELS) begin : g_registered_rows
      assign rows_in = s5_rows_used;
    end else begin : g_previous_rows
      assign rows_in = g_tree[level-1].rows_out;
    end

    for (genvar group = 0; group < ROWS_IN / 3; group++) begin : g_group
      logic [PRODUCT_WIDTH-1:0] first;
      logic [PRODUCT_WIDTH-1:0] second;
      logic [PRODUCT_WIDTH-1:0] third;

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

  // stage 5 register
  logic        s5_valid;
  logic        s5_close;
  logic        s5_nan;
  logic        s5_infinity;
  logic        s5_normal;
  logic        s5_sign;
  logic [12:0] s5_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_close <= s4_close;
      s5_nan <= s4_nan;
      s5_infinity <= s4_infinity;
      s5_normal <= s4_normal;
      s5_sign <= s4_sign;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid && s4_normal) begin
      s5_rows <= g_tree[FIRST_LEVELS-1].rows_out;
      s5_exponent <= s4_exponent;
    end
  end

  // two rows out of the second compressor stage
  logic [1:0][PRODUCT_WIDTH-1:0] final_rows;

  assign final_rows = g_tree[LEVELS-1].rows_out;

  // bits 51:0 only feed the guard, the sticky and a carry, so they are added here
  logic [52:0] low;

  assign low = {1'b0, final_rows[0][51:0]} + {1'b0, final_rows[1][51:0]};

  // stage 6 register
  logic        s6_valid;
  logic        s6_close;
  logic        s6_nan;
  logic        s6_infinity;
  logic        s6_normal;
  logic        s6_sign;
  logic [53:0] s6_sum;
  logic [53:0] s6_carry;
  logic        s6_low_carry;
  logic        s6_bit51;
  logic        s6_sticky;
  logic [12:0] s6_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      s6_close <= s5_close;
      s6_nan <= s5_nan;
      s6_infinity <= s5_infinity;
      s6_normal <= s5_normal;
      s6_sign <= s5_sign;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid && s5_normal) begin
      s6_sum <= final_rows[0][105:52];
      s6_carry <= final_rows[1][105:52];
      s6_low_carry <= low[52];
      s6_bit51 <= low[51];
      s6_sticky <= |low[50:0];
      s6_exponent <= s5_exponent;
    end
  end

  // final add of bits 105:52
  logic [53:0] high;
  logic        leading_high;
  logic [51:0] truncated;
  logic        guard;
  logic        sticky;
  logic        round_up;

  assign high = s6_sum + s6_carry + 54'(s6_low_carry);
  assign leading_high = high[53];
  assign truncated = leading_high ? high[52:1] : high[51:0];
  assign guard = leading_high ? high[0] : s6_bit51;
  assign sticky = leading_high ? s6_bit51 | s6_sticky : s6_sticky;
  assign round_up = guard & (sticky | truncated[0]);

  // exponent without and with a rounding carry
  logic [12:0] exponent_plus1;
  logic [12:0] exponent_plus2;
  logic [12:0] exponent_low;
  logic [12:0] exponent_high;

  assign exponent_plus1 = s6_exponent + 13'd1;
  assign exponent_plus2 = s6_exponent + 13'd2;
  assign exponent_low = leading_high ? exponent_plus1 : s6_exponent;
  assign exponent_high = leading_high ? exponent_plus2 : exponent_plus1;

  // stage 7 register
  logic        s7_valid;
  logic        s7_close;
  logic        s7_nan;
  logic        s7_infinity;
  logic        s7_normal;
  logic        s7_sign;
  logic [51:0] s7_fraction;
  logic        s7_round_up;
  logic        s7_carry;
  logic [12:0] s7_exponent_low;
  logic [12:0] s7_exponent_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s6_valid) begin
      s7_close <= s6_close;
      s7_nan <= s6_nan;
      s7_infinity <= s6_infinity;
      s7_normal <= s6_normal;
      s7_sign <= s6_sign;
    end
  end

  always_ff @(posedge clk) begin
    if (s6_valid && s6_normal) begin
      s7_fraction <= truncated;
      s7_round_up <= round_up;
      s7_carry <= round_up & (&truncated);
      s7_exponent_low <= exponent_low;
      s7_exponent_high <= exponent_high;
    end
  end

  // range and block alignment, the rounding increment is left to the accumulator's negation
  logic [12:0] step;
  logic        overflow;
  logic        underflow;

  assign step = s7_carry ? s7_exponent_high : s7_exponent_low;
  assign overflow = ~step[12] & (step >= 13'd2046);
  assign underflow = step[12];

  // stage 8, product register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s7_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s7_valid) begin
      out_close <= s7_close;
      out_nan <= s7_nan;
      out_infinity <= s7_infinity | (s7_normal & overflow);
      out_normal <= s7_normal & ~overflow & ~underflow;
      out_sign <= s7_sign;
    end
  end

  always_ff @(posedge clk) begin
    if (s7_valid && s7_normal) begin
      out_block <= step[10:5];
      out_offset <= step[4:0];
      // a carry out of the rounding leaves the significand 1.0 one step up
      out_fraction <= s7_carry ? 52'd0 : s7_fraction;
      out_round_up <= s7_round_up & ~s7_carry;
    end
  end

endmodule
