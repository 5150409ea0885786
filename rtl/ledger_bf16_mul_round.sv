module ledger_bf16_mul_round (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] product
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

  logic        normalize;
  logic [6:0]  kept;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic        carry;
  logic [6:0]  fraction;
  logic [1:0]  exponent_step;
  logic        underflow;
  logic        overflow;
  logic [7:0]  exponent;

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

  // round to 8 bits, nearest even
  assign normalize = multiply_significand[15];
  assign kept = normalize ? multiply_significand[14:8] : multiply_significand[13:7];
  assign guard = normalize ? multiply_significand[7] : multiply_significand[6];
  assign sticky = normalize ? multiply_significand[6:0] != 7'd0 : multiply_significand[5:0] != 6'd0;
  assign round_up = guard && (sticky || kept[0]);
  assign carry = round_up && kept == 7'h7F;
  assign fraction = kept + {6'd0, round_up};

  // the biased exponent is the sum - 127 + exponent_step, range checked after rounding
  assign exponent_step = {1'b0, normalize} + {1'b0, carry};

  always_comb begin
    case (exponent_step)
      2'd0: begin
        underflow = multiply_exponent_sum <= 9'd127;
        overflow = multiply_exponent_sum >= 9'd382;
        exponent = 8'(multiply_exponent_sum - 9'd127);
      end
      2'd1: begin
        underflow = multiply_exponent_sum <= 9'd126;
        overflow = multiply_exponent_sum >= 9'd381;
        exponent = 8'(multiply_exponent_sum - 9'd126);
      end
      default: begin
        underflow = multiply_exponent_sum <= 9'd125;
        overflow = multiply_exponent_sum >= 9'd380;
        exponent = 8'(multiply_exponent_sum - 9'd125);
      end
    endcase
  end

  always_comb begin
    if (multiply_nan) begin
      product = 16'h7FC0;
    end else if (multiply_infinite) begin
      product = {multiply_sign, 15'h7F80};
    end else if (multiply_zero || underflow) begin
      product = {multiply_sign, 15'd0};
    end else if (overflow) begin
      product = {multiply_sign, 15'h7F80};
    end else begin
      product = {multiply_sign, exponent, fraction};
    end
  end

endmodule
