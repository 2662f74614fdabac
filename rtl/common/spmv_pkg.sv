package spmv_pkg;

  // lane entry fifo
  localparam int LANE_FIFO_DEPTH = 16;

  // partial receive buffer at the top, one per lane
  localparam int PART_CREDITS = 8;

  // lane partial buffer
  localparam int PART_BUFFER_DEPTH = 64;

  // cycles from an entry leaving the operand register to its share, and of the row sum
  localparam int MATH_CLOSE_LATENCY = 10;
  localparam int CSUM_LATENCY = 6;

  localparam logic [63:0] CANONICAL_NAN = 64'h7FF8_0000_0000_0000;

endpackage
