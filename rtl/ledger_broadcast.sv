module ledger_broadcast (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [127:0] dy_word,
  input  logic         dy_load,
  input  logic [1:0]   dy_select,
  input  logic [63:0]  gradient_word,
  input  logic         gradient_load,
  input  logic         gradient_select,
  output logic [15:0]  operand_0,
  output logic [15:0]  operand_1
);

  logic        dy_clk;
  logic        gradient_clk;
  logic [31:0] dy_pair;
  logic [31:0] gradient_pair;
  logic        sweep_selected;

  // dy bus, held through the sweep
  ledger_clock_gate u_dy_gate (
    .clk(clk),
    .enable(dy_load | rst),
    .test_enable(scan_en),
    .gated_clk(dy_clk)
  );

  always_ff @(posedge dy_clk) begin
    dy_pair <= dy_word[32*dy_select +: 32];
  end

  // dg/du bus, held through the down reduction
  ledger_clock_gate u_gradient_gate (
    .clk(clk),
    .enable(gradient_load | rst),
    .test_enable(scan_en),
    .gated_clk(gradient_clk)
  );

  always_ff @(posedge gradient_clk) begin
    gradient_pair <= gradient_word[32*gradient_select +: 32];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_selected <= 1'b0;
    end else if (dy_load | gradient_load) begin
      sweep_selected <= gradient_load;
    end
  end

  // the idle bus is gated off before the lane fan-out
  assign operand_0 = (dy_pair[15:0] & {16{~sweep_selected}}) | (gradient_pair[15:0] & {16{sweep_selected}});
  assign operand_1 = (dy_pair[31:16] & {16{~sweep_selected}}) | (gradient_pair[31:16] & {16{sweep_selected}});

endmodule
