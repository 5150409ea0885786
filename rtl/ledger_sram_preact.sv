module ledger_sram_preact (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         request,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  logic [63:0]  macro_data;
  logic         read_pending;
  logic         read_clk;

  fakeram_256x64 u_macro (
    .rd_out(macro_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(request)
  );

  always_ff @(posedge clk) begin
    read_pending <= request & ~write;
  end

  // the macro output is unknown after any cycle without a read, so it is captured only in the cycle after one
  ledger_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
