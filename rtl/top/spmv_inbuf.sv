module spmv_inbuf (
  input  logic         port_clk,
  input  logic         clk,
  input  logic         rst_n,
  input  logic [383:0] s_nz_tdata,
  // only bit 12j of each record group is used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  s_nz_tkeep,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [0:0]   s_nz_tuser,
  input  logic         s_nz_tlast,
  input  logic         s_nz_tvalid,
  output logic         s_nz_tready,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [383:0] beat_data,
  output logic [3:0]   beat_present,
  output logic         beat_win_end,
  output logic         beat_mat_end,
  output logic         busy,
  output logic         port_valid,
  output logic         port_take,
  output logic         holding
);

  logic         accept;
  logic         ready;
  logic         in_valid;
  logic [383:0] in_data;
  logic [5:0]   in_flags;
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [5:0]   read_address;
  logic         read_enable;
  logic         take;
  logic [6:0]   stored;
  logic [6:0]   stored_next;
  logic [5:0]   flag_memory [64];
  logic [5:0]   head_flags;

  // input register, on the clock ahead of the unit's root gate. A beat is
  // taken while the gate is closed, and the gate opens on the next edge from
  // in_valid, so that no port signal reaches the gate's enable. The gate
  // closes only with the buffer empty, when ready is high and stays correct.
  assign accept = s_nz_tvalid & s_nz_tready;

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  assign port_valid = in_valid;
  assign port_take = accept;

  always_ff @(posedge port_clk) begin
    if (accept) begin
      in_data <= s_nz_tdata;
      in_flags <= {s_nz_tlast, s_nz_tuser[0], s_nz_tkeep[36], s_nz_tkeep[24], s_nz_tkeep[12], s_nz_tkeep[0]};
    end
  end

  // write side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
    end else if (in_valid) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      flag_memory[write_pointer] <= in_flags;
    end
  end

  // read side
  // the head is read again in every cycle that it is not taken, because the
  // macros do not hold read data. an entry becomes readable one edge after its
  // write, so a read never meets the write of its own address.
  assign take = beat_valid & beat_ready;
  assign read_address = take ? read_pointer + 6'd1 : read_pointer;
  assign read_enable = take ? (stored > 7'd1) : (stored != 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 6'd0;
      beat_valid <= 1'b0;
    end else begin
      read_pointer <= read_address;
      beat_valid <= read_enable;
    end
  end

  assign head_flags = flag_memory[read_pointer];
  assign beat_present = head_flags[3:0];
  assign beat_win_end = head_flags[4];
  assign beat_mat_end = head_flags[5];

  // occupancy and ready
  // stored counts written beats not yet taken. ready also leaves room for the
  // beat in the input register and one more accepted before ready falls.
  assign stored_next = stored + {6'd0, in_valid} - {6'd0, take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= 7'd0;
      ready <= 1'b0;
      busy <= 1'b0;
    end else begin
      stored <= stored_next;
      ready <= (stored_next + {6'd0, ready}) <= 7'd63;
      busy <= (stored_next != 7'd0) | accept;
    end
  end

  assign holding = stored != 7'd0;

  // the reset is asserted without a clock edge, and ready must fall with it
  assign s_nz_tready = ready & rst_n;

  // data columns
  spmv_rf_64x64 u_col0 (
    .clk          (clk),
    .write_enable (in_valid),
    .write_address(write_pointer),
    .write_data   (in_data[63:0]),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (beat_data[63:0])
  );

  spmv_rf_64x64 u_col1 (
    .clk          (clk),
    .write_enable (in_valid),
    .write_address(write_pointer),
    .write_data   (in_data[127:64]),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (beat_data[127:64])
  );

  spmv_rf_64x64 u_col2 (
    .clk          (clk),
    .write_enable (in_valid),
    .write_address(write_pointer),
    .write_data   (in_data[191:128]),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (beat_data[191:128])
  );

  spmv_rf_64x64 u_col3 (
    .clk          (clk),
    .write_enable (in_valid),
    .write_address(write_pointer),
    .write_data   (in_data[255:192]),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (beat_data[255:192])
  );

  spmv_rf_64x64 u_col4 (
    .clk          (clk),
    .write_enable (in_valid),
    .write_address(write_pointer),
    .write_data   (in_data[319:256]),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (beat_data[319:256])
  );

  spmv_rf_64x64 u_col5 (
    .clk          (clk),
    .write_enable (in_valid),
    .write_address(write_pointer),
    .write_data   (in_data[383:320]),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (beat_data[383:320])
  );

endmodule
