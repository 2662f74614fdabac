module tb_arith_fmul;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_has_rec = 1'b0;
  logic        in_close = 1'b0;
  logic [63:0] in_value = '0;
  logic [63:0] in_x = '0;
  logic        out_valid;
  logic        out_close;
  logic        out_nan;
  logic        out_infinity;
  logic        out_normal;
  logic        out_sign;
  logic [5:0]  out_block;
  logic [4:0]  out_offset;
  logic [51:0] out_fraction;
  logic        out_round_up;

  always #5 clk = ~clk;

  spmv_fmul dut (.*);

  // product word from the stage 8 fields
  function automatic logic [63:0] product_word();
    if (out_nan) begin
      return 64'h7FF8_0000_0000_0000;
    end else if (out_infinity) begin
      return {out_sign, 11'h7FF, 52'd0};
    end else if (out_normal) begin
      return {out_sign, 11'({out_block, out_offset}) + 11'd1, out_fraction + 52'(out_round_up)};
    end
    return {out_sign, 63'd0};
  endfunction

  string directory;
  int    stimulus_file;
  int    expected_file;
  int    code;
  int    cycle = 0;
  int    checked = 0;
  int    errors = 0;
  logic  expected_valid;
  logic  expected_close;
  logic [63:0] expected_product;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = ".";
    end
    stimulus_file = $fopen({directory, "/fmul_stimulus.txt"}, "r");
    expected_file = $fopen({directory, "/fmul_expected.txt"}, "r");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    forever begin
      @(negedge clk);
      code = $fscanf(expected_file, "%h %h %h\n", expected_valid, expected_close, expected_product);
      if (code != 3) begin
        break;
      end
      if (out_valid !== expected_valid) begin
        errors++;
        $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, expected_valid);
      end else if (expected_valid) begin
        checked++;
        if (out_close !== expected_close || product_word() !== expected_product) begin
          errors++;
          if (errors < 20) begin
            $display("cycle %0d: product %h close %b, expected %h close %b", cycle, product_word(), out_close,
                     expected_product, expected_close);
          end
        end
      end
      code = $fscanf(stimulus_file, "%h %h %h %h %h\n", in_valid, in_has_rec, in_close, in_value, in_x);
      if (code != 5) begin
        in_valid = 1'b0;
      end
      cycle++;
    end
    $display("RESULT fmul checked %0d errors %0d", checked, errors);
    $finish;
  end

endmodule
