module spmv_regport_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [5:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] read_data,
  input  logic [3:0]  lane_busy,
  input  logic [3:0]  lane_error,
  input  logic [4:0]  unit_busy,
  input  logic        err_col,
  input  logic        err_row_open,
  input  logic        err_vec_len,
  input  logic [2:0]  nnz_added,
  input  logic        row_sent,
  input  logic        nonfinite_sent,
  input  logic        matrix_sent,
  input  logic        window_swapped
);

  localparam logic [31:0] ID_VALUE = 32'h5350_4D56;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_ERROR = 6'h02;
  localparam logic [5:0] ADDR_SCRATCH = 6'h03;
  localparam logic [5:0] ADDR_NNZ_COUNT = 6'h04;
  localparam logic [5:0] ADDR_ROW_COUNT = 6'h05;
  localparam logic [5:0] ADDR_MATRIX_COUNT = 6'h06;
  localparam logic [5:0] ADDR_WINDOW_COUNT = 6'h07;

  logic        request_seen;
  logic        request_delayed;
  logic        request_rise;
  logic        access;
  logic        access_write;
  logic [5:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] read_value;
  logic        write_error;
  logic        write_scratch;
  logic [7:0]  error_set;
  logic [7:0]  error_clear;
  logic [7:0]  error_flags;
  logic [31:0] scratch;
  logic [31:0] nnz_count;
  logic [31:0] row_count;
  logic [31:0] matrix_count;
  logic [31:0] window_count;
  logic        idle_q;

  // request crossing
  spmv_sync2 u_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (request),
    .data_out(request_seen)
  );

  assign request_rise = request_seen & ~request_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_delayed <= 1'b0;
      access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_delayed <= request_seen;
      access <= request_rise;
      acknowledge <= request_seen & (acknowledge | access);
    end
  end

  // qualified crossing, the reg_clk side has held these since it raised
  // the request and the synchronizer delays the rise by two edges
  always_ff @(posedge clk) begin
    if (request_rise) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  // read
  always_comb begin
    case (access_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {27'd0, idle_q, lane_busy};
      ADDR_ERROR: read_value = {24'd0, error_flags};
      ADDR_SCRATCH: read_value = scratch;
      ADDR_NNZ_COUNT: read_value = nnz_count;
      ADDR_ROW_COUNT: read_value = row_count;
      ADDR_MATRIX_COUNT: read_value = matrix_count;
      ADDR_WINDOW_COUNT: read_value = window_count;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access & ~access_write) begin
      read_data <= read_value;
    end
  end

  // write
  assign write_error = access & access_write & (access_addr == ADDR_ERROR);
  assign write_scratch = access & access_write & (access_addr == ADDR_SCRATCH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else if (write_scratch) begin
      scratch <= access_wdata;
    end
  end

  // error flags, a new error wins over its clear
  assign error_set = {lane_error, nonfinite_sent, err_vec_len, err_row_open, err_col};
  assign error_clear = write_error ? access_wdata[7:0] : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= 8'd0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_set;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nnz_count <= 32'd0;
    end else if (nnz_added != 3'd0) begin
      nnz_count <= nnz_count + 32'(nnz_added);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count <= 32'd0;
    end else if (row_sent) begin
      row_count <= row_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matrix_count <= 32'd0;
    end else if (matrix_sent) begin
      matrix_count <= matrix_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= 32'd0;
    end else if (window_swapped) begin
      window_count <= window_count + 32'd1;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= ~|{lane_busy, unit_busy};
    end
  end

endmodule
