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
    WAIT,
    ACKED
  } state_t;

  state_t state;
  logic   ack_sync_rst_n;
  logic   ack_seen;
  logic   start;

  // a core reset also clears the acknowledge synchronizer, to drop an
  // acknowledge that the reset overtook
  assign ack_sync_rst_n = reg_rst_n & core_rst_n;

  spmv_sync2 u_ack_sync (
    .clk     (reg_clk),
    .rst_n   (ack_sync_rst_n),
    .data_in (acknowledge),
    .data_out(ack_seen)
  );

  assign start = (state == IDLE) & reg_req & core_rst_n & ~ack_seen;

  // handshake
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (!core_rst_n) begin
            state <= IDLE;
            request <= 1'b0;
          end else if (ack_seen) begin
            state <= ACKED;
            request <= 1'b0;
            reg_ack <= 1'b1;
            if (!request_write) begin
              reg_rdata <= read_data;
            end
          end
        end
        ACKED: begin
          if (!reg_req) begin
            state <= IDLE;
            reg_ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          request <= 1'b0;
          reg_ack <= 1'b0;
        end
      endcase
    end
  end

  // request held for the core
  always_ff @(posedge reg_clk) begin
    if (start) begin
      request_write <= reg_write;
      request_addr <= reg_addr[7:2];
      request_wdata <= reg_wdata;
    end
  end

endmodule
