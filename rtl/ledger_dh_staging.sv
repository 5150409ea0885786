module ledger_dh_staging #(
  parameter int LANES = 4,
  parameter int DEPTH = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   result,
  input  logic [3:0]             result_token,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][31:0] lane_value,
  output logic                   room_next,
  output logic                   write_valid,
  output logic [6:0]             write_addr,
  output logic [63:0]            write_data,
  input  logic                   write_grant
);

  localparam int WORDS = (LANES + 3) / 4;
  localparam int ENTRIES = DEPTH * WORDS;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic [LANES-1:0][15:0]   rounded;
  logic [WORDS-1:0][63:0]   dh_words;
  logic [POINTER_BITS-1:0]  head;
  logic [POINTER_BITS-1:0]  tail;
  logic [COUNT_BITS-1:0]    count;
  logic [COUNT_BITS-1:0]    count_next;
  logic [63:0]              entry_data [ENTRIES];
  logic [6:0]               entry_addr [ENTRIES];

  // BF16 dh, one word of four lanes per token and word b, absent lanes as zero
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_round
    ledger_fp32_to_bf16 u_round (
      .value(lane_value[lane]),
      .result(rounded[lane])
    );
  end

  for (genvar word = 0; word < WORDS; word++) begin : gen_word
    for (genvar position = 0; position < 4; position++) begin : gen_position
      if (4 * word + position < LANES) begin : gen_present
        assign dh_words[word][16*position +: 16] = lane_valid[4*word+position] ? rounded[4*word+position] : 16'd0;
      end else begin : gen_absent
        assign dh_words[word][16*position +: 16] = 16'd0;
      end
    end
  end

  // staging entries, written in token order
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    logic                    entry_clk;
    logic                    entry_write;
    logic [POINTER_BITS-1:0] word;
    logic [63:0]             data;
    logic [6:0]              addr;

    assign word = POINTER_BITS'(entry) - tail;
    assign entry_write = result & (word < POINTER_BITS'(WORDS));

    ledger_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write | rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= dh_words[WORDS > 1 ? int'(word[0]) : 0];
      addr <= 7'(result_token) * 7'(WORDS) + 7'(word);
    end

    assign entry_data[entry] = data;
    assign entry_addr[entry] = addr;
  end

  assign write_valid = count != '0;
  assign write_data = entry_data[head];
  assign write_addr = entry_addr[head];
  assign count_next = count + (result ? COUNT_BITS'(WORDS) : '0) - COUNT_BITS'(write_grant);
  assign room_next = count_next <= COUNT_BITS'(ENTRIES - WORDS);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      count <= count_next;
      if (result) begin
        tail <= tail + POINTER_BITS'(WORDS);
      end
      if (write_grant) begin
        head <= head + 1'b1;
      end
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (rst) !result || (count + COUNT_BITS'(WORDS) - COUNT_BITS'(write_grant) <= COUNT_BITS'(ENTRIES)));

endmodule
