module spmv_collect_rxbuf
  import spmv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        part_valid,
  input  logic [63:0] part_value,
  output logic        part_credit,
  input  logic        take,
  output logic        available,
  output logic [63:0] head_value,
  output logic        busy
);

  logic [PART_CREDITS-1:0][63:0] entry;
  logic [PART_CREDITS-1:0]       occupied;
  logic [PART_CREDITS-1:0]       write_select;
  logic [PART_CREDITS-1:0]       read_select;
  logic [PART_CREDITS-1:0]       written;
  logic [PART_CREDITS-1:0]       taken;

  assign written = write_select & {PART_CREDITS{part_valid}};
  assign taken = read_select & {PART_CREDITS{take}};

  // the lane port is sampled straight into the selected entry. one-hot
  // pointers keep the path from the port to the entry enable at one gate.
  for (genvar slot = 0; slot < PART_CREDITS; slot++) begin : g_entry
    always_ff @(posedge clk) begin
      if (written[slot]) begin
        entry[slot] <= part_value;
      end
    end
  end

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= {{(PART_CREDITS - 1){1'b0}}, 1'b1};
    end else if (part_valid) begin
      write_select <= {write_select[PART_CREDITS-2:0], write_select[PART_CREDITS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= {{(PART_CREDITS - 1){1'b0}}, 1'b1};
    end else if (take) begin
      read_select <= {read_select[PART_CREDITS-2:0], read_select[PART_CREDITS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= (occupied | written) & ~taken;
    end
  end

  assign available = |(occupied & read_select);

  always_comb begin
    head_value = '0;
    for (int slot = 0; slot < PART_CREDITS; slot++) begin
      head_value = head_value | (entry[slot] & {64{read_select[slot]}});
    end
  end

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_credit <= 1'b0;
    end else begin
      part_credit <= take;
    end
  end

  assign busy = |occupied || part_credit;

endmodule
