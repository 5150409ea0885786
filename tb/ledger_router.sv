`timescale 1ns/1ps

module ledger_router (
  input  logic         clk,
  input  logic         rst_n,
  output logic         op_valid,
  output logic [1:0]   op_stream,
  output logic [127:0] op_data,
  input  logic [3:0]   op_credit,
  input  logic         op_link_up
);

  localparam int CAPACITY = 16384;
  localparam int CREDITS = 4;
  localparam int GRANT_WINDOW = 8;

  logic [127:0] stream0 [0:CAPACITY-1];
  logic [127:0] stream1 [0:CAPACITY-1];
  logic [127:0] stream2 [0:CAPACITY-1];
  logic [127:0] stream3 [0:CAPACITY-1];

  int failures = 0;
  bit active = 0;
  bit back_to_back = 0;
  bit offer_without_credit = 0;
  int loaded [0:3];
  int sent [0:3];
  int credits [0:3];
  int interval [0:3];
  longint last_send [0:3];
  int grants [0:3];
  int last_stream = 3;
  longint cycle = 0;
  longint first_send_cycle = -1;
  realtime first_send_time = 0.0;
  longint link_rise_cycle = -1;
  bit link_seen = 0;
  int offered = 0;

  initial begin
    op_valid = 1'b0;
    op_stream = '0;
    op_data = '0;
    for (int s = 0; s < 4; s++) begin
      loaded[s] = 0;
      sent[s] = 0;
      credits[s] = 0;
      interval[s] = 1;
      last_send[s] = -1000;
      grants[s] = 0;
    end
    for (int n = 0; n < CAPACITY; n++) begin
      stream0[n] = '0;
      stream1[n] = '0;
      stream2[n] = '0;
      stream3[n] = '0;
    end
  end

  task automatic fail(input string text);
    failures++;
    if (failures <= 20) $display("FAIL %0.1f ns router: %s", $realtime, text);
  endtask

  function automatic logic [127:0] word(input int s, input int index);
    case (s)
      0: return stream0[index];
      1: return stream1[index];
      2: return stream2[index];
      default: return stream3[index];
    endcase
  endfunction

  // a job's words go behind whatever is still queued, as when two jobs
  // follow each other
  task automatic append(input string prefix, input int count0, input int count1,
                        input int count2, input int count3);
    int counts [0:3];
    counts[0] = count0;
    counts[1] = count1;
    counts[2] = count2;
    counts[3] = count3;
    for (int s = 0; s < 4; s++) begin
      if (loaded[s] + counts[s] > CAPACITY) begin
        fail($sformatf("stream %0d needs %0d words, capacity is %0d", s, loaded[s] + counts[s], CAPACITY));
        return;
      end
    end
    if (count0 > 0) $readmemh({prefix, ".s0.hex"}, stream0, loaded[0], loaded[0] + count0 - 1);
    if (count1 > 0) $readmemh({prefix, ".s1.hex"}, stream1, loaded[1], loaded[1] + count1 - 1);
    if (count2 > 0) $readmemh({prefix, ".s2.hex"}, stream2, loaded[2], loaded[2] + count2 - 1);
    if (count3 > 0) $readmemh({prefix, ".s3.hex"}, stream3, loaded[3], loaded[3] + count3 - 1);
    for (int s = 0; s < 4; s++) loaded[s] += counts[s];
  endtask

  // the fabric drops the words of a job cut by a core reset
  task automatic discard();
    for (int s = 0; s < 4; s++) sent[s] = loaded[s];
  endtask

  task automatic restart_measure();
    first_send_cycle = -1;
  endtask

  function automatic bit drained();
    for (int s = 0; s < 4; s++)
      if (sent[s] != loaded[s] || credits[s] != CREDITS) return 0;
    return 1;
  endfunction

  function automatic bit eligible(input int s);
    return credits[s] > 0 && sent[s] < loaded[s] && cycle - last_send[s] >= interval[s];
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    int chosen;
    op_valid = 1'b0;
    op_stream = '0;
    op_data = '0;
    if (active) begin

      // credits of this cycle
      if (op_link_up !== 1'b1) begin
        if (rst_n === 1'b1 && op_credit !== 4'b0000)
          fail($sformatf("op_credit %b while op_link_up is low", op_credit));
        for (int s = 0; s < 4; s++) credits[s] = 0;
        link_seen = 0;
      end else begin
        if (!link_seen) begin
          link_rise_cycle = cycle;
          for (int s = 0; s < 4; s++) grants[s] = 0;
        end
        link_seen = 1;
        for (int s = 0; s < 4; s++) begin
          if (op_credit[s] === 1'b1) begin
            credits[s]++;
            if (cycle - link_rise_cycle <= GRANT_WINDOW) grants[s]++;
            if (credits[s] > CREDITS)
              fail($sformatf("stream %0d holds %0d credits, more than %0d", s, credits[s], CREDITS));
          end else if (op_credit[s] !== 1'b0) begin
            fail($sformatf("op_credit[%0d] is unknown", s));
          end
        end
        if (cycle - link_rise_cycle == GRANT_WINDOW) begin
          for (int s = 0; s < 4; s++)
            if (grants[s] < CREDITS)
              fail($sformatf("stream %0d got %0d credits in the %0d cycles after op_link_up rose",
                             s, grants[s], GRANT_WINDOW));
        end
      end

      // next word
      chosen = -1;
      if (offer_without_credit) begin
        offer_without_credit = 0;
        if (sent[0] < loaded[0]) begin
          op_valid = 1'b1;
          op_stream = 2'd0;
          op_data = stream0[sent[0]];
          offered++;
        end
      end else if (op_link_up === 1'b1) begin
        if (back_to_back && eligible(last_stream)) chosen = last_stream;
        for (int step = 1; step <= 4 && chosen < 0; step++)
          if (eligible((last_stream + step) % 4)) chosen = (last_stream + step) % 4;
      end
      if (chosen >= 0) begin
        op_valid = 1'b1;
        op_stream = chosen[1:0];
        op_data = word(chosen, sent[chosen]);
        sent[chosen]++;
        credits[chosen]--;
        last_send[chosen] = cycle;
        last_stream = chosen;
        if (first_send_cycle < 0) begin
          first_send_cycle = cycle;
          first_send_time = $realtime;
        end
      end
    end
  end

endmodule
