package ledger_lane_pkg;

  // advancing cycles from an issue to start_take and to result_valid
  localparam int LANE_START_DELAY = 2;
  localparam int LANE_LATENCY = 11;

endpackage
