module ledger_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic rst_n_synchronized;

  // the pin is sampled rather than used as an asynchronous clear, because the scan flip-flops have none
  ledger_sync u_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_synchronized)
  );

  assign rst = scan_mode ? ~rst_n : ~rst_n_synchronized;

endmodule
