module spmv_regport_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    WAIT,
    ACKED
  } state_t;

  state_t state;
  logic   core_ready;
  logic   ack_q;
  logic   ack_seen;
  logic   start;

  // The core reset synchronizer's output falls between reg_clk edges, so the
  // handshake takes it through one more flop and sees the core reset only on
  // edges. A flop that samples the fall can resolve for most of the cycle.
  always_ff @(posedge reg_clk) begin
    core_ready <= core_rst_n;
  end

  // cleared by reg_rst_n only: an acknowledge that a core reset overtook
  // leaves it within two edges, before core_ready rises again, and no
  // request starts while it is seen
  spmv_sync2 u_ack_sync (
    .clk     (reg_clk),
    .rst_n   (reg_rst_n),
    .data_in (acknowledge),
    .data_out(ack_seen)
  );

  // core_ready is a register and ack_seen a synchronizer's output, so every
  // flop below sees the core reset only as a signal that changes on edges
  assign start = (state == IDLE) & reg_req & core_ready & ~ack_seen;

  // handshake, reset synchronously by the synchronized reg_rst_n. The
  // request rises one edge after start, from LOAD, which is a register: when
  // reg_rst_n is asserted near the edge of start, the request stays low,
  // since the reset holds it at the next edge
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      ack_q <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (!core_ready) begin
            state <= IDLE;
          end else begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (!core_ready) begin
            state <= IDLE;
            request <= 1'b0;
          end else if (ack_seen) begin
            state <= ACKED;
            request <= 1'b0;
            ack_q <= 1'b1;
            if (!request_write) begin
              reg_rdata <= read_data;
            end
          end
        end
        ACKED: begin
          if (!reg_req) begin
            state <= IDLE;
            ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // low at once while reg_rst_n is active, since ack_q clears only at the
  // first edge in reset
  assign reg_ack = ack_q & reg_rst_n;

  // request held for the core, loaded in LOAD, while the request is low
  always_ff @(posedge reg_clk) begin
    if (state == LOAD) begin
      request_write <= reg_write;
      request_addr <= reg_addr[7:2];
      request_wdata <= reg_wdata;
    end
  end

endmodule
