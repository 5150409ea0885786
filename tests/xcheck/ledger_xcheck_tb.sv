`timescale 1ns/1ps

module ledger_xcheck_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         op_valid = 1'b0;
  logic [1:0]   op_stream = 2'd0;
  logic [127:0] op_data = '0;
  logic [3:0]   op_credit;
  logic         op_link_up;
  logic         psr_req_valid;
  logic [15:0]  psr_req_addr;
  logic         psr_req_ready = 1'b1;
  logic         psr_rsp_valid = 1'b0;
  logic [127:0] psr_rsp_data = '0;
  logic         psr_rsp_ready;
  logic         psw_valid;
  logic [15:0]  psw_addr;
  logic [127:0] psw_data;
  logic         psw_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  int failures = 0;
  int checks = 0;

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

  always #0.5 clk = ~clk;
  always #5.1 ring_clk = ~ring_clk;

  // control outputs only: data buses are undefined while their valid is low
  task automatic check_known(input string when);
    logic [7:0] control;
    control = {op_credit, op_link_up, psr_req_valid, psr_rsp_ready, psw_valid};
    checks++;
    if ((^{control, ring_out_valid}) === 1'bx) begin
      failures++;
      if (failures <= 10)
        $display("XCHECK unknown control output %s at %t: op_credit=%b op_link_up=%b psr_req_valid=%b psr_rsp_ready=%b psw_valid=%b ring_out_valid=%b",
                 when, $time, op_credit, op_link_up, psr_req_valid, psr_rsp_ready, psw_valid, ring_out_valid);
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // in reset: the core has seen 50 edges and the ring five
    #50;
    repeat (50) begin
      @(negedge clk);
      check_known("in reset");
    end
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // both domains out of reset, no traffic
    repeat (200) begin
      @(negedge clk);
      check_known("after both resets");
    end

    // core reset alone
    rst_n = 1'b0;
    #50;
    rst_n = 1'b1;
    repeat (100) begin
      @(negedge clk);
      check_known("after the core reset");
    end

    // ring reset alone
    ring_rst_n = 1'b0;
    #50;
    ring_rst_n = 1'b1;
    repeat (100) begin
      @(negedge clk);
      check_known("after the ring reset");
    end

    $display("XCHECK %0d samples, %0d with an unknown control output", checks, failures);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
