package ledger_deriv_pkg;

  // cycles from in_valid to out_valid
  localparam int DERIV_LATENCY = 16;

endpackage
