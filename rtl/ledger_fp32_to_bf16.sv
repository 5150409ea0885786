module ledger_fp32_to_bf16 (
  input  logic [31:0] value,
  output logic [15:0] result
);

  logic        round_up;
  logic [14:0] rounded;

  // a carry out of the fraction lands in the exponent, so the largest finite values round to infinity
  assign round_up = value[15] && (value[14:0] != 15'd0 || value[16]);
  assign rounded = value[30:16] + {14'd0, round_up};

  always_comb begin
    if (value[30:23] == 8'hFF && value[22:0] != 23'd0) begin
      result = 16'h7FC0;
    end else if (value[30:23] == 8'h00) begin
      result = {value[31], 15'd0};
    end else if (value[30:23] == 8'hFF) begin
      result = {value[31], 15'h7F80};
    end else begin
      result = {value[31], rounded};
    end
  end

endmodule
