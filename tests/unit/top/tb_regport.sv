`timescale 1ps/1ps

module tb_regport;

  localparam int PERIOD = 1250;
  localparam int REG_HALF = 5005;
  localparam int CORE_RESET = 16;
  localparam int REG_RESET = 4;
  localparam int SWEEP = 120;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_ERROR = 8'h08;
  localparam logic [7:0] ADDR_SCRATCH = 8'h0C;
  localparam logic [7:0] ADDR_NNZ_COUNT = 8'h10;
  localparam logic [7:0] ADDR_ROW_COUNT = 8'h14;
  localparam logic [7:0] ADDR_MATRIX_COUNT = 8'h18;
  localparam logic [7:0] ADDR_WINDOW_COUNT = 8'h1C;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(REG_HALF / 3);
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic [3:0] lane_busy;
  logic [3:0] lane_error;
  logic [4:0] unit_busy;
  logic       err_col;
  logic       err_row_open;
  logic       err_vec_len;
  logic [2:0] nnz_added;
  logic       row_sent;
  logic       nonfinite_sent;
  logic       matrix_sent;
  logic       window_swapped;

  logic       core_rst_n;
  logic       reg_side_rst_n;

  int errors;

  spmv_top_resets u_resets (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .core_rst_n    (core_rst_n),
    .reg_side_rst_n(reg_side_rst_n),
    .lane_rst_n    ()
  );

  spmv_regport u_regport (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_side_rst_n),
    .core_rst_in_n (rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lane_busy     (lane_busy),
    .lane_error    (lane_error),
    .unit_busy     (unit_busy),
    .err_col       (err_col),
    .err_row_open  (err_row_open),
    .err_vec_len   (err_vec_len),
    .nnz_added     (nnz_added),
    .row_sent      (row_sent),
    .nonfinite_sent(nonfinite_sent),
    .matrix_sent   (matrix_sent),
    .window_swapped(window_swapped)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // reg_ack moves only on reg_clk edges, or falls with reg_rst_n
  time last_reg_edge;
  time ack_rise_time;
  int  scratch_writes;

  always @(posedge reg_clk) begin
    last_reg_edge = $time;
  end

  always @(reg_ack) begin
    if (reg_side_rst_n === 1'b1 && $time != last_reg_edge) begin
      fail("reg_ack changed between reg_clk edges");
    end
  end

  // The reg_clk side takes rst_n through a flop, so an acknowledge that had
  // crossed may still rise at the first reg_clk edge in reset. It counts as
  // given before the reset.
  int core_reset_edges;
  bit ack_at_first_edge;

  always @(posedge reg_clk) begin
    core_reset_edges = (rst_n === 1'b1) ? 0 : core_reset_edges + 1;
  end

  always @(posedge reg_ack) begin
    ack_rise_time = $time;
    if (rst_n !== 1'b1 && core_reset_edges == 1) begin
      ack_at_first_edge = 1'b1;
    end else if (rst_n !== 1'b1) begin
      fail("reg_ack rose while rst_n is active");
    end
  end

  always @(negedge reg_ack) begin
    if (reg_req === 1'b1 && reg_side_rst_n === 1'b1) begin
      fail("reg_ack fell while reg_req is high");
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0 && reg_ack !== 1'b0) begin
      fail("reg_ack high during reg_rst_n");
    end
    if (reg_side_rst_n === 1'b1 && (^{reg_ack, reg_rdata}) === 1'bx) begin
      fail("register port output unknown after reset");
    end
  end

  // raise ROW_OPEN and NONFINITE in exactly the cycle in which the core performs a request
  logic collide;

  always @(posedge clk) begin
    if (collide) begin
      err_row_open <= u_regport.u_core.request_rise;
      nonfinite_sent <= u_regport.u_core.request_rise;
    end
  end

  always @(posedge clk) begin
    if (u_regport.u_core.write_scratch) begin
      scratch_writes++;
    end
  end

  // host, abandons its request when reg_rst_n is asserted
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit done);
    int cycles;
    done = 1'b0;
    rdata = 'x;
    @(posedge reg_clk);
    if (!reg_rst_n) begin
      return;
    end
    reg_addr <= addr;
    reg_write <= write;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    cycles = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        reg_req <= 1'b0;
        return;
      end
      if (reg_ack) begin
        break;
      end
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("no acknowledge for address %h", addr));
        reg_req <= 1'b0;
        return;
      end
    end
    rdata = reg_rdata;

    // hold the request a little after the acknowledge, as a slow host may
    repeat ($urandom_range(0, 3)) begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        reg_req <= 1'b0;
        return;
      end
      if (!reg_ack) begin
        fail("reg_ack fell before reg_req");
        break;
      end
    end
    reg_req <= 1'b0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n || !reg_ack) begin
        break;
      end
    end
    done = 1'b1;
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          done;
    access(1'b1, addr, wdata, rdata, done);
    if (!done) begin
      fail($sformatf("write of %h not completed", addr));
    end
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    bit          done;
    access(1'b0, addr, 32'd0, rdata, done);
    if (!done || rdata !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, rdata, expected));
    end
  endtask

  task automatic read_register(input logic [7:0] addr, output logic [31:0] rdata);
    bit done;
    access(1'b0, addr, 32'd0, rdata, done);
    if (!done) begin
      fail($sformatf("read of %h not completed", addr));
    end
  endtask

  typedef enum int {
    PULSE_ERR_COL,
    PULSE_ERR_VEC_LEN,
    PULSE_ROW_SENT,
    PULSE_NONFINITE_SENT,
    PULSE_MATRIX_SENT,
    PULSE_WINDOW_SWAPPED
  } pulse_t;

  task automatic pulse(input pulse_t which);
    @(posedge clk);
    err_col <= (which == PULSE_ERR_COL);
    err_vec_len <= (which == PULSE_ERR_VEC_LEN);
    row_sent <= (which == PULSE_ROW_SENT || which == PULSE_NONFINITE_SENT);
    nonfinite_sent <= (which == PULSE_NONFINITE_SENT);
    matrix_sent <= (which == PULSE_MATRIX_SENT);
    window_swapped <= (which == PULSE_WINDOW_SWAPPED);
    @(posedge clk);
    err_col <= 1'b0;
    err_vec_len <= 1'b0;
    row_sent <= 1'b0;
    nonfinite_sent <= 1'b0;
    matrix_sent <= 1'b0;
    window_swapped <= 1'b0;
  endtask

  task automatic assert_core_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(PERIOD / 3);
    rst_n = 1'b1;
  endtask

  task automatic assert_reg_reset(input int cycles);
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #(REG_HALF / 2);
    reg_rst_n = 1'b1;
  endtask

  // random core state, so that each reset starts from a different one
  task automatic scramble();
    @(posedge clk);
    err_col <= $urandom_range(0, 1);
    err_vec_len <= $urandom_range(0, 1);
    nnz_added <= 3'($urandom_range(0, 4));
    row_sent <= $urandom_range(0, 1);
    @(posedge clk);
    err_col <= 1'b0;
    err_vec_len <= 1'b0;
    nnz_added <= 3'd0;
    row_sent <= 1'b0;
  endtask

  // functional registers
  task automatic check_registers();
    logic [31:0] value;

    expect_register(ADDR_ID, 32'h5350_4D56, "ID");
    expect_register(ADDR_STATUS, 32'h0000_0010, "STATUS after reset");
    expect_register(ADDR_ERROR, 32'h0, "ERROR after reset");
    expect_register(ADDR_SCRATCH, 32'h0, "SCRATCH after reset");
    expect_register(ADDR_NNZ_COUNT, 32'h0, "NNZ_COUNT after reset");

    write_register(ADDR_SCRATCH, 32'hA5A5_0F0F);
    expect_register(ADDR_SCRATCH, 32'hA5A5_0F0F, "SCRATCH");
    expect_register(8'h0F, 32'hA5A5_0F0F, "SCRATCH at byte offset 3");
    write_register(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, 32'h5350_4D56, "ID after a write");
    expect_register(8'h20, 32'h0, "unused address 0x20");
    expect_register(8'hFC, 32'h0, "unused address 0xFC");

    // status
    lane_busy = 4'b0101;
    expect_register(ADDR_STATUS, 32'h0000_0005, "STATUS with lanes busy");
    lane_busy = 4'b0;
    unit_busy = 5'b00100;
    expect_register(ADDR_STATUS, 32'h0000_0000, "STATUS with a unit busy");
    unit_busy = 5'b0;
    expect_register(ADDR_STATUS, 32'h0000_0010, "STATUS idle");

    // errors, a new error wins over its clear
    pulse(PULSE_ERR_COL);
    pulse(PULSE_ERR_VEC_LEN);
    pulse(PULSE_NONFINITE_SENT);
    lane_error = 4'b1000;
    expect_register(ADDR_ERROR, 32'h0000_008D, "ERROR set");
    lane_error = 4'b0;
    write_register(ADDR_ERROR, 32'h0000_0081);
    expect_register(ADDR_ERROR, 32'h0000_000C, "ERROR after clear");
    write_register(ADDR_ERROR, 32'h0000_0008);
    expect_register(ADDR_ERROR, 32'h0000_0004, "ERROR after clearing NONFINITE");
    collide = 1'b1;
    write_register(ADDR_ERROR, 32'h0000_000E);
    collide = 1'b0;
    expect_register(ADDR_ERROR, 32'h0000_000A, "ERROR set in the cycle of its clear");
    write_register(ADDR_ERROR, 32'hFFFF_FFFF);
    expect_register(ADDR_ERROR, 32'h0, "ERROR cleared");

    // counters
    @(posedge clk);
    nnz_added <= 3'd4;
    @(posedge clk);
    nnz_added <= 3'd3;
    @(posedge clk);
    nnz_added <= 3'd0;
    repeat (4) pulse(PULSE_ROW_SENT);
    pulse(PULSE_NONFINITE_SENT);
    repeat (2) pulse(PULSE_MATRIX_SENT);
    repeat (3) pulse(PULSE_WINDOW_SWAPPED);
    expect_register(ADDR_NNZ_COUNT, 32'd7, "NNZ_COUNT");
    expect_register(ADDR_ROW_COUNT, 32'd6, "ROW_COUNT with the non-finite row of the error checks");
    expect_register(ADDR_MATRIX_COUNT, 32'd2, "MATRIX_COUNT");
    expect_register(ADDR_WINDOW_COUNT, 32'd3, "WINDOW_COUNT");
    read_register(ADDR_ERROR, value);
  endtask

  // core reset alone in every cycle of a write
  task automatic sweep_core_reset();
    logic [31:0] value;
    logic [31:0] rdata;
    bit          done;
    time         reset_time;
    int          acknowledged;
    acknowledged = 0;
    for (int offset = 0; offset < SWEEP; offset++) begin
      value = 32'hC0DE_0000 + offset;
      scramble();
      ack_rise_time = 0;
      ack_at_first_edge = 1'b0;
      fork
        access(1'b1, ADDR_SCRATCH, value, rdata, done);
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge clk);
          #(PERIOD / 4);
          reset_time = $time;
          assert_core_reset(CORE_RESET);
        end
      join
      if (!done) begin
        fail($sformatf("write with a core reset at offset %0d not completed", offset));
      end

      // an acknowledged write stays done, any other is performed after the reset
      acknowledged += (ack_rise_time < reset_time || ack_at_first_edge);
      expect_register(ADDR_SCRATCH, (ack_rise_time < reset_time || ack_at_first_edge) ? 32'h0 : value,
                      $sformatf("SCRATCH after a core reset at offset %0d", offset));
      expect_register(ADDR_ERROR, 32'h0, "ERROR after a core reset");
    end
    $display("reset sweep with rst_n alone: %0d writes acknowledged before the reset, %0d held until after it",
             acknowledged, SWEEP - acknowledged);
  endtask

  // reg_clk reset alone in every cycle of a write
  task automatic sweep_reg_reset();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] rdata;
    bit          done;
    int          writes_before;
    int          reached;
    reached = 0;
    read_register(ADDR_SCRATCH, previous);
    for (int offset = 0; offset < SWEEP; offset++) begin
      value = 32'hBEEF_0000 + offset;
      scramble();
      writes_before = scratch_writes;
      fork
        access(1'b1, ADDR_SCRATCH, value, rdata, done);
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge clk);
          #(PERIOD / 4);
          assert_reg_reset(REG_RESET);
        end
      join

      // a write that reached the core before the reset takes effect
      read_register(ADDR_SCRATCH, rdata);
      if (rdata !== ((scratch_writes != writes_before) ? value : previous)) begin
        fail($sformatf("SCRATCH reads %h after a reg_clk reset at offset %0d", rdata, offset));
      end
      previous = rdata;
      reached += (scratch_writes != writes_before);
    end
    $display("reset sweep with reg_rst_n alone: %0d writes reached the core, %0d were abandoned",
             reached, SWEEP - reached);
  endtask

  // both resets at once in every cycle of a write
  task automatic sweep_both_resets();
    logic [31:0] value;
    logic [31:0] rdata;
    bit          done;
    for (int offset = 0; offset < SWEEP; offset += 3) begin
      value = 32'hD00D_0000 + offset;
      scramble();
      fork
        access(1'b1, ADDR_SCRATCH, value, rdata, done);
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge clk);
          #(PERIOD / 4);
          fork
            assert_core_reset(CORE_RESET);
            assert_reg_reset(REG_RESET);
          join
        end
      join
      expect_register(ADDR_SCRATCH, 32'h0, $sformatf("SCRATCH after both resets at offset %0d", offset));
    end
  endtask

  initial begin
    #2_000_000_000;
    $display("FAIL tb_regport: timeout at %0t", $time);
    $finish;
  end

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    lane_busy = 4'b0;
    lane_error = 4'b0;
    unit_busy = 5'b0;
    err_col = 1'b0;
    err_row_open = 1'b0;
    err_vec_len = 1'b0;
    nnz_added = 3'd0;
    row_sent = 1'b0;
    nonfinite_sent = 1'b0;
    matrix_sent = 1'b0;
    window_swapped = 1'b0;
    scratch_writes = 0;
    collide = 1'b0;

    // access in the first cycle after both resets end
    repeat (CORE_RESET) @(posedge clk);
    #(PERIOD / 3);
    rst_n = 1'b1;
    repeat (REG_RESET) @(posedge reg_clk);
    #(REG_HALF / 2);
    reg_rst_n = 1'b1;
    check_registers();
    $display("access checks done");

    sweep_core_reset();
    sweep_reg_reset();
    sweep_both_resets();
    $display("reset sweep with both resets done");

    if (errors == 0) begin
      $display("PASS tb_regport");
    end else begin
      $display("FAIL tb_regport with %0d errors", errors);
    end
    $finish;
  end

endmodule
