`timescale 1ps/1ps

module tb_window_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         marker,
  input  logic         vec_valid,
  input  logic [7:0]   vec_addr,
  input  logic [127:0] vec_data,
  input  logic         win_ready,
  output logic         win_swapped,
  output logic         lane_busy
);

  // port registers
  logic         reset_q;
  logic         write_valid;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic         ready;
  logic         marker_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
    write_valid <= vec_valid;
    write_address <= vec_addr;
    write_data <= vec_data;
    ready <= win_ready;
    marker_q <= marker;
  end

  // window state
  logic         active;
  logic         active_loaded;
  logic         swap_pending;
  logic         swap;
  logic         drop;
  logic         issue;
  int           pending;
  int           window;
  int           writes;
  int           next_address;
  int           errors;
  logic [127:0] memory [2][256];

  assign issue = (pending > 0) & active_loaded & ~swap_pending;
  assign swap = (swap_pending | issue) & ready & ~win_swapped & ~write_valid;
  assign drop = win_swapped & ~ready;

  function automatic logic [127:0] pattern(input int phase, input int window_index, input int address);
    pattern = {32'(phase), 32'(window_index), 32'(address), 32'h5EC7_0000 ^ 32'(address * 7 + window_index * 131)};
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR lane %0d at %0t: %s", LANE, $time, message);
  endtask

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      active <= 1'b0;
      active_loaded <= 1'b0;
      swap_pending <= 1'b1;
      win_swapped <= 1'b0;
      pending <= 0;
      window <= -1;
      writes <= 0;
      next_address <= 0;
      lane_busy <= 1'b0;
    end else begin
      // vector writes go to the shadow half
      if (write_valid) begin
        if (ready & ~win_swapped) begin
          fail("vector write after win_ready reported the half complete");
        end
        if (write_address != 8'(next_address)) begin
          fail($sformatf("write address %0d, expected %0d", write_address, next_address));
        end
        if (write_data != pattern(tb_vecload.phase, window + 1, int'(write_address))) begin
          fail($sformatf("write data of window %0d address %0d", window + 1, write_address));
        end
        memory[~active][write_address] <= write_data;
        writes <= writes + 1;
        next_address <= (next_address + 1) % 256;
      end

      // entries wait for a loaded window
      if (issue) begin
        for (int address = 0; address < tb_vecload.window_length[window]; address++) begin
          if (memory[active][address] != pattern(tb_vecload.phase, window, address)) begin
            fail($sformatf("gather of window %0d reads stale data at %0d", window, address));
          end
        end
        swap_pending <= 1'b1;
      end
      pending <= pending + int'(marker_q) - int'(issue);

      if (swap) begin
        if (writes != tb_vecload.window_length[window + 1]) begin
          fail($sformatf("window %0d had %0d writes", window + 1, writes));
        end
        active <= ~active;
        active_loaded <= 1'b1;
        swap_pending <= 1'b0;
        win_swapped <= 1'b1;
        window <= window + 1;
        writes <= 0;
        next_address <= 0;
      end else if (drop) begin
        win_swapped <= 1'b0;
      end

      lane_busy <= write_valid | marker_q | issue | swap | drop;
    end
  end

  // handshake order
  always_ff @(posedge clk) begin
    if (reset_q) begin
      if (win_ready & ~ready & win_swapped) begin
        fail("win_ready rose before win_swapped fell");
      end
      if (~win_ready & ready & ~win_swapped) begin
        fail("win_ready fell before the lane swapped");
      end
    end
  end

endmodule
