`timescale 1ps/1ps

module tb_vecload;

  localparam int PERIOD = 1250;
  localparam int WINDOWS = 8;
  localparam int HANDOVER_LATENCY = 6;

  logic clk = 1'b0;
  logic rst_n;

  always #(PERIOD / 2) clk = ~clk;

  int phase;
  int window_length [0:WINDOWS-1];
  int errors;

  logic [127:0] s_vec_tdata;
  logic         s_vec_tlast;
  logic         s_vec_tvalid;
  logic         s_vec_tready;

  logic [3:0]        vec_valid;
  logic [3:0][7:0]   vec_addr;
  logic [3:0][127:0] vec_data;
  logic [3:0]        win_ready;
  logic [3:0]        win_swapped;
  logic [3:0]        vec_event;
  logic [3:0]        marker;
  logic [3:0]        marker_next;
  logic [3:0]        lane_busy;
  logic [3:0]        lane_busy_seen;
  logic [3:0]        lane_enable;
  logic [3:0]        lane_clk;
  logic [3:0]        lane_rst_n;
  logic              core_rst_n;
  logic              vecload_enable;
  logic              vecload_clk;
  logic              vecload_busy;
  logic              err_vec_len;
  logic              window_swapped;
  logic              vecload_port_valid;
  logic              vecload_port_take;
  logic              vec_event_next;
  logic              vecload_busy_next;

  spmv_top_resets u_resets (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (1'b0),
    .reg_rst_n     (1'b1),
    .core_rst_n    (core_rst_n),
    .reg_side_rst_n(),
    .lane_rst_n    (lane_rst_n)
  );

  spmv_gate_ctrl u_gate_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ent_valid     (marker),
    .entry_send    (|marker_next),
    .vec_event     (vec_event),
    .vec_event_next(vec_event_next),
    .part_credit   (4'b0),
    .credit_next   (4'b0),
    .lane_busy     (lane_busy),
    .win_ready     (win_ready),
    .win_swapped   (win_swapped),
    .inbuf_busy    (1'b0),
    .inbuf_port_valid(1'b0),
    .inbuf_port_take(1'b0),
    .inbuf_holding (1'b0),
    .dist_busy     (1'b0),
    .beat_valid    (1'b0),
    .ent_credit    (4'b0),
    .item_pending  (1'b0),
    .vecload_busy  (vecload_busy),
    .vecload_busy_next(vecload_busy_next),
    .vecload_port_valid(vecload_port_valid),
    .vecload_port_take(vecload_port_take),
    .rowq_busy     (1'b0),
    .rowq_read_held(1'b0),
    .item_valid    (4'b0),
    .item_ready    (1'b0),
    .collect_busy  (1'b0),
    .q_valid       (1'b0),
    .part_valid    (4'b0),
    .lane_enable   (lane_enable),
    .lane_busy_seen(lane_busy_seen),
    .inbuf_enable  (),
    .dist_enable   (),
    .vecload_enable(vecload_enable),
    .rowq_enable   (),
    .collect_enable()
  );

  spmv_clock_gate u_gate_vecload (
    .clk        (clk),
    .enable     (vecload_enable),
    .test_enable(1'b0),
    .gated_clk  (vecload_clk)
  );

  spmv_vecload u_vecload (
    .port_clk      (clk),
    .clk           (vecload_clk),
    .rst_n         (core_rst_n),
    .s_vec_tdata   (s_vec_tdata),
    .s_vec_tlast   (s_vec_tlast),
    .s_vec_tvalid  (s_vec_tvalid),
    .s_vec_tready  (s_vec_tready),
    .vec_valid     (vec_valid),
    .vec_addr      (vec_addr),
    .vec_data      (vec_data),
    .win_ready     (win_ready),
    .win_swapped   (win_swapped),
    .err_vec_len   (err_vec_len),
    .window_swapped(window_swapped),
    .busy          (vecload_busy),
    .vec_event     (vec_event),
    .port_valid    (vecload_port_valid),
    .port_take     (vecload_port_take),
    .event_next    (vec_event_next),
    .busy_ahead    (vecload_busy_next)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : lane_model
    spmv_clock_gate u_gate (
      .clk        (clk),
      .enable     (lane_enable[lane]),
      .test_enable(1'b0),
      .gated_clk  (lane_clk[lane])
    );

    tb_window_lane #(.LANE(lane)) u_lane (
      .clk        (lane_clk[lane]),
      .rst_n      (lane_rst_n[lane]),
      .marker     (marker[lane]),
      .vec_valid  (vec_valid[lane]),
      .vec_addr   (vec_addr[lane]),
      .vec_data   (vec_data[lane]),
      .win_ready  (win_ready[lane]),
      .win_swapped(win_swapped[lane]),
      .lane_busy  (lane_busy[lane])
    );
  end

  // cycle count and handover latency
  int   cycle;
  int   swap_cycle [4];
  logic [3:0] swapped_before;
  int   swapped_lanes;
  int   last_swap;
  bit   measuring;
  bit   host_waiting;
  int   latency_min;
  int   latency_max;
  int   latency_count;
  int   short_count;
  int   swap_count;
  int   lane_edges;
  int   core_edges;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge lane_clk[0]) begin
    lane_edges <= lane_edges + 1;
  end

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
    #1;
    if (!core_rst_n) begin
      swapped_before = 4'b0;
      swapped_lanes = 0;
      measuring = 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (win_swapped[lane] & ~swapped_before[lane]) begin
          swap_cycle[lane] = cycle;
          swapped_lanes++;
          if (swapped_lanes == 4) begin
            last_swap = cycle;
            measuring = 1'b1;
            host_waiting = s_vec_tvalid;
            swapped_lanes = 0;
          end
        end
      end
      swapped_before = win_swapped;
      if (measuring & lane_model[0].u_lane.write_valid) begin
        measuring = 1'b0;
        if (host_waiting) begin
          latency_count++;
          if (cycle - last_swap + 1 < latency_min) latency_min = cycle - last_swap + 1;
          if (cycle - last_swap + 1 > latency_max) latency_max = cycle - last_swap + 1;
        end
      end
    end
  end

  // outputs known after reset, and no beat taken in reset
  always @(posedge clk) begin
    if (err_vec_len === 1'b1) short_count++;
    if (window_swapped === 1'b1) swap_count++;
    if (!rst_n && s_vec_tready !== 1'b0) begin
      errors++;
      $display("ERROR at %0t: s_vec_tready is %b during reset", $time, s_vec_tready);
    end
    if (core_rst_n === 1'b1 && (^{s_vec_tready, win_ready, vec_valid, vec_event, vecload_busy,
                                  err_vec_len, window_swapped, lane_enable, vecload_enable}) === 1'bx) begin
      errors++;
      $display("ERROR at %0t: control output unknown after reset", $time);
    end
  end

  always @(negedge rst_n) begin
    #1;
    if (s_vec_tready !== 1'b0) begin
      errors++;
      $display("ERROR at %0t: s_vec_tready stays high after rst_n", $time);
    end
  end

  initial begin
    #(200_000 * PERIOD);
    $display("FAIL tb_vecload: timeout at %0t", $time);
    $finish;
  end

  // host
  task automatic send_window(input int window_index, input bit gaps);
    for (int beat = 0; beat < window_length[window_index]; beat++) begin
      if (gaps) begin
        s_vec_tvalid <= 1'b0;
        repeat ($urandom_range(0, 2)) @(posedge clk);
      end
      s_vec_tvalid <= 1'b1;
      s_vec_tdata <= lane_model[0].u_lane.pattern(phase, window_index, beat);
      s_vec_tlast <= (beat == window_length[window_index] - 1) & (window_index != 3);
      @(posedge clk);
      while (!s_vec_tready) @(posedge clk);
    end
    s_vec_tvalid <= 1'b0;
  endtask

  task automatic send_stream();
    for (int window_index = 0; window_index < WINDOWS; window_index++) begin
      if (phase == 3) begin
        repeat ($urandom_range(0, 300)) @(posedge clk);
      end
      send_window(window_index, (window_index % 3) == 1);
    end
  endtask

  // distributor stand-in, one marker per window and lane at random times,
  // announced a cycle ahead as the distributor's send is
  task automatic send_markers(input int lane);
    for (int window_index = 0; window_index < WINDOWS - 1; window_index++) begin
      repeat ($urandom_range(1, 400)) @(posedge clk);
      marker_next[lane] <= 1'b1;
      @(posedge clk);
      marker_next[lane] <= 1'b0;
      marker[lane] <= 1'b1;
      @(posedge clk);
      marker[lane] <= 1'b0;
    end
  endtask

  task automatic run_traffic();
    fork
      send_stream();
      send_markers(0);
      send_markers(1);
      send_markers(2);
      send_markers(3);
    join
  endtask

  task automatic wait_drained();
    int timeout;
    timeout = 0;
    while (!((lane_model[0].u_lane.window == WINDOWS - 1) && (lane_model[1].u_lane.window == WINDOWS - 1)
             && (lane_model[2].u_lane.window == WINDOWS - 1) && (lane_model[3].u_lane.window == WINDOWS - 1)
             && (win_ready == 4'b0) && (win_swapped == 4'b0) && !vecload_busy)) begin
      @(posedge clk);
      timeout++;
      if (timeout > 5000) begin
        errors++;
        $display("ERROR at %0t: windows did not drain", $time);
        break;
      end
    end
  endtask

  task automatic reset_core(input int cycles);
    #(PERIOD / 4);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(PERIOD / 3);
    rst_n = 1'b1;
  endtask

  task automatic check_counts(input string name, input int expect_short, input int expect_swaps);
    if (short_count != expect_short) begin
      errors++;
      $display("ERROR %s: %0d short windows flagged, expected %0d", name, short_count, expect_short);
    end
    if (swap_count != expect_swaps) begin
      errors++;
      $display("ERROR %s: %0d window swaps counted, expected %0d", name, swap_count, expect_swaps);
    end
  endtask

  initial begin
    rst_n = 1'b0;
    s_vec_tvalid = 1'b0;
    s_vec_tlast = 1'b0;
    s_vec_tdata = '0;
    marker = 4'b0;
    marker_next = 4'b0;
    latency_min = 1000;
    latency_max = 0;
    for (int window_index = 0; window_index < WINDOWS; window_index++) begin
      window_length[window_index] = 256;
    end
    window_length[2] = 100;

    // traffic from reset
    phase = 1;
    repeat (20) @(posedge clk);
    #(PERIOD / 3);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    short_count = 0;
    swap_count = 0;
    lane_edges = 0;
    core_edges = 0;
    run_traffic();
    wait_drained();
    check_counts("phase 1", 1, WINDOWS);
    $display("phase 1: lane 0 clock ran %0d of %0d cycles", lane_edges, core_edges);

    // every gate closes once the handshake is at rest
    repeat (8) @(posedge clk);
    lane_edges = 0;
    repeat (50) @(posedge clk);
    if (lane_enable != 4'b0 || vecload_enable || lane_edges != 0) begin
      errors++;
      $display("ERROR at %0t: gates still open when idle", $time);
    end

    // core reset alone from the drained state, then again in mid-traffic
    reset_core(16);
    phase = 2;
    fork
      run_traffic();
      begin
        repeat ($urandom_range(300, 1500)) @(posedge clk);
      end
    join_any
    disable fork;
    s_vec_tvalid <= 1'b0;
    marker <= 4'b0;
    marker_next <= 4'b0;
    reset_core(16);

    // beat offered in the first cycle after the release
    phase = 3;
    short_count = 0;
    swap_count = 0;
    lane_edges = 0;
    core_edges = 0;
    run_traffic();
    wait_drained();
    check_counts("phase 3", 1, WINDOWS);
    $display("phase 3: lane 0 clock ran %0d of %0d cycles", lane_edges, core_edges);

    if (latency_count == 0) begin
      errors++;
      $display("ERROR: handover latency never measured");
    end else if (latency_min != HANDOVER_LATENCY || latency_max != HANDOVER_LATENCY) begin
      errors++;
      $display("ERROR: handover latency %0d to %0d cycles", latency_min, latency_max);
    end
    $display("handover latency %0d cycles over %0d windows", latency_min, latency_count);

    errors += lane_model[0].u_lane.errors + lane_model[1].u_lane.errors
            + lane_model[2].u_lane.errors + lane_model[3].u_lane.errors;
    if (errors == 0) begin
      $display("PASS tb_vecload");
    end else begin
      $display("FAIL tb_vecload with %0d errors", errors);
    end
    $finish;
  end

endmodule
