package hfb_pkg;

  // Sizing; STREAMS is set by the first synthesis to come nearest the planned cell count
  localparam int STREAMS = 32;
  localparam int STREAM_BITS = 7;
  localparam int CELLS = 128;
  localparam int CELL_BITS = 7;
  localparam int CLASSES = 8;
  localparam int GCL_ENTRIES = 32;

  // Frame limits in bytes
  localparam int MIN_FRAME = 60;
  localparam int MAX_FRAME = 2048;
  localparam int LEN_BITS = 12;

  // Time widths in ns
  localparam int REL_BITS = 40;
  localparam int CLOSE_BITS = 14;
  localparam int CLOSE_MAX = (1 << CLOSE_BITS) - 1;

  // Stream ID of configuration packets
  localparam logic [7:0] CONFIG_STREAM = 8'd255;

  // Guard band terms, in clk_line cycles: pick-to-start lead and eg_ready stall allowance per frame
  localparam int LEAD_CYCLES = 32;
  localparam int STALL_CYCLES = 8;

  // A frame queued with less than this margin to its release time is dropped as late
  localparam int QUEUE_LEAD_NS = 128;

  // Configuration read responses
  localparam int RESP_DEPTH = 4;
  localparam int RESP_WORDS = 16;

  // Commit switch instant lies at least this far after the commit
  localparam int COMMIT_ADVANCE_NS = 8192;

  // Drop reasons, one counter each
  localparam logic [3:0] DROP_LATE = 4'd0;
  localparam logic [3:0] DROP_FAR = 4'd1;
  localparam logic [3:0] DROP_NOTIME = 4'd2;
  localparam logic [3:0] DROP_UNKNOWN = 4'd3;
  localparam logic [3:0] DROP_LENGTH = 4'd4;
  localparam logic [3:0] DROP_NOCELL = 4'd5;
  localparam logic [3:0] DROP_LIMIT = 4'd6;
  localparam logic [3:0] DROP_QLATE = 4'd7;
  localparam logic [3:0] DROP_STALE = 4'd8;
  localparam logic [3:0] DROP_RESET = 4'd9;

endpackage
