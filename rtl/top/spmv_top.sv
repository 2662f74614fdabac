module spmv_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [383:0] s_nz_tdata,
  input  logic [47:0]  s_nz_tkeep,
  input  logic [0:0]   s_nz_tuser,
  input  logic         s_nz_tlast,
  input  logic         s_nz_tvalid,
  output logic         s_nz_tready,
  input  logic [127:0] s_vec_tdata,
  input  logic         s_vec_tlast,
  input  logic         s_vec_tvalid,
  output logic         s_vec_tready,
  output logic [127:0] m_res_tdata,
  output logic         m_res_tlast,
  output logic         m_res_tvalid,
  input  logic         m_res_tready,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  // resets
  logic       core_rst_n;
  logic       reg_side_rst_n;
  logic [3:0] lane_rst_n;

  // clocks
  logic [3:0] lane_enable;
  logic [3:0] lane_clk;
  logic       inbuf_enable;
  logic       inbuf_clk;
  logic       dist_enable;
  logic       dist_clk;
  logic       vecload_enable;
  logic       vecload_clk;
  logic       rowq_enable;
  logic       rowq_clk;
  logic       collect_enable;
  logic       collect_clk;

  // input buffer to distributor
  logic         beat_valid;
  logic         beat_ready;
  logic [383:0] beat_data;
  logic [3:0]   beat_present;
  logic         beat_win_end;
  logic         beat_mat_end;

  // entries
  logic [3:0]       ent_valid;
  logic [3:0]       ent_has_rec;
  logic [3:0][63:0] ent_value;
  logic [3:0][8:0]  ent_col;
  logic [3:0]       ent_close;
  logic [3:0]       ent_win_end;
  logic [3:0]       ent_credit;

  // vector writes
  logic [3:0]        vec_valid;
  logic [3:0][7:0]   vec_addr;
  logic [3:0][127:0] vec_data;
  logic [3:0]        win_ready;
  logic [3:0]        win_swapped;
  logic [3:0]        vec_event;
  logic              vec_event_next;

  // partials
  logic [3:0]       part_valid;
  logic [3:0][63:0] part_value;
  logic [3:0]       part_credit;
  logic [3:0]       credit_next;

  // lane state
  logic [3:0] lane_busy;
  logic [3:0] lane_busy_seen;
  logic [3:0] lane_error;

  // row-length queue
  logic [3:0]       item_valid;
  logic [3:0][15:0] item_data;
  logic             item_ready;
  logic             q_valid;
  logic             q_ready;
  logic [1:0]       q_kind;
  logic [3:0]       q_mask;
  logic [10:0]      q_count;
  logic [1:0]       q_index_part;
  logic [11:0]      q_index_bits;

  // status and counts
  logic       inbuf_busy;
  logic       inbuf_port_valid;
  logic       inbuf_port_take;
  logic       inbuf_holding;
  logic       dist_busy;
  logic       entry_send;
  logic       item_pending;
  logic       vecload_busy;
  logic       vecload_busy_next;
  logic       vecload_port_valid;
  logic       vecload_port_take;
  logic       rowq_busy;
  logic       rowq_read_held;
  logic       collect_busy;
  logic       err_col;
  logic       err_row_open;
  logic       err_vec_len;
  logic [2:0] nnz_added;
  logic       row_sent;
  logic       nonfinite_sent;
  logic       matrix_sent;
  logic       window_swapped;

  spmv_top_resets u_resets (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .core_rst_n    (core_rst_n),
    .reg_side_rst_n(reg_side_rst_n),
    .lane_rst_n    (lane_rst_n)
  );

  // clock gates at the root
  spmv_gate_ctrl u_gate_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ent_valid     (ent_valid),
    .entry_send    (entry_send),
    .vec_event     (vec_event),
    .vec_event_next(vec_event_next),
    .part_credit   (part_credit),
    .credit_next   (credit_next),
    .lane_busy     (lane_busy),
    .win_ready     (win_ready),
    .win_swapped   (win_swapped),
    .inbuf_busy    (inbuf_busy),
    .inbuf_port_valid(inbuf_port_valid),
    .inbuf_port_take(inbuf_port_take),
    .inbuf_holding (inbuf_holding),
    .dist_busy     (dist_busy),
    .beat_valid    (beat_valid),
    .ent_credit    (ent_credit),
    .item_pending  (item_pending),
    .vecload_busy  (vecload_busy),
    .vecload_busy_next(vecload_busy_next),
    .vecload_port_valid(vecload_port_valid),
    .vecload_port_take(vecload_port_take),
    .rowq_busy     (rowq_busy),
    .rowq_read_held(rowq_read_held),
    .item_valid    (item_valid),
    .item_ready    (item_ready),
    .collect_busy  (collect_busy),
    .q_valid       (q_valid),
    .part_valid    (part_valid),
    .lane_enable   (lane_enable),
    .lane_busy_seen(lane_busy_seen),
    .inbuf_enable  (inbuf_enable),
    .dist_enable   (dist_enable),
    .vecload_enable(vecload_enable),
    .rowq_enable   (rowq_enable),
    .collect_enable(collect_enable)
  );

  spmv_clock_gate u_gate_lane0 (
    .clk        (clk),
    .enable     (lane_enable[0]),
    .test_enable(scan_en),
    .gated_clk  (lane_clk[0])
  );

  spmv_clock_gate u_gate_lane1 (
    .clk        (clk),
    .enable     (lane_enable[1]),
    .test_enable(scan_en),
    .gated_clk  (lane_clk[1])
  );

  spmv_clock_gate u_gate_lane2 (
    .clk        (clk),
    .enable     (lane_enable[2]),
    .test_enable(scan_en),
    .gated_clk  (lane_clk[2])
  );

  spmv_clock_gate u_gate_lane3 (
    .clk        (clk),
    .enable     (lane_enable[3]),
    .test_enable(scan_en),
    .gated_clk  (lane_clk[3])
  );

  spmv_clock_gate u_gate_inbuf (
    .clk        (clk),
    .enable     (inbuf_enable),
    .test_enable(scan_en),
    .gated_clk  (inbuf_clk)
  );

  spmv_clock_gate u_gate_dist (
    .clk        (clk),
    .enable     (dist_enable),
    .test_enable(scan_en),
    .gated_clk  (dist_clk)
  );

  spmv_clock_gate u_gate_vecload (
    .clk        (clk),
    .enable     (vecload_enable),
    .test_enable(scan_en),
    .gated_clk  (vecload_clk)
  );

  spmv_clock_gate u_gate_rowq (
    .clk        (clk),
    .enable     (rowq_enable),
    .test_enable(scan_en),
    .gated_clk  (rowq_clk)
  );

  spmv_clock_gate u_gate_collect (
    .clk        (clk),
    .enable     (collect_enable),
    .test_enable(scan_en),
    .gated_clk  (collect_clk)
  );

  // nonzero path
  spmv_inbuf u_inbuf (
    .port_clk    (clk),
    .clk         (inbuf_clk),
    .rst_n       (core_rst_n),
    .s_nz_tdata  (s_nz_tdata),
    .s_nz_tkeep  (s_nz_tkeep),
    .s_nz_tuser  (s_nz_tuser),
    .s_nz_tlast  (s_nz_tlast),
    .s_nz_tvalid (s_nz_tvalid),
    .s_nz_tready (s_nz_tready),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_present(beat_present),
    .beat_win_end(beat_win_end),
    .beat_mat_end(beat_mat_end),
    .busy        (inbuf_busy),
    .port_valid  (inbuf_port_valid),
    .port_take   (inbuf_port_take),
    .holding     (inbuf_holding)
  );

  spmv_dist u_dist (
    .clk         (dist_clk),
    .rst_n       (core_rst_n),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_present(beat_present),
    .beat_win_end(beat_win_end),
    .beat_mat_end(beat_mat_end),
    .ent_valid   (ent_valid),
    .ent_has_rec (ent_has_rec),
    .ent_value   (ent_value),
    .ent_col     (ent_col),
    .ent_close   (ent_close),
    .ent_win_end (ent_win_end),
    .ent_credit  (ent_credit),
    .item_valid  (item_valid),
    .item_data   (item_data),
    .item_ready  (item_ready),
    .err_col     (err_col),
    .err_row_open(err_row_open),
    .nnz_added   (nnz_added),
    .busy        (dist_busy),
    .entry_send  (entry_send),
    .item_pending(item_pending)
  );

  spmv_rowq u_rowq (
    .clk         (rowq_clk),
    .rst_n       (core_rst_n),
    .item_valid  (item_valid),
    .item_data   (item_data),
    .item_ready  (item_ready),
    .q_valid     (q_valid),
    .q_ready     (q_ready),
    .q_kind      (q_kind),
    .q_mask      (q_mask),
    .q_count     (q_count),
    .q_index_part(q_index_part),
    .q_index_bits(q_index_bits),
    .busy        (rowq_busy),
    .read_held   (rowq_read_held)
  );

  spmv_collect u_collect (
    .clk         (collect_clk),
    .rst_n       (core_rst_n),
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
    .busy        (collect_busy),
    .credit_next (credit_next)
  );

  // vector path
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

  // register port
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
    .lane_busy     (lane_busy_seen),
    .lane_error    (lane_error),
    .unit_busy     ({collect_busy, rowq_busy, vecload_busy, dist_busy, inbuf_busy}),
    .err_col       (err_col),
    .err_row_open  (err_row_open),
    .err_vec_len   (err_vec_len),
    .nnz_added     (nnz_added),
    .row_sent      (row_sent),
    .nonfinite_sent(nonfinite_sent),
    .matrix_sent   (matrix_sent),
    .window_swapped(window_swapped)
  );

  // lanes, south to north
  spmv_lane u_lane0 (
    .clk        (lane_clk[0]),
    .rst_n      (lane_rst_n[0]),
    .ent_valid  (ent_valid[0]),
    .ent_has_rec(ent_has_rec[0]),
    .ent_value  (ent_value[0]),
    .ent_col    (ent_col[0]),
    .ent_close  (ent_close[0]),
    .ent_win_end(ent_win_end[0]),
    .ent_credit (ent_credit[0]),
    .vec_valid  (vec_valid[0]),
    .vec_addr   (vec_addr[0]),
    .vec_data   (vec_data[0]),
    .win_ready  (win_ready[0]),
    .win_swapped(win_swapped[0]),
    .part_valid (part_valid[0]),
    .part_value (part_value[0]),
    .part_credit(part_credit[0]),
    .lane_busy  (lane_busy[0]),
    .lane_error (lane_error[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  spmv_lane u_lane1 (
    .clk        (lane_clk[1]),
    .rst_n      (lane_rst_n[1]),
    .ent_valid  (ent_valid[1]),
    .ent_has_rec(ent_has_rec[1]),
    .ent_value  (ent_value[1]),
    .ent_col    (ent_col[1]),
    .ent_close  (ent_close[1]),
    .ent_win_end(ent_win_end[1]),
    .ent_credit (ent_credit[1]),
    .vec_valid  (vec_valid[1]),
    .vec_addr   (vec_addr[1]),
    .vec_data   (vec_data[1]),
    .win_ready  (win_ready[1]),
    .win_swapped(win_swapped[1]),
    .part_valid (part_valid[1]),
    .part_value (part_value[1]),
    .part_credit(part_credit[1]),
    .lane_busy  (lane_busy[1]),
    .lane_error (lane_error[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  spmv_lane u_lane2 (
    .clk        (lane_clk[2]),
    .rst_n      (lane_rst_n[2]),
    .ent_valid  (ent_valid[2]),
    .ent_has_rec(ent_has_rec[2]),
    .ent_value  (ent_value[2]),
    .ent_col    (ent_col[2]),
    .ent_close  (ent_close[2]),
    .ent_win_end(ent_win_end[2]),
    .ent_credit (ent_credit[2]),
    .vec_valid  (vec_valid[2]),
    .vec_addr   (vec_addr[2]),
    .vec_data   (vec_data[2]),
    .win_ready  (win_ready[2]),
    .win_swapped(win_swapped[2]),
    .part_valid (part_valid[2]),
    .part_value (part_value[2]),
    .part_credit(part_credit[2]),
    .lane_busy  (lane_busy[2]),
    .lane_error (lane_error[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  spmv_lane u_lane3 (
    .clk        (lane_clk[3]),
    .rst_n      (lane_rst_n[3]),
    .ent_valid  (ent_valid[3]),
    .ent_has_rec(ent_has_rec[3]),
    .ent_value  (ent_value[3]),
    .ent_col    (ent_col[3]),
    .ent_close  (ent_close[3]),
    .ent_win_end(ent_win_end[3]),
    .ent_credit (ent_credit[3]),
    .vec_valid  (vec_valid[3]),
    .vec_addr   (vec_addr[3]),
    .vec_data   (vec_data[3]),
    .win_ready  (win_ready[3]),
    .win_swapped(win_swapped[3]),
    .part_valid (part_valid[3]),
    .part_value (part_value[3]),
    .part_credit(part_credit[3]),
    .lane_busy  (lane_busy[3]),
    .lane_error (lane_error[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[39:32]),
    .scan_out   (scan_out[39:32])
  );

  // top chains are stitched after placement
  assign scan_out[7:0] = 8'b0;

endmodule
