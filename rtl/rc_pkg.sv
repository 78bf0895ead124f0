package rc_pkg;

  // Candidate lanes evaluated per route (12 to 16); the table always holds 16
  localparam int LANES = 16;
  localparam int CANDIDATES = 16;

  // Health bitmap copies, lane i reads copy i / HEALTH_COPY_LANES
  localparam int HEALTH_COPIES = 2;
  localparam int HEALTH_COPY_LANES = 8;

  // Request operations
  localparam logic [1:0] OP_ROUTE = 2'd0;
  localparam logic [1:0] OP_PATH_WRITE = 2'd1;
  localparam logic [1:0] OP_CONGESTION_WRITE = 2'd2;
  localparam logic [1:0] OP_REGISTER_WRITE = 2'd3;

  // Register map
  localparam logic [8:0] REG_HEALTH_BASE = 9'h000;
  localparam logic [8:0] REG_LOAD_BASE = 9'h020;
  localparam logic [8:0] REG_PORT_WEIGHT = 9'h040;
  localparam logic [8:0] REG_PATH_WEIGHT = 9'h041;
  localparam logic [8:0] REG_BIAS = 9'h042;
  localparam logic [8:0] REG_OWN_ROUTER = 9'h043;
  localparam logic [8:0] REG_TOPOLOGY = 9'h044;

  // Reset values
  localparam logic [5:0] RESET_PORT_WEIGHT = 6'h10;
  localparam logic [5:0] RESET_PATH_WEIGHT = 6'h10;

  // Feedback queue depth
  localparam int FEEDBACK_DEPTH = 8;

endpackage
