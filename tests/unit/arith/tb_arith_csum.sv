module tb_arith_csum;

  localparam int SIDE_WIDTH = 12;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  in_valid = 1'b0;
  logic [3:0]            in_mask = '0;
  logic [63:0]           in_share0 = '0;
  logic [63:0]           in_share1 = '0;
  logic [63:0]           in_share2 = '0;
  logic [63:0]           in_share3 = '0;
  logic [SIDE_WIDTH-1:0] in_side = '0;
  logic                  out_valid;
  logic [63:0]           out_sum;
  logic [SIDE_WIDTH-1:0] out_side;

  always #5 clk = ~clk;

  spmv_csum #(.SIDE_WIDTH(SIDE_WIDTH)) dut (.*);

  string directory;
  int    stimulus_file;
  int    expected_file;
  int    code;
  int    cycle = 0;
  int    checked = 0;
  int    errors = 0;
  logic  expected_valid;
  logic [63:0]           expected_sum;
  logic [SIDE_WIDTH-1:0] expected_side;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = ".";
    end
    stimulus_file = $fopen({directory, "/csum_stimulus.txt"}, "r");
    expected_file = $fopen({directory, "/csum_expected.txt"}, "r");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    forever begin
      @(negedge clk);
      code = $fscanf(expected_file, "%h %h %h\n", expected_valid, expected_sum, expected_side);
      if (code != 3) begin
        break;
      end
      if (out_valid !== expected_valid) begin
        errors++;
        $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, expected_valid);
      end else if (expected_valid) begin
        checked++;
        if (out_sum !== expected_sum || out_side !== expected_side) begin
          errors++;
          if (errors < 20) begin
            $display("cycle %0d: sum %h side %h, expected %h %h", cycle, out_sum, out_side, expected_sum,
                     expected_side);
          end
        end
      end
      code = $fscanf(stimulus_file, "%h %h %h %h %h %h %h\n", in_valid, in_mask, in_share0, in_share1, in_share2,
                     in_share3, in_side);
      if (code != 7) begin
        in_valid = 1'b0;
      end
      cycle++;
    end
    $display("RESULT csum checked %0d errors %0d", checked, errors);
    $finish;
  end

endmodule
