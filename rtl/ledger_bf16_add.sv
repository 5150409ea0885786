module ledger_bf16_add (
  input  logic        align_clk,
  input  logic        add_clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] sum
);

  logic        nan_a;
  logic        nan_b;
  logic        infinite_a;
  logic        infinite_b;
  logic        subtract;
  logic        a_larger;
  logic [15:0] larger;
  logic [14:0] smaller;
  logic [7:0]  difference;
  logic [7:0]  smaller_significand;
  logic [3:0]  shift;
  logic [10:0] smaller_extended;
  logic [10:0] shifted;
  logic        shifted_sticky;

  logic        align_nan;
  logic        align_infinite;
  logic        align_infinite_sign;
  logic        align_sign;
  logic        align_zero_sign;
  logic        align_subtract;
  logic [7:0]  align_exponent;
  logic [6:0]  align_fraction;
  logic [10:0] align_smaller;

  logic [7:0]  larger_significand;
  logic [11:0] total;
  logic [3:0]  leading_zeros;

  logic        add_nan;
  logic        add_infinite;
  logic        add_infinite_sign;
  logic        add_sign;
  logic        add_zero_sign;
  logic        add_zero;
  logic [7:0]  add_exponent;
  logic [11:0] add_total;
  logic [3:0]  add_leading_zeros;

  logic [9:0]  normalized;
  logic [6:0]  fraction;
  logic        guard;
  logic        sticky;
  logic signed [9:0] exponent;
  logic        round_up;
  logic        carry;
  logic [6:0]  rounded_fraction;
  logic        underflow;
  logic        overflow;

  // operand classes
  assign nan_a = a[14:7] == 8'hFF && a[6:0] != 7'h00;
  assign nan_b = b[14:7] == 8'hFF && b[6:0] != 7'h00;
  assign infinite_a = a[14:7] == 8'hFF && a[6:0] == 7'h00;
  assign infinite_b = b[14:7] == 8'hFF && b[6:0] == 7'h00;
  assign subtract = a[15] ^ b[15];

  // order by magnitude, subnormals read as zero
  assign a_larger = a[14:0] >= b[14:0];
  assign larger = a_larger ? a : b;
  assign smaller = a_larger ? b[14:0] : a[14:0];
  assign difference = a_larger ? a[14:7] - b[14:7] : b[14:7] - a[14:7];
  assign smaller_significand = smaller[14:7] == 8'h00 ? 8'd0 : {1'b1, smaller[6:0]};

  // align with guard, round and sticky bits
  assign shift = difference > 8'd15 ? 4'd15 : difference[3:0];
  assign smaller_extended = {smaller_significand, 3'b000};
  assign shifted = smaller_extended >> shift;
  assign shifted_sticky = (smaller_extended & ~(11'h7FF << shift)) != 11'd0;

  always_ff @(posedge align_clk) begin
    align_nan <= nan_a | nan_b | (infinite_a & infinite_b & subtract);
    align_infinite <= infinite_a | infinite_b;
    align_infinite_sign <= infinite_a ? a[15] : b[15];
    align_sign <= larger[15];
    align_zero_sign <= a[15] & b[15];
    align_subtract <= subtract;
    align_exponent <= larger[14:7];
    align_fraction <= larger[6:0];
    align_smaller <= {shifted[10:1], shifted[0] | shifted_sticky};
  end

  // add or subtract, the larger magnitude first so the result is never negative
  assign larger_significand = align_exponent == 8'h00 ? 8'd0 : {1'b1, align_fraction};
  assign total = {1'b0, larger_significand, 3'b000} + (align_subtract ? ~{1'b0, align_smaller} : {1'b0, align_smaller}) + {11'd0, align_subtract};

  always_comb begin
    leading_zeros = 4'd11;
    for (int i = 0; i <= 10; i++) begin
      if (total[i]) begin
        leading_zeros = 4'(10 - i);
      end
    end
  end

  always_ff @(posedge add_clk) begin
    add_nan <= align_nan;
    add_infinite <= align_infinite;
    add_infinite_sign <= align_infinite_sign;
    add_sign <= align_sign;
    add_zero_sign <= align_zero_sign;
    add_zero <= total == 12'd0;
    add_exponent <= align_exponent;
    add_total <= total;
    add_leading_zeros <= leading_zeros;
  end

  // normalize
  assign normalized = add_total[9:0] << add_leading_zeros;

  always_comb begin
    if (add_total[11]) begin
      fraction = add_total[10:4];
      guard = add_total[3];
      sticky = add_total[2:0] != 3'd0;
      exponent = {2'b00, add_exponent} + 10'd1;
    end else begin
      fraction = normalized[9:3];
      guard = normalized[2];
      sticky = normalized[1:0] != 2'd0;
      exponent = {2'b00, add_exponent} - {6'd0, add_leading_zeros};
    end
  end

  // round to nearest even, range checked after rounding
  assign round_up = guard && (sticky || fraction[0]);
  assign carry = round_up && fraction == 7'h7F;
  assign rounded_fraction = fraction + {6'd0, round_up};
  assign underflow = carry ? exponent <= -10'sd1 : exponent <= 10'sd0;
  assign overflow = carry ? exponent >= 10'sd254 : exponent >= 10'sd255;

  always_comb begin
    if (add_nan) begin
      sum = 16'h7FC0;
    end else if (add_infinite) begin
      sum = {add_infinite_sign, 15'h7F80};
    end else if (add_zero) begin
      sum = {add_zero_sign, 15'd0};
    end else if (underflow) begin
      sum = {add_sign, 15'd0};
    end else if (overflow) begin
      sum = {add_sign, 15'h7F80};
    end else begin
      sum = {add_sign, exponent[7:0] + {7'd0, carry}, rounded_fraction};
    end
  end

endmodule
