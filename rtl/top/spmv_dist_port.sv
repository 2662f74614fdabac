module spmv_dist_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        send,
  input  logic        has_rec,
  input  logic [63:0] value,
  input  logic [8:0]  column,
  input  logic        close,
  input  logic        win_end,
  output logic        ent_valid,
  output logic        ent_has_rec,
  output logic [63:0] ent_value,
  output logic [8:0]  ent_col,
  output logic        ent_close,
  output logic        ent_win_end
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ent_valid <= 1'b0;
    end else begin
      ent_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      ent_has_rec <= has_rec;
      ent_close <= close;
      ent_win_end <= win_end;
    end
  end

  always_ff @(posedge clk) begin
    if (send & has_rec) begin
      ent_value <= value;
      ent_col <= column;
    end
  end

endmodule
