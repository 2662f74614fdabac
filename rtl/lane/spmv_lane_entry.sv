module spmv_lane_entry
  import spmv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ent_valid,
  input  logic        ent_has_rec,
  input  logic [63:0] ent_value,
  input  logic [8:0]  ent_col,
  input  logic        ent_close,
  input  logic        ent_win_end,
  output logic        ent_credit,
  output logic        lane_error,

  input  logic        issue_allowed,
  output logic        issue,
  output logic        issue_has_rec,
  output logic [63:0] issue_value,
  output logic [8:0]  issue_col,
  output logic        issue_close,
  output logic        issue_win_end,

  output logic        busy
);

  localparam int POINTER_WIDTH = $clog2(LANE_FIFO_DEPTH);
  localparam int COUNT_WIDTH = $clog2(LANE_FIFO_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(LANE_FIFO_DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(LANE_FIFO_DEPTH);

  typedef struct packed {
    logic        has_rec;
    logic        close;
    logic        win_end;
    logic [8:0]  col;
    logic [63:0] value;
  } entry_t;

  // port register
  logic   port_valid;
  entry_t port_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ent_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_entry.has_rec <= ent_has_rec;
    port_entry.close <= ent_close;
    port_entry.win_end <= ent_win_end;
    port_entry.col <= ent_col;
    port_entry.value <= ent_value;
  end

  // fifo with bypass
  entry_t                   fifo [LANE_FIFO_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   fifo_count;
  logic                     fifo_empty;
  logic                     fifo_full;
  logic                     bypass;
  logic                     push;
  logic                     pop;
  entry_t                   issued;

  assign fifo_empty = fifo_count == '0;
  assign fifo_full = fifo_count == FULL_COUNT;

  assign issue = issue_allowed & (port_valid | !fifo_empty);
  assign bypass = issue & fifo_empty;
  assign pop = issue & !fifo_empty;
  assign push = port_valid & !bypass & !fifo_full;

  assign issued = fifo_empty ? port_entry : fifo[read_pointer];

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[write_pointer] <= port_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  assign issue_has_rec = issued.has_rec;
  assign issue_value = issued.value;
  assign issue_col = issued.col;
  assign issue_close = issued.close;
  assign issue_win_end = issued.win_end;

  // credits and error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ent_credit <= 1'b0;
    end else begin
      ent_credit <= issue;
    end
  end

  // an entry that finds the fifo full is dropped, since the top sent it without a credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_error <= 1'b0;
    end else if (port_valid & fifo_full) begin
      lane_error <= 1'b1;
    end
  end

  assign busy = port_valid | (issue_allowed & !fifo_empty);

endmodule
