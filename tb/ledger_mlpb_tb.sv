`timescale 1ns/1ps

module ledger_mlpb_tb;

  localparam logic [8:0] INFO = 9'h100;
  localparam logic [8:0] WIDTH = 9'h101;
  localparam logic [8:0] FEATURES = 9'h102;
  localparam logic [8:0] PSUM_BASE = 9'h103;
  localparam logic [8:0] OUT_BASE = 9'h104;
  localparam logic [8:0] CONTROL = 9'h105;
  localparam logic [8:0] STATUS = 9'h106;

  localparam logic [31:0] BUSY = 32'h01;
  localparam logic [31:0] CORE_IN_RESET = 32'h02;
  localparam logic [31:0] RING_ABANDONED = 32'h04;
  localparam logic [31:0] CORE_ABANDONED = 32'h08;
  localparam logic [31:0] START_REFUSED = 32'h10;
  localparam logic [31:0] JOBS_DONE = 32'hFF00;
  localparam logic [31:0] STATUS_BITS = 32'hFF1F;

  localparam real RESET_NS = 100.0;
  localparam int STATUS_LAG = 16;
  localparam real FIGURE_LIMIT = 25.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real period_ns = 1.0;

  logic         op_valid;
  logic [1:0]   op_stream;
  logic [127:0] op_data;
  logic [3:0]   op_credit;
  logic         op_link_up;
  logic         psr_req_valid;
  logic [15:0]  psr_req_addr;
  logic         psr_req_ready;
  logic         psr_rsp_valid;
  logic [127:0] psr_rsp_data;
  logic         psr_rsp_ready;
  logic         psw_valid;
  logic [15:0]  psw_addr;
  logic [127:0] psw_data;
  logic         psw_ready;
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  ledger_mlpb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_valid       (op_valid),
    .op_stream      (op_stream),
    .op_data        (op_data),
    .op_credit      (op_credit),
    .op_link_up     (op_link_up),
    .psr_req_valid  (psr_req_valid),
    .psr_req_addr   (psr_req_addr),
    .psr_req_ready  (psr_req_ready),
    .psr_rsp_valid  (psr_rsp_valid),
    .psr_rsp_data   (psr_rsp_data),
    .psr_rsp_ready  (psr_rsp_ready),
    .psw_valid      (psw_valid),
    .psw_addr       (psw_addr),
    .psw_data       (psw_data),
    .psw_ready      (psw_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ledger_router router (
    .clk        (clk),
    .rst_n      (rst_n),
    .op_valid   (op_valid),
    .op_stream  (op_stream),
    .op_data    (op_data),
    .op_credit  (op_credit),
    .op_link_up (op_link_up)
  );

  ledger_scratchpad scratchpad (
    .clk           (clk),
    .psr_req_valid (psr_req_valid),
    .psr_req_addr  (psr_req_addr),
    .psr_req_ready (psr_req_ready),
    .psr_rsp_valid (psr_rsp_valid),
    .psr_rsp_data  (psr_rsp_data),
    .psr_rsp_ready (psr_rsp_ready),
    .psw_valid     (psw_valid),
    .psw_addr      (psw_addr),
    .psw_data      (psw_data),
    .psw_ready     (psw_ready)
  );

  ledger_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  ledger_port_checker ports (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_credit      (op_credit),
    .op_link_up     (op_link_up),
    .psr_req_valid  (psr_req_valid),
    .psr_req_addr   (psr_req_addr),
    .psr_rsp_ready  (psr_rsp_ready),
    .psw_valid      (psw_valid),
    .psw_addr       (psw_addr),
    .psw_data       (psw_data),
    .ring_out_valid (ring_out_valid)
  );

  // models drive the block's inputs and sample its outputs at the falling
  // edge of their clock, so a netlist without delays sees no race.

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the ring clock starts at an odd offset, so its edges never meet those of clk
  initial begin
    #3.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  int failures = 0;
  bit finished = 0;
  longint cycle = 0;
  real watchdog_ns = 200000.0;
  string test_name = "workload";
  int lanes = 0;
  int jobs_done = 0;

  string case_prefix = "";
  logic [31:0] case_config [0:15];
  int case_width = 0;
  int case_features = 0;
  int case_psum_base = 0;
  int case_out_base = 0;
  int case_passes = 0;
  int case_groups = 0;
  int case_step_words = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    failures++;
    if (failures <= 20) $display("FAIL %0.1f ns %s: %s", $realtime, test_name, text);
  endtask

  task automatic finish_run();
    int total;
    if (finished) return;
    finished = 1;
    total = failures + router.failures + scratchpad.failures + ring.failures + ports.failures;
    $display("%s: %0d failures (bench %0d, router %0d, scratchpad %0d, ring %0d, ports %0d)", test_name,
             total, failures, router.failures, scratchpad.failures, ring.failures, ports.failures);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #1.0;
    while ($realtime < watchdog_ns) #1000.0;
    fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
    finish_run();
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // resets are asynchronous at the pins, so they change a little after a clock edge
  task automatic core_reset_fall();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    ports.link_allowed = 0;
  endtask

  task automatic core_reset_rise();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    jobs_done = 0;
  endtask

  // both resets are low from power-up with both clocks running. nothing is
  // judged until the synchronizers have passed the reset.
  task automatic boot(input bit read_info);
    #(RESET_NS / 2.0);
    router.active = 1;
    scratchpad.active = 1;
    ring.active = 1;
    ports.active = 1;
    #(RESET_NS / 2.0);
    ring_rst_n = 1'b1;
    #2.6;
    rst_n = 1'b1;
    ring.wait_cycles(4);
    if (read_info) read_lanes();
  endtask

  task automatic read_lanes();
    logic [31:0] info;
    ring.read(INFO, info);
    lanes = info[7:0];
    if (info[15:8] != 8'd4 || info[23:16] != 8'd64 || info[31:24] != 8'd0)
      fail($sformatf("INFO is %h: staging depth %0d, response latency %0d", info, info[15:8], info[23:16]));
    if (lanes < 3 || lanes > 6) fail($sformatf("INFO gives LANES = %0d", lanes));
  endtask

  function automatic bit file_exists(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic int ceiling(input int number, input int divisor);
    return (number + divisor - 1) / divisor;
  endfunction

  task automatic open_case(input string name, output bit found);
    string suffixes [0:7];
    int groups;
    int step_words;
    int passes;
    int per_pass;
    suffixes = '{".config.hex", ".table.hex", ".s0.hex", ".s1.hex", ".s2.hex", ".s3.hex",
                 ".init.hex", ".expect.hex"};
    case_prefix = $sformatf("tests/cases/%s_L%0d", name, lanes);
    found = 1;
    for (int n = 0; n < 8; n++) begin
      if (!file_exists({case_prefix, suffixes[n]})) begin
        fail($sformatf("case file %s%s is missing", case_prefix, suffixes[n]));
        found = 0;
      end
    end
    if (!found) return;
    for (int n = 0; n < 16; n++) case_config[n] = '0;
    $readmemh({case_prefix, ".config.hex"}, case_config);
    case_width = case_config[1];
    case_features = case_config[2];
    case_psum_base = case_config[3];
    case_out_base = case_config[4];
    case_passes = case_config[5];
    case_groups = case_config[6];
    case_step_words = case_config[7];
    passes = ceiling(case_features, lanes);
    groups = ceiling(case_width, lanes);
    step_words = ceiling(lanes, 4);
    per_pass = 16 * groups * step_words;
    if (case_config[0] != lanes || case_passes != passes || case_groups != groups
        || case_step_words != step_words || case_config[12] != per_pass
        || case_config[13] != per_pass * (passes - 1) + per_pass / 2
        || case_config[14] != per_pass / 2 || case_config[8] != 2 * case_width * passes
        || case_config[11] != 16 * step_words * passes) begin
      fail($sformatf("case %s does not fit LANES = %0d: config %0d %0d %0d %0d %0d %0d %0d %0d", case_prefix,
                     lanes, case_config[0], case_config[1], case_config[2], case_config[5], case_config[6],
                     case_config[7], case_config[12], case_config[13]));
      found = 0;
    end
  endtask

  task automatic load_job();
    router.append(case_prefix, case_config[8], case_config[9], case_config[10], case_config[11]);
    scratchpad.load(case_prefix, case_config[12], case_config[13], 16 * case_groups * case_step_words);
  endtask

  task automatic load_table();
    ring.read_table_file({case_prefix, ".table.hex"});
    ring.load_table();
  endtask

  task automatic write_register(input logic [8:0] address, input logic [31:0] data);
    bit accepted;
    ring.write(address, data, accepted);
  endtask

  task automatic check_register(input logic [8:0] address, input logic [31:0] expected);
    logic [31:0] data;
    ring.read(address, data);
    if (data !== expected) fail($sformatf("register 0x%03h reads %h, expected %h", address, data, expected));
  endtask

  task automatic configure(input int width, input int features, input int psum_base, input int out_base);
    write_register(WIDTH, width);
    write_register(FEATURES, features);
    write_register(PSUM_BASE, psum_base);
    write_register(OUT_BASE, out_base);
    check_register(WIDTH, width & 32'h7FFF);
    check_register(FEATURES, features & 32'hFFFF);
    check_register(PSUM_BASE, psum_base & 32'hFFFF);
    check_register(OUT_BASE, out_base & 32'hFFFF);
  endtask

  task automatic configure_case();
    configure(case_width, case_features, case_psum_base, case_out_base);
  endtask

  // STATUS may lag the core by up to twelve ring cycles, so it is read until
  // it matches or the lag has passed
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int ring_cycles,
                             input string what);
    logic [31:0] status;
    longint limit;
    limit = ring.ring_cycle + ring_cycles;
    ring.read(STATUS, status);
    while ((status & mask) !== (expected & mask) && ring.ring_cycle < limit) ring.read(STATUS, status);
    if ((status & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, status, expected, mask));
    if ((status & ~STATUS_BITS) !== 32'h0) fail($sformatf("STATUS %h has unused bits set", status));
  endtask

  task automatic start_job();
    bit accepted;
    realtime limit;
    router.restart_measure();
    ring.write(CONTROL, 32'h1, accepted);
    ports.link_allowed = 1;
    limit = $realtime + 300.0;
    while (op_link_up !== 1'b1 && $realtime < limit) @(posedge clk);
    if (op_link_up !== 1'b1) fail("op_link_up did not rise within 30 ring cycles of START");
    wait_status(BUSY | START_REFUSED | CORE_ABANDONED, BUSY, 2 * STATUS_LAG, "accepted START");
  endtask

  task automatic refused_start(input string reason);
    bit accepted;
    logic [31:0] status;
    int reads_before;
    int writes_before;
    reads_before = scratchpad.read_count;
    writes_before = scratchpad.write_count;
    ring.write(CONTROL, 32'h1, accepted);
    wait_status(START_REFUSED, START_REFUSED, 2 * STATUS_LAG, reason);
    wait_cycles(200);
    ring.read(STATUS, status);
    if ((status & (BUSY | JOBS_DONE)) !== (jobs_done << 8))
      fail($sformatf("%s: STATUS %h after the refused START, JOBS_DONE should stay %0d", reason, status, jobs_done));
    if (scratchpad.read_count != reads_before || scratchpad.write_count != writes_before)
      fail($sformatf("%s: partial-sum traffic after a refused START", reason));
  endtask

  task automatic finish_job(input int timeout_cycles);
    longint limit;
    limit = cycle + timeout_cycles;
    while (scratchpad.expected_left > 0 && cycle < limit) @(posedge clk);
    if (scratchpad.expected_left > 0) begin
      fail($sformatf("job %s incomplete after %0d cycles: %0d expected writes missing", case_prefix,
                     timeout_cycles, scratchpad.expected_left));
      finish_run();
    end
    jobs_done++;
    wait_status(BUSY | JOBS_DONE, (jobs_done % 256) << 8, STATUS_LAG, "job end");
    scratchpad.check_counts(case_passes);
  endtask

  // every word taken and every credit back
  task automatic check_drained();
    wait_cycles(40);
    if (!router.drained())
      fail($sformatf("after the job: words sent %0d %0d %0d %0d of %0d %0d %0d %0d, credits %0d %0d %0d %0d",
                     router.sent[0], router.sent[1], router.sent[2], router.sent[3], router.loaded[0],
                     router.loaded[1], router.loaded[2], router.loaded[3], router.credits[0],
                     router.credits[1], router.credits[2], router.credits[3]));
  endtask

  function automatic int job_timeout();
    return 80 * case_passes * case_width + 20000;
  endfunction

  task automatic run_case(input string name);
    bit found;
    open_case(name, found);
    if (!found) finish_run();
    run_open_case();
  endtask

  task automatic run_open_case();
    ring.refusal_fails = 1;
    load_table();
    configure_case();
    load_job();
    start_job();
    finish_job(job_timeout());
    check_drained();
  endtask

  task automatic print_window(input realtime from_ns, input realtime to_ns);
    $display("FIGURE power_from_ns %0d", longint'(from_ns));
    $display("FIGURE power_to_ns %0d", longint'(to_ns));
  endtask

  task automatic test_workload();
    real per_width;
    longint cycles;
    watchdog_ns = 60000.0 + 150000.0 * period_ns;
    boot(1);
    run_case("workload");
    cycles = scratchpad.last_write_cycle - router.first_send_cycle;
    per_width = real'(cycles) / real'(case_passes) / real'(case_width);
    $display("FIGURE cycles_per_width %0.2f", per_width);
    print_window(router.first_send_time, scratchpad.last_write_time);
    if (per_width > FIGURE_LIMIT) fail($sformatf("cycles_per_width %0.2f is above %0.1f", per_width, FIGURE_LIMIT));
  endtask

  // every stream at half the rate that the lanes need
  task automatic test_half_load();
    int step_words;
    bit found;
    watchdog_ns = 60000.0 + 300000.0 * period_ns;
    boot(1);
    open_case("workload", found);
    if (!found) finish_run();
    step_words = ceiling(lanes, 4);
    router.interval[0] = 8;
    router.interval[1] = 32 / step_words;
    router.interval[2] = 32 / step_words;
    router.interval[3] = 3 * case_width / step_words;
    run_open_case();
    print_window(router.first_send_time, scratchpad.last_write_time);
  endtask

  task automatic test_idle();
    realtime from_ns;
    watchdog_ns = 40000.0 + 10000.0 * period_ns;
    boot(0);
    from_ns = $realtime;
    ports.quiet = 1;
    wait_cycles(4000);
    ports.quiet = 0;
    print_window(from_ns, $realtime);
    if (scratchpad.read_count != 0 || scratchpad.write_count != 0 || router.offered != 0)
      fail("traffic in the idle run");
    read_lanes();
    wait_status(STATUS_BITS, 32'h0, STATUS_LAG, "idle");
  endtask

  task automatic test_backpressure();
    watchdog_ns = 80000.0 + 60000.0 * period_ns;
    boot(1);
    scratchpad.random_ready = 1;
    scratchpad.latency_minimum = 2;
    scratchpad.latency_maximum = 64;
    router.back_to_back = 1;
    run_case("small");
    run_case("partial");
  endtask

  // the wide pass has over 1,024 pairs and over 512 column groups
  task automatic test_single();
    watchdog_ns = 60000.0 + 90000.0 * period_ns;
    boot(1);
    run_case("single");
    run_case("wide");
  endtask

  task automatic test_partial();
    watchdog_ns = 60000.0 + 30000.0 * period_ns;
    boot(1);
    run_case("partial");
  endtask

  task automatic test_numeric();
    watchdog_ns = 60000.0 + 20000.0 * period_ns;
    boot(1);
    run_case("numeric");
  endtask

  // a core reset cuts reset_a. the new job is set up on the ring side while
  // the core is in reset, and its first operand word and its START are
  // offered in the first cycle after rst_n rises.
  task automatic cut_and_restart(input bit during_sweep);
    bit found;
    bit accepted;
    realtime fall_time;
    int held;
    watchdog_ns = 80000.0 + 40000.0 * period_ns;
    boot(1);
    scratchpad.latency_minimum = 60;
    scratchpad.latency_maximum = 64;
    open_case("reset_a", found);
    if (!found) finish_run();
    ring.refusal_fails = 1;
    load_table();
    configure_case();
    load_job();
    start_job();

    // a stall of 60 cycles fills the write FIFO while reads are still
    // outstanding. the reset falls three cycles after ready returns, while
    // the FIFO's beats are presented.
    if (during_sweep) begin
      while (scratchpad.write_count < 8 * case_groups * case_step_words) @(posedge clk);
      scratchpad.stall_writes = 1;
      wait_cycles(60);
      scratchpad.stall_writes = 0;
      wait_cycles(3);
    end else begin
      while (router.sent[0] < 3 * case_width) @(posedge clk);
    end
    scratchpad.discard_writes = 1;
    core_reset_fall();
    fall_time = $realtime;
    router.discard();
    ring.refusal_fails = 0;
    wait_cycles(4);
    scratchpad.stall_writes = during_sweep;
    scratchpad.mark_stale();
    held = scratchpad.pending_count;

    // ring side while the core is in reset
    ring.wait_cycles(4);
    wait_status(CORE_IN_RESET, CORE_IN_RESET, STATUS_LAG, "core in reset");
    ring.write_once(9'h010, ring.table_words[16], accepted);
    if (accepted) fail("TABLE write accepted while the core is in reset");
    open_case("reset_b", found);
    if (!found) finish_run();
    configure_case();
    load_job();
    scratchpad.discard_writes = 0;
    while ($realtime < fall_time + RESET_NS) @(posedge clk);

    core_reset_rise();
    router.offer_without_credit = 1;
    ring.last_core_send = -1000;
    start_job();
    scratchpad.stall_writes = 0;
    ring.refusal_fails = 1;
    finish_job(job_timeout());
    check_drained();
    $display("%0d writes presented as rst_n fell, %0d responses held across the reset", scratchpad.discarded, held);
    if (router.offered != 1) fail("the operand word without credit was not offered");
  endtask

  // a core write is cut by a ring reset and then by a core reset, each in
  // mid-handshake, and a status transfer is cut by a ring reset at the end
  // of a job
  task automatic test_ring_reset();
    bit found;
    bit accepted;
    realtime fall_time;
    watchdog_ns = 80000.0 + 30000.0 * period_ns;
    boot(1);
    open_case("small", found);
    if (!found) finish_run();
    ring.refusal_fails = 1;
    load_table();
    configure(72, 9, 16'h1234, 16'h4321);
    ring.refusal_fails = 0;

    // ring reset two ring cycles into a TABLE crossing
    ring.wait_cycles(10);
    fork
      ring.write_once(9'h005, ring.table_words[5], accepted);
      begin
        @(negedge ring_clk);
        #7.0;
        ring_rst_n = 1'b0;
      end
    join
    if (!accepted) fail("TABLE write before the ring reset refused");
    ring.wait_cycles(4);
    ring.expect_lost(ring.make_packet(2'd2, 7'd0, STATUS, 32'h0));
    while ($realtime < ring.node_time + RESET_NS) @(posedge ring_clk);
    #2.9;
    ring_rst_n = 1'b1;
    ring.loss_allowed = 1;
    wait_status(STATUS_BITS, 32'h0, STATUS_LAG, "after the ring reset");
    ring.loss_allowed = 0;
    check_register(WIDTH, 0);
    check_register(FEATURES, 0);
    check_register(PSUM_BASE, 0);
    check_register(OUT_BASE, 0);
    write_register(9'h005, ring.table_words[5]);

    // core reset half a ring cycle into a TABLE crossing
    ring.wait_cycles(10);
    fork
      ring.write_once(9'h006, ring.table_words[6], accepted);
      begin
        @(negedge ring_clk);
        #9.6;
        rst_n = 1'b0;
        ports.link_allowed = 0;
      end
    join
    fall_time = $realtime;
    if (!accepted) fail("TABLE write before the core reset refused");
    ring.wait_cycles(4);
    wait_status(CORE_IN_RESET | RING_ABANDONED, CORE_IN_RESET | RING_ABANDONED, STATUS_LAG,
                "core reset during a TABLE crossing");
    ring.write_once(9'h007, ring.table_words[7], accepted);
    if (accepted) fail("TABLE write accepted while the core is in reset");
    while ($realtime < fall_time + RESET_NS) @(posedge clk);
    core_reset_rise();
    write_register(9'h006, ring.table_words[6]);
    wait_status(STATUS_BITS, RING_ABANDONED, STATUS_LAG, "after the core reset");
    write_register(STATUS, 32'h0);
    wait_status(STATUS_BITS, 32'h0, STATUS_LAG, "STATUS write clears RING_ABANDONED");

    // a small job, with a ring reset as its end is published
    ring.refusal_fails = 1;
    configure_case();
    load_job();
    start_job();
    while (scratchpad.expected_left > 0) @(posedge clk);
    #0.1;
    ring_rst_n = 1'b0;
    fall_time = $realtime;
    ring.refusal_fails = 0;
    jobs_done++;
    scratchpad.check_counts(case_passes);
    while ($realtime < fall_time + RESET_NS) @(posedge ring_clk);
    #2.9;
    ring_rst_n = 1'b1;
    ring.loss_allowed = 1;
    wait_status(STATUS_BITS, CORE_ABANDONED | (jobs_done << 8), STATUS_LAG,
                "ring reset during the status transfer at the end of a job");
    ring.loss_allowed = 0;
    check_register(WIDTH, 0);
    check_drained();

    // the next accepted START clears CORE_ABANDONED
    ring.refusal_fails = 1;
    open_case("single", found);
    if (!found) finish_run();
    load_table();
    configure_case();
    load_job();
    start_job();
    finish_job(job_timeout());
    check_drained();

    // with the core clock at a fifth of its rate the core takes a START more
    // than a ring cycle after its request rises, so a payload that changes
    // before the acknowledge gives a wrong or refused job
    period_ns = 5.0 * period_ns;
    run_case("small");
  endtask

  function automatic int table_index(input logic [15:0] value);
    int exponent;
    int magnitude;
    exponent = value[14:7];
    if (exponent == 0) magnitude = 0;
    else if (exponent == 255 || exponent >= 130) magnitude = 255;
    else if (exponent == 129) magnitude = 128 + value[6:0];
    else magnitude = (128 + value[6:0]) >> (129 - exponent);
    return 256 * value[15] + magnitude;
  endfunction

  int spare_words [0:3];
  int spare_count = 0;

  // table words that no element of the queued job reads
  task automatic find_spare_words();
    bit used [0:511];
    logic [127:0] word;
    int per_pass;
    int pass;
    int step;
    int lane;
    for (int n = 0; n < 512; n++) used[n] = 0;
    per_pass = 16 * case_step_words;
    for (int k = 0; k < case_config[11]; k++) begin
      word = router.stream3[router.loaded[3] - case_config[11] + k];
      pass = k / per_pass;
      step = k % case_step_words;
      for (int m = 0; m < 4; m++) begin
        lane = 4 * step + m;
        if (lane < lanes && lanes * pass + lane < case_features) used[table_index(word[16*m +: 16])] = 1;
      end
    end
    spare_count = 0;
    for (int n = 0; n < 256 && spare_count < 4; n++) begin
      if (!used[2*n] && !used[2*n + 1]) begin
        spare_words[spare_count] = n;
        spare_count++;
      end
    end
  endtask

  task automatic test_control();
    bit found;
    logic [31:0] info;
    int single_width;
    int single_features;
    int single_psum_base;
    int single_out_base;
    string single_prefix;
    watchdog_ns = 80000.0 + 40000.0 * period_ns;
    boot(1);

    // back-to-back core writes, so that refused writes are repeated
    open_case("small", found);
    if (!found) finish_run();
    ring.core_spacing = 1;
    load_table();
    $display("%0d refused TABLE writes repeated", ring.refusals);
    ring.core_spacing = 8;

    // register fields, unlisted addresses and forwarding
    ring.read(INFO, info);
    write_register(INFO, 32'h0);
    check_register(INFO, info);
    configure(32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    check_register(9'h000, 0);
    check_register(9'h0FF, 0);
    check_register(CONTROL, 0);
    write_register(9'h107, 32'hFFFF_FFFF);
    check_register(9'h107, 0);
    check_register(9'h1FF, 0);
    ring.forward(ring.make_packet(2'd2, 7'd5, WIDTH, 32'h1111_2222),
                 ring.make_packet(2'd2, 7'd4, WIDTH, 32'h1111_2222));
    ring.forward(ring.make_packet(2'd1, 7'd1, WIDTH, 32'h40), ring.make_packet(2'd1, 7'd0, WIDTH, 32'h40));
    ring.forward(ring.make_packet(2'd2, 7'd0, WIDTH, 32'h0) | 64'h2000_0000_0000_0000,
                 ring.make_packet(2'd2, 7'd0, WIDTH, 32'h0) | 64'h2000_0000_0000_0000);
    ring.forward(ring.make_packet(2'd0, 7'd0, WIDTH, 32'h3333), ring.make_packet(2'd0, 7'd0, WIDTH, 32'h3333));
    ring.forward(ring.make_packet(2'd3, 7'd0, WIDTH, 32'h4444), ring.make_packet(2'd3, 7'd0, WIDTH, 32'h4444));
    check_register(WIDTH, 32'h7FFF);

    // START with the reset configuration
    configure(0, 0, 0, 0);
    refused_start("START with W = 0 and F = 0");
    if (op_link_up !== 1'b0) fail("op_link_up rose on a refused START");

    // job A runs; job B is configured during it and its words follow A's
    open_case("single", found);
    if (!found) finish_run();
    single_prefix = case_prefix;
    single_width = case_width;
    single_features = case_features;
    single_psum_base = case_psum_base;
    single_out_base = case_out_base;
    open_case("small", found);
    ring.refusal_fails = 1;
    configure_case();
    load_job();
    start_job();
    ring.refusal_fails = 0;
    write_register(CONTROL, 32'h1);
    wait_status(START_REFUSED | BUSY, START_REFUSED | BUSY, 2 * STATUS_LAG, "START while busy");
    configure(single_width, single_features, single_psum_base, single_out_base);
    find_spare_words();
    for (int n = 0; n < spare_count; n++) write_register(spare_words[n][8:0], ~ring.table_words[spare_words[n]]);
    router.append(single_prefix, 2 * single_width, single_width / 2 * ceiling(lanes, 4),
                  ceiling(single_width, lanes) * single_features * ceiling(lanes, 4), 16 * ceiling(lanes, 4));
    finish_job(job_timeout());
    for (int n = 0; n < spare_count; n++) write_register(spare_words[n][8:0], ring.table_words[spare_words[n]]);

    // job B with the registers written during job A
    open_case("single", found);
    scratchpad.load(case_prefix, case_config[12], case_config[13], 16 * case_groups * case_step_words);
    router.restart_measure();
    ring.refusal_fails = 1;
    start_job();
    finish_job(job_timeout());
    check_drained();

    // illegal configurations, one after an accepted START clears START_REFUSED
    configure(100, case_features, case_psum_base, case_out_base);
    refused_start("START with W = 100");
    configure(16392, case_features, case_psum_base, case_out_base);
    refused_start("START with W = 16392");
    configure(56, case_features, case_psum_base, case_out_base);
    refused_start("START with W = 56");
    configure(case_width, 0, case_psum_base, case_out_base);
    refused_start("START with F = 0");
    configure_case();
    load_job();
    start_job();
    finish_job(job_timeout());
    check_drained();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    for (int n = 0; n < 16; n++) case_config[n] = '0;
    if (test_name == "workload") test_workload();
    else if (test_name == "half_load") test_half_load();
    else if (test_name == "idle") test_idle();
    else if (test_name == "backpressure") test_backpressure();
    else if (test_name == "single") test_single();
    else if (test_name == "partial") test_partial();
    else if (test_name == "reset_down") cut_and_restart(0);
    else if (test_name == "reset_sweep") cut_and_restart(1);
    else if (test_name == "ring_reset") test_ring_reset();
    else if (test_name == "numeric") test_numeric();
    else if (test_name == "control") test_control();
    else fail($sformatf("unknown test %s", test_name));
    finish_run();
  end

endmodule
