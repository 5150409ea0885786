diff -ruN a/tb/ledger_mlpb_tb.sv b/tb/ledger_mlpb_tb.sv
--- a/tb/ledger_mlpb_tb.sv
+++ b/tb/ledger_mlpb_tb.sv
@@ -9,6 +9,9 @@
   localparam logic [8:0] OUT_BASE = 9'h104;
   localparam logic [8:0] CONTROL = 9'h105;
   localparam logic [8:0] STATUS = 9'h106;
+  localparam logic [8:0] JOB_CYCLES = 9'h107;
+  localparam logic [8:0] STALL_CYCLES = 9'h108;
+  localparam logic [7:0] REVISION = 8'd1;
 
   localparam logic [31:0] BUSY = 32'h01;
   localparam logic [31:0] CORE_IN_RESET = 32'h02;
@@ -21,6 +24,7 @@
   localparam real RESET_NS = 100.0;
   localparam int STATUS_LAG = 16;
   localparam real FIGURE_LIMIT = 25.0;
+  localparam int DERIVATIVE_DELAY = 8;
 
   logic clk = 1'b0;
   logic ring_clk = 1'b0;
@@ -152,6 +156,7 @@
   int lanes = 0;
   int jobs_done = 0;
 
+  string case_folder = "tests/cases";
   string case_prefix = "";
   logic [31:0] case_config [0:15];
   int case_width = 0;
@@ -162,8 +167,34 @@
   int case_groups = 0;
   int case_step_words = 0;
 
+  // job counters: the configuration that the next START copies, the cycle of
+  // that START, and the expected counts of each completed job by JOBS_DONE
+  int configured_width = 0;
+  int configured_features = 0;
+  int job_width = 0;
+  int job_features = 0;
+  longint control_take_cycle = 0;
+  longint job_start_cycle = 0;
+  longint expected_cycles [0:255];
+  longint expected_visits [0:255];
+  bit expected_valid [0:255];
+
   always @(posedge clk) cycle <= cycle + 1;
 
+  initial for (int n = 0; n < 256; n++) begin
+    expected_cycles[n] = 0;
+    expected_visits[n] = 0;
+    expected_valid[n] = 0;
+  end
+
+  // clk cycles counted at the ring_clk edge at which the node takes a CONTROL
+  // write. the two clocks never share an edge in this bench.
+  always @(posedge ring_clk) begin
+    if (ring_in_valid === 1'b1 && ring_in_data[63:62] == 2'd1 && ring_in_data[61] == 1'b0
+        && ring_in_data[59:53] == 7'd0 && ring_in_data[52:44] == CONTROL)
+      control_take_cycle = cycle;
+  end
+
   task automatic fail(input string text);
     failures++;
     if (failures <= 20) $display("FAIL %0.1f ns %s: %s", $realtime, test_name, text);
@@ -205,6 +236,7 @@
     #(period_ns * 0.3);
     rst_n = 1'b1;
     jobs_done = 0;
+    for (int n = 0; n < 256; n++) expected_valid[n] = 0;
   endtask
 
   // both resets are low from power-up with both clocks running. nothing is
@@ -227,8 +259,9 @@
     logic [31:0] info;
     ring.read(INFO, info);
     lanes = info[7:0];
-    if (info[15:8] != 8'd4 || info[23:16] != 8'd64 || info[31:24] != 8'd0)
-      fail($sformatf("INFO is %h: staging depth %0d, response latency %0d", info, info[15:8], info[23:16]));
+    if (info[15:8] != 8'd4 || info[23:16] != 8'd64 || info[31:24] != REVISION)
+      fail($sformatf("INFO is %h: staging depth %0d, response latency %0d, revision %0d", info, info[15:8],
+                     info[23:16], info[31:24]));
     if (lanes < 3 || lanes > 6) fail($sformatf("INFO gives LANES = %0d", lanes));
   endtask
 
@@ -252,7 +285,7 @@
     int per_pass;
     suffixes = '{".config.hex", ".table.hex", ".s0.hex", ".s1.hex", ".s2.hex", ".s3.hex",
                  ".init.hex", ".expect.hex"};
-    case_prefix = $sformatf("tests/cases/%s_L%0d", name, lanes);
+    case_prefix = $sformatf("%s/%s_L%0d", case_folder, name, lanes);
     found = 1;
     for (int n = 0; n < 8; n++) begin
       if (!file_exists({case_prefix, suffixes[n]})) begin
@@ -310,6 +343,8 @@
   task automatic configure(input int width, input int features, input int psum_base, input int out_base);
     write_register(WIDTH, width);
     write_register(FEATURES, features);
+    configured_width = width & 32'h7FFF;
+    configured_features = features & 32'hFFFF;
     write_register(PSUM_BASE, psum_base);
     write_register(OUT_BASE, out_base);
     check_register(WIDTH, width & 32'h7FFF);
@@ -336,11 +371,116 @@
     if ((status & ~STATUS_BITS) !== 32'h0) fail($sformatf("STATUS %h has unused bits set", status));
   endtask
 
+  // lane visits of a job: 8W a down reduction, 16G a feature in a sweep
+  function automatic longint visits(input int width, input int features);
+    return 64'd8 * width * ceiling(features, lanes) + 64'd16 * ceiling(width, lanes) * features;
+  endfunction
+
+  // the job has presented its last result word
+  task automatic record_job();
+    int index;
+    index = jobs_done % 256;
+    expected_cycles[index] = scratchpad.last_write_cycle - job_start_cycle + 1;
+    expected_visits[index] = visits(job_width, job_features);
+    expected_valid[index] = 1;
+  endtask
+
+  // STATUS before and after, repeated while JOBS_DONE moves
+  task automatic read_counters(output logic [31:0] status, output logic [31:0] job_cycles,
+                               output logic [31:0] stall_cycles);
+    logic [31:0] first_status;
+    int attempts;
+    attempts = 0;
+    do begin
+      ring.read(STATUS, first_status);
+      ring.read(JOB_CYCLES, job_cycles);
+      ring.read(STALL_CYCLES, stall_cycles);
+      ring.read(STATUS, status);
+      attempts++;
+    end while (first_status[15:8] !== status[15:8] && attempts < 8);
+    if (first_status[15:8] !== status[15:8]) fail($sformatf("JOBS_DONE changed in %0d reads in a row", attempts));
+  endtask
+
+  function automatic string counts_wrong(input logic [31:0] status, input logic [31:0] job_cycles,
+                                         input logic [31:0] stall_cycles);
+    int done;
+    done = status[15:8];
+    if (done == 0 || status[1] === 1'b1) begin
+      if (job_cycles !== 32'h0 || stall_cycles !== 32'h0)
+        return $sformatf("JOB_CYCLES %0d STALL_CYCLES %0d with STATUS %h, both should be 0", job_cycles,
+                         stall_cycles, status);
+      return "";
+    end
+    if (!expected_valid[done])
+      return $sformatf("STATUS %h names job %0d, which the bench did not see complete", status, done);
+    if (job_cycles !== expected_cycles[done][31:0] || job_cycles - stall_cycles !== expected_visits[done][31:0]
+        || stall_cycles > job_cycles)
+      return $sformatf("job %0d: JOB_CYCLES %0d STALL_CYCLES %0d (visits %0d), expected %0d cycles and %0d visits",
+                       done, job_cycles, stall_cycles, job_cycles - stall_cycles, expected_cycles[done],
+                       expected_visits[done]);
+    return "";
+  endfunction
+
+  // done < 0 takes whichever job STATUS names
+  task automatic check_counters(input string what, input int done);
+    logic [31:0] status;
+    logic [31:0] job_cycles;
+    logic [31:0] stall_cycles;
+    string wrong;
+    read_counters(status, job_cycles, stall_cycles);
+    if (done >= 0 && status[15:8] != done % 256)
+      fail($sformatf("%s: STATUS %h around the counter reads, expected JOBS_DONE %0d", what, status, done % 256));
+    wrong = counts_wrong(status, job_cycles, stall_cycles);
+    if (wrong != "") fail($sformatf("%s: %s", what, wrong));
+  endtask
+
+  // a read of JOB_CYCLES and STALL_CYCLES in every ring cycle from the first
+  // after a reset. they return zero until the counts of job done are
+  // published, which must happen within twelve ring cycles.
+  task automatic check_reset_series(input string what, input int done);
+    localparam int COUNT = 16;
+    logic [63:0] returned [0:31];
+    int returned_count;
+    int sent_index;
+    bit published;
+    int wrong_reads;
+    logic [31:0] value;
+    logic [31:0] expected;
+    ring.read_series(JOB_CYCLES, STALL_CYCLES, COUNT, returned, returned_count);
+    if (returned_count == 0) fail($sformatf("%s: no read came back", what));
+    published = 0;
+    wrong_reads = 0;
+    for (int n = 0; n < returned_count; n++) begin
+      sent_index = COUNT - returned_count + n;
+      value = returned[n][31:0];
+      expected = '0;
+      if (done % 256 != 0) begin
+        if (returned[n][52:44] == JOB_CYCLES) expected = expected_cycles[done % 256][31:0];
+        else expected = expected_cycles[done % 256][31:0] - expected_visits[done % 256][31:0];
+      end
+      if (value === expected) begin
+        if (expected != 0) published = 1;
+      end else if (value !== 32'h0 || published || sent_index >= 14) begin
+        wrong_reads++;
+        if (wrong_reads == 1)
+          fail($sformatf("%s: read %0d of 0x%03h, %0d ring cycles after the reset, returns %0d, expected %0s%0d",
+                         what, n, returned[n][52:44], sent_index + 1, value,
+                         published || expected == 0 ? "" : "0 until published, then ", expected));
+      end
+    end
+    if (wrong_reads > 1) fail($sformatf("%s: %0d of %0d reads wrong", what, wrong_reads, returned_count));
+    if (returned_count > 0 && returned[0][31:0] !== 32'h0)
+      fail($sformatf("%s: the first read returns %0d, expected 0", what, returned[0][31:0]));
+  endtask
+
   task automatic start_job();
     bit accepted;
     realtime limit;
     router.restart_measure();
     ring.write(CONTROL, 32'h1, accepted);
+    job_start_cycle = control_take_cycle + 4;
+    job_width = configured_width;
+    job_features = configured_features;
     ports.link_allowed = 1;
     limit = $realtime + 300.0;
     while (op_link_up !== 1'b1 && $realtime < limit) @(posedge clk);
@@ -363,6 +503,7 @@
       fail($sformatf("%s: STATUS %h after the refused START, JOBS_DONE should stay %0d", reason, status, jobs_done));
     if (scratchpad.read_count != reads_before || scratchpad.write_count != writes_before)
       fail($sformatf("%s: partial-sum traffic after a refused START", reason));
+    check_counters(reason, jobs_done);
   endtask
 
   task automatic finish_job(input int timeout_cycles);
@@ -375,8 +516,10 @@
       finish_run();
     end
     jobs_done++;
+    record_job();
     wait_status(BUSY | JOBS_DONE, (jobs_done % 256) << 8, STATUS_LAG, "job end");
     scratchpad.check_counts(case_passes);
+    check_counters("job end", jobs_done);
   endtask
 
   // every word taken and every credit back
@@ -458,6 +601,7 @@
       fail("traffic in the idle run");
     read_lanes();
     wait_status(STATUS_BITS, 32'h0, STATUS_LAG, "idle");
+    check_counters("idle", 0);
   endtask
 
   task automatic test_backpressure();
@@ -479,10 +623,15 @@
     run_case("wide");
   endtask
 
+  // junk responses whenever no read is outstanding
   task automatic test_partial();
     watchdog_ns = 60000.0 + 30000.0 * period_ns;
     boot(1);
+    scratchpad.stray_responses = 1;
     run_case("partial");
+    $display("%0d stray responses, %0d of them in the cycle before a read request", scratchpad.strays,
+             scratchpad.strays_before_request);
+    if (scratchpad.strays_before_request == 0) fail("no stray response came in the cycle before a read request");
   endtask
 
   task automatic test_numeric();
@@ -536,6 +685,7 @@
     // ring side while the core is in reset
     ring.wait_cycles(4);
     wait_status(CORE_IN_RESET, CORE_IN_RESET, STATUS_LAG, "core in reset");
+    check_counters("core in reset", 0);
     ring.write_once(9'h010, ring.table_words[16], accepted);
     if (accepted) fail("TABLE write accepted while the core is in reset");
     open_case("reset_b", found);
@@ -634,14 +784,17 @@
     fall_time = $realtime;
     ring.refusal_fails = 0;
     jobs_done++;
+    record_job();
     scratchpad.check_counts(case_passes);
     while ($realtime < fall_time + RESET_NS) @(posedge ring_clk);
     #2.9;
     ring_rst_n = 1'b1;
+    check_reset_series("ring reset during the status transfer", jobs_done);
     ring.loss_allowed = 1;
     wait_status(STATUS_BITS, CORE_ABANDONED | (jobs_done << 8), STATUS_LAG,
                 "ring reset during the status transfer at the end of a job");
     ring.loss_allowed = 0;
+    check_counters("after the ring reset", jobs_done);
     check_register(WIDTH, 0);
     check_drained();
 
@@ -705,6 +858,18 @@
     end
   endtask
 
+  function automatic int partial_words(input int width);
+    return 16 * ceiling(width, lanes) * ceiling(lanes, 4);
+  endfunction
+
+  // the largest multiple of 8 up to 16384 whose partial region fits
+  function automatic int widest_width();
+    int width;
+    width = 16384;
+    while (partial_words(width) > 65536) width -= 8;
+    return width;
+  endfunction
+
   task automatic test_control();
     bit found;
     logic [31:0] info;
@@ -713,6 +878,9 @@
     int single_psum_base;
     int single_out_base;
     string single_prefix;
+    int widest;
+    int reads_before_widest;
+    int writes_before_widest;
     watchdog_ns = 80000.0 + 40000.0 * period_ns;
     boot(1);
 
@@ -734,6 +902,8 @@
     check_register(CONTROL, 0);
     write_register(9'h107, 32'hFFFF_FFFF);
     check_register(9'h107, 0);
+    write_register(9'h108, 32'hFFFF_FFFF);
+    check_register(9'h108, 0);
     check_register(9'h1FF, 0);
     ring.forward(ring.make_packet(2'd2, 7'd5, WIDTH, 32'h1111_2222),
                  ring.make_packet(2'd2, 7'd4, WIDTH, 32'h1111_2222));
@@ -796,10 +966,294 @@
     start_job();
     finish_job(job_timeout());
     check_drained();
+
+    // the widest legal job is accepted and then cut by a core reset, since
+    // its operands would take too long to simulate
+    widest = widest_width();
+    configure(widest, 4, case_psum_base, case_out_base);
+    reads_before_widest = scratchpad.read_count;
+    writes_before_widest = scratchpad.write_count;
+    start_job();
+    wait_cycles(200);
+    if (scratchpad.read_count != reads_before_widest || scratchpad.write_count != writes_before_widest)
+      fail("partial-sum traffic from a job without operands");
+    core_reset_fall();
+    wait_cycles(int'(RESET_NS / period_ns));
+    core_reset_rise();
+    wait_status(STATUS_BITS, 32'h0, 2 * STATUS_LAG, $sformatf("core reset after the START with W = %0d", widest));
+
+    // one step wider the partial region of 16*G*B words exceeds the 2^16 word addresses
+    if (widest < 16384) begin
+      configure(widest + 8, 4, case_psum_base, case_out_base);
+      refused_start($sformatf("START with W = %0d, a partial region of %0d words", widest + 8,
+                              partial_words(widest + 8)));
+      if (op_link_up !== 1'b0) fail("op_link_up rose on a refused START");
+    end
+  endtask
+
+  // jobs back to back with the counters read between them, a ring reset as
+  // a job's end is published, and a core reset while the derivative unit is
+  // at work, each followed by reads in the first ring cycle after it
+  // after one completed job a second START is accepted and rst_n falls
+  // delay_ns later for 60 ns. a train of reads follows the START in every
+  // ring cycle. a count is judged by the STATUS reads on either side of it.
+  task automatic status_across_reset(input int delay_ns, input bit with_counts);
+    localparam int READS = 21;
+    logic [63:0] packets [0:31];
+    logic [63:0] returned [0:31];
+    int returned_count;
+    longint take_before;
+    logic [8:0] address;
+    logic [31:0] value;
+    logic [31:0] last_job_cycles;
+    logic [31:0] last_stall_cycles;
+    logic [31:0] published;
+    bit before_in_reset;
+    bit after_in_reset;
+    bit reset_seen;
+    bit reset_left;
+    bit right;
+    int wrong_reads;
+    string what;
+    what = $sformatf("core reset %0d ns after the second START", delay_ns);
+    if (with_counts) what = {what, ", counts read between"};
+    if (jobs_done != 1) fail($sformatf("%s: %0d jobs done before, expected 1", what, jobs_done));
+    last_job_cycles = expected_cycles[1][31:0];
+    last_stall_cycles = expected_cycles[1][31:0] - expected_visits[1][31:0];
+
+    // W = 64 and F = 1, and no operands: the reset cuts the job
+    configure(64, 1, case_psum_base, case_out_base);
+    packets[0] = ring.make_packet(2'd1, 7'd0, CONTROL, 32'h1);
+    for (int n = 1; n <= READS; n++) begin
+      address = STATUS;
+      if (with_counts && n % 2 == 0) address = n % 4 == 2 ? JOB_CYCLES : STALL_CYCLES;
+      packets[n] = ring.make_packet(2'd2, 7'd0, address, 32'h5A5A_0F0F);
+    end
+    take_before = control_take_cycle;
+    fork
+      ring.send_train(packets, READS + 1, returned, returned_count);
+      begin
+        wait (control_take_cycle != take_before);
+        wait (cycle >= control_take_cycle + 4);
+        #(delay_ns + 0.3 * period_ns);
+        rst_n = 1'b0;
+        ports.link_allowed = 0;
+        #60.0;
+        rst_n = 1'b1;
+        jobs_done = 0;
+        for (int n = 0; n < 256; n++) expected_valid[n] = 0;
+      end
+    join
+    if (returned_count != READS + 1) return;
+    if (returned[0][60] !== 1'b1) fail($sformatf("%s: START refused by the node: %h", what, returned[0]));
+
+    // STATUS reads: before, in and after the reset
+    reset_seen = 0;
+    reset_left = 0;
+    wrong_reads = 0;
+    for (int n = 1; n <= READS; n++) begin
+      value = returned[n][31:0];
+      address = returned[n][52:44];
+      if (address == STATUS) begin
+        if (value[1] === 1'b1) begin
+          if (reset_left) fail($sformatf("%s: CORE_IN_RESET set again in read %0d", what, n));
+          reset_seen = 1;
+          right = value === 32'h0002 || value === 32'h0006;
+        end else if (!reset_seen) begin
+          right = value === 32'h0100 || value === 32'h0101;
+        end else begin
+          reset_left = 1;
+          right = value === 32'h0000 || value === 32'h0004;
+        end
+        if (!right) begin
+          wrong_reads++;
+          if (wrong_reads == 1)
+            fail($sformatf("%s: STATUS read %0d returns %h, expected %s", what, n, value,
+                           value[1] === 1'b1 ? "0002 or 0006 while CORE_IN_RESET is set"
+                           : reset_seen ? "0000 or 0004 after the reset" : "0100 or 0101 before the reset"));
+        end
+      end else begin
+        before_in_reset = returned[n-1][1] === 1'b1;
+        after_in_reset = returned[n+1][1] === 1'b1;
+        published = address == JOB_CYCLES ? last_job_cycles : last_stall_cycles;
+        if (before_in_reset && after_in_reset) right = value === 32'h0;
+        else if (before_in_reset) right = value === 32'h0;
+        else if (after_in_reset) right = value === 32'h0 || value === published;
+        else right = reset_seen ? value === 32'h0 : value === published;
+        if (!right) begin
+          wrong_reads++;
+          if (wrong_reads == 1)
+            fail($sformatf("%s: read %0d of 0x%03h returns %0d between STATUS %h and %h, expected %0d", what, n,
+                           address, value, returned[n-1][15:0], returned[n+1][15:0],
+                           before_in_reset || reset_seen ? 0 : published));
+        end
+      end
+    end
+    if (wrong_reads > 1) fail($sformatf("%s: %0d of %0d reads wrong", what, wrong_reads, READS));
+    if (!reset_seen) fail($sformatf("%s: no STATUS read showed CORE_IN_RESET", what));
+    else if (!reset_left) fail($sformatf("%s: CORE_IN_RESET still set at the last read", what));
+
+    // RING_ABANDONED when the reset cut the START crossing
+    write_register(STATUS, 32'h0);
+    wait_status(STATUS_BITS, 32'h0, STATUS_LAG, $sformatf("%s, STATUS written", what));
+  endtask
+
+  task automatic test_counters();
+    string names [0:2];
+    bit found;
+    int passes;
+    int between;
+    int wrong_reads;
+    int base;
+    logic [31:0] status;
+    logic [31:0] job_cycles;
+    logic [31:0] stall_cycles;
+    string wrong;
+    realtime fall_time;
+    names = '{"small", "single", "small"};
+    watchdog_ns = 250000.0 + 60000.0 * period_ns;
+    boot(1);
+    open_case(names[0], found);
+    if (!found) finish_run();
+    ring.refusal_fails = 1;
+    load_table();
+    configure_case();
+    load_job();
+    check_counters("before the first job", 0);
+    start_job();
+
+    // the next job's registers and words go in while a job runs, and its
+    // START follows the last result word
+    for (int k = 0; k < 3; k++) begin
+      passes = case_passes;
+      if (k < 2) begin
+        open_case(names[k + 1], found);
+        if (!found) finish_run();
+        configure_case();
+        router.append(case_prefix, case_config[8], case_config[9], case_config[10], case_config[11]);
+      end
+      between = 0;
+      wrong_reads = 0;
+      while (scratchpad.expected_left > 0) begin
+        read_counters(status, job_cycles, stall_cycles);
+        wrong = counts_wrong(status, job_cycles, stall_cycles);
+        if (wrong != "") begin
+          if (wrong_reads == 0) fail($sformatf("while job %0d runs: %s", jobs_done + 1, wrong));
+          wrong_reads++;
+        end
+        if (jobs_done > 0 && status[15:8] == jobs_done && scratchpad.expected_left > 0) between++;
+      end
+      if (wrong_reads > 1)
+        fail($sformatf("%0d of the counter reads while job %0d ran were wrong", wrong_reads, jobs_done + 1));
+      jobs_done++;
+      record_job();
+      scratchpad.check_counts(passes);
+      if (jobs_done > 1 && between == 0)
+        fail($sformatf("no counter read returned job %0d while job %0d ran", jobs_done - 1, jobs_done));
+      if (k < 2) begin
+        scratchpad.load(case_prefix, case_config[12], case_config[13], 16 * case_groups * case_step_words);
+        start_job();
+      end
+    end
+    wait_status(BUSY | JOBS_DONE, jobs_done << 8, STATUS_LAG, "end of the third job");
+    check_counters("end of the third job", jobs_done);
+    check_drained();
+
+    // a ring reset as the fourth job's end is published, while the fifth
+    // job's weights arrive
+    open_case("single", found);
+    configure_case();
+    load_job();
+    start_job();
+    passes = case_passes;
+    open_case("small", found);
+    router.append(case_prefix, case_config[8], case_config[9], case_config[10], 0);
+    while (scratchpad.expected_left > 0) @(posedge clk);
+    #0.1;
+    ring_rst_n = 1'b0;
+    fall_time = $realtime;
+    ring.refusal_fails = 0;
+    jobs_done++;
+    record_job();
+    scratchpad.check_counts(passes);
+    while ($realtime < fall_time + RESET_NS) @(posedge ring_clk);
+    #2.9;
+    ring_rst_n = 1'b1;
+    check_reset_series("ring reset during the status transfer", jobs_done);
+    wait_status(STATUS_BITS, CORE_ABANDONED | (jobs_done << 8), STATUS_LAG, "after the ring reset");
+    check_counters("after the ring reset", jobs_done);
+
+    // pre-activation words one every 64 cycles keep the derivative of pass 0
+    // at work well into down(1), and rst_n falls as it takes a token
+    ring.refusal_fails = 1;
+    configure_case();
+    router.interval[3] = 64;
+    base = router.loaded[3];
+    router.append(case_prefix, 0, 0, 0, case_config[11]);
+    scratchpad.load(case_prefix, case_config[12], case_config[13], 16 * case_groups * case_step_words);
+    start_job();
+    while (router.sent[3] < base + 12) @(posedge clk);
+    wait_cycles(DERIVATIVE_DELAY);
+    scratchpad.discard_writes = 1;
+    core_reset_fall();
+    fall_time = $realtime;
+    router.discard();
+    router.interval[3] = 1;
+    ring.refusal_fails = 0;
+    wait_cycles(4);
+    scratchpad.mark_stale();
+    ring.wait_cycles(4);
+    wait_status(CORE_IN_RESET, CORE_IN_RESET, STATUS_LAG, "core reset in the derivative");
+    check_counters("core reset in the derivative", 0);
+    open_case("single", found);
+    configure_case();
+    load_job();
+    scratchpad.discard_writes = 0;
+    while ($realtime < fall_time + RESET_NS) @(posedge clk);
+    core_reset_rise();
+    check_reset_series("core reset in the derivative", 0);
+
+    // the cut job is never published
+    ring.last_core_send = -1000;
+    start_job();
+    ring.refusal_fails = 1;
+    while (scratchpad.expected_left > 0) begin
+      read_counters(status, job_cycles, stall_cycles);
+      if (status[15:8] !== 8'd0 || job_cycles !== 32'h0 || stall_cycles !== 32'h0)
+        fail($sformatf("first job after the core reset running: STATUS %h JOB_CYCLES %0d STALL_CYCLES %0d, expected zeros",
+                       status, job_cycles, stall_cycles));
+    end
+    finish_job(job_timeout());
+    check_drained();
+
+    // STATUS alone, or STATUS between the counts, in every ring cycle across
+    // a core reset 1 to 12 ns after an accepted START
+    for (int delay = 1; delay <= 12; delay++) begin
+      for (int with_counts = 0; with_counts < 2; with_counts++) begin
+        if (jobs_done == 0) begin
+          configure_case();
+          load_job();
+          start_job();
+          finish_job(job_timeout());
+        end
+        status_across_reset(delay, with_counts);
+      end
+    end
+    configure_case();
+    load_job();
+    start_job();
+    finish_job(job_timeout());
+    check_drained();
   endtask
 
   initial begin
+    int latency;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
+    if ($value$plusargs("latency=%d", latency)) begin
+      scratchpad.latency_minimum = latency;
+      scratchpad.latency_maximum = latency;
+    end
     for (int n = 0; n < 16; n++) case_config[n] = '0;
     if (test_name == "workload") test_workload();
     else if (test_name == "half_load") test_half_load();
@@ -812,6 +1266,7 @@
     else if (test_name == "ring_reset") test_ring_reset();
     else if (test_name == "numeric") test_numeric();
     else if (test_name == "control") test_control();
+    else if (test_name == "counters") test_counters();
     else fail($sformatf("unknown test %s", test_name));
     finish_run();
   end
diff -ruN a/tb/ledger_ring_core_tb.sv b/tb/ledger_ring_core_tb.sv
--- a/tb/ledger_ring_core_tb.sv
+++ b/tb/ledger_ring_core_tb.sv
@@ -0,0 +1,197 @@
+`timescale 1ns/1ps
+
+module ledger_ring_core_tb;
+
+  localparam int JOB_LENGTH = 200;
+  localparam int PRESET_CYCLE = 120;
+  localparam logic [31:0] TOP = 32'hFFFF_FFFF;
+
+  logic        clk = 1'b0;
+  logic        rst = 1'b1;
+  logic        ring_rst = 1'b0;
+  logic        crossing_request = 1'b0;
+  logic        crossing_control = 1'b0;
+  logic [63:0] crossing_payload = '0;
+  logic        crossing_acknowledge;
+  logic        status_request;
+  logic [10:0] status_payload;
+  logic [31:0] status_job_cycles;
+  logic [31:0] status_stall_cycles;
+  logic        status_acknowledge = 1'b0;
+  logic        table_write_valid;
+  logic [7:0]  table_write_addr;
+  logic [31:0] table_write_data;
+  logic        start;
+  logic [14:0] cfg_width;
+  logic [15:0] cfg_features;
+  logic [15:0] cfg_psum_base;
+  logic [15:0] cfg_out_base;
+  logic        link_enable;
+  logic        busy = 1'b0;
+  logic        job_done = 1'b0;
+  logic        visit_issue = 1'b0;
+
+  ledger_ring_core dut (
+    .clk                  (clk),
+    .rst                  (rst),
+    .scan_en              (1'b0),
+    .ring_rst             (ring_rst),
+    .crossing_request     (crossing_request),
+    .crossing_control     (crossing_control),
+    .crossing_payload     (crossing_payload),
+    .crossing_acknowledge (crossing_acknowledge),
+    .status_request       (status_request),
+    .status_payload       (status_payload),
+    .status_job_cycles    (status_job_cycles),
+    .status_stall_cycles  (status_stall_cycles),
+    .status_acknowledge   (status_acknowledge),
+    .table_write_valid    (table_write_valid),
+    .table_write_addr     (table_write_addr),
+    .table_write_data     (table_write_data),
+    .table_write_done     (1'b1),
+    .start                (start),
+    .cfg_width            (cfg_width),
+    .cfg_features         (cfg_features),
+    .cfg_psum_base        (cfg_psum_base),
+    .cfg_out_base         (cfg_out_base),
+    .link_enable          (link_enable),
+    .busy                 (busy),
+    .job_done             (job_done),
+    .visit_issue          (visit_issue)
+  );
+
+  always #0.5 clk = ~clk;
+
+  int failures = 0;
+  logic [31:0] taken_job_cycles = '0;
+  logic [31:0] taken_stall_cycles = '0;
+  logic [7:0]  taken_jobs_done = '0;
+  logic [31:0] preset_job = '0;
+  logic [31:0] preset_stall = '0;
+
+  task automatic fail(input string text);
+    failures++;
+    $display("FAIL %0.1f ns: %s", $realtime, text);
+  endtask
+
+  // ring side of the status handshake, acknowledged three cycles after the request
+  always @(posedge clk) begin
+    if (status_request && !status_acknowledge) begin
+      repeat (3) @(posedge clk);
+      taken_job_cycles = status_job_cycles;
+      taken_stall_cycles = status_stall_cycles;
+      taken_jobs_done = status_payload[10:3];
+      status_acknowledge <= 1'b1;
+    end else if (!status_request) begin
+      status_acknowledge <= 1'b0;
+    end
+  end
+
+  task automatic send_start();
+    @(negedge clk);
+    crossing_control = 1'b1;
+    crossing_payload = {1'b1, 15'd64, 16'd1, 16'h0100, 16'h0200};
+    crossing_request = 1'b1;
+    wait (crossing_acknowledge === 1'b1);
+    @(negedge clk);
+    crossing_request = 1'b0;
+    wait (crossing_acknowledge === 1'b0);
+  endtask
+
+  // one job of JOB_LENGTH cycles after start, with a lane visit in three
+  // cycles of four. preset 0 samples the counts at PRESET_CYCLE, otherwise
+  // both are set there to the given values.
+  task automatic run_job(input bit preset, input logic [31:0] job_value, input logic [31:0] stall_value,
+                         output logic [31:0] job_seen, output logic [31:0] stall_seen,
+                         output logic [31:0] job_cycles, output logic [31:0] stall_cycles);
+    fork
+      send_start();
+      begin
+        wait (start === 1'b1);
+        @(negedge clk);
+        busy = 1'b1;
+        for (int cycle = 0; cycle < JOB_LENGTH; cycle++) begin
+          visit_issue = (cycle % 4 != 0);
+          if (cycle == PRESET_CYCLE) begin
+            job_seen = dut.job_cycles;
+            stall_seen = dut.stall_cycles;
+            if (preset) begin
+              preset_job = job_value;
+              preset_stall = stall_value;
+              force dut.job_cycles = preset_job;
+              force dut.stall_cycles = preset_stall;
+              #0.1;
+              release dut.job_cycles;
+              release dut.stall_cycles;
+            end
+          end
+          @(negedge clk);
+        end
+        visit_issue = 1'b0;
+        job_done = 1'b1;
+        busy = 1'b0;
+        @(negedge clk);
+        job_done = 1'b0;
+      end
+    join
+    repeat (40) @(negedge clk);
+    job_cycles = taken_job_cycles;
+    stall_cycles = taken_stall_cycles;
+  endtask
+
+  initial begin
+    logic [31:0] job_seen;
+    logic [31:0] stall_seen;
+    logic [31:0] job_cycles;
+    logic [31:0] stall_cycles;
+    logic [31:0] reference_job;
+    logic [31:0] reference_stall;
+    logic [31:0] job_gain;
+    logic [31:0] stall_gain;
+    logic [31:0] unused_job;
+    logic [31:0] unused_stall;
+
+    repeat (10) @(negedge clk);
+    rst = 1'b0;
+    repeat (10) @(negedge clk);
+
+    // reference job, and the counts that follow the preset point
+    run_job(1'b0, '0, '0, job_seen, stall_seen, reference_job, reference_stall);
+    job_gain = reference_job - job_seen;
+    stall_gain = reference_stall - stall_seen;
+    $display("reference job: %0d cycles, %0d stalls, %0d and %0d of them after cycle %0d", reference_job,
+             reference_stall, job_gain, stall_gain, PRESET_CYCLE);
+    if (reference_job == 0 || reference_stall == 0 || reference_stall >= reference_job || job_gain == 0
+        || stall_gain == 0)
+      fail($sformatf("reference job gives %0d cycles and %0d stalls", reference_job, reference_stall));
+
+    // one below the top at the end
+    run_job(1'b1, TOP - 1 - job_gain, TOP - 1 - stall_gain, unused_job, unused_stall, job_cycles, stall_cycles);
+    if (job_cycles !== TOP - 1 || stall_cycles !== TOP - 1)
+      fail($sformatf("counts end at %h and %h, expected %h for both", job_cycles, stall_cycles, TOP - 1));
+
+    // 20 counts past the top
+    run_job(1'b1, TOP - job_gain + 20, TOP - stall_gain + 20, unused_job, unused_stall, job_cycles,
+            stall_cycles);
+    if (job_cycles !== TOP || stall_cycles !== TOP)
+      fail($sformatf("counts end at %h and %h, expected both saturated at %h", job_cycles, stall_cycles, TOP));
+
+    // the next START counts from zero again
+    run_job(1'b0, '0, '0, unused_job, unused_stall, job_cycles, stall_cycles);
+    if (job_cycles !== reference_job || stall_cycles !== reference_stall)
+      fail($sformatf("job after saturation gives %0d and %0d, expected %0d and %0d", job_cycles, stall_cycles,
+                     reference_job, reference_stall));
+    if (taken_jobs_done !== 8'd4) fail($sformatf("JOBS_DONE published as %0d after four jobs", taken_jobs_done));
+
+    if (failures == 0) $display("RING CORE PASS");
+    else $display("RING CORE FAIL: %0d checks missed", failures);
+    $finish;
+  end
+
+  initial begin
+    #100000;
+    $display("RING CORE FAIL: watchdog");
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/ledger_ring_master.sv b/tb/ledger_ring_master.sv
--- a/tb/ledger_ring_master.sv
+++ b/tb/ledger_ring_master.sv
@@ -207,6 +207,85 @@
     if (arrived) fail($sformatf("packet %h came back while the ring domain is in reset", sent));
   endtask
 
+  // one read in every ring cycle, for reads that must land within a few
+  // cycles after a reset. packets lost in reset are the first ones, so the
+  // returns keep their order and stand for the last ones sent.
+  task automatic read_series(input logic [8:0] first, input logic [8:0] second, input int count,
+                             output logic [63:0] returned [0:31], output int returned_count);
+    logic [63:0] sent;
+    returned_count = 0;
+    for (int n = 0; n < 32; n++) returned[n] = '0;
+    @(negedge ring_clk);
+    if (captured_count != 0) begin
+      fail($sformatf("%0d packets on ring_out that the master did not send, first %h",
+                     captured_count, captured[0]));
+      captured_count = 0;
+    end
+    for (int n = 0; n < count + RETURN_LIMIT; n++) begin
+      if (n > 0) @(negedge ring_clk);
+      if (n < count) begin
+        sent = make_packet(OP_READ, 7'd0, n % 2 == 0 ? first : second, 32'h5A5A_0F0F);
+        ring_in_valid = 1'b1;
+        ring_in_data = sent;
+        if (n == 0) node_time = $realtime + 5.0;
+      end else begin
+        ring_in_valid = 1'b0;
+        ring_in_data = '0;
+      end
+      @(posedge ring_clk);
+      while (captured_count != 0) begin
+        if (returned_count < 32) returned[returned_count] = captured[0];
+        returned_count++;
+        for (int k = 1; k < CAPTURE_DEPTH; k++) captured[k-1] = captured[k];
+        captured_count--;
+      end
+    end
+    if (returned_count > count) fail($sformatf("%0d packets back for %0d reads", returned_count, count));
+    for (int n = 0; n < returned_count && n < 32; n++) begin
+      sent = make_packet(OP_READ, 7'd0, (count - returned_count + n) % 2 == 0 ? first : second, 32'h5A5A_0F0F);
+      check_addressed(sent, returned[n]);
+      if (returned[n][60] !== 1'b1) fail($sformatf("read of 0x%03h refused: %h", returned[n][52:44], returned[n]));
+    end
+  endtask
+
+  // packets back to back, one in every ring cycle, with the core spacing
+  // before the first. every one must come back, in order.
+  task automatic send_train(input logic [63:0] packets [0:31], input int count,
+                            output logic [63:0] returned [0:31], output int returned_count);
+    returned_count = 0;
+    for (int n = 0; n < 32; n++) returned[n] = '0;
+    @(negedge ring_clk);
+    if (crosses_to_core(packets[0][52:44]) && packets[0][63:62] == OP_WRITE) begin
+      while (ring_cycle < last_core_send + core_spacing) @(negedge ring_clk);
+      last_core_send = ring_cycle;
+    end
+    if (captured_count != 0) begin
+      fail($sformatf("%0d packets on ring_out that the master did not send, first %h",
+                     captured_count, captured[0]));
+      captured_count = 0;
+    end
+    for (int n = 0; n < count + RETURN_LIMIT; n++) begin
+      if (n > 0) @(negedge ring_clk);
+      if (n < count) begin
+        ring_in_valid = 1'b1;
+        ring_in_data = packets[n];
+        if (n == 0) node_time = $realtime + 5.0;
+      end else begin
+        ring_in_valid = 1'b0;
+        ring_in_data = '0;
+      end
+      @(posedge ring_clk);
+      while (captured_count != 0) begin
+        if (returned_count < 32) returned[returned_count] = captured[0];
+        returned_count++;
+        for (int k = 1; k < CAPTURE_DEPTH; k++) captured[k-1] = captured[k];
+        captured_count--;
+      end
+    end
+    if (returned_count != count) fail($sformatf("%0d packets back for %0d sent in a train", returned_count, count));
+    for (int n = 0; n < returned_count && n < count; n++) check_addressed(packets[n], returned[n]);
+  endtask
+
   task automatic read_table_file(input string name);
     $readmemh(name, table_words);
   endtask
diff -ruN a/tb/ledger_scratchpad.sv b/tb/ledger_scratchpad.sv
--- a/tb/ledger_scratchpad.sv
+++ b/tb/ledger_scratchpad.sv
@@ -42,6 +42,7 @@
   bit discard_writes = 0;
   bit stall_writes = 0;
   bit random_ready = 0;
+  bit stray_responses = 0;
   int latency_minimum = 14;
   int latency_maximum = 14;
   int expected_left = 0;
@@ -49,6 +50,9 @@
   int write_count = 0;
   int read_count = 0;
   int discarded = 0;
+  int strays = 0;
+  int strays_before_request = 0;
+  bit stray_presented = 0;
   longint cycle = 0;
   longint last_write_cycle = 0;
   realtime last_write_time = 0.0;
@@ -226,6 +230,7 @@
         if (!request_ready_history[1])
           fail($sformatf("read request of 0x%04h without psr_req_ready two cycles earlier", psr_req_addr));
         take_request(psr_req_addr);
+        if (stray_presented) strays_before_request++;
       end
 
       // response in request order
@@ -242,6 +247,16 @@
           pending_count--;
         end
       end
+
+      // junk on the response channel whenever no read is outstanding, which
+      // the block must discard, also in the cycle before its next request beat
+      stray_presented = 0;
+      if (stray_responses && response_allowed && pending_count == 0 && psr_rsp_valid == 1'b0) begin
+        psr_rsp_valid = 1'b1;
+        psr_rsp_data = {$urandom, $urandom, $urandom, $urandom};
+        stray_presented = 1;
+        strays++;
+      end
       response_ready_history[1] = response_ready_history[0];
       response_ready_history[0] = (psr_rsp_ready === 1'b1);
 
