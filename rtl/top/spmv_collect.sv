module spmv_collect (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             q_valid,
  output logic             q_ready,
  input  logic [1:0]       q_kind,
  input  logic [3:0]       q_mask,
  input  logic [10:0]      q_count,
  input  logic [1:0]       q_index_part,
  input  logic [11:0]      q_index_bits,

  input  logic [3:0]       part_valid,
  input  logic [3:0][63:0] part_value,
  output logic [3:0]       part_credit,

  output logic [127:0]     m_res_tdata,
  output logic             m_res_tlast,
  output logic             m_res_tvalid,
  input  logic             m_res_tready,

  output logic             row_sent,
  output logic             nonfinite_sent,
  output logic             matrix_sent,
  output logic             busy,
  output logic [3:0]       credit_next
);

  localparam logic [1:0] KIND_ROW = 2'd0;
  localparam logic [1:0] KIND_END = 2'd1;
  localparam logic [1:0] INDEX_LOW = 2'd0;
  localparam logic [1:0] INDEX_MIDDLE = 2'd1;
  localparam logic [1:0] INDEX_HIGH = 2'd2;

  // side data: closing flag, count, row index
  localparam int SIDE_WIDTH = 44;
  localparam logic [SIDE_WIDTH-1:0] CLOSING_SIDE = {1'b1, 11'd0, 32'hFFFF_FFFF};

  // receive buffers
  logic [3:0]       share_available;
  logic [3:0][63:0] share_value;
  logic [3:0]       share_take;
  logic [3:0]       receive_busy;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    spmv_collect_rxbuf u_receive (
      .clk        (clk),
      .rst_n      (rst_n),
      .part_valid (part_valid[lane]),
      .part_value (part_value[lane]),
      .part_credit(part_credit[lane]),
      .take       (share_take[lane]),
      .available  (share_available[lane]),
      .head_value (share_value[lane]),
      .busy       (receive_busy[lane])
    );
  end

  // queue head
  logic        head_valid;
  logic [1:0]  head_kind;
  logic [3:0]  head_mask;
  logic [10:0] head_count;
  logic [1:0]  head_index_part;
  logic [11:0] head_index_bits;
  logic        head_is_row;
  logic        head_is_end;
  logic        head_is_index;
  logic        head_done;

  // q_ready depends on collector registers only, never on q_valid
  assign q_ready = !head_valid || head_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (q_ready) begin
      head_valid <= q_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (q_valid && q_ready) begin
      head_kind <= q_kind;
      head_mask <= q_mask;
      head_count <= q_count;
      head_index_part <= q_index_part;
      head_index_bits <= q_index_bits;
    end
  end

  assign head_is_row = head_valid && head_kind == KIND_ROW;
  assign head_is_end = head_valid && head_kind == KIND_END;
  assign head_is_index = head_valid && head_kind[1];

  // issue
  logic [7:0] held;
  logic       room;
  logic       issue_row;
  logic       issue_end;
  logic       issue;
  logic       read_enable;

  // held counts rows from issue until their result is read from the buffer.
  // it never exceeds 128, which leaves bit 7 alone to mark a full buffer.
  assign room = !held[7];
  assign issue_row = head_is_row && room && &(share_available | ~head_mask);
  assign issue_end = head_is_end && room;
  assign issue = issue_row || issue_end;
  assign head_done = issue || head_is_index;
  assign share_take = head_mask & {4{issue_row}};
  assign credit_next = share_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 8'd0;
    end else begin
      held <= held + {7'd0, issue} - {7'd0, read_enable};
    end
  end

  // row index
  logic [31:0] row_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_index <= 32'd0;
    end else if (issue_row) begin
      row_index <= row_index + 32'd1;
    end else if (issue_end) begin
      row_index <= 32'd0;
    end else if (head_is_index) begin
      case (head_index_part)
        INDEX_LOW:    row_index <= {20'd0, head_index_bits};
        INDEX_MIDDLE: row_index[23:12] <= head_index_bits;
        INDEX_HIGH:   row_index[31:24] <= head_index_bits[7:0];
        default:      row_index <= row_index;
      endcase
    end
  end

  // sum input register
  logic                  sum_valid;
  logic [3:0]            sum_mask;
  logic [3:0][63:0]      sum_share;
  logic [SIDE_WIDTH-1:0] sum_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      sum_mask <= share_take;
      sum_side <= issue_row ? {1'b0, head_count, row_index} : CLOSING_SIDE;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_share
    always_ff @(posedge clk) begin
      if (share_take[lane]) begin
        sum_share[lane] <= share_value[lane];
      end
    end
  end

  // row sum
  logic                  total_valid;
  logic [63:0]           total_value;
  logic [SIDE_WIDTH-1:0] total_side;

  spmv_csum #(
    .SIDE_WIDTH(SIDE_WIDTH)
  ) u_csum (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (sum_valid),
    .in_mask  (sum_mask),
    .in_share0(sum_share[0]),
    .in_share1(sum_share[1]),
    .in_share2(sum_share[2]),
    .in_share3(sum_share[3]),
    .in_side  (sum_side),
    .out_valid(total_valid),
    .out_sum  (total_value),
    .out_side (total_side)
  );

  // result buffer
  logic [6:0]  write_address;
  logic [6:0]  read_address;
  logic [7:0]  stored;
  logic        read_pending;
  logic        output_accept;
  logic [63:0] write_value;
  logic [63:0] read_value;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_side;
  /* verilator lint_on UNUSEDSIGNAL */

  // closing beats pass the adder with an empty mask and are forced to zero
  assign write_value = total_side[SIDE_WIDTH-1] ? 64'd0 : total_value;

  spmv_rf_128x64 u_result_lo (
    .clk          (clk),
    .write_enable (total_valid),
    .write_address(write_address),
    .write_data   (write_value),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_value)
  );

  spmv_rf_128x64 u_result_hi (
    .clk          (clk),
    .write_enable (total_valid),
    .write_address(write_address),
    .write_data   ({20'd0, total_side}),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_side)
  );

  // reads wait for a stored entry, to avoid a read and a write of one
  // address in the same cycle
  assign read_enable = stored != 8'd0 && output_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= 7'd0;
      read_address <= 7'd0;
      stored <= 8'd0;
      read_pending <= 1'b0;
    end else begin
      write_address <= write_address + {6'd0, total_valid};
      read_address <= read_address + {6'd0, read_enable};
      stored <= stored + {7'd0, total_valid} - {7'd0, read_enable};
      read_pending <= read_enable;
    end
  end

  // output stage
  logic output_busy;

  spmv_collect_out u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (read_pending),
    .in_beat     ({read_side[42:0], read_value}),
    .in_last     (read_side[43]),
    .accept      (output_accept),
    .m_res_tdata (m_res_tdata),
    .m_res_tlast (m_res_tlast),
    .m_res_tvalid(m_res_tvalid),
    .m_res_tready(m_res_tready),
    .row_sent    (row_sent),
    .nonfinite_sent(nonfinite_sent),
    .matrix_sent (matrix_sent),
    .busy        (output_busy)
  );

  assign busy = head_valid || |receive_busy || held != 8'd0 || read_pending || output_busy;

endmodule
