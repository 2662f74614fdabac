module spmv_lane_partial
  import spmv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        close_issued,
  output logic        room,

  input  logic        share_valid,
  input  logic [63:0] share,

  output logic        part_valid,
  output logic [63:0] part_value,
  input  logic        part_credit,

  output logic        busy
);

  localparam int CREDIT_WIDTH = $clog2(PART_CREDITS + 1);
  localparam int COUNT_WIDTH = $clog2(PART_BUFFER_DEPTH + 1);
  localparam logic [CREDIT_WIDTH-1:0] START_CREDITS = CREDIT_WIDTH'(PART_CREDITS);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(PART_BUFFER_DEPTH);

  // port register
  logic credit_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= part_credit;
    end
  end

  // buffer state
  logic [CREDIT_WIDTH-1:0] credits;
  logic [COUNT_WIDTH-1:0]  stored;
  logic [COUNT_WIDTH-1:0]  reserved;
  logic [5:0]              write_pointer;
  logic [5:0]              read_pointer;
  logic                    send;

  assign send = (stored != '0) & (credits != '0);

  // reserved counts closes from issue until their partial is read out, which is
  // the closes in flight plus the stored partials, so one compare covers both
  assign room = reserved != FULL_COUNT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= START_CREDITS;
      stored <= '0;
      reserved <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      credits <= credits + CREDIT_WIDTH'(credit_returned) - CREDIT_WIDTH'(send);
      stored <= stored + COUNT_WIDTH'(share_valid) - COUNT_WIDTH'(send);
      reserved <= reserved + COUNT_WIDTH'(close_issued) - COUNT_WIDTH'(send);
      write_pointer <= write_pointer + 6'(share_valid);
      read_pointer <= read_pointer + 6'(send);
    end
  end

  // partial buffer
  logic [63:0] read_data;

  spmv_rf_64x64 u_partial (
    .clk          (clk),
    .write_enable (share_valid),
    .write_address(write_pointer),
    .write_data   (share),
    .read_enable  (send),
    .read_address (read_pointer),
    .read_data    (read_data)
  );

  // output register
  logic read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      part_valid <= 1'b0;
    end else begin
      read_pending <= send;
      part_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      part_value <= read_data;
    end
  end

  assign busy = send | read_pending | part_valid | credit_returned;

endmodule
