module ledger_result_pack #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [14:0]            width,
  input  logic [15:0]            psum_base,
  input  logic [15:0]            out_base,
  input  logic [15:0]            stride,
  input  logic                   result,
  input  logic                   result_final,
  input  logic [3:0]             result_token,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][31:0] lane_value,
  input  logic [5:0]             write_free,
  input  logic                   write_transit,
  output logic                   write_room_next,
  output logic                   idle,
  output logic                   write_push,
  output logic [15:0]            write_addr,
  output logic [127:0]           write_data
);

  localparam int WORDS = (LANES + 3) / 4;

  logic [LANES-1:0][15:0]  rounded;
  logic [LANES-1:0][15:0]  even_token;
  logic [WORDS-1:0][127:0] packed_words;
  logic                    emit;
  logic [1:0]              emitted;
  logic                    pending;
  logic [127:0]            pending_data;
  logic                    word_push;
  logic [127:0]            word_data;
  logic                    pass_open;
  logic [15:0]             address;
  logic                    pass_end;
  logic signed [7:0]       room;
  logic                    even_clk;
  logic                    push_clk;

  // absent lanes carry no visit, so their values are written as zero
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_round
    ledger_fp32_to_bf16 u_round (
      .value(lane_value[lane]),
      .result(rounded[lane])
    );
  end

  ledger_clock_gate u_even_gate (
    .clk(clk),
    .enable((result & result_final & ~result_token[0]) | rst),
    .test_enable(scan_en),
    .gated_clk(even_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_even
    always_ff @(posedge even_clk) begin
      even_token[lane] <= lane_valid[lane] ? rounded[lane] : 16'd0;
    end
  end

  // FP32 partials, or BF16 tokens 2r and 2r+1 once the odd token arrives
  for (genvar word = 0; word < WORDS; word++) begin : gen_word
    logic [127:0] partial_word;
    logic [127:0] final_word;

    for (genvar position = 0; position < 4; position++) begin : gen_position
      if (4 * word + position < LANES) begin : gen_present
        assign partial_word[32*position +: 32] = lane_valid[4*word+position] ? lane_value[4*word+position] : 32'd0;
        assign final_word[16*position +: 16] = even_token[4*word+position];
        assign final_word[64+16*position +: 16] = lane_valid[4*word+position] ? rounded[4*word+position] : 16'd0;
      end else begin : gen_absent
        assign partial_word[32*position +: 32] = 32'd0;
        assign final_word[16*position +: 16] = 16'd0;
        assign final_word[64+16*position +: 16] = 16'd0;
      end
    end

    assign packed_words[word] = result_final ? final_word : partial_word;
  end

  assign emit = result & (~result_final | result_token[0]);
  assign emitted = emit ? 2'(WORDS) : 2'd0;
  assign word_push = emit | pending;
  assign word_data = pending ? pending_data : packed_words[0];

  // a second word follows one cycle later, so no result may arrive in that cycle
  if (WORDS > 1) begin : gen_second
    always_ff @(posedge clk) begin
      if (rst) begin
        pending <= 1'b0;
      end else begin
        pending <= emit;
      end
    end

    always_ff @(posedge clk) begin
      if (emit) begin
        pending_data <= packed_words[WORDS-1];
      end
    end
  end else begin : gen_single
    assign pending = 1'b0;
    assign pending_data = '0;
  end

  ledger_psum_address #(
    .LANES(LANES)
  ) u_address (
    .clk(clk),
    .rst(rst),
    .restart(word_push & ~pass_open),
    .base(result_final ? out_base : psum_base),
    .token_pairs(result_final),
    .width(width),
    .stride(stride),
    .step(word_push),
    .address(address),
    .pass_end(pass_end)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_open <= 1'b0;
    end else if (word_push) begin
      pass_open <= ~pass_end;
    end
  end

  // push register at the sequencer end
  ledger_clock_gate u_push_gate (
    .clk(clk),
    .enable(word_push | rst),
    .test_enable(scan_en),
    .gated_clk(push_clk)
  );

  always_ff @(posedge push_clk) begin
    write_addr <= address;
    write_data <= word_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_push <= 1'b0;
    end else begin
      write_push <= word_push;
    end
  end

  // room for a result next cycle, after every word not yet counted in write_free
  assign room = 8'(write_free) - 8'(write_push) - 8'(write_transit) - 8'(emitted) - 8'(pending) - 8'(WORDS);
  assign write_room_next = (room >= 0) & ~(WORDS > 1 && emit);
  assign idle = ~write_push & ~pending & ~pass_open;

endmodule
