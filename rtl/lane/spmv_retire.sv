module spmv_retire #(
  parameter int WIDTH = 160,
  parameter int COUNT_WIDTH = $clog2(WIDTH)
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic             in_nan,
  input  logic             in_positive_infinity,
  input  logic             in_negative_infinity,
  input  logic             in_zero,
  input  logic [WIDTH-1:0] in_sum,
  input  logic [12:0]      in_scale,

  output logic             out_valid,
  output logic [63:0]      out_value
);

  // magnitude and its leading and trailing zeros
  logic                   negative;
  logic [WIDTH-1:0]       magnitude;
  logic [WIDTH-1:0]       reversed;
  logic [COUNT_WIDTH-1:0] lead_zeros;
  logic [COUNT_WIDTH-1:0] trail_zeros;
  logic                   nan;
  logic                   infinity;
  logic                   zero;

  assign negative = in_sum[WIDTH-1];
  assign magnitude = (in_sum ^ {WIDTH{negative}}) + WIDTH'(negative);

  // negation keeps the trailing zeros, so they are counted on the sum itself
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_reverse
    assign reversed[bit_index] = in_sum[WIDTH-1-bit_index];
  end

  // two zero counting trees, node 0 of each level covering the most significant bits
  localparam int PADDED = 1 << COUNT_WIDTH;

  logic [1:0][WIDTH-1:0]       count_in;
  logic [1:0][COUNT_WIDTH-1:0] count_out;

  assign count_in = {reversed, magnitude};
  assign lead_zeros = count_out[0];
  assign trail_zeros = count_out[1];

  for (genvar counter = 0; counter < 2; counter++) begin : g_count
    for (genvar level = 0; level < COUNT_WIDTH; level++) begin : g_level
      localparam int NODES = PADDED >> level;

      // the last level leaves found[1] unread
      /* verilator lint_off UNUSEDSIGNAL */
      logic [NODES-1:0]                  found;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [NODES-1:0][COUNT_WIDTH-1:0] position;

      for (genvar node = 0; node < NODES; node++) begin : g_node
        if (level == 0) begin : g_leaf
          if (node < WIDTH) begin : g_bit
            assign found[node] = count_in[counter][WIDTH-1-node];
          end else begin : g_pad
            assign found[node] = 1'b0;
          end
          assign position[node] = '0;
        end else begin : g_pair
          logic left_found;

          assign left_found = g_level[level-1].found[2*node];
          assign found[node] = left_found | g_level[level-1].found[2*node+1];
          assign position[node] = left_found ? g_level[level-1].position[2*node]
                                             : g_level[level-1].position[2*node+1] | COUNT_WIDTH'(1 << (level - 1));
        end
      end
    end

    // the last pair gives only the count
    assign count_out[counter] = g_level[COUNT_WIDTH-1].found[0] ? g_level[COUNT_WIDTH-1].position[0]
                                                                : g_level[COUNT_WIDTH-1].position[1] | COUNT_WIDTH'(1 << (COUNT_WIDTH - 1));
  end

  assign nan = in_nan | (in_positive_infinity & in_negative_infinity);
  assign infinity = in_positive_infinity | in_negative_infinity;
  assign zero = in_zero | ~|in_sum;

  // stage 1, leading-one count
  logic                   r1_valid;
  logic                   r1_nan;
  logic                   r1_infinity;
  logic                   r1_zero;
  logic                   r1_sign;
  logic [WIDTH-1:0]       r1_magnitude;
  logic [COUNT_WIDTH-1:0] r1_lead_zeros;
  logic [COUNT_WIDTH-1:0] r1_trail_zeros;
  logic [12:0]            r1_top;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      r1_nan <= nan;
      r1_infinity <= infinity;
      r1_zero <= zero;
      r1_sign <= infinity ? in_negative_infinity : negative;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && !infinity && !nan && !zero) begin
      r1_magnitude <= magnitude;
      r1_lead_zeros <= lead_zeros;
      r1_trail_zeros <= trail_zeros;
      // in_scale is the biased exponent of a leading one at bit 0
      r1_top <= in_scale + 13'(WIDTH - 1);
    end
  end

  // normalize, with sticky from the trailing zeros
  logic [WIDTH-1:0]     normalized;
  logic [COUNT_WIDTH:0] zeros_total;
  logic                 sticky;
  logic [12:0]          exponent;

  // largest steps first, so that later steps keep only the bits that can still reach the top
  for (genvar step = 0; step < COUNT_WIDTH; step++) begin : g_normalize
    localparam int LEVEL = COUNT_WIDTH - 1 - step;

    logic [WIDTH-1:0] shifted;

    if (step == 0) begin : g_first
      assign shifted = r1_lead_zeros[LEVEL] ? r1_magnitude << (1 << LEVEL) : r1_magnitude;
    end else begin : g_next
      assign shifted = r1_lead_zeros[LEVEL] ? g_normalize[step-1].shifted << (1 << LEVEL) : g_normalize[step-1].shifted;
    end
  end

  assign normalized = g_normalize[COUNT_WIDTH-1].shifted;
  assign zeros_total = {1'b0, r1_lead_zeros} + {1'b0, r1_trail_zeros};
  assign sticky = zeros_total < (COUNT_WIDTH + 1)'(WIDTH - 54);
  assign exponent = r1_top - 13'(r1_lead_zeros);

  // stage 2, normalize shift
  logic        r2_valid;
  logic        r2_nan;
  logic        r2_infinity;
  logic        r2_zero;
  logic        r2_sign;
  logic [51:0] r2_fraction;
  logic        r2_all_ones;
  logic        r2_guard;
  logic        r2_sticky;
  logic [10:0] r2_exponent;
  logic        r2_overflow;
  logic        r2_underflow;
  logic        r2_carry_overflow;
  logic        r2_carry_underflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_valid) begin
      r2_nan <= r1_nan;
      r2_infinity <= r1_infinity;
      r2_zero <= r1_zero;
      r2_sign <= r1_sign;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_valid && !r1_infinity && !r1_nan && !r1_zero) begin
      r2_fraction <= normalized[WIDTH-2 -: 52];
      r2_all_ones <= &normalized[WIDTH-2 -: 52];
      r2_guard <= normalized[WIDTH-54];
      r2_sticky <= sticky;
      r2_exponent <= exponent[10:0];
      r2_overflow <= $signed(exponent) >= 13'sd2047;
      r2_underflow <= $signed(exponent) <= 13'sd0;
      r2_carry_overflow <= $signed(exponent) >= 13'sd2046;
      r2_carry_underflow <= $signed(exponent) <= -13'sd1;
    end
  end

  // rounding, range and special values
  logic        round_up;
  logic [51:0] rounded;
  logic        carry;
  logic [10:0] rounded_exponent;
  logic        overflow;
  logic        underflow;
  logic [63:0] value;

  assign round_up = r2_guard & (r2_sticky | r2_fraction[0]);
  assign rounded = r2_fraction + 52'(round_up);
  assign carry = round_up & r2_all_ones;
  assign rounded_exponent = carry ? r2_exponent + 11'd1 : r2_exponent;
  assign overflow = carry ? r2_carry_overflow : r2_overflow;
  assign underflow = carry ? r2_carry_underflow : r2_underflow;

  always_comb begin
    if (r2_nan) begin
      value = spmv_pkg::CANONICAL_NAN;
    end else if (r2_infinity) begin
      value = {r2_sign, 11'h7FF, 52'd0};
    end else if (r2_zero) begin
      value = 64'd0;
    end else if (overflow) begin
      value = {r2_sign, 11'h7FF, 52'd0};
    end else if (underflow) begin
      value = {r2_sign, 63'd0};
    end else begin
      value = {r2_sign, rounded_exponent, rounded};
    end
  end

  // stage 3, round and pack
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r2_valid) begin
      out_value <= value;
    end
  end

endmodule
