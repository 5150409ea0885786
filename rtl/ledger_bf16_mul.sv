module ledger_bf16_mul (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  logic        zero_a;
  logic        zero_b;
  logic        infinite_a;
  logic        infinite_b;
  logic        nan_a;
  logic        nan_b;

  logic        multiply_sign;
  logic        multiply_nan;
  logic        multiply_infinite;
  logic        multiply_zero;
  logic [8:0]  multiply_exponent_sum;
  logic [15:0] multiply_significand;

  logic        carry;
  logic        underflow;
  logic        overflow;
  logic [7:0]  exponent;
  logic [22:0] fraction;

  // operand classes, subnormals read as zero
  assign zero_a = a[14:7] == 8'h00;
  assign zero_b = b[14:7] == 8'h00;
  assign infinite_a = a[14:7] == 8'hFF && a[6:0] == 7'h00;
  assign infinite_b = b[14:7] == 8'hFF && b[6:0] == 7'h00;
  assign nan_a = a[14:7] == 8'hFF && a[6:0] != 7'h00;
  assign nan_b = b[14:7] == 8'hFF && b[6:0] != 7'h00;

  // exact product
  always_ff @(posedge clk) begin
    multiply_sign <= a[15] ^ b[15];
    multiply_nan <= nan_a | nan_b | (zero_a & infinite_b) | (infinite_a & zero_b);
    multiply_infinite <= infinite_a | infinite_b;
    multiply_zero <= zero_a | zero_b;
    multiply_exponent_sum <= {1'b0, a[14:7]} + {1'b0, b[14:7]};
    multiply_significand <= {1'b1, a[6:0]} * {1'b1, b[6:0]};
  end

  // the biased exponent is the sum - 127 + carry, and the product needs no rounding
  assign carry = multiply_significand[15];
  assign underflow = carry ? multiply_exponent_sum <= 9'd126 : multiply_exponent_sum <= 9'd127;
  assign overflow = carry ? multiply_exponent_sum >= 9'd381 : multiply_exponent_sum >= 9'd382;
  assign exponent = carry ? 8'(multiply_exponent_sum - 9'd126) : 8'(multiply_exponent_sum - 9'd127);
  assign fraction = carry ? {multiply_significand[14:0], 8'd0} : {multiply_significand[13:0], 9'd0};

  always_comb begin
    if (multiply_nan) begin
      product = 32'h7FC0_0000;
    end else if (multiply_infinite) begin
      product = {multiply_sign, 8'hFF, 23'd0};
    end else if (multiply_zero || underflow) begin
      product = {multiply_sign, 31'd0};
    end else if (overflow) begin
      product = {multiply_sign, 8'hFF, 23'd0};
    end else begin
      product = {multiply_sign, exponent, fraction};
    end
  end

endmodule
