package prach_pkg;

  // occasion shape
  localparam int TONES = 139;
  localparam int BEAMS = 16;
  localparam int SYMBOLS = 12;
  localparam int FRAME_CYCLES = 256;
  localparam int MAX_ROOTS = 64;

  // widths
  localparam int BIN_WIDTH = 16;
  localparam int ENTRY_WIDTH = 20;
  localparam int STATISTIC_WIDTH = 32;
  localparam int THRESHOLD_WIDTH = 28;
  localparam int PROFILE_WIDTH = 32;

  // frame kinds from the sequencer
  localparam logic [1:0] FRAME_NONE = 2'd0;
  localparam logic [1:0] FRAME_BEAM = 2'd1;
  localparam logic [1:0] FRAME_DRAIN = 2'd2;

  // run cycles from a frame start at the buffer reader's command input to tone 0 at the lane input
  localparam int READER_LATENCY = 4;

  // run cycles from tone 0 at the lane input to output position 0 at the lane's profile controls
  localparam int LANE_LATENCY = 275;

endpackage
