`timescale 1ns/1ps

module spmv_xcheck_tb;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [383:0] s_nz_tdata = '0;
  logic [47:0]  s_nz_tkeep = '0;
  logic [0:0]   s_nz_tuser = '0;
  logic         s_nz_tlast = 1'b0;
  logic         s_nz_tvalid = 1'b0;
  wire          s_nz_tready;
  logic [127:0] s_vec_tdata = '0;
  logic         s_vec_tlast = 1'b0;
  logic         s_vec_tvalid = 1'b0;
  wire          s_vec_tready;
  wire  [127:0] m_res_tdata;
  wire          m_res_tlast;
  wire          m_res_tvalid;
  logic         m_res_tready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [39:0]  scan_out;

  always #0.625 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  spmv_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .s_nz_tdata  (s_nz_tdata),
    .s_nz_tkeep  (s_nz_tkeep),
    .s_nz_tuser  (s_nz_tuser),
    .s_nz_tlast  (s_nz_tlast),
    .s_nz_tvalid (s_nz_tvalid),
    .s_nz_tready (s_nz_tready),
    .s_vec_tdata (s_vec_tdata),
    .s_vec_tlast (s_vec_tlast),
    .s_vec_tvalid(s_vec_tvalid),
    .s_vec_tready(s_vec_tready),
    .m_res_tdata (m_res_tdata),
    .m_res_tlast (m_res_tlast),
    .m_res_tvalid(m_res_tvalid),
    .m_res_tready(m_res_tready),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_in     (40'h0),
    .scan_out    (scan_out)
  );

  // unknown control outputs

  logic watching = 1'b0;
  int   samples = 0;
  int   unknowns = 0;
  int   results = 0;

  task automatic report(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknowns++;
      if (unknowns <= 10) $display("%0.3f ns: %s is %b", $realtime, name, value);
    end
  endtask

  always @(posedge clk) begin
    if (watching) begin
      samples++;
      report("s_nz_tready", s_nz_tready);
      report("s_vec_tready", s_vec_tready);
      report("m_res_tvalid", m_res_tvalid);
      report("m_res_tlast", m_res_tlast);
      if (m_res_tvalid === 1'b1) results++;
    end
  end

  always @(posedge reg_clk) begin
    if (watching) report("reg_ack", reg_ack);
  end

  // traffic

  task automatic vector_window;
    for (int beat = 0; beat < 256; beat++) begin
      s_vec_tvalid <= 1'b1;
      s_vec_tdata <= {2{64'h3FF0_0000_0000_0000}};
      s_vec_tlast <= beat == 255;
      @(posedge clk);
      while (s_vec_tready !== 1'b1) @(posedge clk);
    end
    s_vec_tvalid <= 1'b0;
  endtask

  task automatic last_beat;
    s_nz_tvalid <= 1'b1;
    s_nz_tdata <= {288'h0, 1'b1, 31'd7, 64'h4000_0000_0000_0000};
    s_nz_tkeep <= 48'h001;
    s_nz_tuser <= 1'b1;
    s_nz_tlast <= 1'b1;
    @(posedge clk);
    while (s_nz_tready !== 1'b1) @(posedge clk);
    s_nz_tvalid <= 1'b0;
  endtask

  task automatic register_read;
    @(posedge reg_clk);
    reg_addr <= 8'h00;
    reg_req <= 1'b1;
    repeat (40) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) break;
    end
    reg_req <= 1'b0;
    repeat (20) @(posedge reg_clk);
  endtask

  initial begin
    #40.0;
    reg_rst_n = 1'b1;
    #1.0;
    rst_n = 1'b1;
    repeat (16) @(posedge clk);
    watching = 1'b1;
    if ($test$plusargs("inject_x")) begin
      force s_nz_tready = 1'bx;
      repeat (3) @(posedge clk);
      release s_nz_tready;
    end
    fork
      register_read();
      begin
        vector_window();
        last_beat();
      end
    join
    repeat (100) @(posedge clk);
    $display("xcheck: %0d core cycles checked, %0d result beats seen, %0d unknown control outputs", samples, results, unknowns);
    if (unknowns != 0 || results == 0) $fatal(1, "xcheck FAIL");
    $display("xcheck PASS");
    $finish;
  end

  initial begin
    #20000;
    $fatal(1, "xcheck FAIL: watchdog");
  end

endmodule
