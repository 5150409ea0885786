module ledger_ring_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ring_rst,
  input  logic        crossing_request,
  input  logic        crossing_control,
  input  logic [63:0] crossing_payload,
  output logic        crossing_acknowledge,
  output logic        status_request,
  output logic [10:0] status_payload,
  input  logic        status_acknowledge,
  output logic        table_write_valid,
  output logic [7:0]  table_write_addr,
  output logic [31:0] table_write_data,
  input  logic        table_write_done,
  output logic        start,
  output logic [14:0] cfg_width,
  output logic [15:0] cfg_features,
  output logic [15:0] cfg_psum_base,
  output logic [15:0] cfg_out_base,
  output logic        link_enable,
  input  logic        busy,
  input  logic        job_done
);

  logic        ring_in_reset;
  logic        request_seen;
  logic        acknowledge_seen;
  logic        capture;
  logic        captured;
  logic        held_control;
  logic [63:0] held_payload;
  logic        held_clk;
  logic        config_clk;
  logic        evaluate;
  logic        start_command;
  logic        legal;
  logic        start_accept;
  logic        start_refused;
  logic        core_abandoned;
  logic [7:0]  jobs_done;
  logic [10:0] status_now;
  logic        publish_open;
  logic        republish;
  logic        publish;

  // ring-domain flags
  ledger_sync u_ring_reset_sync (
    .clk(clk),
    .d(ring_rst),
    .q(ring_in_reset)
  );

  ledger_sync u_request_sync (
    .clk(clk),
    .d(crossing_request),
    .q(request_seen)
  );

  ledger_sync u_acknowledge_sync (
    .clk(clk),
    .d(status_acknowledge),
    .q(acknowledge_seen)
  );

  // held request data, captured once the synchronized request is seen
  assign capture = request_seen & ~crossing_acknowledge & ~captured & ~ring_in_reset;

  ledger_clock_gate u_held_gate (
    .clk(clk),
    .enable(capture | rst),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_control <= crossing_control;
    held_payload <= crossing_payload;
  end

  // table write and START
  assign table_write_valid = captured & ~held_control;
  assign table_write_addr = held_payload[39:32];
  assign table_write_data = held_payload[31:0];
  assign evaluate = captured & held_control;
  assign start_command = held_payload[63];
  assign legal = (held_payload[50:48] == 3'd0) & (held_payload[62:48] >= 15'd64) & (held_payload[62:48] <= 15'd16384)
               & (held_payload[47:32] != 16'd0);

  // the acknowledge is raised only once the write or START has taken effect
  // a table write already handed to the top stays valid through a ring reset until it is done
  always_ff @(posedge clk) begin
    if (rst) begin
      captured <= 1'b0;
      crossing_acknowledge <= 1'b0;
    end else if (capture) begin
      captured <= 1'b1;
    end else if (evaluate | (table_write_valid & table_write_done)) begin
      captured <= 1'b0;
      crossing_acknowledge <= 1'b1;
    end else if (~request_seen | ring_in_reset) begin
      crossing_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_accept <= 1'b0;
      start <= 1'b0;
      link_enable <= 1'b0;
      start_refused <= 1'b0;
      core_abandoned <= 1'b0;
      jobs_done <= '0;
    end else begin
      start_accept <= evaluate & start_command & legal & ~busy;
      start <= start_accept;
      if (start_accept) begin
        link_enable <= 1'b1;
      end
      if (start_accept) begin
        start_refused <= 1'b0;
      end else if (evaluate & start_command & ~(legal & ~busy)) begin
        start_refused <= 1'b1;
      end
      if (start_accept) begin
        core_abandoned <= 1'b0;
      end else if (ring_in_reset & publish_open) begin
        core_abandoned <= 1'b1;
      end
      if (job_done) begin
        jobs_done <= jobs_done + 1'b1;
      end
    end
  end

  // job configuration, copied at the accepted START
  ledger_clock_gate u_config_gate (
    .clk(clk),
    .enable(start_accept | rst),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg_width <= '0;
      cfg_features <= '0;
      cfg_psum_base <= '0;
      cfg_out_base <= '0;
    end else begin
      cfg_width <= held_payload[62:48];
      cfg_features <= held_payload[47:32];
      cfg_psum_base <= held_payload[31:16];
      cfg_out_base <= held_payload[15:0];
    end
  end

  // status publish
  // every core or ring reset forces a publish, so the ring never keeps a stale copy
  assign status_now = {jobs_done, start_refused, core_abandoned, busy};
  assign publish_open = status_request | acknowledge_seen;
  assign publish = ~rst & ~ring_in_reset & ~publish_open & (republish | (status_now != status_payload));

  always_ff @(posedge clk) begin
    if (rst) begin
      status_request <= 1'b0;
      republish <= 1'b1;
    end else if (ring_in_reset) begin
      status_request <= 1'b0;
      republish <= 1'b1;
    end else if (publish) begin
      status_request <= 1'b1;
      republish <= 1'b0;
    end else if (acknowledge_seen) begin
      status_request <= 1'b0;
    end
  end

  // the held status has no reset, so it stays stable while the ring may still capture it across a core reset
  always_ff @(posedge clk) begin
    if (publish) begin
      status_payload <= status_now;
    end
  end

endmodule
