`timescale 1ns/1ps

module ledger_scan_tb;

  localparam int CHAINS = 16;
  localparam int RING_CHAIN = 15;
  localparam int RUNS = 8;
  localparam int MARKER = 12;
  localparam int PATTERN = RUNS * (RUNS + 1) / 2 + MARKER;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic         op_link_up;
  logic [3:0]   op_credit;
  logic         psr_req_valid;
  logic [15:0]  psr_req_addr;
  logic         psr_rsp_ready;
  logic         psw_valid;
  logic [15:0]  psw_addr;
  logic [127:0] psw_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;

  // functional inputs are held at zero and both resets asserted, since shift ignores them
  ledger_mlpb dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .op_valid       (1'b0),
    .op_stream      (2'b00),
    .op_data        (128'h0),
    .op_credit      (op_credit),
    .op_link_up     (op_link_up),
    .psr_req_valid  (psr_req_valid),
    .psr_req_addr   (psr_req_addr),
    .psr_req_ready  (1'b0),
    .psr_rsp_valid  (1'b0),
    .psr_rsp_data   (128'h0),
    .psr_rsp_ready  (psr_rsp_ready),
    .psw_valid      (psw_valid),
    .psw_addr       (psw_addr),
    .psw_data       (psw_data),
    .psw_ready      (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (64'h0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // both clocks at 100 MHz, ring_clk offset because the two are asynchronous
  initial forever #5.0 clk = ~clk;

  initial begin
    #2.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  int length [CHAINS];
  bit inverted [CHAINS];
  bit done [CHAINS];
  int errors [CHAINS];

  // alternating runs of 1 to RUNS bits, then a marker that carries the chain index
  function automatic bit pattern_bit(input int chain, input int index);
    int start;
    logic [MARKER-1:0] marker;
    start = 0;
    for (int run = 1; run <= RUNS; run++) begin
      if (index < start + run) return run[0];
      start += run;
    end
    marker = {4'b1101, chain[3:0], ~chain[3:0]};
    if (index < PATTERN) return marker[MARKER - 1 - (index - start)];
    return 1'b0;
  endfunction

  initial begin
    int flops;
    int parity;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), flops) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), parity)) begin
        $display("SCAN FAIL chain %0d: no length or parity given", chain);
        $finish;
      end
      length[chain] = flops;
      inverted[chain] = parity[0];
    end
  end

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire chain_clock = (chain == RING_CHAIN) ? ring_clk : clk;

    // scan_in changes and scan_out is sampled at the falling edge, half a period from either shift
    initial begin
      int shifts;
      bit expected;
      #0.1;
      shifts = 0;
      scan_in[chain] = pattern_bit(chain, 0);
      while (shifts < length[chain] + PATTERN - 1) begin
        @(posedge chain_clock);
        shifts++;
        @(negedge chain_clock);
        if (shifts >= length[chain]) begin
          expected = pattern_bit(chain, shifts - length[chain]) ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4)
              $display("chain %0d: scan_out is %b after %0d shifts, expected %b", chain, scan_out[chain],
                       shifts, expected);
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern_bit(chain, shifts);
      end
      done[chain] = 1;
    end
  end

  function automatic int finished();
    int count;
    count = 0;
    for (int chain = 0; chain < CHAINS; chain++) count += done[chain];
    return count;
  endfunction

  initial begin
    int failed;
    int longest;
    realtime limit;
    #1.0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) longest = (length[chain] > longest) ? length[chain] : longest;
    limit = 20.0 * (longest + PATTERN) + 100.0;
    while (finished() < CHAINS && $realtime < limit) #10.0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!done[chain]) begin
        $display("SCAN FAIL chain %0d: did not finish", chain);
        failed++;
      end else if (errors[chain] != 0) begin
        $display("SCAN FAIL chain %0d: %0d flops, %0d of %0d pattern bits wrong", chain, length[chain],
                 errors[chain], PATTERN);
        failed++;
      end else begin
        $display("SCAN PASS chain %0d: %0d flops, inverted %0d", chain, length[chain], inverted[chain]);
      end
    end
    if (failed == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
