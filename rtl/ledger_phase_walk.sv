module ledger_phase_walk #(
  parameter int LANES = 4,
  parameter bit SWEEPS_ONLY = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        step,
  input  logic [15:0] features,
  output logic        active,
  output logic        sweep,
  output logic [15:0] pass,
  output logic        last_pass,
  output logic [2:0]  pass_features
);

  localparam logic [16:0] ONE_PASS = 17'(LANES);
  localparam logic [16:0] TWO_PASSES = 17'(2 * LANES);

  // features from the current pass onward
  logic [16:0] remaining;

  assign last_pass = remaining <= ONE_PASS;
  assign pass_features = last_pass ? remaining[2:0] : 3'(LANES);

  // phase order: down(0), down(1), sweep(0), down(2), sweep(1), ..., sweep(P-2), sweep(P-1)
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      sweep <= 1'b0;
      pass <= '0;
      remaining <= '0;
    end else if (start) begin
      active <= 1'b1;
      sweep <= SWEEPS_ONLY;
      pass <= '0;
      remaining <= {1'b0, features};
    end else if (step & active) begin
      if (SWEEPS_ONLY) begin
        active <= remaining > ONE_PASS;
        pass <= pass + 1'b1;
        remaining <= remaining - ONE_PASS;
      end else if (~sweep & (pass == '0)) begin
        sweep <= remaining <= ONE_PASS;
        if (remaining > ONE_PASS) begin
          pass <= 16'd1;
          remaining <= remaining - ONE_PASS;
        end
      end else if (~sweep) begin
        sweep <= 1'b1;
        pass <= pass - 1'b1;
        remaining <= remaining + ONE_PASS;
      end else if (remaining > TWO_PASSES) begin
        sweep <= 1'b0;
        pass <= pass + 16'd2;
        remaining <= remaining - TWO_PASSES;
      end else if (remaining > ONE_PASS) begin
        pass <= pass + 1'b1;
        remaining <= remaining - ONE_PASS;
      end else begin
        active <= 1'b0;
      end
    end
  end

endmodule
