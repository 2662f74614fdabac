module spmv_rowq (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       item_valid,
  input  logic [3:0][15:0] item_data,
  output logic             item_ready,
  output logic             q_valid,
  input  logic             q_ready,
  output logic [1:0]       q_kind,
  output logic [3:0]       q_mask,
  output logic [10:0]      q_count,
  output logic [1:0]       q_index_part,
  output logic [11:0]      q_index_bits,
  output logic             busy,
  output logic             read_held
);

  localparam int WRITE_DEPTH = 16;
  localparam int READ_DEPTH = 8;
  localparam int QUEUE_WORDS = 256;

  logic [15:0] write_items [WRITE_DEPTH];
  logic [3:0]  write_head;
  logic [3:0]  write_tail;
  logic [4:0]  write_count;
  logic [4:0]  write_count_next;
  logic [2:0]  incoming;
  logic [1:0]  outgoing;

  logic [7:0]  queue_write_pointer;
  logic [7:0]  queue_read_pointer;
  logic [8:0]  queue_words;
  logic [8:0]  queue_words_next;
  logic [31:0] queue_read_data;
  logic        queue_empty;
  logic        read_pending;
  logic        want_read;
  logic        want_write;
  logic        last_was_read;
  logic        grant_read;
  logic        grant_write;
  logic        bypass;

  logic [15:0] read_items [READ_DEPTH];
  logic [2:0]  read_head;
  logic [2:0]  read_tail;
  logic [3:0]  read_count;
  logic [3:0]  read_count_next;
  logic [3:0]  read_free;
  logic [4:0]  read_entries;
  logic [4:0]  read_entries_next;
  logic [1:0]  pushed;
  logic [15:0] push_first;
  logic [15:0] push_second;
  logic [2:0]  push_entries;
  logic        popped;

  logic [15:0] head_item;
  logic        head_packed;
  logic        head_skip;
  logic        head_last_row;
  logic [1:0]  unpack_row;
  logic [3:0]  packed_mask;
  logic [2:0]  packed_count;
  logic        load_output;
  logic        q_valid_next;

  // queue entries that an item gives
  function automatic logic [2:0] item_entries(input logic [3:0] kind);
    if (kind[3:2] != 2'b11) begin
      item_entries = 3'd1;
    end else if (kind[1:0] == 2'b11) begin
      item_entries = 3'd0;
    end else begin
      item_entries = {1'b0, kind[1:0]} + 3'd1;
    end
  endfunction

  // write buffer
  always_comb begin
    incoming = 3'd0;
    for (int slot = 0; slot < 4; slot++) begin
      if (item_valid[slot]) begin
        incoming = 3'(slot + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < WRITE_DEPTH; slot++) begin
      logic [3:0] offset;
      offset = 4'(slot) - write_tail;
      if ({1'b0, offset} < {2'b0, incoming}) begin
        write_items[slot] <= item_data[offset[1:0]];
      end
    end
  end

  assign write_count_next = write_count + {2'd0, incoming} - {3'd0, outgoing};

  // ready leaves room for the four items held in the distributor's output
  // register and four more that it may load while ready is high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_head <= 4'd0;
      write_tail <= 4'd0;
      write_count <= 5'd0;
      item_ready <= 1'b0;
    end else begin
      write_head <= write_head + {2'd0, outgoing};
      write_tail <= write_tail + {1'b0, incoming};
      write_count <= write_count_next;
      item_ready <= write_count_next <= 5'(WRITE_DEPTH - 8);
    end
  end

  // port arbitration
  // items go straight to the read side while the macro holds nothing, which
  // keeps order and saves the round trip. otherwise they move in pairs, and a
  // read and a write that both wait take turns on the port. a read waits until
  // three queue entries or fewer remain on the read side, so that a burst of
  // short rows leaves the port to writes for longer.
  assign queue_empty = (queue_words == 9'd0) & ~read_pending;
  assign read_free = 4'(READ_DEPTH) - read_count;
  assign bypass = queue_empty & (((write_count >= 5'd2) & (read_free >= 4'd2)) | ((write_count == 5'd1) & (read_free != 4'd0)));
  assign want_write = ~bypass & (write_count >= 5'd2) & (queue_words != 9'(QUEUE_WORDS));
  assign want_read = (queue_words != 9'd0) & ~read_pending & (read_free >= 4'd2) & (read_entries <= 5'd3);
  assign grant_read = want_read & (~want_write | ~last_was_read);
  assign grant_write = want_write & ~grant_read;

  always_comb begin
    if (bypass) begin
      outgoing = (write_count == 5'd1) ? 2'd1 : 2'd2;
    end else if (grant_write) begin
      outgoing = 2'd2;
    end else begin
      outgoing = 2'd0;
    end
  end

  assign queue_words_next = queue_words + {8'd0, grant_write} - {8'd0, grant_read};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= 8'd0;
      queue_read_pointer <= 8'd0;
      queue_words <= 9'd0;
      read_pending <= 1'b0;
      last_was_read <= 1'b0;
    end else begin
      queue_write_pointer <= queue_write_pointer + {7'd0, grant_write};
      queue_read_pointer <= queue_read_pointer + {7'd0, grant_read};
      queue_words <= queue_words_next;
      read_pending <= grant_read;
      last_was_read <= grant_read;
    end
  end

  spmv_sram_256x32 u_queue (
    .clk         (clk),
    .chip_enable (grant_read | grant_write),
    .write_enable(grant_write),
    .address     (grant_write ? queue_write_pointer : queue_read_pointer),
    .write_data  ({write_items[write_head + 4'd1], write_items[write_head]}),
    .read_data   (queue_read_data)
  );

  // read buffer
  always_comb begin
    if (read_pending) begin
      pushed = 2'd2;
      push_first = queue_read_data[15:0];
      push_second = queue_read_data[31:16];
    end else begin
      pushed = bypass ? outgoing : 2'd0;
      push_first = write_items[write_head];
      push_second = write_items[write_head + 4'd1];
    end
  end

  always_comb begin
    push_entries = 3'd0;
    if (pushed != 2'd0) begin
      push_entries = push_entries + item_entries(push_first[15:12]);
    end
    if (pushed == 2'd2) begin
      push_entries = push_entries + item_entries(push_second[15:12]);
    end
  end

  always_ff @(posedge clk) begin
    if (pushed != 2'd0) begin
      read_items[read_tail] <= push_first;
    end
    if (pushed == 2'd2) begin
      read_items[read_tail + 3'd1] <= push_second;
    end
  end

  // unpacking
  // a packed item gives one entry per row. its empty form (nn of 3) gives none
  // and is dropped at the head.
  assign head_item = read_items[read_head];
  assign head_packed = head_item[15:14] == 2'b11;
  assign head_skip = head_packed & (head_item[13:12] == 2'b11);
  assign head_last_row = ~head_packed | (unpack_row == head_item[13:12]);
  assign load_output = (read_count != 4'd0) & ~head_skip & (~q_valid | q_ready);
  assign popped = (read_count != 4'd0) & (head_skip | (load_output & head_last_row));
  assign packed_mask = head_item[4*unpack_row +: 4];
  assign packed_count = {2'd0, packed_mask[0]} + {2'd0, packed_mask[1]} + {2'd0, packed_mask[2]} + {2'd0, packed_mask[3]};
  assign read_count_next = read_count + {2'd0, pushed} - {3'd0, popped};
  assign read_entries_next = read_entries + {2'd0, push_entries} - {4'd0, load_output};
  assign q_valid_next = load_output | (q_valid & ~q_ready);
  assign read_held = read_count != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_head <= 3'd0;
      read_tail <= 3'd0;
      read_count <= 4'd0;
      read_entries <= 5'd0;
      unpack_row <= 2'd0;
      q_valid <= 1'b0;
    end else begin
      read_head <= read_head + {2'd0, popped};
      read_tail <= read_tail + {1'b0, pushed};
      read_count <= read_count_next;
      read_entries <= read_entries_next;
      if (popped) begin
        unpack_row <= 2'd0;
      end else if (load_output) begin
        unpack_row <= unpack_row + 2'd1;
      end
      q_valid <= q_valid_next;
    end
  end

  // queue entry
  always_ff @(posedge clk) begin
    if (load_output) begin
      q_index_bits <= head_item[11:0];
      q_index_part <= head_item[13:12] - 2'd1;
      if (!head_item[15]) begin
        q_kind <= 2'd0;
        q_mask <= head_item[14:11];
        q_count <= head_item[10:0];
      end else if (head_packed) begin
        q_kind <= 2'd0;
        q_mask <= packed_mask;
        q_count <= {8'd0, packed_count};
      end else if (head_item[13:12] == 2'b00) begin
        q_kind <= 2'd1;
      end else begin
        q_kind <= 2'd2;
      end
    end
  end

  // busy while any item is held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (write_count_next != 5'd0) | (queue_words_next != 9'd0) | grant_read | (read_count_next != 4'd0) | q_valid_next;
    end
  end

endmodule
