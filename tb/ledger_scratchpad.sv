`timescale 1ns/1ps

module ledger_scratchpad (
  input  logic         clk,
  input  logic         psr_req_valid,
  input  logic [15:0]  psr_req_addr,
  output logic         psr_req_ready,
  output logic         psr_rsp_valid,
  output logic [127:0] psr_rsp_data,
  input  logic         psr_rsp_ready,
  input  logic         psw_valid,
  input  logic [15:0]  psw_addr,
  input  logic [127:0] psw_data,
  output logic         psw_ready
);

  localparam int WORDS = 65536;
  localparam int RECORDS = 32768;
  localparam int PENDING = 256;
  localparam int MAXIMUM_LATENCY = 64;
  localparam logic [127:0] STALE = 128'hDEAD_BEEF_0BAD_F00D_DEAD_BEEF_0BAD_F00D;

  logic [127:0] memory [0:WORDS-1];
  bit partial [0:WORDS-1];
  int reads [0:WORDS-1];
  int writes [0:WORDS-1];

  logic [143:0] records [0:RECORDS-1];
  logic [127:0] expect_data [0:RECORDS-1];
  int expect_link [0:RECORDS-1];
  int expect_head [0:WORDS-1];
  int expect_tail [0:WORDS-1];

  logic [127:0] pending_data [0:PENDING-1];
  longint pending_start [0:PENDING-1];
  int pending_target [0:PENDING-1];
  int pending_first = 0;
  int pending_count = 0;

  int failures = 0;
  bit active = 0;
  bit discard_writes = 0;
  bit stall_writes = 0;
  bit random_ready = 0;
  int latency_minimum = 14;
  int latency_maximum = 14;
  int expected_left = 0;
  int records_per_pass = 1;
  int write_count = 0;
  int read_count = 0;
  int discarded = 0;
  longint cycle = 0;
  longint last_write_cycle = 0;
  realtime last_write_time = 0.0;
  longint allowed_cycles = 0;
  int low_run = 0;

  // ready driven in the last two cycles, and psr_rsp_ready seen in them
  bit request_ready_history [0:1];
  bit write_ready_history [0:1];
  bit response_ready_history [0:1];

  initial begin
    psr_req_ready = 1'b0;
    psr_rsp_valid = 1'b0;
    psr_rsp_data = '0;
    psw_ready = 1'b0;
    for (int n = 0; n < 2; n++) begin
      request_ready_history[n] = 0;
      write_ready_history[n] = 0;
      response_ready_history[n] = 0;
    end
    for (int n = 0; n < PENDING; n++) begin
      pending_data[n] = '0;
      pending_start[n] = 0;
      pending_target[n] = 0;
    end
    clear();
  end

  task automatic fail(input string text);
    failures++;
    if (failures <= 20) $display("FAIL %0.1f ns scratchpad: %s", $realtime, text);
  endtask

  task automatic clear();
    for (int n = 0; n < WORDS; n++) begin
      memory[n] = '0;
      partial[n] = 0;
      reads[n] = 0;
      writes[n] = 0;
      expect_head[n] = -1;
      expect_tail[n] = -1;
    end
    expected_left = 0;
  endtask

  // memory from the init records, and one queue of expected data per
  // address in file order, since the order of writes within a pass is free
  task automatic load(input string prefix, input int init_count, input int expect_count,
                      input int per_pass);
    int address;
    clear();
    if (init_count > RECORDS || expect_count > RECORDS) begin
      fail($sformatf("case has %0d init and %0d expect records, capacity is %0d",
                     init_count, expect_count, RECORDS));
      return;
    end
    records_per_pass = per_pass;
    if (init_count > 0) $readmemh({prefix, ".init.hex"}, records, 0, init_count - 1);
    for (int n = 0; n < init_count; n++) begin
      address = records[n][143:128];
      memory[address] = records[n][127:0];
      partial[address] = 1;
    end
    if (expect_count > 0) $readmemh({prefix, ".expect.hex"}, records, 0, expect_count - 1);
    for (int n = 0; n < expect_count; n++) begin
      address = records[n][143:128];
      expect_data[n] = records[n][127:0];
      expect_link[n] = -1;
      if (expect_head[address] < 0) expect_head[address] = n;
      else expect_link[expect_tail[address]] = n;
      expect_tail[address] = n;
    end
    expected_left = expect_count;
  endtask

  // responses held for a job cut by reset carry a marker from now on, so a
  // block that takes one gives wrong results
  task automatic mark_stale();
    for (int n = 0; n < pending_count; n++) pending_data[(pending_first + n) % PENDING] = STALE;
  endtask

  task automatic check_counts(input int passes);
    int wrong;
    wrong = 0;
    for (int address = 0; address < WORDS; address++) begin
      if (partial[address] && (reads[address] != passes || writes[address] != passes - 1)) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("partial 0x%04h read %0d and written %0d times, expected %0d and %0d",
                         address, reads[address], writes[address], passes, passes - 1));
      end
    end
    if (wrong > 4) fail($sformatf("%0d partial words in all with wrong read or write counts", wrong));
  endtask

  task automatic take_write(input int address, input logic [127:0] data);
    int record;
    write_count++;
    last_write_cycle = cycle;
    last_write_time = $realtime;
    if (discard_writes) begin
      discarded++;
      return;
    end
    if (partial[address] && reads[address] != writes[address] + 1)
      fail($sformatf("write of partial 0x%04h after %0d reads and %0d writes", address,
                     reads[address], writes[address]));
    writes[address]++;
    memory[address] = data;
    record = expect_head[address];
    if (record < 0) begin
      fail($sformatf("unexpected write to 0x%04h: %h", address, data));
      return;
    end
    expect_head[address] = expect_link[record];
    expected_left--;
    if (data !== expect_data[record])
      fail($sformatf("write to 0x%04h (record %0d, pass %0d): expected %h seen %h", address, record,
                     record / records_per_pass, expect_data[record], data));
  endtask

  task automatic take_request(input int address);
    int slot;
    read_count++;
    if (!partial[address]) fail($sformatf("read of 0x%04h, which is not a partial of the job", address));
    else if (reads[address] != writes[address])
      fail($sformatf("read of partial 0x%04h after %0d reads and %0d writes", address,
                     reads[address], writes[address]));
    reads[address]++;
    if (pending_count >= PENDING) begin
      fail("more than 256 reads outstanding");
      return;
    end
    slot = (pending_first + pending_count) % PENDING;
    pending_data[slot] = memory[address];
    pending_start[slot] = allowed_cycles;
    pending_target[slot] = $urandom_range(latency_maximum, latency_minimum);
    pending_count++;
  endtask

  function automatic bit random_level();
    if (low_run > 0) begin
      low_run--;
      return 0;
    end
    if ($urandom_range(199, 0) == 0) begin
      low_run = $urandom_range(80, 20);
      return 0;
    end
    return $urandom_range(99, 0) < 60;
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    bit response_allowed;
    bit next_request_ready;
    bit next_write_ready;
    int slot;
    if (active) begin

      // a response may go out in this cycle if psr_rsp_ready allowed it two
      // cycles ago, and latency counts only such cycles
      response_allowed = response_ready_history[1];
      if (response_allowed) allowed_cycles++;

      // beats presented in this cycle
      if (psw_valid === 1'b1) begin
        if (!write_ready_history[1])
          fail($sformatf("psw beat to 0x%04h without psw_ready two cycles earlier", psw_addr));
        take_write(psw_addr, psw_data);
      end
      if (psr_req_valid === 1'b1) begin
        if (!request_ready_history[1])
          fail($sformatf("read request of 0x%04h without psr_req_ready two cycles earlier", psr_req_addr));
        take_request(psr_req_addr);
      end

      // response in request order
      psr_rsp_valid = 1'b0;
      psr_rsp_data = '0;
      if (response_allowed && pending_count > 0) begin
        slot = pending_first;
        if (allowed_cycles - pending_start[slot] > MAXIMUM_LATENCY)
          fail("bench scratchpad missed its maximum response latency");
        if (allowed_cycles - pending_start[slot] >= pending_target[slot]) begin
          psr_rsp_valid = 1'b1;
          psr_rsp_data = pending_data[slot];
          pending_first = (pending_first + 1) % PENDING;
          pending_count--;
        end
      end
      response_ready_history[1] = response_ready_history[0];
      response_ready_history[0] = (psr_rsp_ready === 1'b1);

      // ready for this cycle
      next_request_ready = random_ready ? ($urandom_range(99, 0) < 60) : 1'b1;
      next_write_ready = random_ready ? random_level() : 1'b1;
      if (stall_writes) next_write_ready = 0;
      psr_req_ready = next_request_ready;
      psw_ready = next_write_ready;
      request_ready_history[1] = request_ready_history[0];
      request_ready_history[0] = next_request_ready;
      write_ready_history[1] = write_ready_history[0];
      write_ready_history[0] = next_write_ready;
    end
  end

endmodule
