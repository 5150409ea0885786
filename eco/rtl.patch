--- a/rtl/ledger_mlpb.sv
+++ b/rtl/ledger_mlpb.sv
@@ -32,7 +32,9 @@
 
   localparam int WORDS = (LANES + 3) / 4;
   localparam int PREFETCH_DEPTH = 16 * WORDS;
-  localparam int WRITE_DEPTH = 8 * WORDS;
+  // a write fifo entry holds one token's words, and at two words a token the 16 results of a group arrive in
+  // 16 cycles and leave in 32, so that fifo is deeper
+  localparam int WRITE_DEPTH = WORDS == 1 ? 8 : 12;
 
   logic                   rst;
   logic                   ring_rst;
@@ -43,6 +45,8 @@
   logic                   crossing_acknowledge;
   logic                   status_request;
   logic [10:0]            status_payload;
+  logic [31:0]            status_job_cycles;
+  logic [31:0]            status_stall_cycles;
   logic                   status_acknowledge;
   logic                   table_write_valid;
   logic [7:0]             table_write_addr;
@@ -77,6 +81,7 @@
   logic                   issue_active;
   logic                   issue_sweep;
   logic [15:0]            issue_pass;
+  logic                   visit_issue;
   logic                   dy_load;
   logic [1:0]             dy_select;
   logic                   sweep_valid;
@@ -159,14 +164,14 @@
   logic [15:0]            read_addr;
   logic                   read_room;
   logic                   prefetch_valid;
-  logic [127:0]           prefetch_data;
+  logic [128*WORDS-1:0]   prefetch_data;
   logic                   prefetch_pop;
   logic                   write_push_north;
   logic [15:0]            write_addr_north;
-  logic [127:0]           write_data_north;
+  logic [128*WORDS-1:0]   write_data_north;
   logic                   write_push;
   logic [15:0]            write_addr;
-  logic [127:0]           write_data;
+  logic [128*WORDS-1:0]   write_data;
   logic [5:0]             write_free;
   logic                   pack_idle;
 
@@ -195,6 +200,7 @@
     .ring_clk(ring_clk),
     .ring_rst(ring_rst),
     .rst(rst),
+    .scan_en(scan_en),
     .ring_in_valid(ring_in_valid),
     .ring_in_data(ring_in_data),
     .ring_out_valid(ring_out_valid),
@@ -205,10 +211,14 @@
     .crossing_acknowledge(crossing_acknowledge),
     .status_request(status_request),
     .status_payload(status_payload),
+    .status_job_cycles(status_job_cycles),
+    .status_stall_cycles(status_stall_cycles),
     .status_acknowledge(status_acknowledge)
   );
 
-  ledger_ring_core u_ring_core (
+  ledger_ring_core #(
+    .LANES(LANES)
+  ) u_ring_core (
     .clk(clk),
     .rst(rst),
     .scan_en(scan_en),
@@ -219,6 +229,8 @@
     .crossing_acknowledge(crossing_acknowledge),
     .status_request(status_request),
     .status_payload(status_payload),
+    .status_job_cycles(status_job_cycles),
+    .status_stall_cycles(status_stall_cycles),
     .status_acknowledge(status_acknowledge),
     .table_write_valid(table_write_valid),
     .table_write_addr(table_write_addr),
@@ -231,7 +243,8 @@
     .cfg_out_base(cfg_out_base),
     .link_enable(link_enable),
     .busy(busy),
-    .job_done(job_done)
+    .job_done(job_done),
+    .visit_issue(visit_issue)
   );
 
   ledger_job_control #(
@@ -318,6 +331,7 @@
     .issue_active(issue_active),
     .issue_sweep(issue_sweep),
     .issue_pass(issue_pass),
+    .visit_issue(visit_issue),
     .dy_valid(stream_valid[0]),
     .dy_pop(stream_pop[0]),
     .dy_load(dy_load),
@@ -623,7 +637,7 @@
   );
 
   ledger_push_register #(
-    .WIDTH(144)
+    .WIDTH(16 + 128 * WORDS)
   ) u_write_push_register (
     .clk(clk),
     .rst(rst),
--- a/rtl/ledger_partial_feed.sv
+++ b/rtl/ledger_partial_feed.sv
@@ -1,6 +1,7 @@
 module ledger_partial_feed #(
   parameter int LANES = 4,
-  parameter int PREFETCH_DEPTH = 16
+  parameter int PREFETCH_DEPTH = 16,
+  localparam int WORDS = (LANES + 3) / 4
 ) (
   input  logic                   clk,
   input  logic                   rst,
@@ -16,14 +17,13 @@
   output logic                   read_push,
   output logic [15:0]            read_addr,
   input  logic                   prefetch_valid,
-  input  logic [127:0]           prefetch_data,
+  input  logic [128*WORDS-1:0]   prefetch_data,
   output logic                   prefetch_pop,
   input  logic                   take,
   output logic                   start_ready_next,
   output logic [LANES-1:0][31:0] start_value
 );
 
-  localparam int WORDS = (LANES + 3) / 4;
   localparam int RESERVED_BITS = $clog2(PREFETCH_DEPTH + 1);
 
   logic                     walk_active;
@@ -87,7 +87,7 @@
       room_before <= 1'b0;
       pass_open <= 1'b0;
     end else begin
-      reserved <= reserved + RESERVED_BITS'(request) - RESERVED_BITS'(prefetch_pop);
+      reserved <= reserved + RESERVED_BITS'(request) - (prefetch_pop ? RESERVED_BITS'(WORDS) : '0);
       read_push <= request;
       room_before <= read_room;
       if (request) begin
@@ -102,10 +102,10 @@
     end
   end
 
-  // start slot, one token's words ahead of the lanes
+  // start slot, one token ahead of the lanes, filled by one prefetch entry
   assign slot_kept = take ? 2'd0 : slot_count;
-  assign prefetch_pop = prefetch_valid & (slot_kept != 2'(WORDS));
-  assign start_ready_next = slot_kept + 2'(prefetch_pop) == 2'(WORDS);
+  assign prefetch_pop = prefetch_valid & (slot_kept != 2'd1);
+  assign start_ready_next = slot_kept + 2'(prefetch_pop) == 2'd1;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -120,13 +120,13 @@
 
     ledger_clock_gate u_gate (
       .clk(clk),
-      .enable((prefetch_pop & (slot_kept == 2'(word))) | rst),
+      .enable((prefetch_pop & (slot_kept == 2'd0)) | rst),
       .test_enable(scan_en),
       .gated_clk(slot_clk)
     );
 
     always_ff @(posedge slot_clk) begin
-      slot[word] <= prefetch_data;
+      slot[word] <= prefetch_data[128*word +: 128];
     end
   end
 
@@ -141,6 +141,6 @@
     reset_seen <= reset_seen | rst;
   end
 
-  take_needs_slot : assert property (@(posedge clk) disable iff (rst || !reset_seen) !take || (slot_count == 2'(WORDS)));
+  take_needs_slot : assert property (@(posedge clk) disable iff (rst || !reset_seen) !take || (slot_count == 2'd1));
 
 endmodule
--- a/rtl/ledger_psum.sv
+++ b/rtl/ledger_psum.sv
@@ -1,7 +1,8 @@
 module ledger_psum #(
   parameter int LANES = 4,
   parameter int PREFETCH_DEPTH = 16 * ((LANES + 3) / 4),
-  parameter int WRITE_DEPTH = 8 * ((LANES + 3) / 4)
+  parameter int WRITE_DEPTH = 8 * ((LANES + 3) / 4),
+  localparam int WORDS = (LANES + 3) / 4
 ) (
   input  logic         clk,
   input  logic         rst,
@@ -20,11 +21,11 @@
   input  logic [15:0]  read_addr,
   output logic         read_room,
   output logic         prefetch_valid,
-  output logic [127:0] prefetch_data,
+  output logic [128*WORDS-1:0] prefetch_data,
   input  logic         prefetch_pop,
   input  logic         write_push,
   input  logic [15:0]  write_addr,
-  input  logic [127:0] write_data,
+  input  logic [128*WORDS-1:0] write_data,
   output logic [5:0]   write_free
 );
 
@@ -35,7 +36,7 @@
 
   // a response to a request from before a reset can still arrive 64 cycles after the reset, because responses
   // are allowed again from its third cycle and the last request beat had two allowed cycles before it,
-  // so the first new request beat comes 68 cycles after the reset, two more than needed
+  // so the first new request beat comes 68 cycles after the reset, three more than needed
   localparam logic [6:0] RESPONSE_WAIT = 7'd67;
 
   logic                    request_ready_pin;
@@ -58,8 +59,12 @@
   logic                    wait_done;
   logic [WRITE_BITS-1:0]   write_count;
   logic [WRITE_BITS-1:0]   write_count_next;
-  logic [143:0]            write_head;
+  logic [SLOT_BITS-1:0]    slots_freed;
+  logic                    response_push;
+  logic [128*WORDS-1:0]    response_word;
+  logic [16+128*WORDS-1:0] write_head;
   logic                    write_send;
+  logic                    write_pop;
 
   // pin registers
   always_ff @(posedge clk) begin
@@ -68,10 +73,10 @@
     write_ready_pin <= psw_ready;
   end
 
-  // every legal response arrives while a read is outstanding
+  // every legal response arrives while a read is outstanding or in the cycle of its beat
   ledger_clock_gate u_response_gate (
     .clk(clk),
-    .enable((outstanding != '0) | rst),
+    .enable((outstanding != '0) | psr_req_valid | rst),
     .test_enable(scan_en),
     .gated_clk(response_clk)
   );
@@ -113,25 +118,61 @@
   assign response_take = response_valid_pin & (outstanding != '0);
   assign prefetch_taken = prefetch_pop & prefetch_valid;
 
+  // a token's words enter the prefetch fifo as one entry, so the lanes can take a start value every cycle
+  if (WORDS > 1) begin : gen_response_pair
+    logic         first_held;
+    logic         first_clk;
+    logic [127:0] first_data;
+
+    ledger_clock_gate u_first_gate (
+      .clk(clk),
+      .enable((response_take & ~first_held) | rst),
+      .test_enable(scan_en),
+      .gated_clk(first_clk)
+    );
+
+    always_ff @(posedge first_clk) begin
+      first_data <= response_data_pin;
+    end
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        first_held <= 1'b0;
+      end else if (response_take) begin
+        first_held <= ~first_held;
+      end
+    end
+
+    assign response_push = response_take & first_held;
+    assign response_word = {response_data_pin, first_data};
+    assign slots_freed = SLOT_BITS'(WORDS) & {SLOT_BITS{prefetch_taken}};
+  end else begin : gen_response_word
+    assign response_push = response_take;
+    assign response_word = response_data_pin;
+    assign slots_freed = SLOT_BITS'(prefetch_taken);
+  end
+
   ledger_fifo #(
-    .WIDTH(128),
-    .DEPTH(PREFETCH_DEPTH)
+    .WIDTH(128 * WORDS),
+    .DEPTH(PREFETCH_DEPTH / WORDS)
   ) u_prefetch_fifo (
     .clk(clk),
     .rst(rst),
     .scan_en(scan_en),
-    .push(response_take),
-    .push_data(response_data_pin),
+    .push(response_push),
+    .push_data(response_word),
     .pop(prefetch_pop),
     .head_valid(prefetch_valid),
     .head_data(prefetch_data)
   );
 
   // prefetch slots are reserved at the push and freed at the pop
-  assign reserved_next = reserved + SLOT_BITS'(read_push) - SLOT_BITS'(prefetch_taken);
+  assign reserved_next = reserved + SLOT_BITS'(read_push) - slots_freed;
   assign queued_next = request_count + REQUEST_BITS'(read_push) - REQUEST_BITS'(request_send);
 
   // read_room promises the push of the next cycle, which may follow one allowed by read_room now
+  // outstanding counts a read from the cycle after its beat, because response_valid_pin holds the previous
+  // cycle's response, and a response before the beat must be discarded
   always_ff @(posedge clk) begin
     if (rst) begin
       psr_req_valid <= 1'b0;
@@ -143,7 +184,7 @@
     end else begin
       psr_req_valid <= request_send;
       psr_rsp_ready <= 1'b1;
-      outstanding <= outstanding + SLOT_BITS'(request_send) - SLOT_BITS'(response_take);
+      outstanding <= outstanding + SLOT_BITS'(psr_req_valid) - SLOT_BITS'(response_take);
       reserved <= reserved_next;
       read_room <= (SLOT_BITS'(PREFETCH_DEPTH) - reserved_next > SLOT_BITS'(read_room))
                  & (REQUEST_BITS'(REQUEST_DEPTH) - queued_next > REQUEST_BITS'(read_room));
@@ -153,9 +194,9 @@
     end
   end
 
-  // writes
+  // writes, one entry per token
   ledger_queue #(
-    .WIDTH(144),
+    .WIDTH(16 + 128 * WORDS),
     .DEPTH(WRITE_DEPTH)
   ) u_write_queue (
     .clk(clk),
@@ -163,13 +204,13 @@
     .scan_en(scan_en),
     .push(write_push),
     .push_data({write_addr, write_data}),
-    .pop(write_send),
+    .pop(write_pop),
     .count(write_count),
     .head_data(write_head)
   );
 
   assign write_send = write_ready_pin & (write_count != '0);
-  assign write_count_next = write_count + WRITE_BITS'(write_push) - WRITE_BITS'(write_send);
+  assign write_count_next = write_count + WRITE_BITS'(write_push) - WRITE_BITS'(write_pop);
 
   ledger_clock_gate u_write_gate (
     .clk(clk),
@@ -178,9 +219,31 @@
     .gated_clk(write_clk)
   );
 
-  always_ff @(posedge write_clk) begin
-    psw_addr <= write_head[143:128];
-    psw_data <= write_head[127:0];
+  // at two words a token the entry leaves in two beats, the second at the next address
+  if (WORDS > 1) begin : gen_write_pair
+    logic write_second;
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        write_second <= 1'b0;
+      end else if (write_send) begin
+        write_second <= ~write_second;
+      end
+    end
+
+    assign write_pop = write_send & write_second;
+
+    always_ff @(posedge write_clk) begin
+      psw_addr <= write_second ? psw_addr + 1'b1 : write_head[128*WORDS +: 16];
+      psw_data <= write_second ? write_head[255:128] : write_head[127:0];
+    end
+  end else begin : gen_write_word
+    assign write_pop = write_send;
+
+    always_ff @(posedge write_clk) begin
+      psw_addr <= write_head[143:128];
+      psw_data <= write_head[127:0];
+    end
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/ledger_psum_address.sv
+++ b/rtl/ledger_psum_address.sv
@@ -1,5 +1,6 @@
 module ledger_psum_address #(
-  parameter int LANES = 4
+  parameter int LANES = 4,
+  parameter bit WHOLE_TOKENS = 1'b0
 ) (
   input  logic        clk,
   input  logic        rst,
@@ -48,7 +49,8 @@
   assign column_last = restart ? 1'b0 : held_column_last;
 
   // word (t·G + q)·B + b from the base, or (r·G + q)·B + b for BF16 token pairs
-  assign word_last = WORDS == 1 ? 1'b1 : word;
+  // with whole tokens a step covers words 0 to B-1 and gives the address of word 0
+  assign word_last = WORDS == 1 || WHOLE_TOKENS ? 1'b1 : word;
   assign row_last = row == (pairs ? 4'd7 : 4'd15);
   assign pass_end = word_last & row_last & column_last;
   assign next_row_address = row_address + stride;
--- a/rtl/ledger_result_pack.sv
+++ b/rtl/ledger_result_pack.sv
@@ -1,5 +1,6 @@
 module ledger_result_pack #(
-  parameter int LANES = 4
+  parameter int LANES = 4,
+  localparam int WORDS = (LANES + 3) / 4
 ) (
   input  logic                   clk,
   input  logic                   rst,
@@ -19,20 +20,15 @@
   output logic                   idle,
   output logic                   write_push,
   output logic [15:0]            write_addr,
-  output logic [127:0]           write_data
+  output logic [128*WORDS-1:0]   write_data
 );
 
-  localparam int WORDS = (LANES + 3) / 4;
-
   logic [LANES-1:0][15:0]  rounded;
   logic [LANES-1:0][15:0]  even_token;
   logic [WORDS-1:0][127:0] packed_words;
   logic                    emit;
-  logic [1:0]              emitted;
-  logic                    pending;
-  logic [127:0]            pending_data;
   logic                    word_push;
-  logic [127:0]            word_data;
+  logic [128*WORDS-1:0]    word_data;
   logic                    pass_open;
   logic [15:0]             address;
   logic                    pass_end;
@@ -81,33 +77,14 @@
     assign packed_words[word] = result_final ? final_word : partial_word;
   end
 
+  // a token's words go to the write fifo together, as one entry
   assign emit = result & (~result_final | result_token[0]);
-  assign emitted = emit ? 2'(WORDS) : 2'd0;
-  assign word_push = emit | pending;
-  assign word_data = pending ? pending_data : packed_words[0];
-
-  // a second word follows one cycle later, so no result may arrive in that cycle
-  if (WORDS > 1) begin : gen_second
-    always_ff @(posedge clk) begin
-      if (rst) begin
-        pending <= 1'b0;
-      end else begin
-        pending <= emit;
-      end
-    end
-
-    always_ff @(posedge clk) begin
-      if (emit) begin
-        pending_data <= packed_words[WORDS-1];
-      end
-    end
-  end else begin : gen_single
-    assign pending = 1'b0;
-    assign pending_data = '0;
-  end
+  assign word_push = emit;
+  assign word_data = packed_words;
 
   ledger_psum_address #(
-    .LANES(LANES)
+    .LANES(LANES),
+    .WHOLE_TOKENS(1'b1)
   ) u_address (
     .clk(clk),
     .rst(rst),
@@ -150,9 +127,9 @@
     end
   end
 
-  // room for a result next cycle, after every word not yet counted in write_free
-  assign room = 8'(write_free) - 8'(write_push) - 8'(write_transit) - 8'(emitted) - 8'(pending) - 8'(WORDS);
-  assign write_room_next = (room >= 0) & ~(WORDS > 1 && emit);
-  assign idle = ~write_push & ~pending & ~pass_open;
+  // room for a result next cycle, after every entry not yet counted in write_free
+  assign room = 8'(write_free) - 8'(write_push) - 8'(write_transit) - 8'(emit) - 8'd1;
+  assign write_room_next = room >= 0;
+  assign idle = ~write_push & ~pass_open;
 
 endmodule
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
@@ -91,7 +101,9 @@
   assign accepted = ~(packet_write & packet_crosses) | crossing_start;
 
   // register reads
-  assign status_value = {published[10:3], 3'b000, published[2:1], ring_abandoned, core_in_reset, published[0]};
+  // published and its counts clear one ring cycle after core_in_reset rises, so the core's bits are masked until then
+  assign status_value = {published[10:3] & {8{~core_in_reset}}, 3'b000, published[2:1] & {2{~core_in_reset}}, ring_abandoned,
+                         core_in_reset, published[0] & ~core_in_reset};
 
   always_comb begin
     read_value = '0;
@@ -102,6 +114,8 @@
       ADDRESS_PSUM_BASE: read_value[15:0] = psum_base;
       ADDRESS_OUT_BASE: read_value[15:0] = out_base;
       ADDRESS_STATUS: read_value[15:0] = status_value;
+      ADDRESS_JOB_CYCLES: read_value = core_in_reset ? '0 : published_job_cycles;
+      ADDRESS_STALL_CYCLES: read_value = core_in_reset ? '0 : published_stall_cycles;
       default: read_value = '0;
     endcase
   end
@@ -184,6 +198,8 @@
 
   // status from the core
   // the published bits read as zero while the core is in reset, which is what the core would publish
+  assign status_take = status_request_seen & ~status_acknowledge;
+
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
       status_acknowledge <= 1'b0;
@@ -191,7 +207,7 @@
     end else if (core_in_reset) begin
       status_acknowledge <= 1'b0;
       published <= '0;
-    end else if (status_request_seen & ~status_acknowledge) begin
+    end else if (status_take) begin
       status_acknowledge <= 1'b1;
       published <= status_payload;
     end else if (~status_request_seen) begin
@@ -199,4 +215,22 @@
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
@@ -1,4 +1,6 @@
-module ledger_ring_core (
+module ledger_ring_core #(
+  parameter int LANES = 4
+) (
   input  logic        clk,
   input  logic        rst,
   input  logic        scan_en,
@@ -9,6 +11,8 @@
   output logic        crossing_acknowledge,
   output logic        status_request,
   output logic [10:0] status_payload,
+  output logic [31:0] status_job_cycles,
+  output logic [31:0] status_stall_cycles,
   input  logic        status_acknowledge,
   output logic        table_write_valid,
   output logic [7:0]  table_write_addr,
@@ -21,9 +25,15 @@
   output logic [15:0] cfg_out_base,
   output logic        link_enable,
   input  logic        busy,
-  input  logic        job_done
+  input  logic        job_done,
+  input  logic        visit_issue
 );
 
+  // the partials of a pass take 16·G·B words, which must fit the 2^16-word address space
+  localparam int WORDS = (LANES + 3) / 4;
+  localparam int GROUP_LIMIT = 4096 / WORDS;
+  localparam int WIDTH_LIMIT = LANES * GROUP_LIMIT / 8 * 8 < 16384 ? LANES * GROUP_LIMIT / 8 * 8 : 16384;
+
   logic        ring_in_reset;
   logic        request_seen;
   logic        acknowledge_seen;
@@ -44,6 +54,15 @@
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
@@ -85,7 +104,7 @@
   assign table_write_data = held_payload[31:0];
   assign evaluate = captured & held_control;
   assign start_command = held_payload[63];
-  assign legal = (held_payload[50:48] == 3'd0) & (held_payload[62:48] >= 15'd64) & (held_payload[62:48] <= 15'd16384)
+  assign legal = (held_payload[50:48] == 3'd0) & (held_payload[62:48] >= 15'd64) & (held_payload[62:48] <= 15'(WIDTH_LIMIT))
                & (held_payload[47:32] != 16'd0);
 
   // the acknowledge is raised only once the write or START has taken effect
@@ -156,6 +175,55 @@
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
@@ -184,4 +252,19 @@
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
