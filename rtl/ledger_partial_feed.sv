module ledger_partial_feed #(
  parameter int LANES = 4,
  parameter int PREFETCH_DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   job_start,
  input  logic [14:0]            width,
  input  logic [15:0]            features,
  input  logic [15:0]            psum_base,
  input  logic                   geometry_valid,
  input  logic [15:0]            stride,
  input  logic                   read_room,
  input  logic                   read_transit,
  output logic                   read_push,
  output logic [15:0]            read_addr,
  input  logic                   prefetch_valid,
  input  logic [127:0]           prefetch_data,
  output logic                   prefetch_pop,
  input  logic                   take,
  output logic                   start_ready_next,
  output logic [LANES-1:0][31:0] start_value
);

  localparam int WORDS = (LANES + 3) / 4;
  localparam int RESERVED_BITS = $clog2(PREFETCH_DEPTH + 1);

  logic                     walk_active;
  logic                     walk_sweep;
  logic [15:0]              walk_pass;
  logic                     walk_last_pass;
  logic [2:0]               walk_pass_features;
  logic                     pass_end;
  logic                     pass_open;
  logic [15:0]              address;
  logic                     request;
  logic                     room_before;
  logic                     room_left;
  logic [RESERVED_BITS-1:0] reserved;
  logic [1:0]               slot_count;
  logic [1:0]               slot_kept;
  logic [WORDS-1:0][127:0]  slot;

  ledger_phase_walk #(
    .LANES(LANES),
    .SWEEPS_ONLY(1'b1)
  ) u_walk (
    .clk(clk),
    .rst(rst),
    .start(job_start),
    .step(request & pass_end),
    .features(features),
    .active(walk_active),
    .sweep(walk_sweep),
    .pass(walk_pass),
    .last_pass(walk_last_pass),
    .pass_features(walk_pass_features)
  );

  ledger_psum_address #(
    .LANES(LANES)
  ) u_address (
    .clk(clk),
    .rst(rst),
    .restart(request & ~pass_open),
    .base(psum_base),
    .token_pairs(1'b0),
    .width(width),
    .stride(stride),
    .step(request),
    .address(address),
    .pass_end(pass_end)
  );

  // read requests
  // every request holds a prefetch slot from its push until its word is taken, so the fifo never overflows
  // a push reaches u_psum two cycles after this decision, so the pushes still in transit must fit in the room
  // that read_room in this cycle and the one before promise together
  assign room_left = 2'(read_push) + 2'(read_transit) <= 2'(room_before);
  assign request = walk_active & geometry_valid & (reserved != RESERVED_BITS'(PREFETCH_DEPTH)) & read_room & room_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      read_push <= 1'b0;
      room_before <= 1'b0;
      pass_open <= 1'b0;
    end else begin
      reserved <= reserved + RESERVED_BITS'(request) - RESERVED_BITS'(prefetch_pop);
      read_push <= request;
      room_before <= read_room;
      if (request) begin
        pass_open <= ~pass_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      read_addr <= address;
    end
  end

  // start slot, one token's words ahead of the lanes
  assign slot_kept = take ? 2'd0 : slot_count;
  assign prefetch_pop = prefetch_valid & (slot_kept != 2'(WORDS));
  assign start_ready_next = slot_kept + 2'(prefetch_pop) == 2'(WORDS);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_kept + 2'(prefetch_pop);
    end
  end

  for (genvar word = 0; word < WORDS; word++) begin : gen_slot
    logic slot_clk;

    ledger_clock_gate u_gate (
      .clk(clk),
      .enable((prefetch_pop & (slot_kept == 2'(word))) | rst),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot[word] <= prefetch_data;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    assign start_value[lane] = slot[lane/4][32*(lane%4) +: 32];
  end

  // assertions wait for the first reset, because a simulation may start from random flip-flop values
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | rst;
  end

  take_needs_slot : assert property (@(posedge clk) disable iff (rst || !reset_seen) !take || (slot_count == 2'(WORDS)));

endmodule
