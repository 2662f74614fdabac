module spmv_dist
  import spmv_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              beat_valid,
  output logic              beat_ready,
  input  logic [383:0]      beat_data,
  input  logic [3:0]        beat_present,
  input  logic              beat_win_end,
  input  logic              beat_mat_end,
  output logic [3:0]        ent_valid,
  output logic [3:0]        ent_has_rec,
  output logic [3:0][63:0]  ent_value,
  output logic [3:0][8:0]   ent_col,
  output logic [3:0]        ent_close,
  output logic [3:0]        ent_win_end,
  input  logic [3:0]        ent_credit,
  output logic [3:0]        item_valid,
  output logic [3:0][15:0]  item_data,
  input  logic              item_ready,
  output logic              err_col,
  output logic              err_row_open,
  output logic [2:0]        nnz_added,
  output logic              busy,
  output logic              entry_send,
  output logic              item_pending
);

  localparam int CREDIT_WIDTH = $clog2(LANE_FIFO_DEPTH + 1);
  localparam logic [30:0] INDEX_COLUMN = 31'h7FFF_FFFF;

  logic              take;
  logic              send;
  logic [3:0]        incoming_index;
  logic [3:0]        incoming_row_end;

  logic              current_valid;
  logic              current_valid_next;
  logic [63:0]       current_value [4];
  logic [30:0]       current_column [4];
  logic [3:0]        current_product;
  logic [3:0]        current_index;
  logic [3:0]        current_row_end;
  logic              current_win_end;
  logic              current_mat_end;
  logic              current_end;

  logic [CREDIT_WIDTH-1:0] credit_count [4];
  logic [CREDIT_WIDTH-1:0] credit_next [4];
  logic [3:0]        has_credit;
  logic              credits_out;

  logic [3:0]        lane_open;
  logic [3:0]        close;
  logic [3:0]        row_mask;
  logic              row_multiple;
  logic [10:0]       row_count;
  logic [21:0]       window_number;
  logic [3:0]        column_error;

  logic [3:0]        first_segment;
  logic [3:0]        tail_segment;
  logic [2:0]        first_added;
  logic [2:0]        tail_added;
  logic [11:0]       first_sum;
  logic [10:0]       first_count;
  logic [4:0]        row_valid;
  logic [4:0][3:0]   row_lanes;
  logic [4:0]        row_short;
  logic [3:0]        row_mask_after;
  logic              row_multiple_after;
  logic              row_forced;
  logic [4:0]        pack_valid;
  logic [4:0][15:0]  pack_item;
  logic [3:0]        middle_nonzero;
  logic [3:0]        high_nonzero;
  logic [3:0]        item_total;

  logic              emit_valid;
  logic              emit_valid_next;
  logic              emit_done;
  logic              emit_last;
  logic [1:0]        emit_round;
  logic [3:0]        emit_total;
  logic [4:0]        emit_row_valid;
  logic [4:0][15:0]  emit_row_item;
  logic [3:0]        emit_index;
  logic [3:0]        emit_middle;
  logic [3:0]        emit_high;
  logic [31:0]       emit_index_value [4];
  logic              emit_mat_end;
  logic [17:0]       candidate_valid;
  logic [17:0][15:0] candidate_item;
  logic [17:0][3:0]  candidate_rank;
  logic [3:0]        emit_item_valid;
  logic [3:0][15:0]  emit_item_data;

  // incoming beat
  // only its row ends are used before it is taken, for the closes of the
  // current beat. they come straight from the buffer's read data.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      incoming_index[slot] = beat_present[slot] & (beat_data[96*slot+64 +: 31] == INDEX_COLUMN);
      incoming_row_end[slot] = beat_valid & beat_present[slot] & (incoming_index[slot] | beat_data[96*slot+95]);
    end
  end

  // send decision
  // a beat waits for the next one unless it ends a window or matrix, which
  // closes every open share without looking ahead.
  assign current_end = current_win_end | current_mat_end;
  assign emit_done = emit_valid & emit_last & item_ready;
  assign send = current_valid & (beat_valid | current_end) & (&has_credit) & (~emit_valid | emit_done);
  assign beat_ready = ~current_valid | send;
  assign take = beat_valid & beat_ready;
  assign current_valid_next = beat_ready ? beat_valid : current_valid;
  assign entry_send = send;

  // current beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else begin
      current_valid <= current_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      current_product <= beat_present & ~incoming_index;
      current_index <= incoming_index;
      current_row_end <= incoming_row_end;
      current_win_end <= beat_win_end;
      current_mat_end <= beat_mat_end;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (take & beat_present[slot]) begin
        current_value[slot] <= beat_data[96*slot +: 64];
        current_column[slot] <= beat_data[96*slot+64 +: 31];
      end
    end
  end

  // entry credits
  always_comb begin
    credits_out = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      credit_next[lane] = credit_count[lane] + CREDIT_WIDTH'(ent_credit[lane]) - CREDIT_WIDTH'(send);
      credits_out = credits_out | (credit_next[lane] != CREDIT_WIDTH'(LANE_FIFO_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n) begin
        credit_count[lane] <= CREDIT_WIDTH'(LANE_FIFO_DEPTH);
        has_credit[lane] <= 1'b1;
      end else begin
        credit_count[lane] <= credit_next[lane];
        has_credit[lane] <= credit_next[lane] != '0;
      end
    end
  end

  // closes
  // lane j closes when its share is open and a row ends between its own slot
  // and slot j-1 of the next beat.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic row_end_seen;
      row_end_seen = current_end;
      for (int slot = 0; slot < 4; slot++) begin
        if (slot >= lane) begin
          row_end_seen = row_end_seen | current_row_end[slot];
        end else begin
          row_end_seen = row_end_seen | incoming_row_end[slot];
        end
      end
      close[lane] = (lane_open[lane] | current_product[lane]) & row_end_seen;
    end
  end

  // rows of the current beat
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      first_segment[slot] = 1'b1;
      tail_segment[slot] = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if (other < slot) begin
          first_segment[slot] = first_segment[slot] & ~current_row_end[other];
        end else begin
          tail_segment[slot] = tail_segment[slot] & ~current_row_end[other];
        end
      end
    end
  end

  always_comb begin
    first_added = 3'd0;
    tail_added = 3'd0;
    for (int slot = 0; slot < 4; slot++) begin
      first_added = first_added + {2'd0, current_product[slot] & first_segment[slot]};
      tail_added = tail_added + {2'd0, current_product[slot] & tail_segment[slot]};
    end
  end

  assign first_sum = {1'b0, row_count} + {9'd0, first_added};
  assign first_count = first_sum[11] ? 11'd2047 : first_sum[10:0];

  // only the first row of a beat can hold two records of one lane, so it is
  // the only one that can need a count.
  always_comb begin
    logic [3:0] lanes;
    logic       multiple;
    lanes = row_mask;
    multiple = row_multiple;
    row_valid = 5'd0;
    row_lanes = '0;
    row_short = 5'd0;
    for (int slot = 0; slot < 4; slot++) begin
      if (current_product[slot]) begin
        multiple = multiple | lanes[slot];
        lanes[slot] = 1'b1;
      end
      if (current_row_end[slot]) begin
        row_valid[slot] = |lanes;
        row_lanes[slot] = lanes;
        row_short[slot] = ~multiple;
        lanes = 4'd0;
        multiple = 1'b0;
      end
    end
    row_valid[4] = current_end & (|lanes);
    row_lanes[4] = lanes;
    row_short[4] = ~multiple;
    row_mask_after = lanes;
    row_multiple_after = multiple;
  end

  assign row_forced = (|(row_valid[3:0] & current_index)) | row_valid[4];

  // item packing
  // consecutive short rows share a packed item of up to three rows. an index
  // record or a counted row starts a new item.
  always_comb begin
    logic        head_open;
    logic [2:0]  head_slot;
    logic [1:0]  head_rows;
    logic [15:0] head_item;
    head_open = 1'b0;
    head_slot = 3'd0;
    head_rows = 2'd0;
    head_item = 16'd0;
    pack_valid = 5'd0;
    pack_item = '0;
    for (int position = 0; position < 5; position++) begin
      if (row_valid[position]) begin
        if (!row_short[position]) begin
          pack_valid[position] = 1'b1;
          pack_item[position] = {1'b0, row_lanes[position], first_count};
          head_open = 1'b0;
        end else if (head_open && head_rows != 2'd3) begin
          if (head_rows == 2'd1) begin
            head_item[7:4] = row_lanes[position];
          end else begin
            head_item[11:8] = row_lanes[position];
          end
          head_item[13:12] = head_rows;
          head_rows = head_rows + 2'd1;
        end else begin
          pack_valid[position] = 1'b1;
          head_open = 1'b1;
          head_slot = 3'(position);
          head_rows = 2'd1;
          head_item = {4'b1100, 8'd0, row_lanes[position]};
        end
        for (int slot = 0; slot < 5; slot++) begin
          if (head_open && head_slot == 3'(slot)) begin
            pack_item[slot] = head_item;
          end
        end
      end
      if (position < 4 && current_index[position]) begin
        head_open = 1'b0;
      end
    end
  end

  always_comb begin
    item_total = {3'd0, current_mat_end};
    for (int slot = 0; slot < 4; slot++) begin
      middle_nonzero[slot] = current_index[slot] & (|current_value[slot][23:12]);
      high_nonzero[slot] = current_index[slot] & (|current_value[slot][31:24]);
      item_total = item_total + {3'd0, current_index[slot]} + {3'd0, middle_nonzero[slot]} + {3'd0, high_nonzero[slot]};
    end
    for (int position = 0; position < 5; position++) begin
      item_total = item_total + {3'd0, pack_valid[position]};
    end
  end

  // row and window state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_open <= 4'd0;
      row_mask <= 4'd0;
      row_multiple <= 1'b0;
      row_count <= 11'd0;
      window_number <= 22'd0;
    end else if (send) begin
      lane_open <= (lane_open | current_product) & ~close;
      row_mask <= current_end ? 4'd0 : row_mask_after;
      row_multiple <= ~current_end & row_multiple_after;
      if (current_end) begin
        row_count <= 11'd0;
      end else if (|current_row_end) begin
        row_count <= {8'd0, tail_added};
      end else begin
        row_count <= first_count;
      end
      if (current_mat_end) begin
        window_number <= 22'd0;
      end else if (current_win_end) begin
        window_number <= window_number + 22'd1;
      end
    end
  end

  // errors and record count
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      column_error[lane] = current_product[lane] & (current_column[lane][30:9] != window_number);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_col <= 1'b0;
      err_row_open <= 1'b0;
      nnz_added <= 3'd0;
    end else begin
      err_col <= send & (|column_error);
      err_row_open <= send & row_forced;
      nnz_added <= send ? {2'd0, current_product[0]} + {2'd0, current_product[1]} + {2'd0, current_product[2]} + {2'd0, current_product[3]} : 3'd0;
    end
  end

  // lane entry registers
  // each lane has its own instance, placed beside it. synthesis would merge
  // identical registers within one module.
  for (genvar lane = 0; lane < 4; lane++) begin : g_port
    spmv_dist_port u_port (
      .clk        (clk),
      .rst_n      (rst_n),
      .send       (send),
      .has_rec    (current_product[lane]),
      .value      (current_value[lane]),
      .column     (current_column[lane][8:0]),
      .close      (close[lane]),
      .win_end    (current_win_end),
      .ent_valid  (ent_valid[lane]),
      .ent_has_rec(ent_has_rec[lane]),
      .ent_value  (ent_value[lane]),
      .ent_col    (ent_col[lane]),
      .ent_close  (ent_close[lane]),
      .ent_win_end(ent_win_end[lane])
    );
  end

  // item stage
  assign emit_valid_next = send ? (item_total != 4'd0) : (emit_valid & ~emit_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= emit_valid_next;
    end
  end

  assign item_pending = emit_valid;

  always_ff @(posedge clk) begin
    if (send) begin
      emit_round <= 2'd0;
      emit_last <= item_total <= 4'd4;
    end else if (emit_valid & item_ready) begin
      emit_round <= emit_round + 2'd1;
      emit_last <= {1'b0, emit_total} <= {1'b0, emit_round + 2'd1, 2'd0} + 5'd4;
    end
  end

  // a beat with no row end yields no item, so its fields are not loaded. the
  // exact item total is left out of this enable because it is the deepest
  // logic of the stage.
  always_ff @(posedge clk) begin
    if (send & ((|current_row_end) | current_end)) begin
      emit_total <= item_total;
      emit_row_valid <= pack_valid;
      emit_row_item <= pack_item;
      emit_index <= current_index;
      emit_middle <= middle_nonzero;
      emit_high <= high_nonzero;
      emit_mat_end <= current_mat_end;
      for (int slot = 0; slot < 4; slot++) begin
        emit_index_value[slot] <= current_value[slot][31:0];
      end
    end
  end

  // items in row order, four per cycle
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      candidate_valid[4*slot] = emit_row_valid[slot];
      candidate_valid[4*slot+1] = emit_index[slot];
      candidate_valid[4*slot+2] = emit_middle[slot];
      candidate_valid[4*slot+3] = emit_high[slot];
      candidate_item[4*slot] = emit_row_item[slot];
      candidate_item[4*slot+1] = {4'b1001, emit_index_value[slot][11:0]};
      candidate_item[4*slot+2] = {4'b1010, emit_index_value[slot][23:12]};
      candidate_item[4*slot+3] = {4'b1011, 4'd0, emit_index_value[slot][31:24]};
    end
    candidate_valid[16] = emit_row_valid[4];
    candidate_valid[17] = emit_mat_end;
    candidate_item[16] = emit_row_item[4];
    candidate_item[17] = 16'h8000;
  end

  always_comb begin
    logic [3:0] rank;
    rank = 4'd0;
    for (int candidate = 0; candidate < 18; candidate++) begin
      candidate_rank[candidate] = rank;
      rank = rank + {3'd0, candidate_valid[candidate]};
    end
  end

  always_comb begin
    for (int output_slot = 0; output_slot < 4; output_slot++) begin
      emit_item_valid[output_slot] = emit_total > {emit_round, 2'(output_slot)};
      emit_item_data[output_slot] = 16'd0;
      for (int candidate = 0; candidate < 18; candidate++) begin
        if (candidate_valid[candidate] && candidate_rank[candidate] == {emit_round, 2'(output_slot)}) begin
          emit_item_data[output_slot] = emit_item_data[output_slot] | candidate_item[candidate];
        end
      end
    end
  end

  // the queue stands across the die, so items leave from registers. its ready
  // leaves room for the four items held here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 4'd0;
    end else begin
      item_valid <= (emit_valid & item_ready) ? emit_item_valid : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_valid & item_ready) begin
      item_data <= emit_item_data;
    end
  end

  // busy while a beat or item is held or a credit is still out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= current_valid_next | emit_valid_next | (emit_valid & item_ready) | send | credits_out;
    end
  end

endmodule
