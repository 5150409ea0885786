module ledger_mlpb #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         op_valid,
  input  logic [1:0]   op_stream,
  input  logic [127:0] op_data,
  output logic [3:0]   op_credit,
  output logic         op_link_up,
  output logic         psr_req_valid,
  output logic [15:0]  psr_req_addr,
  input  logic         psr_req_ready,
  input  logic         psr_rsp_valid,
  input  logic [127:0] psr_rsp_data,
  output logic         psr_rsp_ready,
  output logic         psw_valid,
  output logic [15:0]  psw_addr,
  output logic [127:0] psw_data,
  input  logic         psw_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int WORDS = (LANES + 3) / 4;
  localparam int PREFETCH_DEPTH = 16 * WORDS;
  localparam int WRITE_DEPTH = 8 * WORDS;

  logic                   rst;
  logic                   ring_rst;

  logic                   crossing_request;
  logic                   crossing_control;
  logic [63:0]            crossing_payload;
  logic                   crossing_acknowledge;
  logic                   status_request;
  logic [10:0]            status_payload;
  logic                   status_acknowledge;
  logic                   table_write_valid;
  logic [7:0]             table_write_addr;
  logic [31:0]            table_write_data;
  logic                   table_write_done;
  logic                   job_start;
  logic [14:0]            cfg_width;
  logic [15:0]            cfg_features;
  logic [15:0]            cfg_psum_base;
  logic [15:0]            cfg_out_base;
  logic                   link_enable;
  logic                   busy;
  logic                   job_done;
  logic                   geometry_valid;
  logic [15:0]            stride;

  logic [3:0]             stream_valid;
  logic [3:0][127:0]      stream_data;
  logic [3:0]             stream_pop;
  logic                   down_valid;
  logic                   down_read;
  logic [127:0]           down_data;
  logic                   gateup_valid;
  logic                   gateup_read;
  logic [127:0]           gateup_data;
  logic                   preact_valid;
  logic [8:0]             preact_count;
  logic                   preact_read;
  logic [63:0]            preact_data;

  logic                   sequencer_idle;
  logic                   issue_active;
  logic                   issue_sweep;
  logic [15:0]            issue_pass;
  logic                   dy_load;
  logic [1:0]             dy_select;
  logic                   sweep_valid;
  logic [63:0]            sweep_word;
  logic                   sweep_pop;
  logic                   gradient_load;
  logic                   gradient_select;
  logic                   weight_valid;
  logic                   weight_consume;
  logic [LANES-1:0][15:0] weight_0;
  logic [LANES-1:0][15:0] weight_1;
  logic [15:0]            operand_0;
  logic [15:0]            operand_1;
  logic                   take;
  logic                   start_ready_next;
  logic [LANES-1:0][31:0] start_value;
  logic                   result;
  logic                   result_down;
  logic                   result_final;
  logic                   write_room_next;
  logic                   dh_room_next;

  logic [LANES-1:0]       lane_enable;
  logic [LANES-1:0]       lane_stall;
  logic [LANES-1:0]       lane_issue_valid;
  logic [LANES-1:0][3:0]  lane_issue_entry;
  logic [LANES-1:0]       lane_issue_first;
  logic [LANES-1:0]       lane_issue_external;
  logic [LANES-1:0]       lane_issue_last;
  logic [LANES-1:0]       lane_weight_load;
  logic [LANES-1:0]       lane_start_take;
  logic [LANES-1:0]       lane_result_valid;
  logic [LANES-1:0][3:0]  lane_result_entry;
  logic [LANES-1:0][31:0] lane_result_value;

  logic                   dh_write_valid;
  logic [6:0]             dh_write_addr;
  logic [63:0]            dh_write_data;
  logic                   dh_write_grant;
  logic                   feed_read_request;
  logic [6:0]             feed_read_addr;
  logic                   feed_read_grant;
  logic                   feed_read_arrive;
  logic                   feed_write_request;
  logic [6:0]             feed_write_addr;
  logic [63:0]            feed_write_data;
  logic                   feed_write_grant;
  logic                   derived;
  logic                   derived_region;
  logic                   dh_full;
  logic [1:0]             region_ready;
  logic                   sweep_reading;
  logic                   gradient_request;
  logic                   gradient_write;
  logic [6:0]             gradient_address;
  logic [63:0]            gradient_write_data;
  logic [63:0]            gradient_read_data;

  logic                   deriv_enable;
  logic                   deriv_in_valid;
  logic [6:0]             deriv_in_tag;
  logic [15:0]            deriv_in_g;
  logic [15:0]            deriv_in_u;
  logic [15:0]            deriv_in_dh;
  logic                   deriv_out_valid;
  logic [6:0]             deriv_out_tag;
  logic [15:0]            deriv_out_dg;
  logic [15:0]            deriv_out_du;
  logic                   table_read;
  logic [7:0]             table_addr;
  logic [31:0]            table_data;
  logic                   table_request;
  logic                   table_write;
  logic [7:0]             table_address;
  logic [31:0]            table_write_word;

  logic                   read_push_north;
  logic [15:0]            read_addr_north;
  logic                   read_push;
  logic [15:0]            read_addr;
  logic                   read_room;
  logic                   prefetch_valid;
  logic [127:0]           prefetch_data;
  logic                   prefetch_pop;
  logic                   write_push_north;
  logic [15:0]            write_addr_north;
  logic [127:0]           write_data_north;
  logic                   write_push;
  logic [15:0]            write_addr;
  logic [127:0]           write_data;
  logic [5:0]             write_free;
  logic                   pack_idle;

  // resets
  ledger_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst(rst)
  );

  ledger_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .rst(ring_rst)
  );

  // the flow stitches the chains after placement
  assign scan_out = '0;

  // register ring
  ledger_ring #(
    .LANES(LANES)
  ) u_ring (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .rst(rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .crossing_request(crossing_request),
    .crossing_control(crossing_control),
    .crossing_payload(crossing_payload),
    .crossing_acknowledge(crossing_acknowledge),
    .status_request(status_request),
    .status_payload(status_payload),
    .status_acknowledge(status_acknowledge)
  );

  ledger_ring_core u_ring_core (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ring_rst(ring_rst),
    .crossing_request(crossing_request),
    .crossing_control(crossing_control),
    .crossing_payload(crossing_payload),
    .crossing_acknowledge(crossing_acknowledge),
    .status_request(status_request),
    .status_payload(status_payload),
    .status_acknowledge(status_acknowledge),
    .table_write_valid(table_write_valid),
    .table_write_addr(table_write_addr),
    .table_write_data(table_write_data),
    .table_write_done(table_write_done),
    .start(job_start),
    .cfg_width(cfg_width),
    .cfg_features(cfg_features),
    .cfg_psum_base(cfg_psum_base),
    .cfg_out_base(cfg_out_base),
    .link_enable(link_enable),
    .busy(busy),
    .job_done(job_done)
  );

  ledger_job_control #(
    .LANES(LANES),
    .WRITE_DEPTH(WRITE_DEPTH)
  ) u_job_control (
    .clk(clk),
    .rst(rst),
    .start(job_start),
    .width(cfg_width),
    .sequencer_idle(sequencer_idle),
    .pack_idle(pack_idle),
    .write_transit(write_push_north | write_push),
    .write_free(write_free),
    .busy(busy),
    .job_done(job_done),
    .geometry_valid(geometry_valid),
    .stride(stride)
  );

  // operand port and buffers
  ledger_ingress u_ingress (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .link_enable(link_enable),
    .op_valid(op_valid),
    .op_stream(op_stream),
    .op_data(op_data),
    .op_credit(op_credit),
    .op_link_up(op_link_up),
    .stream_valid(stream_valid),
    .stream_data(stream_data),
    .stream_pop(stream_pop)
  );

  ledger_weight_buffer u_down_buffer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(stream_valid[1]),
    .in_data(stream_data[1]),
    .in_pop(stream_pop[1]),
    .out_valid(down_valid),
    .out_read(down_read),
    .out_data(down_data)
  );

  ledger_weight_buffer u_gateup_buffer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(stream_valid[2]),
    .in_data(stream_data[2]),
    .in_pop(stream_pop[2]),
    .out_valid(gateup_valid),
    .out_read(gateup_read),
    .out_data(gateup_data)
  );

  ledger_preact_buffer u_preact_buffer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(stream_valid[3]),
    .in_data(stream_data[3]),
    .in_pop(stream_pop[3]),
    .out_valid(preact_valid),
    .out_count(preact_count),
    .out_read(preact_read),
    .out_data(preact_data)
  );

  // lane control
  ledger_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .rst(rst),
    .job_start(job_start),
    .width(cfg_width),
    .features(cfg_features),
    .idle(sequencer_idle),
    .issue_active(issue_active),
    .issue_sweep(issue_sweep),
    .issue_pass(issue_pass),
    .dy_valid(stream_valid[0]),
    .dy_pop(stream_pop[0]),
    .dy_load(dy_load),
    .dy_select(dy_select),
    .sweep_valid(sweep_valid),
    .sweep_pop(sweep_pop),
    .gradient_load(gradient_load),
    .gradient_select(gradient_select),
    .weight_valid(weight_valid),
    .weight_consume(weight_consume),
    .take(take),
    .start_ready_next(start_ready_next),
    .result(result),
    .result_down(result_down),
    .result_final(result_final),
    .write_room_next(write_room_next),
    .dh_room_next(dh_room_next),
    .lane_enable(lane_enable),
    .lane_stall(lane_stall),
    .lane_issue_valid(lane_issue_valid),
    .lane_issue_entry(lane_issue_entry),
    .lane_issue_first(lane_issue_first),
    .lane_issue_external(lane_issue_external),
    .lane_issue_last(lane_issue_last),
    .lane_weight_load(lane_weight_load)
  );

  ledger_broadcast u_broadcast (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .dy_word(stream_data[0]),
    .dy_load(dy_load),
    .dy_select(dy_select),
    .gradient_word(sweep_word),
    .gradient_load(gradient_load),
    .gradient_select(gradient_select),
    .operand_0(operand_0),
    .operand_1(operand_1)
  );

  ledger_weight_feed #(
    .LANES(LANES)
  ) u_weight_feed (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .job_start(job_start),
    .width(cfg_width),
    .features(cfg_features),
    .down_valid(down_valid),
    .down_read(down_read),
    .down_data(down_data),
    .gateup_valid(gateup_valid),
    .gateup_read(gateup_read),
    .gateup_data(gateup_data),
    .consume(weight_consume),
    .weight_valid(weight_valid),
    .weight_0(weight_0),
    .weight_1(weight_1)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    ledger_lane u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .lane_enable(lane_enable[lane]),
      .stall(lane_stall[lane]),
      .issue_valid(lane_issue_valid[lane]),
      .issue_entry(lane_issue_entry[lane]),
      .issue_first(lane_issue_first[lane]),
      .issue_external(lane_issue_external[lane]),
      .issue_last(lane_issue_last[lane]),
      .operand_0(operand_0),
      .operand_1(operand_1),
      .weight_load(lane_weight_load[lane]),
      .weight_0(weight_0[lane]),
      .weight_1(weight_1[lane]),
      .start_take(lane_start_take[lane]),
      .start_value(start_value[lane]),
      .result_valid(lane_result_valid[lane]),
      .result_entry(lane_result_entry[lane]),
      .result_value(lane_result_value[lane])
    );
  end

  // dh back to the gradient buffer
  ledger_dh_staging #(
    .LANES(LANES)
  ) u_dh_staging (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .result(result & result_down),
    .result_token(lane_result_entry[0]),
    .lane_valid(lane_result_valid),
    .lane_value(lane_result_value),
    .room_next(dh_room_next),
    .write_valid(dh_write_valid),
    .write_addr(dh_write_addr),
    .write_data(dh_write_data),
    .write_grant(dh_write_grant)
  );

  // gradient buffer
  ledger_gradient_control #(
    .LANES(LANES)
  ) u_gradient_control (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .job_start(job_start),
    .width(cfg_width),
    .features(cfg_features),
    .dh_valid(dh_write_valid),
    .dh_addr(dh_write_addr),
    .dh_data(dh_write_data),
    .dh_grant(dh_write_grant),
    .feed_read_request(feed_read_request),
    .feed_read_addr(feed_read_addr),
    .feed_read_grant(feed_read_grant),
    .feed_read_arrive(feed_read_arrive),
    .feed_write_request(feed_write_request),
    .feed_write_addr(feed_write_addr),
    .feed_write_data(feed_write_data),
    .feed_write_grant(feed_write_grant),
    .derived(derived),
    .derived_region(derived_region),
    .dh_full(dh_full),
    .region_ready(region_ready),
    .sweep_reading(sweep_reading),
    .sweep_valid(sweep_valid),
    .sweep_word(sweep_word),
    .sweep_pop(sweep_pop),
    .sram_request(gradient_request),
    .sram_write(gradient_write),
    .sram_address(gradient_address),
    .sram_write_data(gradient_write_data),
    .sram_read_data(gradient_read_data)
  );

  ledger_sram_gradient u_gradient_sram (
    .clk(clk),
    .scan_en(scan_en),
    .request(gradient_request),
    .write(gradient_write),
    .address(gradient_address),
    .write_data(gradient_write_data),
    .read_data(gradient_read_data)
  );

  // derivative
  ledger_deriv_feeder #(
    .LANES(LANES)
  ) u_deriv_feeder (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .job_start(job_start),
    .features(cfg_features),
    .issue_active(issue_active),
    .issue_sweep(issue_sweep),
    .issue_pass(issue_pass),
    .preact_count(preact_count),
    .preact_read(preact_read),
    .preact_data(preact_data),
    .dh_full(dh_full),
    .region_ready(region_ready),
    .pace(sweep_reading),
    .read_request(feed_read_request),
    .read_addr(feed_read_addr),
    .read_grant(feed_read_grant),
    .read_arrive(feed_read_arrive),
    .read_data(gradient_read_data),
    .write_request(feed_write_request),
    .write_addr(feed_write_addr),
    .write_data(feed_write_data),
    .write_grant(feed_write_grant),
    .derived(derived),
    .derived_region(derived_region),
    .unit_enable(deriv_enable),
    .in_valid(deriv_in_valid),
    .in_tag(deriv_in_tag),
    .in_g(deriv_in_g),
    .in_u(deriv_in_u),
    .in_dh(deriv_in_dh),
    .out_valid(deriv_out_valid),
    .out_tag(deriv_out_tag),
    .out_dg(deriv_out_dg),
    .out_du(deriv_out_du)
  );

  ledger_deriv #(
    .TAG_BITS(7)
  ) u_deriv (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .unit_enable(deriv_enable),
    .in_valid(deriv_in_valid),
    .in_tag(deriv_in_tag),
    .in_g(deriv_in_g),
    .in_u(deriv_in_u),
    .in_dh(deriv_in_dh),
    .table_read(table_read),
    .table_addr(table_addr),
    .table_data(table_data),
    .out_valid(deriv_out_valid),
    .out_tag(deriv_out_tag),
    .out_dg(deriv_out_dg),
    .out_du(deriv_out_du)
  );

  // sigmoid table
  ledger_table_arbiter u_table_arbiter (
    .clk(clk),
    .rst(rst),
    .table_read(table_read),
    .table_addr(table_addr),
    .write_valid(table_write_valid),
    .write_addr(table_write_addr),
    .write_data(table_write_data),
    .write_done(table_write_done),
    .sram_request(table_request),
    .sram_write(table_write),
    .sram_address(table_address),
    .sram_write_data(table_write_word)
  );

  ledger_sram_table u_table_sram (
    .clk(clk),
    .scan_en(scan_en),
    .request(table_request),
    .write(table_write),
    .address(table_address),
    .write_data(table_write_word),
    .read_data(table_data)
  );

  // partial-sum traffic
  ledger_partial_feed #(
    .LANES(LANES),
    .PREFETCH_DEPTH(PREFETCH_DEPTH)
  ) u_partial_feed (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .job_start(job_start),
    .width(cfg_width),
    .features(cfg_features),
    .psum_base(cfg_psum_base),
    .geometry_valid(geometry_valid),
    .stride(stride),
    .read_room(read_room),
    .read_transit(read_push),
    .read_push(read_push_north),
    .read_addr(read_addr_north),
    .prefetch_valid(prefetch_valid),
    .prefetch_data(prefetch_data),
    .prefetch_pop(prefetch_pop),
    .take(take),
    .start_ready_next(start_ready_next),
    .start_value(start_value)
  );

  ledger_result_pack #(
    .LANES(LANES)
  ) u_result_pack (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .width(cfg_width),
    .psum_base(cfg_psum_base),
    .out_base(cfg_out_base),
    .stride(stride),
    .result(result & ~result_down),
    .result_final(result_final),
    .result_token(lane_result_entry[0]),
    .lane_valid(lane_result_valid),
    .lane_value(lane_result_value),
    .write_free(write_free),
    .write_transit(write_push),
    .write_room_next(write_room_next),
    .idle(pack_idle),
    .write_push(write_push_north),
    .write_addr(write_addr_north),
    .write_data(write_data_north)
  );

  // push registers at the south edge, beside the partial-sum port
  ledger_push_register #(
    .WIDTH(16)
  ) u_read_push_register (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(read_push_north),
    .in_data(read_addr_north),
    .out_valid(read_push),
    .out_data(read_addr)
  );

  ledger_push_register #(
    .WIDTH(144)
  ) u_write_push_register (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(write_push_north),
    .in_data({write_addr_north, write_data_north}),
    .out_valid(write_push),
    .out_data({write_addr, write_data})
  );

  ledger_psum #(
    .LANES(LANES),
    .PREFETCH_DEPTH(PREFETCH_DEPTH),
    .WRITE_DEPTH(WRITE_DEPTH)
  ) u_psum (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .psr_req_valid(psr_req_valid),
    .psr_req_addr(psr_req_addr),
    .psr_req_ready(psr_req_ready),
    .psr_rsp_valid(psr_rsp_valid),
    .psr_rsp_data(psr_rsp_data),
    .psr_rsp_ready(psr_rsp_ready),
    .psw_valid(psw_valid),
    .psw_addr(psw_addr),
    .psw_data(psw_data),
    .psw_ready(psw_ready),
    .read_push(read_push),
    .read_addr(read_addr),
    .read_room(read_room),
    .prefetch_valid(prefetch_valid),
    .prefetch_data(prefetch_data),
    .prefetch_pop(prefetch_pop),
    .write_push(write_push),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_free(write_free)
  );

  // assertions here and in the lanes wait for the first reset, because a simulation may start from random flip-flop values
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | rst;
  end

  // the sequencer's copy of the lane pipeline must agree with lane 0, which every visit reaches
  take_matches_lane : assert property (@(posedge clk) disable iff (rst || !reset_seen) take == lane_start_take[0]);
  result_matches_lane : assert property (@(posedge clk) disable iff (rst || !reset_seen) result == lane_result_valid[0]);

endmodule
