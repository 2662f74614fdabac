module tb_arith_math;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_has_rec = 1'b0;
  logic        in_close = 1'b0;
  logic [63:0] in_value = '0;
  logic [63:0] in_x = '0;
  logic        out_valid;
  logic [63:0] out_share;

  always #5 clk = ~clk;

  spmv_lane_math dut (.*);

  string directory;
  int    stimulus_file;
  int    expected_file;
  int    code;
  int    cycle = 0;
  int    checked = 0;
  int    errors = 0;
  logic  expected_valid;
  logic [63:0] expected_share;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = ".";
    end
    stimulus_file = $fopen({directory, "/math_stimulus.txt"}, "r");
    expected_file = $fopen({directory, "/math_expected.txt"}, "r");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    forever begin
      @(negedge clk);
      code = $fscanf(expected_file, "%h %h\n", expected_valid, expected_share);
      if (code != 2) begin
        break;
      end
      if (out_valid !== expected_valid) begin
        errors++;
        $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, expected_valid);
      end else if (expected_valid) begin
        checked++;
        if (out_share !== expected_share) begin
          errors++;
          if (errors < 20) begin
            $display("cycle %0d: share %h, expected %h", cycle, out_share, expected_share);
          end
        end
      end
      code = $fscanf(stimulus_file, "%h %h %h %h %h\n", in_valid, in_has_rec, in_close, in_value, in_x);
      if (code != 5) begin
        in_valid = 1'b0;
      end
      cycle++;
    end
    $display("RESULT math checked %0d errors %0d", checked, errors);
    $finish;
  end

endmodule
