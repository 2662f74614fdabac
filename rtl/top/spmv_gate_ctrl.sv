module spmv_gate_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [3:0] ent_valid,
  input  logic [3:0] vec_event,
  input  logic [3:0] part_credit,
  input  logic [3:0] lane_busy,
  input  logic [3:0] win_swapped,
  input  logic       inbuf_busy,
  input  logic       inbuf_port_valid,
  input  logic       dist_busy,
  input  logic       beat_valid,
  input  logic [3:0] ent_credit,
  input  logic       vecload_busy,
  input  logic       vecload_port_valid,
  input  logic       rowq_busy,
  input  logic [3:0] item_valid,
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

  logic [3:0] reset_count;
  logic       reset_hold;
  logic [3:0] swapped_seen;
  logic [4:0] unit_work;
  logic [4:0] unit_work_q;
  logic [4:0] unit_enable;

  // reset and eight cycles after its release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_count <= 4'(RESET_HOLD);
    end else if (reset_count != 4'd0) begin
      reset_count <= reset_count - 4'd1;
    end
  end

  assign reset_hold = ~rst_n | (reset_count != 4'd0);

  // lane root gates
  for (genvar lane = 0; lane < 4; lane++) begin : lane_gate
    logic       event_now;
    logic [1:0] hold_count;
    logic       busy_q;

    assign event_now = ent_valid[lane] | vec_event[lane] | part_credit[lane];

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

    assign lane_enable[lane] = event_now | (hold_count != 2'd0) | busy_q | reset_hold | scan_en;
    assign lane_busy_seen[lane] = busy_q;
  end

  // unit root gates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swapped_seen <= 4'b0;
    end else begin
      swapped_seen <= win_swapped;
    end
  end

  // the input buffer and the vector broadcast take a beat in an input
  // register ahead of their gates, whose valid flag opens the gate for the
  // next edge, so that no port reaches a gate's enable
  assign unit_work[0] = inbuf_busy | inbuf_port_valid;
  assign unit_work[1] = dist_busy | beat_valid | (|ent_credit);
  assign unit_work[2] = vecload_busy | vecload_port_valid | (|(win_swapped ^ swapped_seen));
  assign unit_work[3] = rowq_busy | (|item_valid);
  assign unit_work[4] = collect_busy | q_valid | (|part_valid);

  // one cycle of tail covers a busy flag that is registered from the
  // unit's state before the edge that gave it work
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_work_q <= 5'b0;
    end else begin
      unit_work_q <= unit_work;
    end
  end

  assign unit_enable = unit_work | unit_work_q | {5{reset_hold}};

  assign inbuf_enable = unit_enable[0];
  assign dist_enable = unit_enable[1];
  assign vecload_enable = unit_enable[2];
  assign rowq_enable = unit_enable[3];
  assign collect_enable = unit_enable[4];

endmodule
