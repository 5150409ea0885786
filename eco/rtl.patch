--- a/rtl/ledger_mlpb.sv
+++ b/rtl/ledger_mlpb.sv
@@ -43,6 +43,8 @@
   logic                   crossing_acknowledge;
   logic                   status_request;
   logic [10:0]            status_payload;
+  logic [31:0]            status_job_cycles;
+  logic [31:0]            status_stall_cycles;
   logic                   status_acknowledge;
   logic                   table_write_valid;
   logic [7:0]             table_write_addr;
@@ -77,6 +79,7 @@
   logic                   issue_active;
   logic                   issue_sweep;
   logic [15:0]            issue_pass;
+  logic                   visit_issue;
   logic                   dy_load;
   logic [1:0]             dy_select;
   logic                   sweep_valid;
@@ -195,6 +198,7 @@
     .ring_clk(ring_clk),
     .ring_rst(ring_rst),
     .rst(rst),
+    .scan_en(scan_en),
     .ring_in_valid(ring_in_valid),
     .ring_in_data(ring_in_data),
     .ring_out_valid(ring_out_valid),
@@ -205,6 +209,8 @@
     .crossing_acknowledge(crossing_acknowledge),
     .status_request(status_request),
     .status_payload(status_payload),
+    .status_job_cycles(status_job_cycles),
+    .status_stall_cycles(status_stall_cycles),
     .status_acknowledge(status_acknowledge)
   );
 
@@ -219,6 +225,8 @@
     .crossing_acknowledge(crossing_acknowledge),
     .status_request(status_request),
     .status_payload(status_payload),
+    .status_job_cycles(status_job_cycles),
+    .status_stall_cycles(status_stall_cycles),
     .status_acknowledge(status_acknowledge),
     .table_write_valid(table_write_valid),
     .table_write_addr(table_write_addr),
@@ -231,7 +239,8 @@
     .cfg_out_base(cfg_out_base),
     .link_enable(link_enable),
     .busy(busy),
-    .job_done(job_done)
+    .job_done(job_done),
+    .visit_issue(visit_issue)
   );
 
   ledger_job_control #(
@@ -318,6 +327,7 @@
     .issue_active(issue_active),
     .issue_sweep(issue_sweep),
     .issue_pass(issue_pass),
+    .visit_issue(visit_issue),
     .dy_valid(stream_valid[0]),
     .dy_pop(stream_pop[0]),
     .dy_load(dy_load),
--- a/rtl/ledger_ring.sv
+++ b/rtl/ledger_ring.sv
@@ -4,6 +4,7 @@
   input  logic        ring_clk,
   input  logic        ring_rst,
   input  logic        rst,
+  input  logic        scan_en,
   input  logic        ring_in_valid,
   input  logic [63:0] ring_in_data,
   output logic        ring_out_valid,
@@ -14,6 +15,8 @@
   input  logic        crossing_acknowledge,
   input  logic        status_request,
   input  logic [10:0] status_payload,
+  input  logic [31:0] status_job_cycles,
+  input  logic [31:0] status_stall_cycles,
   output logic        status_acknowledge
 );
 
@@ -26,7 +29,10 @@
   localparam logic [8:0] ADDRESS_OUT_BASE = 9'h104;
   localparam logic [8:0] ADDRESS_CONTROL = 9'h105;
   localparam logic [8:0] ADDRESS_STATUS = 9'h106;
-  localparam logic [31:0] INFO = {8'd0, 8'd64, 8'd4, 8'(LANES)};
+  localparam logic [8:0] ADDRESS_JOB_CYCLES = 9'h107;
+  localparam logic [8:0] ADDRESS_STALL_CYCLES = 9'h108;
+  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [31:0] INFO = {REVISION, 8'd64, 8'd4, 8'(LANES)};
 
   logic        core_in_reset;
   logic        acknowledge_seen;
@@ -53,6 +59,10 @@
   logic        ring_abandoned;
   logic [10:0] published;
   logic [15:0] status_value;
+  logic        status_take;
+  logic        published_clk;
+  logic [31:0] published_job_cycles;
+  logic [31:0] published_stall_cycles;
 
   // core-domain flags
   ledger_sync u_core_reset_sync (
@@ -102,6 +112,8 @@
       ADDRESS_PSUM_BASE: read_value[15:0] = psum_base;
       ADDRESS_OUT_BASE: read_value[15:0] = out_base;
       ADDRESS_STATUS: read_value[15:0] = status_value;
+      ADDRESS_JOB_CYCLES: read_value = published_job_cycles;
+      ADDRESS_STALL_CYCLES: read_value = published_stall_cycles;
       default: read_value = '0;
     endcase
   end
@@ -184,6 +196,8 @@
 
   // status from the core
   // the published bits read as zero while the core is in reset, which is what the core would publish
+  assign status_take = status_request_seen & ~status_acknowledge;
+
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
       status_acknowledge <= 1'b0;
@@ -191,7 +205,7 @@
     end else if (core_in_reset) begin
       status_acknowledge <= 1'b0;
       published <= '0;
-    end else if (status_request_seen & ~status_acknowledge) begin
+    end else if (status_take) begin
       status_acknowledge <= 1'b1;
       published <= status_payload;
     end else if (~status_request_seen) begin
@@ -199,4 +213,22 @@
     end
   end
 
+  // published job counts
+  ledger_clock_gate u_published_gate (
+    .clk(ring_clk),
+    .enable(status_take | core_in_reset | ring_rst),
+    .test_enable(scan_en),
+    .gated_clk(published_clk)
+  );
+
+  always_ff @(posedge published_clk) begin
+    if (ring_rst | core_in_reset) begin
+      published_job_cycles <= '0;
+      published_stall_cycles <= '0;
+    end else if (status_take) begin
+      published_job_cycles <= status_job_cycles;
+      published_stall_cycles <= status_stall_cycles;
+    end
+  end
+
 endmodule
--- a/rtl/ledger_ring_core.sv
+++ b/rtl/ledger_ring_core.sv
@@ -9,6 +9,8 @@
   output logic        crossing_acknowledge,
   output logic        status_request,
   output logic [10:0] status_payload,
+  output logic [31:0] status_job_cycles,
+  output logic [31:0] status_stall_cycles,
   input  logic        status_acknowledge,
   output logic        table_write_valid,
   output logic [7:0]  table_write_addr,
@@ -21,7 +23,8 @@
   output logic [15:0] cfg_out_base,
   output logic        link_enable,
   input  logic        busy,
-  input  logic        job_done
+  input  logic        job_done,
+  input  logic        visit_issue
 );
 
   logic        ring_in_reset;
@@ -44,6 +47,15 @@
   logic        publish_open;
   logic        republish;
   logic        publish;
+  logic        counter_clk;
+  logic        visit_issued;
+  logic        job_counting;
+  logic [31:0] job_cycles;
+  logic [31:0] stall_cycles;
+  logic        last_job_clk;
+  logic [31:0] last_job_cycles;
+  logic [31:0] last_stall_cycles;
+  logic        status_counts_clk;
 
   // ring-domain flags
   ledger_sync u_ring_reset_sync (
@@ -156,6 +168,55 @@
     end
   end
 
+  // job counters
+  // job_done follows the last result word by one cycle, so its own cycle is not counted
+  ledger_clock_gate u_counter_gate (
+    .clk(clk),
+    .enable(start_accept | job_counting | rst),
+    .test_enable(scan_en),
+    .gated_clk(counter_clk)
+  );
+
+  always_ff @(posedge counter_clk) begin
+    if (rst) begin
+      visit_issued <= 1'b0;
+      job_counting <= 1'b0;
+      job_cycles <= '0;
+      stall_cycles <= '0;
+    end else begin
+      visit_issued <= visit_issue;
+      if (start_accept) begin
+        job_counting <= 1'b1;
+        job_cycles <= 32'd1;
+        stall_cycles <= 32'(!visit_issued);
+      end else if (job_done) begin
+        job_counting <= 1'b0;
+      end else if (job_counting) begin
+        job_cycles <= job_cycles + 32'(job_cycles != '1);
+        stall_cycles <= stall_cycles + 32'(!visit_issued && stall_cycles != '1);
+      end
+    end
+  end
+
+  // last completed job, kept beside jobs_done
+  // a START may come before the job's JOBS_DONE is published, so the counts are kept apart from the running ones
+  ledger_clock_gate u_last_job_gate (
+    .clk(clk),
+    .enable(job_done | rst),
+    .test_enable(scan_en),
+    .gated_clk(last_job_clk)
+  );
+
+  always_ff @(posedge last_job_clk) begin
+    if (rst) begin
+      last_job_cycles <= '0;
+      last_stall_cycles <= '0;
+    end else begin
+      last_job_cycles <= job_cycles;
+      last_stall_cycles <= stall_cycles;
+    end
+  end
+
   // status publish
   // every core or ring reset forces a publish, so the ring never keeps a stale copy
   assign status_now = {jobs_done, start_refused, core_abandoned, busy};
@@ -184,4 +245,19 @@
     end
   end
 
+  // counts of the last completed job, held like the status bits
+  ledger_clock_gate u_status_counts_gate (
+    .clk(clk),
+    .enable(publish | rst),
+    .test_enable(scan_en),
+    .gated_clk(status_counts_clk)
+  );
+
+  always_ff @(posedge status_counts_clk) begin
+    if (publish) begin
+      status_job_cycles <= last_job_cycles;
+      status_stall_cycles <= last_stall_cycles;
+    end
+  end
+
 endmodule
--- a/rtl/ledger_sequencer.sv
+++ b/rtl/ledger_sequencer.sv
@@ -10,6 +10,7 @@
   output logic                  issue_active,
   output logic                  issue_sweep,
   output logic [15:0]           issue_pass,
+  output logic                  visit_issue,
   input  logic                  dy_valid,
   output logic                  dy_pop,
   output logic                  dy_load,
@@ -126,6 +127,7 @@
   assign advance = ~stall;
   assign issue_free = ~(stage_valid[0] & stall);
   assign load = issue_free & candidate_ready;
+  assign visit_issue = load;
 
   assign dy_load = load & candidate_down;
   assign dy_select = token[1:0];
