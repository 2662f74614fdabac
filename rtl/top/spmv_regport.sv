module spmv_regport (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_in_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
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

  logic        core_seen_rst_n;
  logic        request;
  logic        request_write;
  logic [5:0]  request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] read_data;

  // core reset as seen from reg_clk
  spmv_reset_sync u_core_reset_sync (
    .clk      (reg_clk),
    .rst_in_n (core_rst_in_n),
    .rst_out_n(core_seen_rst_n)
  );

  spmv_regport_host u_host (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .core_rst_n   (core_seen_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .request_write(request_write),
    .request_addr (request_addr),
    .request_wdata(request_wdata),
    .acknowledge  (acknowledge),
    .read_data    (read_data)
  );

  spmv_regport_core u_core (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .read_data     (read_data),
    .lane_busy     (lane_busy),
    .lane_error    (lane_error),
    .unit_busy     (unit_busy),
    .err_col       (err_col),
    .err_row_open  (err_row_open),
    .err_vec_len   (err_vec_len),
    .nnz_added     (nnz_added),
    .row_sent      (row_sent),
    .nonfinite_sent(nonfinite_sent),
    .matrix_sent   (matrix_sent),
    .window_swapped(window_swapped)
  );

endmodule
