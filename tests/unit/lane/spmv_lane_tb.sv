`timescale 1ns / 1ps

module spmv_lane_tb;

  import spmv_pkg::*;

  localparam int EXPECT_LIMIT = 8192;
  localparam int WATCHDOG = 200000;
  localparam int GATHER_LATENCY = 9;
  localparam logic [63:0] ONE = 64'h3FF0_0000_0000_0000;

  logic clk = 1'b0;

  always #0.625 clk = ~clk;

  // lane ports, driven at the falling edge like top registers
  logic         rst_n;
  logic         ent_valid;
  logic         ent_has_rec;
  logic [63:0]  ent_value;
  logic [8:0]   ent_col;
  logic         ent_close;
  logic         ent_win_end;
  logic         ent_credit;
  logic         vec_valid;
  logic [7:0]   vec_addr;
  logic [127:0] vec_data;
  logic         win_ready;
  logic         win_swapped;
  logic         part_valid;
  logic [63:0]  part_value;
  logic         part_credit;
  logic         lane_busy;
  logic         lane_error;
  logic [7:0]   scan_out;

  // root gate as the top places it
  logic       lane_clk;
  logic       gate_enable;
  logic       enable_latched;
  logic       busy_seen = 1'b0;
  logic       win_ready_last = 1'b0;
  logic       event_now;
  logic [2:0] event_history = 3'b0;
  int         reset_hold = 8;

  assign event_now = ent_valid | vec_valid | part_credit | (win_ready ^ win_ready_last);
  assign gate_enable = event_now | (|event_history) | busy_seen | (reset_hold != 0);

  always @(posedge clk) begin
    busy_seen <= lane_busy;
    win_ready_last <= win_ready;
    event_history <= {event_history[1:0], event_now};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_hold <= 8;
    end else if (reset_hold != 0) begin
      reset_hold <= reset_hold - 1;
    end
  end

  always @(*) begin
    if (!clk) begin
      enable_latched = gate_enable;
    end
  end

  assign lane_clk = clk & enable_latched;

  spmv_lane u_lane (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .ent_valid  (ent_valid),
    .ent_has_rec(ent_has_rec),
    .ent_value  (ent_value),
    .ent_col    (ent_col),
    .ent_close  (ent_close),
    .ent_win_end(ent_win_end),
    .ent_credit (ent_credit),
    .vec_valid  (vec_valid),
    .vec_addr   (vec_addr),
    .vec_data   (vec_data),
    .win_ready  (win_ready),
    .win_swapped(win_swapped),
    .part_valid (part_valid),
    .part_value (part_value),
    .part_credit(part_credit),
    .lane_busy  (lane_busy),
    .lane_error (lane_error),
    .scan_en    (1'b0),
    .scan_in    (8'b0),
    .scan_out   (scan_out)
  );

  // the same lane on the free clock, which must match the gated one in every cycle
  logic        free_ent_credit;
  logic        free_win_swapped;
  logic        free_part_valid;
  logic [63:0] free_part_value;
  logic        free_lane_busy;
  logic        free_lane_error;
  logic [7:0]  free_scan_out;

  spmv_lane u_free (
    .clk        (clk),
    .rst_n      (rst_n),
    .ent_valid  (ent_valid),
    .ent_has_rec(ent_has_rec),
    .ent_value  (ent_value),
    .ent_col    (ent_col),
    .ent_close  (ent_close),
    .ent_win_end(ent_win_end),
    .ent_credit (free_ent_credit),
    .vec_valid  (vec_valid),
    .vec_addr   (vec_addr),
    .vec_data   (vec_data),
    .win_ready  (win_ready),
    .win_swapped(free_win_swapped),
    .part_valid (free_part_valid),
    .part_value (free_part_value),
    .part_credit(part_credit),
    .lane_busy  (free_lane_busy),
    .lane_error (free_lane_error),
    .scan_en    (1'b0),
    .scan_in    (8'b0),
    .scan_out   (free_scan_out)
  );

  // lane state that must hold while lane_busy is low and no event arrives
  logic [127:0] free_state;
  logic [127:0] free_state_last;
  logic         event_sampled = 1'b0;

  assign free_state = {
    u_free.u_entry.port_valid,
    u_free.u_entry.fifo_count,
    u_free.u_entry.write_pointer,
    u_free.u_entry.read_pointer,
    u_free.u_entry.ent_credit,
    u_free.u_entry.lane_error,
    u_free.u_window.write_valid,
    u_free.u_window.ready,
    u_free.u_window.active,
    u_free.u_window.active_loaded,
    u_free.u_window.swap_pending,
    u_free.u_window.win_swapped,
    u_free.u_window.read_valid,
    u_free.u_window.operand_valid,
    u_free.u_partial_buffer.credit_returned,
    u_free.u_partial_buffer.credits,
    u_free.u_partial_buffer.stored,
    u_free.u_partial_buffer.reserved,
    u_free.u_partial_buffer.write_pointer,
    u_free.u_partial_buffer.read_pointer,
    u_free.u_partial_buffer.read_pending,
    u_free.u_partial_buffer.part_valid,
    u_free.drain_count,
    u_free.u_math.u_acc.acc_in_valid
  };

  always @(posedge clk) begin
    event_sampled <= event_now;
  end

  int cycle = 0;
  int errors = 0;
  int gated_cycles = 0;
  bit checking = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (!enable_latched) begin
      gated_cycles = gated_cycles + 1;
    end
  end

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic real entry_value(input int window, input int index);
    entry_value = window * 4096.0 + index + 1.0;
  endfunction

  // entry credits
  int credits;
  int credits_returned = 0;
  int entries_sent = 0;

  always @(negedge clk) begin
    if (checking && ent_credit) begin
      credits = credits + 1;
      credits_returned = credits_returned + 1;
      if (credits > LANE_FIFO_DEPTH) begin
        fail("more entry credits than fifo entries");
      end
    end
  end

  // expected partials
  logic [63:0] expected [EXPECT_LIMIT];
  int          expected_count = 0;
  int          received_count = 0;
  real         open_share = 0.0;
  bit          open_records = 1'b0;

  // receive buffer at the top, credits returned at a chosen rate
  int partials_held = 0;
  bit hold_credits = 1'b0;
  int credit_rate = 100;

  always @(negedge clk) begin
    part_credit = 1'b0;
    if (checking && part_valid) begin
      if (received_count >= expected_count) begin
        fail("partial without a close");
      end else if (part_value !== expected[received_count % EXPECT_LIMIT]) begin
        fail($sformatf("partial %0d is %h, expected %h", received_count, part_value,
                       expected[received_count % EXPECT_LIMIT]));
      end
      received_count = received_count + 1;
      partials_held = partials_held + 1;
      if (partials_held > PART_CREDITS) begin
        fail("partial sent without a credit");
      end
    end else if (checking && partials_held > 0 && !hold_credits && $urandom_range(99) < credit_rate) begin
      part_credit = 1'b1;
      partials_held = partials_held - 1;
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      if ({ent_credit, win_swapped, part_valid, lane_busy, lane_error}
          !== {free_ent_credit, free_win_swapped, free_part_valid, free_lane_busy, free_lane_error}
          || (part_valid && part_value !== free_part_value)) begin
        fail("gated lane differs from the free-running lane");
      end
      if (!free_lane_busy && !event_sampled && free_state !== free_state_last) begin
        fail("lane state changed while lane_busy was low");
      end
    end
    free_state_last = free_state;
  end

  // four-state check of the control outputs
  always @(negedge clk) begin
    if (checking && (^{ent_credit, win_swapped, part_valid, lane_busy, lane_error, scan_out} === 1'bx)) begin
      fail("control output unknown");
    end
  end

  task automatic send_entry(input bit has_rec, input int col, input logic [63:0] value,
                            input bit close, input bit win_end, input int window);
    while (credits == 0) begin
      @(negedge clk);
    end
    ent_valid = 1'b1;
    ent_has_rec = has_rec;
    ent_col = col[8:0];
    ent_value = has_rec ? value : {$urandom, $urandom};
    ent_close = close;
    ent_win_end = win_end;
    credits = credits - 1;
    entries_sent = entries_sent + 1;
    if (has_rec) begin
      open_share = open_share + $bitstoreal(value) * entry_value(window, col);
      open_records = 1'b1;
    end
    if (close) begin
      expected[expected_count % EXPECT_LIMIT] = $realtobits(open_share);
      expected_count = expected_count + 1;
      open_share = 0.0;
      open_records = 1'b0;
    end
    @(negedge clk);
    ent_valid = 1'b0;
    ent_has_rec = 1'bx;
    ent_col = 'x;
    ent_close = 1'bx;
    ent_win_end = 1'bx;
  endtask

  function automatic logic [63:0] random_value();
    case ($urandom_range(3))
      0: random_value = ONE;
      1: random_value = 64'h4000_0000_0000_0000;
      2: random_value = 64'h3FE0_0000_0000_0000;
      default: random_value = 64'h4008_0000_0000_0000;
    endcase
  endfunction

  // one window of random entries, ending with the marker, which also closes an open share
  task automatic send_window(input int window, input int count, input int gap_percent,
                             input bit with_marker);
    bit has_rec;
    bit close;
    bit marker;
    for (int index = 0; index < count; index++) begin
      marker = with_marker && index == count - 1;
      has_rec = $urandom_range(99) < 80;
      close = (open_records || has_rec) && $urandom_range(99) < 30;
      if (marker) begin
        close = open_records || has_rec;
      end
      send_entry(has_rec, $urandom_range(511), random_value(), close, marker, window);
      while ($urandom_range(99) < gap_percent) begin
        @(negedge clk);
      end
    end
  endtask

  // shadow half load and four-phase handshake
  task automatic load_window(input int window, input int gap_percent);
    for (int address = 0; address < 256; address++) begin
      vec_valid = 1'b1;
      vec_addr = address[7:0];
      vec_data = {$realtobits(entry_value(window, 2 * address + 1)),
                  $realtobits(entry_value(window, 2 * address))};
      @(negedge clk);
      vec_valid = 1'b0;
      vec_addr = 'x;
      vec_data = 'x;
      while ($urandom_range(99) < gap_percent) begin
        @(negedge clk);
      end
    end
    if (win_swapped) begin
      fail("win_swapped high before win_ready");
    end
    win_ready = 1'b1;
    while (!win_swapped) begin
      @(negedge clk);
    end
    repeat ($urandom_range(6)) @(negedge clk);
    win_ready = 1'b0;
    while (win_swapped) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_idle(input int limit, input string phase);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 8) begin
      @(negedge clk);
      quiet = lane_busy ? 0 : quiet + 1;
      waited = waited + 1;
      if (waited > limit) begin
        fail({"lane_busy stays high: ", phase});
        return;
      end
    end
  endtask

  // gather latency, from the port register edge to the accumulator input register
  int latency;

  task automatic measure_latency(input int window, input int col);
    int sent;
    while (credits == 0 || lane_busy) begin
      @(negedge clk);
    end
    sent = cycle;
    fork
      send_entry(1'b1, col, ONE, 1'b1, 1'b0, window);
      begin
        while (u_lane.u_math.u_acc.acc_in_valid !== 1'b1 && cycle < sent + 40) begin
          @(negedge clk);
        end
      end
    join
    latency = cycle - sent;
    $display("FIGURE gather_latency %0d", latency);
    if (latency != GATHER_LATENCY) begin
      fail($sformatf("gather latency %0d, expected %0d", latency, GATHER_LATENCY));
    end
  endtask

  always @(negedge clk) begin
    if (cycle > WATCHDOG) begin
      fail("watchdog");
      $finish;
    end
  end

  int issued_before;
  int received_before;
  int gated_before;
  int seed;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rst_n = 1'b0;
    ent_valid = 1'b0;
    vec_valid = 1'b0;
    win_ready = 1'b0;
    part_credit = 1'b0;
    credits = LANE_FIFO_DEPTH;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (12) @(negedge clk);
    checking = 1'b1;

    // after reset
    if (lane_busy !== 1'b0 || win_swapped !== 1'b0 || lane_error !== 1'b0) begin
      fail("state after reset");
    end

    // first window goes into half 1
    load_window(0, 0);
    measure_latency(0, 5);
    measure_latency(0, 300);

    // marker waits for a window that is not loaded
    send_window(0, 200, 10, 1'b1);
    issued_before = entries_sent;
    received_before = expected_count;
    send_window(1, 6, 0, 1'b0);
    wait_idle(2000, "marker stall");
    if (credits_returned != issued_before) begin
      fail($sformatf("%0d entries issued, expected %0d before the swap", credits_returned, issued_before));
    end
    if (received_count != received_before) begin
      fail($sformatf("%0d partials before the swap, expected %0d", received_count, received_before));
    end
    gated_before = gated_cycles;
    repeat (50) @(negedge clk);
    if (gated_cycles - gated_before < 45) begin
      fail("lane clock not stopped while blocked");
    end
    load_window(1, 20);
    send_window(1, 150, 0, 1'b0);
    wait_idle(2000, "window 1");

    // partial buffer fills while the top holds its credits
    if (partials_held != 0) begin
      fail("receive buffer not empty");
    end
    hold_credits = 1'b1;
    issued_before = credits_returned;
    received_before = received_count;
    fork
      for (int index = 0; index < 100; index++) begin
        send_entry(1'b1, index * 5, ONE, 1'b1, 1'b0, 1);
      end
    join_none
    repeat (400) @(negedge clk);
    wait_idle(2000, "credits held");
    if (received_count - received_before != PART_CREDITS) begin
      fail($sformatf("%0d partials sent on %0d credits", received_count - received_before, PART_CREDITS));
    end
    if (credits_returned - issued_before != PART_BUFFER_DEPTH + PART_CREDITS) begin
      fail($sformatf("%0d closes issued against a full partial buffer, expected %0d",
                     credits_returned - issued_before, PART_BUFFER_DEPTH + PART_CREDITS));
    end
    hold_credits = 1'b0;
    wait fork;
    send_window(1, 1, 0, 1'b1);
    wait_idle(4000, "credits released");

    // vector windows loaded while entries flow
    fork
      for (int window = 2; window < 8; window++) begin
        load_window(window, 15);
      end
      for (int window = 2; window < 8; window++) begin
        credit_rate = 30 + 10 * window;
        send_window(window, 300 + 40 * window, 5 * (window % 3), 1'b1);
      end
    join
    credit_rate = 100;
    wait_idle(4000, "drain");

    if (received_count != expected_count) begin
      fail($sformatf("%0d partials received, %0d expected", received_count, expected_count));
    end
    if (credits != LANE_FIFO_DEPTH || credits_returned != entries_sent) begin
      fail($sformatf("entry credits %0d, returned %0d of %0d", credits, credits_returned, entries_sent));
    end
    if (lane_error !== 1'b0) begin
      fail("lane_error set by legal traffic");
    end

    // entries sent without credits while blocked behind the last marker
    checking = 1'b0;
    for (int index = 0; index <= LANE_FIFO_DEPTH; index++) begin
      ent_valid = 1'b1;
      ent_has_rec = 1'b0;
      ent_close = 1'b0;
      ent_win_end = 1'b0;
      @(negedge clk);
    end
    ent_valid = 1'b0;
    repeat (6) @(negedge clk);
    if (lane_error !== 1'b1) begin
      fail("lane_error not set on fifo overflow");
    end

    $display("entries %0d, partials %0d, gated cycles %0d", entries_sent, received_count, gated_cycles);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
