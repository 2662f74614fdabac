`timescale 1ns / 1ps

module spmv_collect_tb;

  import spmv_pkg::*;

  localparam int ITEM_LIMIT = 4096;
  localparam int CREDIT_DELAY = 2;
  localparam int PHASE_TIMEOUT = 40000;

  logic clk = 1'b0;
  logic rst_n;

  always #0.625 clk = ~clk;

  logic             q_valid;
  logic             q_ready;
  logic [1:0]       q_kind;
  logic [3:0]       q_mask;
  logic [10:0]      q_count;
  logic [1:0]       q_index_part;
  logic [11:0]      q_index_bits;
  logic [3:0]       part_valid;
  logic [3:0][63:0] part_value;
  logic [3:0]       part_credit;
  logic [127:0]     m_res_tdata;
  logic             m_res_tlast;
  logic             m_res_tvalid;
  logic             m_res_tready;
  logic             row_sent;
  logic             nonfinite_sent;
  logic             matrix_sent;
  logic             busy;

  spmv_collect dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .q_valid     (q_valid),
    .q_ready     (q_ready),
    .q_kind      (q_kind),
    .q_mask      (q_mask),
    .q_count     (q_count),
    .q_index_part(q_index_part),
    .q_index_bits(q_index_bits),
    .part_valid  (part_valid),
    .part_value  (part_value),
    .part_credit (part_credit),
    .m_res_tdata (m_res_tdata),
    .m_res_tlast (m_res_tlast),
    .m_res_tvalid(m_res_tvalid),
    .m_res_tready(m_res_tready),
    .row_sent    (row_sent),
    .nonfinite_sent(nonfinite_sent),
    .matrix_sent (matrix_sent),
    .busy        (busy)
  );

  // queue items, lane partials and expected beats of one phase
  logic [1:0]   item_kind [ITEM_LIMIT];
  logic [3:0]   item_mask [ITEM_LIMIT];
  logic [10:0]  item_count [ITEM_LIMIT];
  logic [1:0]   item_part [ITEM_LIMIT];
  logic [11:0]  item_bits [ITEM_LIMIT];
  logic [63:0]  share_bits [4][ITEM_LIMIT];
  logic [127:0] expect_data [ITEM_LIMIT];
  logic         expect_last [ITEM_LIMIT];

  int item_total;
  int item_next;
  int share_total [4];
  int share_next [4];
  int expect_total;
  int expect_next;
  int row_total;
  int nonfinite_total;
  int end_total;

  // traffic settings, in percent
  int q_rate;
  int lane_rate;
  int ready_rate;

  // observations
  int errors;
  int cycle;
  int credits [4];
  int credit_pipe [4][CREDIT_DELAY];
  int row_pulses;
  int nonfinite_pulses;
  int matrix_pulses;
  int first_take;
  int last_take;
  int held_peak;
  int reset_edges;
  logic         stalled;
  logic [127:0] stalled_data;
  logic         stalled_last;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic clear_phase();
    item_total = 0;
    item_next = 0;
    expect_total = 0;
    expect_next = 0;
    row_total = 0;
    nonfinite_total = 0;
    end_total = 0;
    row_pulses = 0;
    nonfinite_pulses = 0;
    matrix_pulses = 0;
    first_take = -1;
    last_take = -1;
    held_peak = 0;
    for (int lane = 0; lane < 4; lane++) begin
      share_total[lane] = 0;
      share_next[lane] = 0;
      credits[lane] = PART_CREDITS;
      for (int stage = 0; stage < CREDIT_DELAY; stage++) begin
        credit_pipe[lane][stage] = 0;
      end
    end
  endtask

  // stream generator with its own row index model
  task automatic generate_stream(input int items, input int index_percent, input int end_percent,
                                 input bit full_masks);
    logic [31:0] row_index;
    logic [3:0]  mask;
    logic [10:0] count;
    logic [1:0]  part;
    logic [11:0] bits;
    logic [63:0] share;
    real         total;
    int          pick;
    int          infinite_lane;

    row_index = 32'd0;
    for (int n = 0; n < items; n++) begin
      pick = $urandom_range(99);
      if (n == items - 1 || (pick >= index_percent && pick < index_percent + end_percent)) begin
        item_kind[n] = 2'd1;
        expect_data[expect_total] = {21'd0, 11'd0, 32'hFFFF_FFFF, 64'd0};
        expect_last[expect_total] = 1'b1;
        expect_total = expect_total + 1;
        end_total = end_total + 1;
        row_index = 32'd0;
      end else if (pick < index_percent) begin
        part = 2'($urandom_range(2));
        bits = 12'($urandom);
        item_kind[n] = 2'd2;
        item_part[n] = part;
        item_bits[n] = bits;
        case (part)
          2'd0: row_index = {20'd0, bits};
          2'd1: row_index[23:12] = bits;
          default: row_index[31:24] = bits[7:0];
        endcase
      end else begin
        mask = full_masks ? 4'hF : 4'($urandom_range(15, 1));
        count = 11'($urandom_range(2047, 1));
        total = 0.0;

        // an infinite share in a few rows, which gives an infinite result
        infinite_lane = -1;
        if ($urandom_range(99) < 3) begin
          for (int lane = 3; lane >= 0; lane--) begin
            if (mask[lane]) infinite_lane = lane;
          end
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (mask[lane]) begin
            share = $realtobits($itor($urandom_range(1 << 20, 1)) / 16.0);
            if (lane == infinite_lane) share = $urandom_range(1) ? 64'hFFF0_0000_0000_0000 : 64'h7FF0_0000_0000_0000;
            share_bits[lane][share_total[lane]] = share;
            share_total[lane] = share_total[lane] + 1;
            total = total + $bitstoreal(share);
          end
        end
        item_kind[n] = 2'd0;
        item_mask[n] = mask;
        item_count[n] = count;
        expect_data[expect_total] = {21'd0, count, row_index, $realtobits(total)};
        expect_last[expect_total] = 1'b0;
        expect_total = expect_total + 1;
        row_total = row_total + 1;
        nonfinite_total = nonfinite_total + int'(infinite_lane >= 0);
        row_index = row_index + 32'd1;
      end
    end
    item_total = items;
  endtask

  // host, queue and lane models
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      q_valid <= 1'b0;
      part_valid <= 4'b0;
      m_res_tready <= 1'b0;
      stalled = 1'b0;
      if (reset_edges > 0 && m_res_tvalid !== 1'b0) begin
        fail("m_res_tvalid not low in reset");
      end
      reset_edges = reset_edges + 1;
    end else begin
      reset_edges = 0;
      if (q_ready === 1'bx || m_res_tvalid === 1'bx || m_res_tlast === 1'bx || busy === 1'bx
          || ^part_credit === 1'bx || row_sent === 1'bx || matrix_sent === 1'bx || nonfinite_sent === 1'bx) begin
        fail("control output unknown");
      end
      if (nonfinite_sent && !row_sent) begin
        fail("nonfinite_sent without row_sent");
      end

      // result port
      if (stalled && (m_res_tvalid !== 1'b1 || m_res_tdata !== stalled_data
                      || m_res_tlast !== stalled_last)) begin
        fail("result beat changed before it was taken");
      end
      if (m_res_tvalid && m_res_tready) begin
        if (expect_next >= expect_total) begin
          fail("unexpected result beat");
        end else if (m_res_tdata !== expect_data[expect_next] || m_res_tlast !== expect_last[expect_next]) begin
          fail($sformatf("beat %0d is %h last %b, expected %h last %b", expect_next, m_res_tdata,
                         m_res_tlast, expect_data[expect_next], expect_last[expect_next]));
        end
        expect_next = expect_next + 1;
        if (first_take < 0) begin
          first_take = cycle;
        end
        last_take = cycle;
      end
      stalled = m_res_tvalid && !m_res_tready;
      stalled_data = m_res_tdata;
      stalled_last = m_res_tlast;
      m_res_tready <= $urandom_range(99) < ready_rate;
      row_pulses = row_pulses + int'(row_sent);
      nonfinite_pulses = nonfinite_pulses + int'(nonfinite_sent);
      matrix_pulses = matrix_pulses + int'(matrix_sent);

      // queue, holding an item until it is taken
      if (q_valid && q_ready) begin
        item_next = item_next + 1;
      end
      if (!(q_valid && !q_ready)) begin
        if (item_next < item_total && $urandom_range(99) < q_rate) begin
          q_valid <= 1'b1;
          q_kind <= item_kind[item_next];
          q_mask <= item_mask[item_next];
          q_count <= item_count[item_next];
          q_index_part <= item_part[item_next];
          q_index_bits <= item_bits[item_next];
        end else begin
          q_valid <= 1'b0;
          q_kind <= 2'bx;
          q_mask <= 4'bx;
          q_count <= 11'bx;
          q_index_part <= 2'bx;
          q_index_bits <= 12'bx;
        end
      end

      // lanes, with the credit delay of the lane port register and counter
      for (int lane = 0; lane < 4; lane++) begin
        credits[lane] = credits[lane] + credit_pipe[lane][CREDIT_DELAY-1];
        for (int stage = CREDIT_DELAY - 1; stage > 0; stage--) begin
          credit_pipe[lane][stage] = credit_pipe[lane][stage-1];
        end
        credit_pipe[lane][0] = int'(part_credit[lane]);
        if (credits[lane] > PART_CREDITS) begin
          fail($sformatf("lane %0d holds %0d credits", lane, credits[lane]));
        end
        if (credits[lane] > 0 && share_next[lane] < share_total[lane] && $urandom_range(99) < lane_rate) begin
          part_valid[lane] <= 1'b1;
          part_value[lane] <= share_bits[lane][share_next[lane]];
          share_next[lane] = share_next[lane] + 1;
          credits[lane] = credits[lane] - 1;
        end else begin
          part_valid[lane] <= 1'b0;
          part_value[lane] <= 64'bx;
        end
      end

      if (int'(dut.held) > held_peak) begin
        held_peak = int'(dut.held);
      end
    end
  end

  // the lane and host models stop with the core and restart with a new phase
  task automatic reset_core();
    #0.1;
    set_rates(0, 0, 0);
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic drain_phase(input string name);
    int waited;
    waited = 0;
    while ((expect_next < expect_total || busy || q_valid || |part_valid) && waited < PHASE_TIMEOUT) begin
      @(posedge clk);
      waited = waited + 1;
    end
    repeat (4) @(posedge clk);
    if (waited >= PHASE_TIMEOUT) begin
      fail($sformatf("%s: timeout with %0d of %0d beats", name, expect_next, expect_total));
    end
    if (busy) begin
      fail($sformatf("%s: busy after drain", name));
    end
    if (item_next != item_total) begin
      fail($sformatf("%s: %0d of %0d queue items taken", name, item_next, item_total));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (credits[lane] != PART_CREDITS || share_next[lane] != share_total[lane]) begin
        fail($sformatf("%s: lane %0d ends with %0d credits, %0d of %0d partials", name, lane,
                       credits[lane], share_next[lane], share_total[lane]));
      end
    end
    if (row_pulses != row_total || matrix_pulses != end_total || nonfinite_pulses != nonfinite_total) begin
      fail($sformatf("%s: row_sent %0d of %0d, nonfinite_sent %0d of %0d, matrix_sent %0d of %0d", name, row_pulses,
                     row_total, nonfinite_pulses, nonfinite_total, matrix_pulses, end_total));
    end
    if (held_peak > 128) begin
      fail($sformatf("%s: %0d results held", name, held_peak));
    end
    $display("%-14s items %4d  rows %4d  non-finite %3d  closing %3d  held peak %3d  beats %4d in %4d cycles", name,
             item_total, row_total, nonfinite_total, end_total, held_peak, expect_next, last_take - first_take + 1);
  endtask

  task automatic set_rates(input int q_percent, input int lane_percent, input int ready_percent);
    q_rate = q_percent;
    lane_rate = lane_percent;
    ready_rate = ready_percent;
  endtask

  int seed;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    errors = 0;
    cycle = 0;
    reset_edges = 0;
    q_valid = 1'b0;
    part_valid = 4'b0;
    m_res_tready = 1'b0;
    set_rates(0, 0, 0);
    clear_phase();
    reset_core();

    // order and indices
    clear_phase();
    generate_stream(600, 12, 4, 1'b0);
    set_rates(80, 80, 90);
    drain_phase("order");

    // one result per cycle
    clear_phase();
    generate_stream(1000, 0, 0, 1'b1);
    set_rates(100, 100, 100);
    drain_phase("throughput");
    if (last_take - first_take + 1 != expect_total) begin
      fail($sformatf("throughput: %0d beats took %0d cycles", expect_total, last_take - first_take + 1));
    end

    // result port held low, then released in bursts
    clear_phase();
    generate_stream(1200, 5, 3, 1'b0);
    set_rates(100, 100, 0);
    repeat (1500) @(posedge clk);
    if (held_peak != 128) begin
      fail($sformatf("backpressure: result buffer filled to %0d", held_peak));
    end
    if (expect_next != 0) begin
      fail("backpressure: beat taken with m_res_tready low");
    end
    set_rates(100, 100, 30);
    drain_phase("backpressure");

    // random traffic on every interface
    clear_phase();
    generate_stream(3000, 8, 3, 1'b0);
    set_rates(60, 50, 60);
    drain_phase("random");

    // core reset in mid traffic, then a fresh stream
    clear_phase();
    generate_stream(800, 8, 3, 1'b0);
    set_rates(90, 90, 50);
    repeat (300) @(posedge clk);
    reset_core();
    @(posedge clk);
    if (busy || m_res_tvalid || |part_credit) begin
      fail("state left after reset");
    end
    clear_phase();
    generate_stream(400, 8, 3, 1'b0);
    set_rates(90, 90, 90);
    drain_phase("after reset");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
