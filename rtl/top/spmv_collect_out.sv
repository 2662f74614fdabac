module spmv_collect_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [106:0] in_beat,
  input  logic         in_last,
  output logic         accept,
  output logic [127:0] m_res_tdata,
  output logic         m_res_tlast,
  output logic         m_res_tvalid,
  input  logic         m_res_tready,
  output logic         row_sent,
  output logic         nonfinite_sent,
  output logic         matrix_sent,
  output logic         busy
);

  logic              out_valid;
  logic [106:0]      out_beat;
  logic              out_last;
  logic [1:0][106:0] skid_beat;
  logic [1:0]        skid_last;
  logic [1:0]        skid_count;
  logic              skid_read;
  logic              skid_write;
  logic              skid_empty;
  logic [106:0]      next_beat;
  logic              next_last;
  logic              next_valid;
  logic              out_load;
  logic              skid_push;
  logic              skid_pop;
  logic              taken;
  logic [2:0]        beats_held;
  logic              nonfinite;

  // read admission
  // a read made now lands two edges later and m_res_tready is kept out of
  // the decision, which is why room is held for three beats (the output
  // register, two skid entries and the beat arriving from the macro)
  assign beats_held = {2'b0, out_valid} + {1'b0, skid_count} + {2'b0, in_valid};
  assign accept = beats_held < 3'd3;

  // next beat, oldest first
  assign skid_empty = skid_count == 2'd0;
  assign next_beat = skid_empty ? in_beat : skid_beat[skid_read];
  assign next_last = skid_empty ? in_last : skid_last[skid_read];
  assign next_valid = !skid_empty || in_valid;

  // m_res_tready reaches only the register enables below
  assign taken = out_valid && m_res_tready;
  assign out_load = next_valid && (!out_valid || m_res_tready);
  assign skid_pop = out_load && !skid_empty;
  assign skid_push = in_valid && !(out_load && skid_empty);

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_load || (out_valid && !m_res_tready);
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_beat <= next_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
    end else if (out_load) begin
      out_last <= next_last;
    end
  end

  // skid entries
  for (genvar slot = 0; slot < 2; slot++) begin : g_skid
    always_ff @(posedge clk) begin
      if (skid_push && skid_write == slot[0]) begin
        skid_beat[slot] <= in_beat;
        skid_last[slot] <= in_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      skid_read <= skid_read ^ skid_pop;
      skid_write <= skid_write ^ skid_push;
    end
  end

  // an infinity or NaN has an exponent of all ones
  assign nonfinite = &out_beat[62:52];

  // beats taken by the host
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_sent <= 1'b0;
      nonfinite_sent <= 1'b0;
      matrix_sent <= 1'b0;
    end else begin
      row_sent <= taken && !out_last;
      nonfinite_sent <= taken && !out_last && nonfinite;
      matrix_sent <= taken && out_last;
    end
  end

  assign m_res_tdata = {21'b0, out_beat};
  assign m_res_tlast = out_last;
  // low at once while the core reset is active, since out_valid clears only
  // at the first edge in reset
  assign m_res_tvalid = out_valid & rst_n;

  assign busy = out_valid || !skid_empty || row_sent || matrix_sent;

endmodule
