module ledger_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        lane_enable,
  input  logic        stall,
  input  logic        issue_valid,
  input  logic [3:0]  issue_entry,
  input  logic        issue_first,
  input  logic        issue_external,
  input  logic        issue_last,
  input  logic [15:0] operand_0,
  input  logic [15:0] operand_1,
  input  logic        weight_load,
  input  logic [15:0] weight_0,
  input  logic [15:0] weight_1,
  output logic        start_take,
  input  logic [31:0] start_value,
  output logic        result_valid,
  output logic [3:0]  result_entry,
  output logic [31:0] result_value
);

  logic        advance;
  logic        lane_clk;

  logic        issued_clk;
  logic        weight_clk;
  logic        issued_valid;
  logic [3:0]  issued_entry;
  logic        issued_first;
  logic        issued_external;
  logic        issued_last;
  logic [15:0] issued_operand_0;
  logic [15:0] issued_operand_1;
  logic [15:0] stored_weight_0;
  logic [15:0] stored_weight_1;

  logic        multiply_clk;
  logic        multiply_valid;
  logic [3:0]  multiply_entry;
  logic        multiply_first;
  logic        multiply_external;
  logic        multiply_last;
  logic [31:0] multiplied_0;
  logic [31:0] multiplied_1;
  logic [31:0] entry_read;
  logic [31:0] partial;

  logic        product_clk;
  logic        product_valid;
  logic [3:0]  product_entry;
  logic        product_last;
  logic [31:0] product_partial;
  logic [23:0] product_0;
  logic [23:0] product_1;

  logic        first_valid;
  logic [28:0] first_tag;
  logic [31:0] first_sum;

  logic        middle_clk;
  logic        middle_valid;
  logic [3:0]  middle_entry;
  logic        middle_last;
  logic [31:0] middle_sum;
  logic [23:0] middle_product_1;

  logic        second_valid;
  logic [4:0]  second_tag;
  logic [31:0] second_sum;

  logic        final_clk;
  logic        final_valid;
  logic [3:0]  final_entry;
  logic        final_last;
  logic [31:0] final_sum;

  logic [15:0] write_enable;
  logic [15:0] entry_clk;
  logic [31:0] entry_value [16];

  assign advance = ~stall;

  ledger_clock_gate u_lane_gate (
    .clk(clk),
    .enable(lane_enable | rst),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // stage valid bits
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      issued_valid <= 1'b0;
      multiply_valid <= 1'b0;
      product_valid <= 1'b0;
      middle_valid <= 1'b0;
      final_valid <= 1'b0;
      write_enable <= 16'd0;
    end else if (advance) begin
      issued_valid <= issue_valid;
      multiply_valid <= issued_valid;
      product_valid <= multiply_valid;
      middle_valid <= first_valid;
      final_valid <= second_valid;
      write_enable <= second_valid && !second_tag[0] ? 16'd1 << second_tag[4:1] : 16'd0;
    end
  end

  // issue registers, loaded only with a visit
  ledger_clock_gate u_issued_gate (
    .clk(lane_clk),
    .enable((issue_valid & advance) | rst),
    .test_enable(scan_en),
    .gated_clk(issued_clk)
  );

  always_ff @(posedge issued_clk) begin
    issued_entry <= issue_entry;
    issued_first <= issue_first;
    issued_external <= issue_external;
    issued_last <= issue_last;
    issued_operand_0 <= operand_0;
    issued_operand_1 <= operand_1;
  end

  ledger_clock_gate u_weight_gate (
    .clk(lane_clk),
    .enable((issue_valid & weight_load & advance) | rst),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    stored_weight_0 <= weight_0;
    stored_weight_1 <= weight_1;
  end

  // products
  ledger_clock_gate u_multiply_gate (
    .clk(lane_clk),
    .enable((issued_valid & advance) | rst),
    .test_enable(scan_en),
    .gated_clk(multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    multiply_entry <= issued_entry;
    multiply_first <= issued_first;
    multiply_external <= issued_external;
    multiply_last <= issued_last;
  end

  ledger_bf16_mul u_multiply_0 (
    .clk(multiply_clk),
    .a(issued_operand_0),
    .b(stored_weight_0),
    .product(multiplied_0)
  );

  ledger_bf16_mul u_multiply_1 (
    .clk(multiply_clk),
    .a(issued_operand_1),
    .b(stored_weight_1),
    .product(multiplied_1)
  );

  // running sum, read from the entry or started afresh
  assign entry_read = entry_value[multiply_entry];
  assign start_take = multiply_valid & multiply_first & multiply_external & advance;

  // a first visit starts from -0, which returns its first term exactly
  always_comb begin
    if (!multiply_first) begin
      partial = entry_read;
    end else if (multiply_external) begin
      partial = start_value;
    end else begin
      partial = 32'h8000_0000;
    end
  end

  ledger_clock_gate u_product_gate (
    .clk(lane_clk),
    .enable((multiply_valid & advance) | rst),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  // the low 8 fraction bits of an exact BF16 product are zero, so they are not stored
  always_ff @(posedge product_clk) begin
    product_entry <= multiply_entry;
    product_last <= multiply_last;
    product_partial <= partial;
    product_0 <= multiplied_0[31:8];
    product_1 <= multiplied_1[31:8];
  end

  // first term
  ledger_fp32_add #(
    .TAG_WIDTH(29)
  ) u_first_adder (
    .clk(lane_clk),
    .rst(rst),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(product_valid),
    .in_a(product_partial),
    .in_b({product_0, 8'd0}),
    .in_tag({product_1, product_entry, product_last}),
    .out_valid(first_valid),
    .out_tag(first_tag),
    .out_sum(first_sum)
  );

  ledger_clock_gate u_middle_gate (
    .clk(lane_clk),
    .enable((first_valid & advance) | rst),
    .test_enable(scan_en),
    .gated_clk(middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_sum <= first_sum;
    middle_product_1 <= first_tag[28:5];
    middle_entry <= first_tag[4:1];
    middle_last <= first_tag[0];
  end

  // second term
  ledger_fp32_add #(
    .TAG_WIDTH(5)
  ) u_second_adder (
    .clk(lane_clk),
    .rst(rst),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(middle_valid),
    .in_a(middle_sum),
    .in_b({middle_product_1, 8'd0}),
    .in_tag({middle_entry, middle_last}),
    .out_valid(second_valid),
    .out_tag(second_tag),
    .out_sum(second_sum)
  );

  ledger_clock_gate u_final_gate (
    .clk(lane_clk),
    .enable((second_valid & advance) | rst),
    .test_enable(scan_en),
    .gated_clk(final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_sum <= second_sum;
    final_entry <= second_tag[4:1];
    final_last <= second_tag[0];
  end

  assign result_valid = final_valid & final_last & advance;
  assign result_entry = final_entry;
  assign result_value = final_sum;

  // accumulator bank, one gate per entry
  for (genvar t = 0; t < 16; t++) begin : gen_entry
    ledger_clock_gate u_entry_gate (
      .clk(lane_clk),
      .enable((write_enable[t] & advance) | rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk[t])
    );

    logic [31:0] value;

    always_ff @(posedge entry_clk[t]) begin
      value <= final_sum;
    end

    assign entry_value[t] = value;
  end

  // revisit check: an entry is read two advancing cycles after the issue and written eleven after it, so visits to
  // one entry must be at least ten advancing cycles apart, and the 16-cycle schedule keeps six in hand
  logic [15:0] write_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 16'd0;
    end else if (advance) begin
      write_pending <= (write_pending & ~write_enable) | (multiply_valid && !multiply_last ? 16'd1 << multiply_entry : 16'd0);
    end
  end

  always @(posedge clk) begin
    if (!rst && advance) begin
      if (multiply_valid && !multiply_first) begin
        assert (!write_pending[multiply_entry]);
      end
      if (multiply_valid) begin
        assert (multiplied_0[7:0] == 8'd0 && multiplied_1[7:0] == 8'd0);
      end
      if (issue_valid || issued_valid || multiply_valid || product_valid || first_valid || middle_valid || second_valid || final_valid) begin
        // the first-reset flag is the top's, because any variable added here changes how synthesis maps the lane
        assert (lane_enable || !ledger_mlpb.reset_seen);
      end
    end
  end

endmodule
