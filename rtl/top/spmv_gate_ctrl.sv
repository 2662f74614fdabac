module spmv_gate_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] ent_valid,
  input  logic       entry_send,
  input  logic [3:0] vec_event,
  input  logic       vec_event_next,
  input  logic [3:0] part_credit,
  input  logic [3:0] credit_next,
  input  logic [3:0] lane_busy,
  input  logic [3:0] win_ready,
  input  logic [3:0] win_swapped,
  input  logic       inbuf_busy,
  input  logic       inbuf_port_valid,
  input  logic       inbuf_port_take,
  input  logic       inbuf_holding,
  input  logic       dist_busy,
  input  logic       beat_valid,
  input  logic [3:0] ent_credit,
  input  logic       item_pending,
  input  logic       vecload_busy,
  input  logic       vecload_busy_next,
  input  logic       vecload_port_valid,
  input  logic       vecload_port_take,
  input  logic       rowq_busy,
  input  logic       rowq_read_held,
  input  logic [3:0] item_valid,
  input  logic       item_ready,
  input  logic       collect_busy,
  input  logic       q_valid,
  input  logic [3:0] part_valid,
  output logic [3:0] lane_enable,
  output logic [3:0] lane_busy_seen,
  output logic       inbuf_enable,
  output logic       dist_enable,
  output logic       vecload_enable,
  output logic       rowq_enable,
  output logic       collect_enable
);

  localparam int RESET_HOLD = 8;
  localparam int EVENT_HOLD = 3;

  // each enable is a flop that drives its gate with no logic between, because
  // a root gate sees the clock long before the flops behind it. its input is
  // the enable of the cycle after the edge, built from the terms' next values.

  logic [3:0] reset_count;
  logic       reset_hold_next;
  logic [3:0] swapped_seen;
  logic [3:0] ready_seen;
  logic [4:0] unit_next;
  logic [4:0] unit_enable;

  // reset and eight cycles after its release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_count <= 4'(RESET_HOLD);
    end else if (reset_count != 4'd0) begin
      reset_count <= reset_count - 4'd1;
    end
  end

  assign reset_hold_next = !rst_n || reset_count > 4'd1;

  // lane root gates
  for (genvar lane = 0; lane < 4; lane++) begin : lane_gate
    logic       event_now;
    logic       event_next;
    logic [1:0] hold_count;
    logic       busy_q;
    logic       enable_q;

    assign event_now = ent_valid[lane] | vec_event[lane] | part_credit[lane];
    assign event_next = entry_send | vec_event_next | credit_next[lane];

    // the hold covers the event cycle and three more, until the lane's own
    // busy flag has come back through the sample register below
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_count <= 2'd0;
        busy_q <= 1'b0;
      end else begin
        busy_q <= lane_busy[lane];
        if (event_now) begin
          hold_count <= 2'(EVENT_HOLD);
        end else if (hold_count != 2'd0) begin
          hold_count <= hold_count - 2'd1;
        end
      end
    end

    // set at once by a core reset, as the gates must run while it is asserted
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b1;
      end else begin
        enable_q <= event_next | event_now | (hold_count > 2'd1) | lane_busy[lane] | reset_hold_next;
      end
    end

    assign lane_enable[lane] = enable_q;
    assign lane_busy_seen[lane] = busy_q;
  end

  // handshake samples
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swapped_seen <= 4'b0;
      ready_seen <= 4'b0;
    end else begin
      swapped_seen <= win_swapped;
      ready_seen <= win_ready;
    end
  end

  // unit root gates
  // the input buffer's and the vector broadcast's flops take the stream's
  // accept, as their input registers do, so they must keep those registers'
  // clock arrival. a lane changes win_swapped only on an edge that its gate
  // passes, and only while its port register of win_ready (ready_seen) differs
  // from it. a partial leaves a lane one cycle after the read that also sets
  // lane_busy.
  assign unit_next[0] = inbuf_port_take | inbuf_busy | inbuf_port_valid;
  assign unit_next[1] = dist_busy | beat_valid | (|ent_credit) | inbuf_holding;
  assign unit_next[2] = vecload_port_take | vecload_busy_next | vecload_busy | vecload_port_valid
                      | (|(win_swapped ^ swapped_seen)) | (|(lane_enable & (ready_seen ^ win_swapped)));
  assign unit_next[3] = rowq_busy | (|item_valid) | (item_pending & item_ready);
  assign unit_next[4] = collect_busy | q_valid | (|part_valid) | rowq_read_held | (|lane_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_enable <= 5'b11111;
    end else begin
      unit_enable <= unit_next | {5{reset_hold_next}};
    end
  end

  assign inbuf_enable = unit_enable[0];
  assign dist_enable = unit_enable[1];
  assign vecload_enable = unit_enable[2];
  assign rowq_enable = unit_enable[3];
  assign collect_enable = unit_enable[4];

endmodule
