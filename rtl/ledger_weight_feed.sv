module ledger_weight_feed #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   job_start,
  input  logic [14:0]            width,
  input  logic [15:0]            features,
  input  logic                   down_valid,
  output logic                   down_read,
  input  logic [127:0]           down_data,
  input  logic                   gateup_valid,
  output logic                   gateup_read,
  input  logic [127:0]           gateup_data,
  input  logic                   consume,
  output logic                   weight_valid,
  output logic [LANES-1:0][15:0] weight_0,
  output logic [LANES-1:0][15:0] weight_1
);

  localparam int WORDS = (LANES + 3) / 4;
  localparam int WORD_BITS = WORDS > 1 ? $clog2(WORDS) : 1;

  logic                 walk_active;
  logic                 walk_sweep;
  logic [15:0]          walk_pass;
  logic                 walk_last_pass;
  logic [2:0]           walk_pass_features;
  logic                 walk_step;

  logic [12:0]          pair;
  logic                 pair_last;
  logic [14:0]          column;
  logic                 column_last;
  logic [2:0]           feature;
  logic                 feature_last;
  logic [13:0]          half_width;

  logic [WORD_BITS:0]   words_read;
  logic                 source_valid;
  logic                 read;
  logic                 read_sweep [1:2];
  logic                 read_done [1:2];
  logic [WORD_BITS-1:0] read_word [1:2];
  logic [127:0]         arriving;

  ledger_phase_walk #(
    .LANES(LANES),
    .SWEEPS_ONLY(1'b0)
  ) u_walk (
    .clk(clk),
    .rst(rst),
    .start(job_start),
    .step(walk_step),
    .features(features),
    .active(walk_active),
    .sweep(walk_sweep),
    .pass(walk_pass),
    .last_pass(walk_last_pass),
    .pass_features(walk_pass_features)
  );

  // weight steps: W/2 pairs in a down reduction, groups times features in a sweep
  assign half_width = width[14:1];
  assign feature_last = feature == walk_pass_features - 1'b1;
  assign walk_step = consume & (walk_sweep ? feature_last & column_last : pair_last);

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      pair <= '0;
      pair_last <= 1'b0;
      column <= '0;
      column_last <= 1'b0;
      feature <= '0;
    end else if (consume) begin
      if (~walk_sweep) begin
        pair <= pair_last ? '0 : pair + 1'b1;
        pair_last <= ~pair_last & ({1'b0, pair} + 14'd2 == half_width);
      end else if (~feature_last) begin
        feature <= feature + 1'b1;
      end else begin
        feature <= '0;
        column <= column_last ? '0 : column + 15'(LANES);
        column_last <= ~column_last & ({1'b0, column} + 16'(2 * LANES) >= {1'b0, width});
      end
    end
  end

  // buffer reads, B words a step
  assign source_valid = walk_sweep ? gateup_valid : down_valid;
  assign read = walk_active & ~weight_valid & (words_read != (WORD_BITS + 1)'(WORDS)) & source_valid;
  assign down_read = read & ~walk_sweep;
  assign gateup_read = read & walk_sweep;

  always_ff @(posedge clk) begin
    if (rst) begin
      words_read <= '0;
      weight_valid <= 1'b0;
      read_done[1] <= 1'b0;
      read_done[2] <= 1'b0;
    end else begin
      read_done[1] <= read;
      read_done[2] <= read_done[1];
      if (consume | job_start) begin
        words_read <= '0;
      end else if (read) begin
        words_read <= words_read + 1'b1;
      end
      if (consume | job_start) begin
        weight_valid <= 1'b0;
      end else if (read_done[2] & (read_word[2] == WORD_BITS'(WORDS - 1))) begin
        weight_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_sweep[1] <= walk_sweep;
      read_word[1] <= words_read[WORD_BITS-1:0];
    end
    read_sweep[2] <= read_sweep[1];
    read_word[2] <= read_word[1];
  end

  // lane weights, value 2m and 2m+1 of word b for lane 4b+m
  assign arriving = read_sweep[2] ? gateup_data : down_data;

  for (genvar word = 0; word < WORDS; word++) begin : gen_word
    logic word_clk;

    ledger_clock_gate u_gate (
      .clk(clk),
      .enable((read_done[2] & (read_word[2] == WORD_BITS'(word))) | rst),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    for (genvar position = 0; position < 4; position++) begin : gen_lane
      if (4 * word + position < LANES) begin : gen_present
        always_ff @(posedge word_clk) begin
          weight_0[4*word+position] <= arriving[32*position +: 16];
          weight_1[4*word+position] <= arriving[32*position+16 +: 16];
        end
      end
    end
  end

endmodule
