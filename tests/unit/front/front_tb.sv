`timescale 1ns / 1ps

module front_tb;
  import spmv_pkg::*;

  localparam int MAX_BEATS = 4096;
  localparam int MAX_ITEMS = 16384;
  localparam logic [30:0] INDEX_COLUMN = 31'h7FFF_FFFF;

  logic clk;
  logic rst_n;

  logic [383:0]      s_nz_tdata;
  logic [47:0]       s_nz_tkeep;
  logic [0:0]        s_nz_tuser;
  logic              s_nz_tlast;
  logic              s_nz_tvalid;
  logic              s_nz_tready;
  logic              beat_valid;
  logic              beat_ready;
  logic [383:0]      beat_data;
  logic [3:0]        beat_present;
  logic              beat_win_end;
  logic              beat_mat_end;
  logic              inbuf_busy;
  logic [3:0]        ent_valid;
  logic [3:0]        ent_has_rec;
  logic [3:0][63:0]  ent_value;
  logic [3:0][8:0]   ent_col;
  logic [3:0]        ent_close;
  logic [3:0]        ent_win_end;
  logic [3:0]        ent_credit;
  logic [3:0]        item_valid;
  logic [3:0][15:0]  item_data;
  logic              item_ready;
  logic              err_col;
  logic              err_row_open;
  logic [2:0]        nnz_added;
  logic              dist_busy;
  logic              q_valid;
  logic              q_ready;
  logic [1:0]        q_kind;
  logic [3:0]        q_mask;
  logic [10:0]       q_count;
  logic [1:0]        q_index_part;
  logic [11:0]       q_index_bits;
  logic              rowq_busy;

  spmv_inbuf u_inbuf (
    .port_clk    (clk),
    .clk         (clk),
    .rst_n       (rst_n),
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
    .port_valid  ()
  );

  spmv_dist u_dist (
    .clk         (clk),
    .rst_n       (rst_n),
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
    .busy        (dist_busy)
  );

  spmv_rowq u_rowq (
    .clk         (clk),
    .rst_n       (rst_n),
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
    .busy        (rowq_busy)
  );

  initial clk = 1'b0;
  always #0.625 clk = ~clk;

  // test selection and random source
  string test_name;
  int    seed;
  int    failures;
  int    cycle;

  function automatic int unsigned chance(input int unsigned range);
    chance = $unsigned($random(seed)) % range;
  endfunction

  function automatic logic [63:0] random_value();
    random_value = {$random(seed), $random(seed)};
  endfunction

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // stimulus, built record by record
  logic [383:0] stimulus_data [MAX_BEATS];
  logic [47:0]  stimulus_keep [MAX_BEATS];
  logic         stimulus_user [MAX_BEATS];
  logic         stimulus_last [MAX_BEATS];
  int           beat_count;
  int           build_slot;
  logic [21:0]  build_window;

  task automatic start_beat();
    stimulus_data[beat_count] = {random_value(), random_value(), random_value(), random_value(), random_value(), random_value()};
    stimulus_keep[beat_count] = {$random(seed), $random(seed)} & ~48'h001_001_001_001;
    stimulus_user[beat_count] = 1'b0;
    stimulus_last[beat_count] = 1'b0;
    build_slot = 0;
  endtask

  task automatic finish_beat(input logic user, input logic last);
    stimulus_user[beat_count] = user;
    stimulus_last[beat_count] = last;
    beat_count++;
    start_beat();
  endtask

  task automatic put_record(input logic [63:0] value, input logic [30:0] column, input logic flag);
    if (build_slot == 4) begin
      finish_beat(1'b0, 1'b0);
    end
    stimulus_data[beat_count][96*build_slot +: 96] = {flag, column, value};
    stimulus_keep[beat_count][12*build_slot] = 1'b1;
    build_slot++;
  endtask

  task automatic put_absent();
    if (build_slot == 4) begin
      finish_beat(1'b0, 1'b0);
    end
    build_slot++;
  endtask

  task automatic put_product(input logic flag);
    put_record(random_value(), {build_window, 9'(chance(512))}, flag);
  endtask

  task automatic put_row(input int length);
    for (int record = 0; record < length; record++) begin
      put_product(record == length - 1);
    end
  endtask

  task automatic put_index(input logic [31:0] index);
    put_record({$random(seed), index}, INDEX_COLUMN, 1'(chance(2)));
  endtask

  task automatic end_window(input logic last);
    finish_beat(1'b1, last);
    build_window = last ? 22'd0 : build_window + 22'd1;
  endtask

  // reference model
  logic [3:0]  expected_close [MAX_BEATS];
  logic [15:0] expected_items [MAX_ITEMS];
  logic [1:0]  expected_kind [MAX_ITEMS];
  logic [3:0]  expected_mask [MAX_ITEMS];
  logic [10:0] expected_count [MAX_ITEMS];
  logic [1:0]  expected_part [MAX_ITEMS];
  logic [11:0] expected_bits [MAX_ITEMS];
  int          expected_item_total;
  int          expected_entry_total;
  int          expected_col_errors;
  int          expected_row_errors;
  int          expected_records;

  logic [3:0]  model_mask;
  logic [10:0] model_count;
  logic        model_multiple;
  logic [21:0] model_window;
  logic        beat_forced;
  int          pack_head;
  int          pack_rows;

  task automatic push_entry(input logic [1:0] kind, input logic [3:0] mask, input logic [10:0] count, input logic [1:0] part, input logic [11:0] bits);
    expected_kind[expected_entry_total] = kind;
    expected_mask[expected_entry_total] = mask;
    expected_count[expected_entry_total] = count;
    expected_part[expected_entry_total] = part;
    expected_bits[expected_entry_total] = bits;
    expected_entry_total++;
  endtask

  task automatic push_item(input logic [15:0] item);
    expected_items[expected_item_total] = item;
    expected_item_total++;
    pack_head = -1;
  endtask

  // a row ends at slot position (4 for the end of the beat). each lane of the
  // row closes on its last entry at or before that position.
  task automatic finish_row(input int beat, input int position, input logic forced);
    for (int lane = 0; lane < 4; lane++) begin
      if (model_mask[lane]) begin
        int close_beat;
        close_beat = (position >= lane) ? beat : beat - 1;
        if (expected_close[close_beat][lane]) begin
          fail("model: two closes on one entry");
        end
        expected_close[close_beat][lane] = 1'b1;
      end
    end
    push_entry(2'd0, model_mask, model_count, 2'd0, 12'd0);
    if (model_multiple) begin
      push_item({1'b0, model_mask, model_count});
    end else if (pack_head >= 0 && pack_rows < 3) begin
      expected_items[pack_head][4*pack_rows +: 4] = model_mask;
      expected_items[pack_head][13:12] = 2'(pack_rows);
      pack_rows++;
    end else begin
      push_item({4'b1100, 8'd0, model_mask});
      pack_head = expected_item_total - 1;
      pack_rows = 1;
    end
    beat_forced = beat_forced | forced;
    model_mask = 4'd0;
    model_count = 11'd0;
    model_multiple = 1'b0;
  endtask

  task automatic build_expected();
    expected_item_total = 0;
    expected_entry_total = 0;
    expected_col_errors = 0;
    expected_row_errors = 0;
    expected_records = 0;
    model_mask = 4'd0;
    model_count = 11'd0;
    model_multiple = 1'b0;
    model_window = 22'd0;
    for (int beat = 0; beat < beat_count; beat++) begin
      expected_close[beat] = 4'd0;
    end
    for (int beat = 0; beat < beat_count; beat++) begin
      logic column_error;
      column_error = 1'b0;
      beat_forced = 1'b0;
      pack_head = -1;
      for (int slot = 0; slot < 4; slot++) begin
        logic [95:0] record;
        record = stimulus_data[beat][96*slot +: 96];
        if (stimulus_keep[beat][12*slot]) begin
          if (record[94:64] == INDEX_COLUMN) begin
            if (model_mask != 4'd0) begin
              finish_row(beat, slot, 1'b1);
            end
            push_item({4'b1001, record[11:0]});
            push_entry(2'd2, 4'd0, 11'd0, 2'd0, record[11:0]);
            if (record[23:12] != 12'd0) begin
              push_item({4'b1010, record[23:12]});
              push_entry(2'd2, 4'd0, 11'd0, 2'd1, record[23:12]);
            end
            if (record[31:24] != 8'd0) begin
              push_item({4'b1011, 4'd0, record[31:24]});
              push_entry(2'd2, 4'd0, 11'd0, 2'd2, {4'd0, record[31:24]});
            end
          end else begin
            expected_records++;
            if (record[94:73] != model_window) begin
              column_error = 1'b1;
            end
            if (model_mask[slot]) begin
              model_multiple = 1'b1;
            end
            model_mask[slot] = 1'b1;
            if (model_count != 11'd2047) begin
              model_count = model_count + 11'd1;
            end
            if (record[95]) begin
              finish_row(beat, slot, 1'b0);
            end
          end
        end
      end
      if ((stimulus_user[beat] || stimulus_last[beat]) && model_mask != 4'd0) begin
        finish_row(beat, 4, 1'b1);
      end
      if (stimulus_last[beat]) begin
        push_item(16'h8000);
        push_entry(2'd1, 4'd0, 11'd0, 2'd0, 12'd0);
        model_window = 22'd0;
      end else if (stimulus_user[beat]) begin
        model_window = model_window + 22'd1;
      end
      expected_col_errors += column_error;
      expected_row_errors += beat_forced;
    end
  endtask

  // flow control of the stand-ins
  int  valid_percent;
  int  lane_percent;
  int  queue_percent;
  int  queue_hold_until;
  int  reset_at;

  // host
  int  beats_sent;
  int  first_accept;
  int  last_accept;

  always @(posedge clk) begin
    if (!rst_n) begin
      s_nz_tvalid <= 1'b0;
      beats_sent = 0;
      first_accept = -1;
      last_accept = -1;
    end else begin
      if (s_nz_tvalid && s_nz_tready) begin
        beats_sent++;
        if (first_accept < 0) begin
          first_accept = cycle;
        end
        last_accept = cycle;
      end
      if (!s_nz_tvalid || s_nz_tready) begin
        if (beats_sent < beat_count && chance(100) < valid_percent) begin
          s_nz_tvalid <= 1'b1;
          s_nz_tdata <= stimulus_data[beats_sent];
          s_nz_tkeep <= stimulus_keep[beats_sent];
          s_nz_tuser <= stimulus_user[beats_sent];
          s_nz_tlast <= stimulus_last[beats_sent];
        end else begin
          s_nz_tvalid <= 1'b0;
        end
      end
    end
  end

  // lane stand-ins: port register, entry fifo, one issue per cycle
  int         lane_held [4];
  int         lane_entries [4];

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n) begin
        ent_credit[lane] <= 1'b0;
        lane_held[lane] = 0;
        lane_entries[lane] = 0;
      end else begin
        logic issue;
        issue = (lane_held[lane] != 0) && (chance(100) < lane_percent);
        lane_held[lane] = lane_held[lane] + ent_valid[lane] - issue;
        if (lane_held[lane] > LANE_FIFO_DEPTH) begin
          fail($sformatf("lane %0d holds more entries than its fifo", lane));
        end
        ent_credit[lane] <= issue;
      end
    end
  end

  // entry check
  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (ent_valid[lane]) begin
          int          beat;
          logic [95:0] record;
          logic        product;
          beat = lane_entries[lane];
          record = stimulus_data[beat][96*lane +: 96];
          product = stimulus_keep[beat][12*lane] && record[94:64] != INDEX_COLUMN;
          if (beat >= beat_count) begin
            fail($sformatf("lane %0d: extra entry", lane));
          end else if (ent_has_rec[lane] !== product || ent_close[lane] !== expected_close[beat][lane] || ent_win_end[lane] !== stimulus_user[beat]) begin
            fail($sformatf("lane %0d beat %0d: has_rec %b close %b win_end %b, expected %b %b %b", lane, beat, ent_has_rec[lane], ent_close[lane], ent_win_end[lane], product, expected_close[beat][lane], stimulus_user[beat]));
          end else if (product && (ent_value[lane] !== record[63:0] || ent_col[lane] !== record[72:64])) begin
            fail($sformatf("lane %0d beat %0d: value or column", lane, beat));
          end
          lane_entries[lane]++;
        end
      end
    end
  end

  // item check
  int items_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      items_seen = 0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (item_valid[slot]) begin
          if (slot > 0 && !item_valid[slot-1]) begin
            fail("items not packed from slot 0");
          end
          if (items_seen >= expected_item_total) begin
            fail("extra item");
          end else if (item_data[slot] !== expected_items[items_seen]) begin
            fail($sformatf("item %0d: %h, expected %h", items_seen, item_data[slot], expected_items[items_seen]));
          end
          items_seen++;
        end
      end
    end
  end

  // collector stand-in
  int entries_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      q_ready <= 1'b0;
      entries_seen = 0;
    end else begin
      if (q_valid && q_ready) begin
        int index;
        index = entries_seen;
        if (index >= expected_entry_total) begin
          fail("extra queue entry");
        end else if (q_kind !== expected_kind[index]) begin
          fail($sformatf("queue entry %0d: kind %0d, expected %0d", index, q_kind, expected_kind[index]));
        end else if (q_kind == 2'd0 && (q_mask !== expected_mask[index] || q_count !== expected_count[index])) begin
          fail($sformatf("queue entry %0d: row %b/%0d, expected %b/%0d", index, q_mask, q_count, expected_mask[index], expected_count[index]));
        end else if (q_kind == 2'd2 && (q_index_part !== expected_part[index] || q_index_bits !== expected_bits[index])) begin
          fail($sformatf("queue entry %0d: index part %0d bits %h, expected %0d %h", index, q_index_part, q_index_bits, expected_part[index], expected_bits[index]));
        end
        entries_seen++;
      end
      q_ready <= (cycle >= queue_hold_until) && (chance(100) < queue_percent);
    end
  end

  // errors, record count and stalls
  int col_errors;
  int row_errors;
  int records;
  int first_send;
  int last_send;
  int sends;
  int stall_credit;
  int stall_item;
  int stored_peak;
  int queue_peak;
  int write_peak;

  always @(posedge clk) begin
    if (!rst_n) begin
      col_errors = 0;
      row_errors = 0;
      records = 0;
      first_send = -1;
      last_send = -1;
      sends = 0;
      stall_credit = 0;
      stall_item = 0;
      stored_peak = 0;
      queue_peak = 0;
      write_peak = 0;
    end else begin
      col_errors += err_col;
      row_errors += err_row_open;
      records += nnz_added;
      if (u_dist.send) begin
        sends++;
        if (first_send < 0) begin
          first_send = cycle;
        end
        last_send = cycle;
      end else if (u_dist.current_valid && (u_dist.beat_valid || u_dist.current_end)) begin
        if (!(&u_dist.has_credit)) begin
          stall_credit++;
        end else begin
          stall_item++;
        end
      end
      if (u_inbuf.stored > stored_peak) begin
        stored_peak = u_inbuf.stored;
      end
      if (u_rowq.queue_words > queue_peak) begin
        queue_peak = u_rowq.queue_words;
      end
      if (u_rowq.write_count > write_peak) begin
        write_peak = u_rowq.write_count;
      end
      if (u_inbuf.stored > 64 || u_rowq.write_count > 16 || u_rowq.queue_words > 256) begin
        fail("buffer overflow");
      end
    end
  end

  always @(posedge clk) begin
    cycle <= rst_n ? cycle + 1 : 0;
  end

  // no control signal is unknown once reset has been applied
  logic reset_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_seen === 1'b1 && s_nz_tready !== 1'b0) begin
        fail("s_nz_tready high in reset");
      end
      reset_seen <= 1'b1;
    end else if (reset_seen === 1'b1) begin
      if (^{s_nz_tready, beat_valid, beat_ready, inbuf_busy, ent_valid, ent_credit, item_valid, item_ready, err_col, err_row_open, nnz_added, dist_busy, q_valid, rowq_busy} === 1'bx) begin
        fail("unknown control signal");
      end
    end
  end

  // stimulus sets
  task automatic build_directed();
    // short rows, rows across beats, a row ending in slot 3
    put_row(1);
    put_row(2);
    put_row(1);
    put_row(6);
    put_row(3);
    put_row(1);
    put_row(1);
    put_row(1);
    put_row(1);
    // index records: low only, with middle, with high, between rows
    put_index(32'd5);
    put_row(2);
    put_index(32'h0012_3456);
    put_row(1);
    put_index(32'hAB00_0007);
    put_index(32'h00F0_0000);
    put_row(4);
    // index record inside a row, absent slots inside a row
    put_product(1'b0);
    put_product(1'b0);
    put_index(32'd100);
    put_product(1'b0);
    put_absent();
    put_absent();
    put_product(1'b0);
    put_absent();
    put_product(1'b1);
    // window end with a row still open
    put_product(1'b0);
    put_product(1'b0);
    end_window(1'b0);
    // a row with a wrong window
    put_record(random_value(), {22'd7, 9'd3}, 1'b0);
    put_product(1'b1);
    put_row(5);
    put_row(1);
    end_window(1'b1);
    // empty final window
    end_window(1'b1);
    // four short rows in each beat, then a matrix end inside a window
    for (int row = 0; row < 12; row++) begin
      put_row(1);
    end
    put_row(9);
    finish_beat(1'b0, 1'b1);
    build_window = 22'd0;
    put_row(3);
    end_window(1'b1);
  endtask

  task automatic build_random(input int matrices);
    for (int matrix = 0; matrix < matrices; matrix++) begin
      int windows;
      windows = 1 + chance(3);
      for (int window = 0; window < windows; window++) begin
        int rows;
        rows = 4 + chance(40);
        for (int row = 0; row < rows; row++) begin
          int length;
          int kind;
          if (chance(6) == 0) begin
            int jump;
            jump = chance(4);
            put_index(jump == 0 ? $random(seed) : jump == 1 ? 32'(chance(1 << 24)) : 32'(chance(4096)));
          end
          kind = chance(100);
          length = kind < 35 ? 1 : kind < 60 ? 2 + chance(3) : kind < 85 ? 5 + chance(8) : 13 + chance(70);
          for (int record = 0; record < length; record++) begin
            if (chance(10) == 0) begin
              put_absent();
            end
            if (chance(60) == 0) begin
              put_record(random_value(), {22'(chance(4)), 9'(chance(512))}, record == length - 1);
            end else if (record == length - 1 && chance(25) == 0) begin
              put_product(1'b0);
              put_index(32'(chance(4096)));
            end else begin
              put_product(record == length - 1);
            end
          end
          if (chance(30) == 0) begin
            finish_beat(1'b0, 1'b0);
          end
        end
        if (chance(8) == 0) begin
          put_product(1'b0);
        end
        if (window == windows - 1 && chance(10) == 0) begin
          finish_beat(1'b0, 1'b1);
          build_window = 22'd0;
        end else begin
          end_window(window == windows - 1);
        end
      end
      if (chance(5) == 0) begin
        end_window(1'b1);
      end
    end
  endtask

  task automatic build_aligned_rows(input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      put_row(4);
    end
    end_window(1'b1);
  endtask

  task automatic build_burst(input int repeats, input int short_rows);
    for (int repeat_count = 0; repeat_count < repeats; repeat_count++) begin
      for (int row = 0; row < short_rows; row++) begin
        put_row(1);
      end
      put_row(448);
    end
    end_window(1'b1);
  endtask

  task automatic build_five(input int rows);
    for (int row = 0; row < rows; row++) begin
      put_row(5);
    end
    end_window(1'b1);
  endtask

  task automatic build_short_flood(input int rows);
    for (int row = 0; row < rows; row++) begin
      put_row(1);
    end
    end_window(1'b1);
  endtask

  task automatic report_rate(input string name);
    real input_rate;
    real send_rate;
    input_rate = real'(beats_sent) / real'(last_accept - first_accept + 1);
    send_rate = real'(sends) / real'(last_send - first_send + 1);
    $display("RATE %s: %0d beats, input %.3f beats per cycle, distributor %.3f beats per cycle, stalls on credits %0d, on items %0d", name, beats_sent, input_rate, send_rate, stall_credit, stall_item);
    $display("PEAK %s: input buffer %0d beats, write buffer %0d items, queue %0d words", name, stored_peak, write_peak, queue_peak);
  endtask

  initial begin
    int limit;
    int short_rows;
    logic drained;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    failures = 0;
    beat_count = 0;
    build_window = 22'd0;
    valid_percent = 100;
    lane_percent = 100;
    queue_percent = 100;
    queue_hold_until = 0;
    reset_at = 0;
    start_beat();
    if (test_name == "directed") begin
      build_directed();
    end else if (test_name == "random") begin
      build_random(6);
      valid_percent = 70;
      lane_percent = 60;
      queue_percent = 50;
    end else if (test_name == "aligned") begin
      build_aligned_rows(256);
    end else if (test_name == "burst") begin
      if (!$value$plusargs("short_rows=%d", short_rows)) begin
        short_rows = 64;
      end
      build_burst(4, short_rows);
    end else if (test_name == "five") begin
      build_five(400);
    end else if (test_name == "flood") begin
      build_short_flood(2400);
      queue_hold_until = 2000;
    end else if (test_name == "reset") begin
      build_random(3);
      valid_percent = 80;
      lane_percent = 70;
      queue_percent = 60;
      reset_at = 400;
    end else if (test_name == "saturate") begin
      put_row(2100);
      put_row(3);
      put_product(1'b0);
      end_window(1'b1);
    end else begin
      $display("FAIL unknown test %s", test_name);
      $finish;
    end
    if (build_slot != 0) begin
      finish_beat(1'b0, 1'b0);
    end
    build_expected();

    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // a reset in mid-traffic restarts the whole stream
    if (reset_at > 0) begin
      repeat (reset_at) @(posedge clk);
      rst_n <= 1'b0;
      repeat (16) @(posedge clk);
      rst_n <= 1'b1;
    end

    limit = 40 * beat_count + 20000;
    drained = 1'b0;
    while (!drained && cycle < limit) begin
      @(posedge clk);
      drained = beats_sent == beat_count && entries_seen == expected_entry_total && items_seen == expected_item_total;
      for (int lane = 0; lane < 4; lane++) begin
        drained = drained && lane_entries[lane] == beat_count && lane_held[lane] == 0;
      end
    end
    repeat (8) @(posedge clk);

    if (!drained) begin
      fail($sformatf("timeout: beats %0d/%0d, items %0d/%0d, entries %0d/%0d", beats_sent, beat_count, items_seen, expected_item_total, entries_seen, expected_entry_total));
    end
    if (inbuf_busy || dist_busy || rowq_busy || q_valid) begin
      fail("busy after drain");
    end
    if (col_errors != expected_col_errors || row_errors != expected_row_errors) begin
      fail($sformatf("error pulses col %0d row %0d, expected %0d %0d", col_errors, row_errors, expected_col_errors, expected_row_errors));
    end
    if (records != expected_records) begin
      fail($sformatf("records %0d, expected %0d", records, expected_records));
    end
    report_rate(test_name);
    $display("COUNT %s: %0d beats, %0d records, %0d items, %0d queue entries, errors col %0d row %0d", test_name, beat_count, expected_records, expected_item_total, expected_entry_total, expected_col_errors, expected_row_errors);
    if (failures == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s: %0d failures", test_name, failures);
    end
    $finish;
  end

endmodule
