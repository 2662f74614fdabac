module spmv_lane_window (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         vec_valid,
  input  logic [7:0]   vec_addr,
  input  logic [127:0] vec_data,
  input  logic         win_ready,
  output logic         win_swapped,

  input  logic         issue,
  input  logic         issue_has_rec,
  input  logic [63:0]  issue_value,
  input  logic [8:0]   issue_col,
  input  logic         issue_close,
  input  logic         issue_win_end,
  output logic         window_open,

  output logic         operand_valid,
  output logic         operand_has_rec,
  output logic         operand_close,
  output logic [63:0]  operand_value,
  output logic [63:0]  operand_x,

  output logic         busy
);

  // port registers
  logic         write_valid;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic         ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      write_valid <= vec_valid;
      ready <= win_ready;
    end
  end

  // loaded in every cycle, since an enable would put logic ahead of the port register
  always_ff @(posedge clk) begin
    write_address <= vec_addr;
    write_data <= vec_data;
  end

  // window handshake
  logic active;
  logic active_loaded;
  logic swap_pending;
  logic swap;
  logic drop_swapped;

  // the marker's own issue may swap at once, so that the next window's first
  // entry issues in the following cycle; the marker gathers from the old
  // half, since active changes only at the edge that ends its issue
  assign swap = (swap_pending | (issue & issue_win_end)) & ready & !win_swapped & !write_valid;
  assign drop_swapped = win_swapped & !ready;
  assign window_open = active_loaded & !swap_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_loaded <= 1'b0;
      swap_pending <= 1'b1;
    end else if (swap) begin
      active <= !active;
      active_loaded <= 1'b1;
      swap_pending <= 1'b0;
    end else if (issue & issue_win_end) begin
      swap_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_swapped <= 1'b0;
    end else if (swap) begin
      win_swapped <= 1'b1;
    end else if (drop_swapped) begin
      win_swapped <= 1'b0;
    end
  end

  // bank selects
  logic       gather;
  logic       gather_even;
  logic       gather_odd;
  logic [7:0] half0_address;
  logic [7:0] half1_address;
  logic       half0_write;
  logic       half1_write;

  assign gather = issue & issue_has_rec;
  assign gather_even = gather & !issue_col[0];
  assign gather_odd = gather & issue_col[0];

  assign half0_address = active ? write_address : issue_col[8:1];
  assign half1_address = active ? issue_col[8:1] : write_address;
  assign half0_write = write_valid & active;
  assign half1_write = write_valid & !active;

  // window macros
  logic [63:0] bank0_data;
  logic [63:0] bank1_data;
  logic [63:0] bank2_data;
  logic [63:0] bank3_data;
  logic        bank0_enable;
  logic        bank1_enable;
  logic        bank2_enable;
  logic        bank3_enable;

  assign bank0_enable = half0_write | (gather_even & !active);
  assign bank1_enable = half0_write | (gather_odd & !active);
  assign bank2_enable = half1_write | (gather_even & active);
  assign bank3_enable = half1_write | (gather_odd & active);

  spmv_sram_256x64 u_bank0 (
    .clk         (clk),
    .chip_enable (bank0_enable),
    .write_enable(half0_write),
    .address     (half0_address),
    .write_data  (write_data[63:0]),
    .read_data   (bank0_data)
  );

  spmv_sram_256x64 u_bank1 (
    .clk         (clk),
    .chip_enable (bank1_enable),
    .write_enable(half0_write),
    .address     (half0_address),
    .write_data  (write_data[127:64]),
    .read_data   (bank1_data)
  );

  spmv_sram_256x64 u_bank2 (
    .clk         (clk),
    .chip_enable (bank2_enable),
    .write_enable(half1_write),
    .address     (half1_address),
    .write_data  (write_data[63:0]),
    .read_data   (bank2_data)
  );

  spmv_sram_256x64 u_bank3 (
    .clk         (clk),
    .chip_enable (bank3_enable),
    .write_enable(half1_write),
    .address     (half1_address),
    .write_data  (write_data[127:64]),
    .read_data   (bank3_data)
  );

  // read stage
  logic        read_valid;
  logic        read_has_rec;
  logic        read_close;
  logic [63:0] read_value;
  logic        select_half;
  logic        select_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_has_rec <= issue_has_rec;
      read_close <= issue_close;
    end
  end

  always_ff @(posedge clk) begin
    if (gather) begin
      read_value <= issue_value;
      select_half <= active;
      select_odd <= issue_col[0];
    end
  end

  // operand register
  logic [63:0] half0_data;
  logic [63:0] half1_data;

  assign half0_data = select_odd ? bank1_data : bank0_data;
  assign half1_data = select_odd ? bank3_data : bank2_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      operand_has_rec <= read_has_rec;
      operand_close <= read_close;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid & read_has_rec) begin
      operand_value <= read_value;
      operand_x <= select_half ? half1_data : half0_data;
    end
  end

  assign busy = write_valid | swap | drop_swapped | read_valid | operand_valid;

endmodule
