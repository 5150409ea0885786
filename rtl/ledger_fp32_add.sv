module ledger_fp32_add #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 advance,
  input  logic                 in_valid,
  input  logic [31:0]          in_a,
  input  logic [31:0]          in_b,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [31:0]          out_sum
);

  logic                 nan_a;
  logic                 nan_b;
  logic                 infinite_a;
  logic                 infinite_b;
  logic                 subtract;
  logic                 a_larger;
  logic [31:0]          larger;
  logic [30:0]          smaller;
  logic [7:0]           difference;
  logic [23:0]          larger_significand;
  logic [23:0]          smaller_significand;
  logic [4:0]           shift;
  logic [26:0]          smaller_extended;
  logic [26:0]          shifted;
  logic                 shifted_sticky;

  logic                 align_valid;
  logic                 align_clk;
  logic [TAG_WIDTH-1:0] align_tag;
  logic                 align_nan;
  logic                 align_infinite;
  logic                 align_infinite_sign;
  logic                 align_sign;
  logic                 align_zero_sign;
  logic                 align_subtract;
  logic [7:0]           align_exponent;
  logic [23:0]          align_larger;
  logic [26:0]          align_smaller;

  logic [27:0]          total;

  logic                 add_valid;
  logic                 add_clk;
  logic [TAG_WIDTH-1:0] add_tag;
  logic                 add_nan;
  logic                 add_infinite;
  logic                 add_infinite_sign;
  logic                 add_sign;
  logic                 add_zero_sign;
  logic                 add_zero;
  logic [7:0]           add_exponent;
  logic [27:0]          add_total;

  logic [4:0]           leading_zeros;
  logic [25:0]          normalized;
  logic [22:0]          fraction;
  logic                 guard;
  logic                 sticky;
  logic [9:0]           exponent;

  logic                 normalize_valid;
  logic                 normalize_clk;
  logic [TAG_WIDTH-1:0] normalize_tag;
  logic                 normalize_nan;
  logic                 normalize_infinite;
  logic                 normalize_infinite_sign;
  logic                 normalize_sign;
  logic                 normalize_zero_sign;
  logic                 normalize_zero;
  logic signed [9:0]    normalize_exponent;
  logic [22:0]          normalize_fraction;
  logic                 normalize_guard;
  logic                 normalize_sticky;

  logic                 round_up;
  logic                 carry;
  logic [22:0]          rounded_fraction;
  logic [7:0]           rounded_exponent;
  logic                 underflow;
  logic                 overflow;

  // stage valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      align_valid <= 1'b0;
      add_valid <= 1'b0;
      normalize_valid <= 1'b0;
    end else if (advance) begin
      align_valid <= in_valid;
      add_valid <= align_valid;
      normalize_valid <= add_valid;
    end
  end

  // operand classes
  assign nan_a = in_a[30:23] == 8'hFF && in_a[22:0] != 23'd0;
  assign nan_b = in_b[30:23] == 8'hFF && in_b[22:0] != 23'd0;
  assign infinite_a = in_a[30:23] == 8'hFF && in_a[22:0] == 23'd0;
  assign infinite_b = in_b[30:23] == 8'hFF && in_b[22:0] == 23'd0;
  assign subtract = in_a[31] ^ in_b[31];

  // order by magnitude, subnormals read as zero
  assign a_larger = in_a[30:0] >= in_b[30:0];
  assign larger = a_larger ? in_a : in_b;
  assign smaller = a_larger ? in_b[30:0] : in_a[30:0];
  assign difference = a_larger ? in_a[30:23] - in_b[30:23] : in_b[30:23] - in_a[30:23];
  assign larger_significand = larger[30:23] == 8'h00 ? 24'd0 : {1'b1, larger[22:0]};
  assign smaller_significand = smaller[30:23] == 8'h00 ? 24'd0 : {1'b1, smaller[22:0]};

  // align with guard, round and sticky bits
  assign shift = difference > 8'd31 ? 5'd31 : difference[4:0];
  assign smaller_extended = {smaller_significand, 3'b000};
  assign shifted = smaller_extended >> shift;
  assign shifted_sticky = (smaller_extended & ~(27'h7FF_FFFF << shift)) != 27'd0;

  ledger_clock_gate u_align_gate (
    .clk(clk),
    .enable((in_valid & advance) | rst),
    .test_enable(scan_en),
    .gated_clk(align_clk)
  );

  always_ff @(posedge align_clk) begin
    align_tag <= in_tag;
    align_nan <= nan_a | nan_b | (infinite_a & infinite_b & subtract);
    align_infinite <= infinite_a | infinite_b;
    align_infinite_sign <= infinite_a ? in_a[31] : in_b[31];
    align_sign <= larger[31];
    align_zero_sign <= in_a[31] & in_b[31];
    align_subtract <= subtract;
    align_exponent <= larger[30:23];
    align_larger <= larger_significand;
    align_smaller <= {shifted[26:1], shifted[0] | shifted_sticky};
  end

  // add or subtract, the larger magnitude first so the result is never negative
  assign total = {1'b0, align_larger, 3'b000} + (align_subtract ? ~{1'b0, align_smaller} : {1'b0, align_smaller}) + {27'd0, align_subtract};

  ledger_clock_gate u_add_gate (
    .clk(clk),
    .enable((align_valid & advance) | rst),
    .test_enable(scan_en),
    .gated_clk(add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_tag <= align_tag;
    add_nan <= align_nan;
    add_infinite <= align_infinite;
    add_infinite_sign <= align_infinite_sign;
    add_sign <= align_sign;
    add_zero_sign <= align_zero_sign;
    add_zero <= total == 28'd0;
    add_exponent <= align_exponent;
    add_total <= total;
  end

  // normalize
  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i <= 26; i++) begin
      if (add_total[i]) begin
        leading_zeros = 5'(26 - i);
      end
    end
  end

  assign normalized = add_total[25:0] << leading_zeros;

  always_comb begin
    if (add_total[27]) begin
      fraction = add_total[26:4];
      guard = add_total[3];
      sticky = add_total[2:0] != 3'd0;
      exponent = {2'b00, add_exponent} + 10'd1;
    end else begin
      fraction = normalized[25:3];
      guard = normalized[2];
      sticky = normalized[1:0] != 2'd0;
      exponent = {2'b00, add_exponent} - {5'd0, leading_zeros};
    end
  end

  ledger_clock_gate u_normalize_gate (
    .clk(clk),
    .enable((add_valid & advance) | rst),
    .test_enable(scan_en),
    .gated_clk(normalize_clk)
  );

  always_ff @(posedge normalize_clk) begin
    normalize_tag <= add_tag;
    normalize_nan <= add_nan;
    normalize_infinite <= add_infinite;
    normalize_infinite_sign <= add_infinite_sign;
    normalize_sign <= add_sign;
    normalize_zero_sign <= add_zero_sign;
    normalize_zero <= add_zero;
    normalize_exponent <= exponent;
    normalize_fraction <= fraction;
    normalize_guard <= guard;
    normalize_sticky <= sticky;
  end

  // round to nearest even, range checked after rounding
  assign round_up = normalize_guard && (normalize_sticky || normalize_fraction[0]);
  assign carry = round_up && normalize_fraction == 23'h7F_FFFF;
  assign rounded_fraction = normalize_fraction + {22'd0, round_up};
  assign rounded_exponent = normalize_exponent[7:0] + {7'd0, carry};
  assign underflow = carry ? normalize_exponent <= -10'sd1 : normalize_exponent <= 10'sd0;
  assign overflow = carry ? normalize_exponent >= 10'sd254 : normalize_exponent >= 10'sd255;

  always_comb begin
    if (normalize_nan) begin
      out_sum = 32'h7FC0_0000;
    end else if (normalize_infinite) begin
      out_sum = {normalize_infinite_sign, 8'hFF, 23'd0};
    end else if (normalize_zero) begin
      out_sum = {normalize_zero_sign, 31'd0};
    end else if (underflow) begin
      out_sum = {normalize_sign, 31'd0};
    end else if (overflow) begin
      out_sum = {normalize_sign, 8'hFF, 23'd0};
    end else begin
      out_sum = {normalize_sign, rounded_exponent, rounded_fraction};
    end
  end

  assign out_valid = normalize_valid;
  assign out_tag = normalize_tag;

endmodule
