module tb_arith_acc;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_close = 1'b0;
  logic         in_nan = 1'b0;
  logic         in_infinity = 1'b0;
  logic         in_normal = 1'b0;
  logic         in_sign = 1'b0;
  logic [5:0]   in_block = '0;
  logic [4:0]   in_offset = '0;
  logic [51:0]  in_fraction = '0;
  logic         in_round_up = 1'b0;
  logic         out_valid;
  logic         out_nan;
  logic         out_positive_infinity;
  logic         out_negative_infinity;
  logic         out_zero;
  logic [159:0] out_sum;
  logic [12:0]  out_scale;

  always #5 clk = ~clk;

  spmv_acc dut (.*);

  string directory;
  int    stimulus_file;
  int    expected_file;
  int    code;
  int    cycle = 0;
  int    checked = 0;
  int    errors = 0;
  logic  expected_valid;
  logic [3:0]   expected_flags;
  logic [159:0] expected_sum;
  logic [12:0]  expected_scale;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = ".";
    end
    stimulus_file = $fopen({directory, "/acc_stimulus.txt"}, "r");
    expected_file = $fopen({directory, "/acc_expected.txt"}, "r");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    forever begin
      @(negedge clk);
      code = $fscanf(expected_file, "%h %h %h %h\n", expected_valid, expected_flags, expected_sum, expected_scale);
      if (code != 4) begin
        break;
      end
      if (out_valid !== expected_valid) begin
        errors++;
        $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, expected_valid);
      end else if (expected_valid) begin
        checked++;
        // sum and scale matter only for a share with a normal product
        if ({out_nan, out_positive_infinity, out_negative_infinity, out_zero} !== expected_flags
            || (!out_zero && (out_sum !== expected_sum || out_scale !== expected_scale))) begin
          errors++;
          if (errors < 20) begin
            $display("cycle %0d: flags %b sum %h scale %0d, expected %b %h %0d", cycle,
                     {out_nan, out_positive_infinity, out_negative_infinity, out_zero}, out_sum, out_scale,
                     expected_flags, expected_sum, expected_scale);
          end
        end
      end
      code = $fscanf(stimulus_file, "%h %h %h %h %h %h %h %h %h %h\n", in_valid, in_close, in_nan, in_infinity,
                     in_normal, in_sign, in_block, in_offset, in_fraction, in_round_up);
      if (code != 10) begin
        in_valid = 1'b0;
      end
      cycle++;
    end
    $display("RESULT acc checked %0d errors %0d", checked, errors);
    $finish;
  end

endmodule
