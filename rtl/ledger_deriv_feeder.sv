module ledger_deriv_feeder #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        job_start,
  input  logic [15:0] features,
  input  logic        issue_active,
  input  logic        issue_sweep,
  input  logic [15:0] issue_pass,
  input  logic [8:0]  preact_count,
  output logic        preact_read,
  input  logic [63:0] preact_data,
  input  logic        dh_full,
  input  logic [1:0]  region_ready,
  input  logic        pace,
  output logic        read_request,
  output logic [6:0]  read_addr,
  input  logic        read_grant,
  input  logic        read_arrive,
  input  logic [63:0] read_data,
  output logic        write_request,
  output logic [6:0]  write_addr,
  output logic [63:0] write_data,
  input  logic        write_grant,
  output logic        derived,
  output logic        derived_region,
  output logic        unit_enable,
  output logic        in_valid,
  output logic [6:0]  in_tag,
  output logic [15:0] in_g,
  output logic [15:0] in_u,
  output logic [15:0] in_dh,
  input  logic        out_valid,
  input  logic [6:0]  out_tag,
  input  logic [15:0] out_dg,
  input  logic [15:0] out_du
);

  import ledger_deriv_pkg::DERIV_LATENCY;

  localparam int WORDS = (LANES + 3) / 4;
  localparam int PREACT_WORDS = 2 * WORDS;
  localparam logic [6:0] DH_WORDS = 7'(16 * WORDS);
  localparam logic [6:0] REGION_WORDS = 7'(8 * LANES);
  localparam int TIMER_BITS = $clog2(DERIV_LATENCY + 2);

  typedef enum logic [1:0] {
    WAIT,
    FETCH,
    ISSUE,
    DRAIN
  } state_t;

  state_t                state;
  logic                  walk_active;
  logic                  walk_sweep;
  logic [15:0]           walk_pass;
  logic                  walk_last_pass;
  logic [2:0]            walk_pass_features;
  logic                  may_start;

  logic [3:0]            token;
  logic [2:0]            element;
  logic                  element_last;
  logic                  element_load;
  logic                  paced_gap;

  logic [2:0]            preact_issued;
  logic [2:0]            preact_arrived;
  logic                  preact_pending [1:2];
  logic [2:0]            preact_index [1:2];
  logic [63:0]           preact_store [PREACT_WORDS-1];
  logic [63:0]           preact_word [PREACT_WORDS];
  logic [1:0]            dh_requested;
  logic [1:0]            dh_arrived;
  logic [WORDS-1:0][63:0] dh_word;
  logic                  fetched;

  logic [LANES-1:0][31:0] even_output;
  logic [3:0]            output_token;
  logic [2:0]            output_element;
  logic                  output_last;
  logic                  outputs_done;
  logic                  even_clk;
  logic [1:0]            queue_count;
  logic                  queue_head;
  logic                  queue_tail;
  logic [63:0]           queue_data [2];
  logic [6:0]            queue_addr [2];
  logic                  queue_push;
  logic [63:0]           push_data;
  logic [6:0]            push_addr;

  logic [LANES-1:0][15:0] lane_g;
  logic [LANES-1:0][15:0] lane_u;
  logic [LANES-1:0][15:0] lane_dh;
  logic [TIMER_BITS-1:0] timer;
  logic [TIMER_BITS-1:0] timer_next;
  logic                  element_clk;

  ledger_phase_walk #(
    .LANES(LANES),
    .SWEEPS_ONLY(1'b1)
  ) u_walk (
    .clk(clk),
    .rst(rst),
    .start(job_start),
    .step(derived),
    .features(features),
    .active(walk_active),
    .sweep(walk_sweep),
    .pass(walk_pass),
    .last_pass(walk_last_pass),
    .pass_features(walk_pass_features)
  );

  // pass p is derived during down(p+1), and the last pass during sweep(P-2)
  assign may_start = walk_active & dh_full & ~region_ready[walk_pass[0]]
                   & ((walk_pass == '0) | walk_last_pass | ~issue_active
                      | (issue_sweep ? issue_pass >= walk_pass : issue_pass > walk_pass));

  // pass control
  assign element_last = element == walk_pass_features - 1'b1;
  assign element_load = (state == ISSUE) & ~(pace & paced_gap);

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      state <= WAIT;
      token <= '0;
      element <= '0;
      paced_gap <= 1'b0;
    end else begin
      paced_gap <= element_load;
      case (state)
        WAIT: begin
          if (may_start) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          if (fetched) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (element_load) begin
            element <= element_last ? '0 : element + 1'b1;
            if (element_last) begin
              token <= token + 1'b1;
              if (token == 4'd15) begin
                state <= DRAIN;
              end else begin
                state <= FETCH;
              end
            end
          end
        end
        DRAIN: begin
          if (derived) begin
            state <= WAIT;
          end
        end
      endcase
    end
  end

  assign derived = (state == DRAIN) & outputs_done & (queue_count == '0);
  assign derived_region = walk_pass[0];

  // pre-activation words g0, u0, g1, u1 of the token, the last one left in the buffer's read register
  assign preact_read = (state == FETCH) & (preact_issued != 3'(PREACT_WORDS))
                     & ((preact_issued != '0) | (preact_count >= 9'(PREACT_WORDS)));

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      preact_issued <= '0;
      preact_arrived <= '0;
      preact_pending[1] <= 1'b0;
      preact_pending[2] <= 1'b0;
    end else begin
      preact_pending[1] <= preact_read;
      preact_pending[2] <= preact_pending[1];
      if (state == ISSUE) begin
        preact_issued <= '0;
        preact_arrived <= '0;
      end else begin
        preact_issued <= preact_issued + 3'(preact_read);
        preact_arrived <= preact_arrived + 3'(preact_pending[2]);
      end
    end
  end

  always_ff @(posedge clk) begin
    preact_index[1] <= preact_issued;
    preact_index[2] <= preact_index[1];
  end

  for (genvar word = 0; word < PREACT_WORDS - 1; word++) begin : gen_preact
    logic        word_clk;
    logic [63:0] value;

    ledger_clock_gate u_gate (
      .clk(clk),
      .enable((preact_pending[2] & (preact_index[2] == 3'(word))) | rst),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= preact_data;
    end

    assign preact_store[word] = value;
  end

  always_comb begin
    for (int word = 0; word < PREACT_WORDS - 1; word++) begin
      preact_word[word] = preact_store[word];
    end
    preact_word[PREACT_WORDS-1] = preact_data;
  end

  // dh words of the token from the gradient buffer
  assign read_request = (state == FETCH) & (dh_requested != 2'(WORDS));
  assign read_addr = 7'(token) * 7'(WORDS) + 7'(dh_requested);

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      dh_requested <= '0;
      dh_arrived <= '0;
    end else if (state == ISSUE) begin
      dh_requested <= '0;
      dh_arrived <= '0;
    end else begin
      dh_requested <= dh_requested + 2'(read_grant);
      dh_arrived <= dh_arrived + 2'(read_arrive);
    end
  end

  for (genvar word = 0; word < WORDS; word++) begin : gen_dh
    logic word_clk;

    ledger_clock_gate u_gate (
      .clk(clk),
      .enable((read_arrive & (dh_arrived == 2'(word))) | rst),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      dh_word[word] <= read_data;
    end
  end

  assign fetched = (preact_arrived == 3'(PREACT_WORDS)) & (dh_arrived == 2'(WORDS));

  // element registers
  ledger_clock_gate u_element_gate (
    .clk(clk),
    .enable(element_load | rst),
    .test_enable(scan_en),
    .gated_clk(element_clk)
  );

  // lane l = 4b+m takes value m of words g_b, u_b and dh_b
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_element
    assign lane_g[lane] = preact_word[2*(lane/4)][16*(lane%4) +: 16];
    assign lane_u[lane] = preact_word[2*(lane/4)+1][16*(lane%4) +: 16];
    assign lane_dh[lane] = dh_word[lane/4][16*(lane%4) +: 16];
  end

  always_ff @(posedge element_clk) begin
    in_tag <= {token, element};
    in_g <= lane_g[element];
    in_u <= lane_u[element];
    in_dh <= lane_dh[element];
  end

  assign timer_next = in_valid ? TIMER_BITS'(DERIV_LATENCY + 1) : (timer != '0 ? timer - 1'b1 : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      timer <= '0;
      unit_enable <= 1'b0;
    end else begin
      in_valid <= element_load;
      timer <= timer_next;
      unit_enable <= element_load | (timer_next != '0);
    end
  end

  // outputs: tokens 2r and 2r+1 of a feature form one dg/du word
  assign output_token = out_tag[6:3];
  assign output_element = out_tag[2:0];
  assign output_last = out_valid & (output_token == 4'd15) & (output_element == walk_pass_features - 1'b1);

  ledger_clock_gate u_even_gate (
    .clk(clk),
    .enable((out_valid & ~output_token[0]) | rst),
    .test_enable(scan_en),
    .gated_clk(even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_output[output_element] <= {out_du, out_dg};
  end

  always_ff @(posedge clk) begin
    if (rst | job_start | derived) begin
      outputs_done <= 1'b0;
    end else if (output_last) begin
      outputs_done <= 1'b1;
    end
  end

  assign queue_push = out_valid & output_token[0];
  assign push_data = {out_du, out_dg, even_output[output_element]};
  assign push_addr = DH_WORDS + (walk_pass[0] ? REGION_WORDS : 7'd0) + {1'b0, output_element, output_token[3:1]};

  for (genvar entry = 0; entry < 2; entry++) begin : gen_queue
    logic        entry_clk;
    logic [63:0] data;
    logic [6:0]  addr;

    ledger_clock_gate u_gate (
      .clk(clk),
      .enable((queue_push & (queue_tail == 1'(entry))) | rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
      addr <= push_addr;
    end

    assign queue_data[entry] = data;
    assign queue_addr[entry] = addr;
  end

  assign write_request = queue_count != '0;
  assign write_data = queue_data[queue_head];
  assign write_addr = queue_addr[queue_head];

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      queue_count <= '0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(write_grant);
      if (queue_push) begin
        queue_tail <= ~queue_tail;
      end
      if (write_grant) begin
        queue_head <= ~queue_head;
      end
    end
  end

  // assertions wait for the first reset, because a simulation may start from random flip-flop values
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | rst;
  end

  queue_room : assert property (@(posedge clk) disable iff (rst || !reset_seen) !queue_push || (queue_count != 2'd2) || write_grant);

endmodule
