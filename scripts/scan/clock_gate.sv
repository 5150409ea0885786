// Behavioural ICG for gate-level simulation. Yosys read_liberty leaves the kit's clock
// gates out because their latch is a statetable, so every ICG master is mapped onto this.
module ledger_icg_model (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) enable = ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule
