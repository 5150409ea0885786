module ledger_sequencer #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  job_start,
  input  logic [14:0]           width,
  input  logic [15:0]           features,
  output logic                  idle,
  output logic                  issue_active,
  output logic                  issue_sweep,
  output logic [15:0]           issue_pass,
  input  logic                  dy_valid,
  output logic                  dy_pop,
  output logic                  dy_load,
  output logic [1:0]            dy_select,
  input  logic                  sweep_valid,
  output logic                  sweep_pop,
  output logic                  gradient_load,
  output logic                  gradient_select,
  input  logic                  weight_valid,
  output logic                  weight_consume,
  output logic                  take,
  input  logic                  start_ready_next,
  output logic                  result,
  output logic                  result_down,
  output logic                  result_final,
  input  logic                  write_room_next,
  input  logic                  dh_room_next,
  output logic [LANES-1:0]      lane_enable,
  output logic [LANES-1:0]      lane_stall,
  output logic [LANES-1:0]      lane_issue_valid,
  output logic [LANES-1:0][3:0] lane_issue_entry,
  output logic [LANES-1:0]      lane_issue_first,
  output logic [LANES-1:0]      lane_issue_external,
  output logic [LANES-1:0]      lane_issue_last,
  output logic [LANES-1:0]      lane_weight_load
);

  import ledger_lane_pkg::LANE_START_DELAY;
  import ledger_lane_pkg::LANE_LATENCY;

  // the shadow runs one stage past the result so that the lanes see the edge that clears result_valid
  localparam int DEPTH = LANE_LATENCY + 1;

  logic              walk_active;
  logic              walk_sweep;
  logic [15:0]       walk_pass;
  logic              walk_last_pass;
  logic [2:0]        walk_pass_features;
  logic              walk_step;

  logic [3:0]        token;
  logic [12:0]       pair;
  logic              pair_last;
  logic [14:0]       column;
  logic              column_last;
  logic [LANES-1:0]  column_present;
  logic [2:0]        feature;
  logic              feature_last;
  logic [13:0]       half_width;

  logic              candidate_down;
  logic              candidate_first;
  logic              candidate_last;
  logic              candidate_take;
  logic              candidate_final;
  logic              candidate_weight_load;
  logic [LANES-1:0]  candidate_present;
  logic              candidate_ready;
  logic              issue_free;
  logic              load;

  logic              stall;
  logic              advance;
  logic              issue_weight_load;
  logic [DEPTH:0]    stage_valid;
  logic [DEPTH:0]    stage_take;
  logic [DEPTH:0]    stage_result;
  logic [DEPTH:0]    stage_down;
  logic [DEPTH:0]    stage_final;
  logic [DEPTH:0]    next_valid;
  logic [DEPTH:0]    next_take;
  logic [DEPTH:0]    next_result;
  logic [DEPTH:0]    next_down;
  logic              stall_next;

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

  assign issue_active = walk_active;
  assign issue_sweep = walk_sweep;
  assign issue_pass = walk_pass;

  // next visit
  assign half_width = width[14:1];
  assign feature_last = feature == walk_pass_features - 1'b1;
  assign candidate_down = ~walk_sweep;
  assign candidate_first = candidate_down ? pair == '0 : feature == '0;
  assign candidate_last = candidate_down ? pair_last : feature_last;
  assign candidate_weight_load = token == '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_present
    assign candidate_present[lane] = candidate_down ? 3'(lane) < walk_pass_features : column_present[lane];
  end

  assign candidate_take = ~candidate_down & candidate_first;
  assign candidate_final = ~candidate_down & walk_last_pass;

  assign candidate_ready = walk_active & (candidate_down ? dy_valid : sweep_valid) & (~candidate_weight_load | weight_valid);

  // a visit held by a stall keeps the issue registers
  assign advance = ~stall;
  assign issue_free = ~(stage_valid[0] & stall);
  assign load = issue_free & candidate_ready;

  assign dy_load = load & candidate_down;
  assign dy_select = token[1:0];
  assign dy_pop = dy_load & (token[1:0] == 2'd3);
  assign gradient_load = load & ~candidate_down;
  assign gradient_select = token[0];
  assign sweep_pop = gradient_load & token[0];
  assign weight_consume = stage_valid[0] & issue_weight_load & advance;
  assign walk_step = load & (token == 4'd15) & (candidate_down ? pair_last : feature_last & column_last);

  // visit counters
  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      token <= '0;
      pair <= '0;
      pair_last <= 1'b0;
      column <= '0;
      column_last <= 1'b0;
      column_present <= '1;
      feature <= '0;
    end else if (load) begin
      token <= token + 1'b1;
      if (token == 4'd15) begin
        if (candidate_down) begin
          pair <= pair_last ? '0 : pair + 1'b1;
          pair_last <= ~pair_last & ({1'b0, pair} + 14'd2 == half_width);
        end else if (~feature_last) begin
          feature <= feature + 1'b1;
        end else begin
          feature <= '0;
          column <= column_last ? '0 : column + 15'(LANES);
          column_last <= ~column_last & ({1'b0, column} + 16'(2 * LANES) >= {1'b0, width});
          for (int lane = 0; lane < LANES; lane++) begin
            column_present[lane] <= column_last | ({1'b0, column} + 16'(LANES + lane) < {1'b0, width});
          end
        end
      end
    end
  end

  // lane pipeline shadow, stage 0 being the issue registers
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      issue_weight_load <= 1'b0;
    end else begin
      if (advance) begin
        stage_valid[DEPTH:1] <= stage_valid[DEPTH-1:0];
      end
      if (issue_free) begin
        stage_valid[0] <= candidate_ready;
        issue_weight_load <= candidate_ready & candidate_weight_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_take[DEPTH:1] <= stage_take[DEPTH-1:0];
      stage_result[DEPTH:1] <= stage_result[DEPTH-1:0];
      stage_down[DEPTH:1] <= stage_down[DEPTH-1:0];
      stage_final[DEPTH:1] <= stage_final[DEPTH-1:0];
    end
    if (load) begin
      stage_take[0] <= candidate_take;
      stage_result[0] <= candidate_last;
      stage_down[0] <= candidate_down;
      stage_final[0] <= candidate_final;
    end
  end

  assign next_valid = {advance ? stage_valid[DEPTH-1:0] : stage_valid[DEPTH:1], issue_free ? candidate_ready : stage_valid[0]};
  assign next_take = {advance ? stage_take[DEPTH-1:0] : stage_take[DEPTH:1], load ? candidate_take : stage_take[0]};
  assign next_result = {advance ? stage_result[DEPTH-1:0] : stage_result[DEPTH:1], load ? candidate_last : stage_result[0]};
  assign next_down = {advance ? stage_down[DEPTH-1:0] : stage_down[DEPTH:1], load ? candidate_down : stage_down[0]};

  assign take = stage_valid[LANE_START_DELAY] & stage_take[LANE_START_DELAY] & advance;
  assign result = stage_valid[LANE_LATENCY] & stage_result[LANE_LATENCY] & advance;
  assign result_down = stage_down[LANE_LATENCY];
  assign result_final = stage_final[LANE_LATENCY];

  // the lanes freeze when the next cycle's start value, write room or dh staging room is missing
  always_comb begin
    stall_next = 1'b0;
    if (next_valid[LANE_START_DELAY] & next_take[LANE_START_DELAY] & ~start_ready_next) begin
      stall_next = 1'b1;
    end
    if (next_valid[LANE_LATENCY] & next_result[LANE_LATENCY]) begin
      if (next_down[LANE_LATENCY] ? ~dh_room_next : ~write_room_next) begin
        stall_next = 1'b1;
      end
    end
  end

  assign idle = ~walk_active & (stage_valid == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  // lane copies of the controls
  // each lane has its own register for every control, so that no control net spans the lane band,
  // and keep stops synthesis from merging the equal copies back into one
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic       enable_copy;
    logic       stall_copy;
    logic       valid_copy;
    logic [3:0] entry_copy;
    logic       first_copy;
    logic       external_copy;
    logic       last_copy;
    logic       weight_load_copy;

    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        enable_copy <= 1'b0;
        stall_copy <= 1'b0;
        valid_copy <= 1'b0;
      end else begin
        enable_copy <= next_valid != '0;
        stall_copy <= stall_next;
        if (issue_free) begin
          valid_copy <= candidate_ready & candidate_present[lane];
        end
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      if (load) begin
        entry_copy <= token;
        first_copy <= candidate_first;
        external_copy <= ~candidate_down;
        last_copy <= candidate_last;
        weight_load_copy <= candidate_weight_load;
      end
    end

    assign lane_enable[lane] = enable_copy;
    assign lane_stall[lane] = stall_copy;
    assign lane_issue_valid[lane] = valid_copy;
    assign lane_issue_entry[lane] = entry_copy;
    assign lane_issue_first[lane] = first_copy;
    assign lane_issue_external[lane] = external_copy;
    assign lane_issue_last[lane] = last_copy;
    assign lane_weight_load[lane] = weight_load_copy;
  end

endmodule
