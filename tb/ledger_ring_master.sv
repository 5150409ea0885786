`timescale 1ns/1ps

module ledger_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [63:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [63:0] ring_out_data
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [11:0] RESERVED_PATTERN = 12'hA5C;
  localparam int RETURN_LIMIT = 8;
  localparam int RETRY_LIMIT = 400;
  localparam int CAPTURE_DEPTH = 16;

  int failures = 0;
  int refusals = 0;
  int losses = 0;
  bit active = 0;
  bit refusal_fails = 0;
  bit loss_allowed = 0;
  int core_spacing = 8;
  longint ring_cycle = 0;
  longint last_core_send = -1000;
  realtime node_time = 0.0;
  int since_fall = 0;
  bit previous_reset_n = 1'b1;

  logic [31:0] table_words [0:255];
  logic [31:0] loaded_table [0:255];
  bit table_valid = 0;

  logic [63:0] captured [0:CAPTURE_DEPTH-1];
  int captured_count = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int n = 0; n < 256; n++) begin
      table_words[n] = '0;
      loaded_table[n] = '0;
    end
    for (int n = 0; n < CAPTURE_DEPTH; n++) captured[n] = '0;
  end

  task automatic fail(input string text);
    failures++;
    if (failures <= 20) $display("FAIL %0.1f ns ring: %s", $realtime, text);
  endtask

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_rst_n !== 1'b1) since_fall <= previous_reset_n ? 1 : since_fall + 1;
    previous_reset_n <= (ring_rst_n === 1'b1);
  end

  // capture of returning packets
  always @(negedge ring_clk) begin
    if (active) begin
      if (ring_rst_n !== 1'b1 && !previous_reset_n && since_fall >= 3 && ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b while the ring domain is in reset", ring_out_valid));
      if ((ring_rst_n === 1'b1 || (!previous_reset_n && since_fall >= 3)) && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
        fail("ring_out_valid is unknown");
      if (ring_out_valid === 1'b1) begin
        if (captured_count < CAPTURE_DEPTH) captured[captured_count] = ring_out_data;
        captured_count++;
      end
    end
  end

  function automatic logic [63:0] make_packet(input logic [1:0] op, input logic [6:0] hops,
                                              input logic [8:0] address, input logic [31:0] data);
    return {op, 1'b0, 1'b0, hops, address, RESERVED_PATTERN, data};
  endfunction

  function automatic bit crosses_to_core(input logic [8:0] address);
    return address <= 9'h0FF || address == 9'h105;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // one packet out and back. it is driven for one ring cycle from a falling
  // edge, so the node takes it at the next rising edge (node_time).
  task automatic exchange(input logic [63:0] sent, input bit spaced, output logic [63:0] back,
                          output bit arrived);
    @(negedge ring_clk);
    if (spaced) begin
      while (ring_cycle < last_core_send + core_spacing) @(negedge ring_clk);
      last_core_send = ring_cycle;
    end
    if (captured_count != 0) begin
      fail($sformatf("%0d packets on ring_out that the master did not send, first %h",
                     captured_count, captured[0]));
      captured_count = 0;
    end
    ring_in_valid = 1'b1;
    ring_in_data = sent;
    node_time = $realtime + 5.0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    arrived = 0;
    back = '0;
    for (int cycle = 0; cycle < RETURN_LIMIT && !arrived; cycle++) begin
      @(posedge ring_clk);
      if (captured_count != 0) begin
        back = captured[0];
        for (int n = 1; n < CAPTURE_DEPTH; n++) captured[n-1] = captured[n];
        captured_count--;
        arrived = 1;
      end
    end
    if (!arrived) begin
      losses++;
      if (!loss_allowed) fail($sformatf("packet %h lost, no return within %0d ring cycles", sent, RETURN_LIMIT));
    end
  endtask

  // fields that an addressed node must leave as they were
  task automatic check_addressed(input logic [63:0] sent, input logic [63:0] back);
    if (back[63:62] !== sent[63:62] || back[59:53] !== sent[59:53] || back[52:44] !== sent[52:44]
        || back[43:32] !== sent[43:32])
      fail($sformatf("packet %h came back as %h: op, hops, address or reserved changed", sent, back));
    if (back[61] !== 1'b1)
      fail($sformatf("packet %h for this node came back without seen: %h", sent, back));
    if (sent[63:62] == OP_WRITE && back[31:0] !== sent[31:0])
      fail($sformatf("write packet %h came back with its data changed: %h", sent, back));
  endtask

  task automatic read(input logic [8:0] address, output logic [31:0] data);
    logic [63:0] sent;
    logic [63:0] back;
    bit arrived;
    bit done;
    sent = make_packet(OP_READ, 7'd0, address, 32'h5A5A_0F0F);
    data = '0;
    done = 0;
    for (int attempt = 0; attempt < 8 && !done; attempt++) begin
      exchange(sent, 1'b0, back, arrived);
      if (arrived) begin
        check_addressed(sent, back);
        if (back[60] !== 1'b1) fail($sformatf("read of 0x%03h refused: %h", address, back));
        data = back[31:0];
        done = 1;
      end
    end
    if (!done) fail($sformatf("read of 0x%03h lost on every attempt", address));
  endtask

  // refused core writes are sent again until accepted
  task automatic write(input logic [8:0] address, input logic [31:0] data, output bit accepted);
    logic [63:0] sent;
    logic [63:0] back;
    bit arrived;
    sent = make_packet(OP_WRITE, 7'd0, address, data);
    accepted = 0;
    for (int attempt = 0; attempt < RETRY_LIMIT && !accepted; attempt++) begin
      exchange(sent, crosses_to_core(address), back, arrived);
      if (arrived) begin
        check_addressed(sent, back);
        if (back[61] === 1'b1 && back[60] === 1'b1) accepted = 1;
        else if (!crosses_to_core(address))
          fail($sformatf("write of ring-side register 0x%03h refused: %h", address, back));
        else begin
          refusals++;
          if (refusal_fails)
            fail($sformatf("core write 0x%03h refused although spaced by %0d ring cycles", address, core_spacing));
        end
      end
    end
    if (!accepted) fail($sformatf("write of 0x%03h not accepted after %0d attempts", address, RETRY_LIMIT));
  endtask

  // one attempt only, for writes that a reset is about to cut
  task automatic write_once(input logic [8:0] address, input logic [31:0] data, output bit accepted);
    logic [63:0] sent;
    logic [63:0] back;
    bit arrived;
    sent = make_packet(OP_WRITE, 7'd0, address, data);
    exchange(sent, 1'b1, back, arrived);
    accepted = arrived && back[61] === 1'b1 && back[60] === 1'b1;
    if (arrived) check_addressed(sent, back);
  endtask

  // packets that the node must pass on: not for it, already seen, or not an access
  task automatic forward(input logic [63:0] sent, input logic [63:0] expected);
    logic [63:0] back;
    bit arrived;
    exchange(sent, 1'b0, back, arrived);
    if (arrived && back !== expected)
      fail($sformatf("packet %h should pass as %h, came back as %h", sent, expected, back));
  endtask

  task automatic expect_lost(input logic [63:0] sent);
    logic [63:0] back;
    bit arrived;
    bit allowed;
    allowed = loss_allowed;
    loss_allowed = 1;
    exchange(sent, 1'b0, back, arrived);
    loss_allowed = allowed;
    if (arrived) fail($sformatf("packet %h came back while the ring domain is in reset", sent));
  endtask

  task automatic read_table_file(input string name);
    $readmemh(name, table_words);
  endtask

  // writes only the words that differ from what the table already holds
  task automatic load_table();
    bit accepted;
    for (int n = 0; n < 256; n++) begin
      if (!table_valid || loaded_table[n] !== table_words[n]) begin
        write(n[8:0], table_words[n], accepted);
        loaded_table[n] = table_words[n];
      end
    end
    table_valid = 1;
  endtask

endmodule
