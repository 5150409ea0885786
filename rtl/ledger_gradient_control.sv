module ledger_gradient_control #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        job_start,
  input  logic [14:0] width,
  input  logic [15:0] features,
  input  logic        dh_valid,
  input  logic [6:0]  dh_addr,
  input  logic [63:0] dh_data,
  output logic        dh_grant,
  input  logic        feed_read_request,
  input  logic [6:0]  feed_read_addr,
  output logic        feed_read_grant,
  output logic        feed_read_arrive,
  input  logic        feed_write_request,
  input  logic [6:0]  feed_write_addr,
  input  logic [63:0] feed_write_data,
  output logic        feed_write_grant,
  input  logic        derived,
  input  logic        derived_region,
  output logic        dh_full,
  output logic [1:0]  region_ready,
  output logic        sweep_reading,
  output logic        sweep_valid,
  output logic [63:0] sweep_word,
  input  logic        sweep_pop,
  output logic        sram_request,
  output logic        sram_write,
  output logic [6:0]  sram_address,
  output logic [63:0] sram_write_data,
  input  logic [63:0] sram_read_data
);

  localparam int WORDS = (LANES + 3) / 4;
  localparam logic [6:0] DH_WORDS = 7'(16 * WORDS);
  localparam logic [6:0] REGION_WORDS = 7'(8 * LANES);
  localparam int QUEUE_DEPTH = 3;

  logic        walk_active;
  logic        walk_sweep;
  logic [15:0] walk_pass;
  logic        walk_last_pass;
  logic [2:0]  walk_pass_features;
  logic        walk_step;

  logic [2:0]  pair;
  logic [2:0]  feature;
  logic        feature_last;
  logic [14:0] column;
  logic        column_last;
  logic        region;
  logic [6:0]  sweep_addr;
  logic        sweep_request;

  logic [1:0]  queue_count;
  logic [1:0]  queue_inflight;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [63:0] queue_word [QUEUE_DEPTH];
  logic        sweep_arrive;

  logic [6:0]  dh_written;
  logic        port_clk;
  logic        write_select;
  logic        read_owner_sweep [1:3];
  logic        read_owner_feed [1:3];

  ledger_phase_walk #(
    .LANES(LANES),
    .SWEEPS_ONLY(1'b1)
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

  // sweep reads: every group reads the pass's dg/du words, feature by feature, two tokens a word
  assign region = walk_pass[0];
  assign feature_last = feature == walk_pass_features - 1'b1;
  assign sweep_addr = DH_WORDS + (region ? REGION_WORDS : 7'd0) + {1'b0, feature, pair};
  assign sweep_reading = walk_active & region_ready[region];
  assign sweep_request = sweep_reading & (2'(queue_count + queue_inflight) < 2'(QUEUE_DEPTH));
  assign walk_step = sweep_request & (pair == 3'd7) & feature_last & column_last;

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      pair <= '0;
      feature <= '0;
      column <= '0;
      column_last <= 1'b0;
    end else if (sweep_request) begin
      pair <= pair + 1'b1;
      if (pair == 3'd7) begin
        if (~feature_last) begin
          feature <= feature + 1'b1;
        end else begin
          feature <= '0;
          column <= column_last ? '0 : column + 15'(LANES);
          column_last <= ~column_last & ({1'b0, column} + 16'(2 * LANES) >= {1'b0, width});
        end
      end
    end
  end

  // region and dh state
  // a region is ready from the end of its derivative to the last read of its sweep
  // dh words of the next pass are held in staging until the derivative of this pass is complete
  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      region_ready <= '0;
      dh_written <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (derived & (derived_region == 1'(index))) begin
          region_ready[index] <= 1'b1;
        end else if (walk_step & (region == 1'(index))) begin
          region_ready[index] <= 1'b0;
        end
      end
      if (derived) begin
        dh_written <= '0;
      end else if (dh_grant) begin
        dh_written <= dh_written + 1'b1;
      end
    end
  end

  assign dh_full = dh_written == DH_WORDS;

  // port priority: sweep reads, dh writes, derivative writes, derivative reads
  assign dh_grant = ~sweep_request & dh_valid & ~dh_full;
  assign feed_write_grant = ~sweep_request & ~dh_grant & feed_write_request;
  assign feed_read_grant = ~sweep_request & ~dh_grant & ~feed_write_request & feed_read_request;
  assign write_select = dh_grant | feed_write_grant;

  // port registers beside the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_request <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_request <= sweep_request | write_select | feed_read_grant;
      sram_write <= write_select;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_request) begin
      sram_address <= sweep_addr;
    end else if (dh_grant) begin
      sram_address <= dh_addr;
    end else if (feed_write_grant) begin
      sram_address <= feed_write_addr;
    end else if (feed_read_grant) begin
      sram_address <= feed_read_addr;
    end
  end

  ledger_clock_gate u_port_gate (
    .clk(clk),
    .enable(write_select | rst),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    sram_write_data <= dh_grant ? dh_data : feed_write_data;
  end

  // read data is valid three cycles after the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int position = 1; position <= 3; position++) begin
        read_owner_sweep[position] <= 1'b0;
        read_owner_feed[position] <= 1'b0;
      end
    end else begin
      read_owner_sweep[1] <= sweep_request;
      read_owner_feed[1] <= feed_read_grant;
      for (int position = 2; position <= 3; position++) begin
        read_owner_sweep[position] <= read_owner_sweep[position-1];
        read_owner_feed[position] <= read_owner_feed[position-1];
      end
    end
  end

  assign sweep_arrive = read_owner_sweep[3];
  assign feed_read_arrive = read_owner_feed[3];

  // dg/du queue ahead of the broadcast
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : gen_queue
    logic        entry_clk;
    logic [63:0] word;

    ledger_clock_gate u_gate (
      .clk(clk),
      .enable((sweep_arrive & (queue_tail == 2'(entry))) | rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= sram_read_data;
    end

    assign queue_word[entry] = word;
  end

  assign sweep_valid = queue_count != '0;
  assign sweep_word = queue_word[queue_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_inflight <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      queue_count <= queue_count + 2'(sweep_arrive) - 2'(sweep_pop);
      queue_inflight <= queue_inflight + 2'(sweep_request) - 2'(sweep_arrive);
      if (sweep_arrive) begin
        queue_tail <= queue_tail == 2'(QUEUE_DEPTH - 1) ? '0 : queue_tail + 1'b1;
      end
      if (sweep_pop) begin
        queue_head <= queue_head == 2'(QUEUE_DEPTH - 1) ? '0 : queue_head + 1'b1;
      end
    end
  end

  pop_needs_word : assert property (@(posedge clk) disable iff (rst) !sweep_pop || sweep_valid);

endmodule
