module tb_arith_retire;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_nan = 1'b0;
  logic         in_positive_infinity = 1'b0;
  logic         in_negative_infinity = 1'b0;
  logic         in_zero = 1'b0;
  logic [159:0] in_sum = '0;
  logic [12:0]  in_scale = '0;
  logic         out_valid;
  logic [63:0]  out_value;

  always #5 clk = ~clk;

  spmv_retire #(.WIDTH(160)) dut (.*);

  string directory;
  int    stimulus_file;
  int    expected_file;
  int    code;
  int    cycle = 0;
  int    checked = 0;
  int    errors = 0;
  logic  expected_valid;
  logic [63:0] expected_value;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = ".";
    end
    stimulus_file = $fopen({directory, "/retire_stimulus.txt"}, "r");
    expected_file = $fopen({directory, "/retire_expected.txt"}, "r");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    forever begin
      @(negedge clk);
      code = $fscanf(expected_file, "%h %h\n", expected_valid, expected_value);
      if (code != 2) begin
        break;
      end
      if (out_valid !== expected_valid) begin
        errors++;
        $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, expected_valid);
      end else if (expected_valid) begin
        checked++;
        if (out_value !== expected_value) begin
          errors++;
          if (errors < 20) begin
            $display("cycle %0d: value %h, expected %h", cycle, out_value, expected_value);
          end
        end
      end
      code = $fscanf(stimulus_file, "%h %h %h %h %h %h %h\n", in_valid, in_nan, in_positive_infinity,
                     in_negative_infinity, in_zero, in_sum, in_scale);
      if (code != 7) begin
        in_valid = 1'b0;
      end
      cycle++;
    end
    $display("RESULT retire checked %0d errors %0d", checked, errors);
    $finish;
  end

endmodule
