module spmv_acc (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_close,
  input  logic         in_nan,
  input  logic         in_infinity,
  input  logic         in_normal,
  input  logic         in_sign,
  input  logic [5:0]   in_block,
  input  logic [4:0]   in_offset,
  input  logic [51:0]  in_fraction,
  input  logic         in_round_up,

  output logic         out_valid,
  output logic         out_nan,
  output logic         out_positive_infinity,
  output logic         out_negative_infinity,
  output logic         out_zero,
  output logic [159:0] out_sum,
  output logic [12:0]  out_scale
);

  // accumulator input register (R9)
  logic        acc_in_valid;
  logic        acc_in_add;
  logic        acc_in_close;
  logic        acc_in_nan;
  logic        acc_in_positive_infinity;
  logic        acc_in_negative_infinity;
  logic        acc_in_sign;
  logic [83:0] acc_in_term;
  logic [5:0]  acc_in_block;
  logic [5:0]  acc_in_sum_select;
  logic [4:0]  acc_in_term_select;
  logic        acc_in_take_block;

  // loop state
  logic [159:0] sum;
  logic [5:0]   block;
  logic         empty;
  logic         nan_seen;
  logic         positive_seen;
  logic         negative_seen;

  // signed and rounded significand placed at bit 32 + offset, kept as bits 115:32
  logic [53:0] significand;
  logic [83:0] aligned;

  // one increment serves both the rounding and the negation, since -(m + r) = ~m + (1 - r)
  assign significand = ({2'b01, in_fraction} ^ {54{in_sign}}) + 54'(in_round_up ^ in_sign);
  assign aligned = {{30{significand[53]}}, significand} << in_offset;

  // block and emptiness once the entry now in R9 has been added
  logic [5:0] block_after;
  logic       empty_after;

  assign block_after = (acc_in_add && acc_in_take_block) ? acc_in_block : block;
  assign empty_after = (acc_in_valid & acc_in_close) | (empty & ~acc_in_add);

  // alignment decode, a cycle ahead of the add so that the loop sees only registered selects
  logic       rise;
  logic       fall;
  logic [5:0] rise_steps;
  logic [5:0] fall_steps;
  logic [2:0] rise_index;
  logic [2:0] fall_index;
  logic [5:0] sum_select;
  logic [4:0] term_select;
  logic       take_block;

  assign rise = in_block > block_after;
  assign fall = in_block < block_after;
  assign rise_steps = in_block - block_after;
  assign fall_steps = block_after - in_block;
  assign rise_index = rise_steps[2:0];
  assign fall_index = {1'b0, fall_steps[1:0]};

  always_comb begin
    sum_select = '0;
    term_select = '0;
    take_block = 1'b0;
    if (empty_after) begin
      term_select[0] = 1'b1;
      take_block = 1'b1;
    end else if (rise) begin
      term_select[0] = 1'b1;
      take_block = 1'b1;
      if (rise_steps >= 6'd5) begin
        sum_select[5] = 1'b1;
      end else begin
        sum_select[rise_index] = 1'b1;
      end
    end else if (fall) begin
      sum_select[0] = 1'b1;
      if (fall_steps >= 6'd4) begin
        term_select[4] = 1'b1;
      end else begin
        term_select[fall_index] = 1'b1;
      end
    end else begin
      sum_select[0] = 1'b1;
      term_select[0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_in_valid <= 1'b0;
      acc_in_add <= 1'b0;
    end else begin
      acc_in_valid <= in_valid;
      acc_in_add <= in_valid & in_normal;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      acc_in_close <= in_close;
      acc_in_nan <= in_nan;
      acc_in_positive_infinity <= in_infinity & ~in_sign;
      acc_in_negative_infinity <= in_infinity & in_sign;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_normal) begin
      acc_in_sign <= in_sign;
      acc_in_term <= aligned;
      acc_in_block <= in_block;
      acc_in_sum_select <= sum_select;
      acc_in_term_select <= term_select;
      acc_in_take_block <= take_block;
    end
  end

  // add loop
  logic [159:0] term;
  logic [159:0] sum_shifted;
  logic [159:0] term_shifted;

  assign term = {{44{acc_in_sign}}, acc_in_term, 32'd0};

  always_comb begin
    sum_shifted = '0;
    for (int step = 0; step < 6; step++) begin
      sum_shifted = sum_shifted | ({160{acc_in_sum_select[step]}} & 160'($signed(sum) >>> (32 * step)));
    end
  end

  // shifts of 128 and more leave only sign bits of the term
  always_comb begin
    term_shifted = '0;
    for (int step = 0; step < 5; step++) begin
      term_shifted = term_shifted | ({160{acc_in_term_select[step]}} & 160'($signed(term) >>> (32 * step)));
    end
  end

  always_ff @(posedge clk) begin
    if (acc_in_add) begin
      sum <= sum_shifted + term_shifted;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_in_add && acc_in_take_block) begin
      block <= acc_in_block;
    end
  end

  // share flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
      nan_seen <= 1'b0;
      positive_seen <= 1'b0;
      negative_seen <= 1'b0;
    end else begin
      empty <= empty_after;
      if (acc_in_valid) begin
        nan_seen <= ~acc_in_close & (nan_seen | acc_in_nan);
        positive_seen <= ~acc_in_close & (positive_seen | acc_in_positive_infinity);
        negative_seen <= ~acc_in_close & (negative_seen | acc_in_negative_infinity);
      end
    end
  end

  // close, with the sum left in the loop register for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= acc_in_valid & acc_in_close;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_in_valid && acc_in_close) begin
      out_nan <= nan_seen | acc_in_nan;
      out_positive_infinity <= positive_seen | acc_in_positive_infinity;
      out_negative_infinity <= negative_seen | acc_in_negative_infinity;
      out_zero <= empty & ~acc_in_add;
    end
  end

  assign out_sum = sum;
  assign out_scale = {2'b00, block, 5'd0} - 13'd83;

endmodule
