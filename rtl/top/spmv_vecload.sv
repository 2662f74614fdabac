module spmv_vecload (
  input  logic             port_clk,
  input  logic             clk,
  input  logic             rst_n,
  input  logic [127:0]     s_vec_tdata,
  input  logic             s_vec_tlast,
  input  logic             s_vec_tvalid,
  output logic             s_vec_tready,
  output logic [3:0]       vec_valid,
  output logic [3:0][7:0]  vec_addr,
  output logic [3:0][127:0] vec_data,
  output logic [3:0]       win_ready,
  input  logic [3:0]       win_swapped,
  output logic             err_vec_len,
  output logic             window_swapped,
  output logic             busy,
  output logic [3:0]       vec_event,
  output logic             port_valid,
  output logic             port_take,
  output logic             event_next,
  output logic             busy_ahead
);

  logic         tready_q;
  logic         take;
  logic         take_last;
  logic [7:0]   beat_count;
  logic         in_valid;
  logic         in_last;
  logic         in_short;
  logic         last_pending;
  logic [7:0]   in_addr;
  logic [127:0] in_data;
  logic [3:0]   swapped_seen;
  logic         all_swapped;
  logic         all_dropped;
  logic         half_free;
  logic         half_free_next;
  logic         complete;
  logic         complete_next;
  logic         window_ready;
  logic         ready_next;
  logic         raise;
  logic         swap_done;
  logic         short_window;
  logic         busy_next;
  logic         err_q;
  logic         swapped_q;
  logic         busy_q;

  // beat count and input register, on the clock ahead of the unit's root
  // gate. A beat is taken while the gate is closed, and the gate opens on the
  // next edge from in_valid, so that no port signal reaches the gate's
  // enable. The window state below sees a taken beat one edge later, from
  // the input register, and ready is held low in between after a last beat.
  assign take = s_vec_tvalid & s_vec_tready;
  assign take_last = take & (s_vec_tlast | (beat_count == 8'd255));
  assign short_window = take & s_vec_tlast & (beat_count != 8'd255);

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      beat_count <= 8'd0;
    end else if (take_last) begin
      beat_count <= 8'd0;
    end else if (take) begin
      beat_count <= beat_count + 8'd1;
    end
  end

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= take;
    end
  end

  always_ff @(posedge port_clk) begin
    if (take) begin
      in_data <= s_vec_tdata;
      in_addr <= beat_count;
      in_last <= take_last;
      in_short <= short_window;
    end
  end

  assign port_valid = in_valid;
  assign port_take = take;
  assign last_pending = in_valid & in_last;

  // window handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swapped_seen <= 4'b0;
    end else begin
      swapped_seen <= win_swapped;
    end
  end

  assign all_swapped = &swapped_seen;
  assign all_dropped = ~|swapped_seen;
  assign raise = complete & ~window_ready & all_dropped;
  assign swap_done = window_ready & all_swapped;
  assign ready_next = raise | (window_ready & ~all_swapped);
  assign complete_next = (complete & ~raise) | (in_valid & in_last);
  assign half_free_next = (half_free & ~last_pending) | swap_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_free <= 1'b1;
      complete <= 1'b0;
      window_ready <= 1'b0;
    end else begin
      half_free <= half_free_next;
      complete <= complete_next;
      window_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= half_free_next;
    end
  end

  // low at once while the core reset is active, since tready_q clears only
  // at the first edge in reset and a beat taken on that edge would be lost
  assign s_vec_tready = tready_q & ~last_pending & rst_n;

  assign event_next = in_valid | (ready_next ^ window_ready);

  // lane copies
  for (genvar lane = 0; lane < 4; lane++) begin : lane_copy
    logic         valid_q;
    logic         ready_q;
    logic         event_q;
    logic [7:0]   addr_q;
    logic [127:0] data_q;

    // keep each copy, since it is placed beside its own lane
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        ready_q <= 1'b0;
        event_q <= 1'b0;
      end else begin
        valid_q <= in_valid;
        ready_q <= ready_next;
        event_q <= event_next;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      if (in_valid) begin
        addr_q <= in_addr;
        data_q <= in_data;
      end
    end

    assign vec_valid[lane] = valid_q;
    assign vec_addr[lane] = addr_q;
    assign vec_data[lane] = data_q;
    assign win_ready[lane] = ready_q;
    assign vec_event[lane] = event_q;
  end

  // busy looks one edge ahead, taking the lanes' swap flags as the next
  // samples, to keep the gate open while an action or a pulse is pending
  assign busy_next = in_valid
                   | raise
                   | swap_done
                   | (complete_next & ~ready_next & ~|win_swapped)
                   | (ready_next & &win_swapped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_q <= 1'b0;
      swapped_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      err_q <= in_valid & in_short;
      swapped_q <= swap_done;
      busy_q <= busy_next;
    end
  end

  assign err_vec_len = err_q;
  assign window_swapped = swapped_q;
  assign busy = busy_q;
  assign busy_ahead = busy_next;

endmodule
