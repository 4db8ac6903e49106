package pce_pkg;

  // triangle queue depth of a lane, the sizing parameter (4 to 16)
  localparam int TRI_QUEUE_DEPTH = 12;

  // result FIFO depth of a lane at the spine, covers the result credit loop
  localparam int RESULT_FIFO_DEPTH = 12;

  localparam int LANES = 4;
  localparam int VERTEX_BITS = 55;

  // look-ahead and look-back of the vertex window, in vertex pairs
  localparam int WINDOW_AHEAD_PAIRS = 8;
  localparam int WINDOW_BEHIND_PAIRS = 55;

endpackage
