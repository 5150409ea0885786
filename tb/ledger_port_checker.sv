`timescale 1ns/1ps

module ledger_port_checker (
  input logic         clk,
  input logic         rst_n,
  input logic [3:0]   op_credit,
  input logic         op_link_up,
  input logic         psr_req_valid,
  input logic [15:0]  psr_req_addr,
  input logic         psr_rsp_ready,
  input logic         psw_valid,
  input logic [15:0]  psw_addr,
  input logic [127:0] psw_data,
  input logic         ring_out_valid
);

  localparam int RESET_OUTPUT_CYCLES = 3;
  localparam int READ_HOLD_OFF = 64;
  localparam int SETTLE_CYCLES = 8;
  localparam int EARLY_LINK_CYCLES = 30;

  int failures = 0;
  bit active = 0;
  bit link_allowed = 0;
  bit quiet = 0;
  longint since_fall = 0;
  longint since_rise = 0;
  bit previous_reset_n = 1'b1;
  bit link_was_up = 0;
  int early_link = 0;

  task automatic fail(input string text);
    failures++;
    if (failures <= 20) $display("FAIL %0.1f ns ports: %s", $realtime, text);
  endtask

  // rising edges of clk since rst_n last fell or rose
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      since_fall <= previous_reset_n ? 1 : since_fall + 1;
      since_rise <= 0;
    end else begin
      since_rise <= previous_reset_n ? since_rise + 1 : 1;
    end
    previous_reset_n <= (rst_n === 1'b1);
  end

  always @(negedge clk) begin
    if (active) begin

      // core reset
      if (rst_n !== 1'b1 && !previous_reset_n && since_fall >= RESET_OUTPUT_CYCLES) begin
        if (op_link_up !== 1'b0 || op_credit !== 4'b0000 || psr_req_valid !== 1'b0
            || psr_rsp_ready !== 1'b0 || psw_valid !== 1'b0)
          fail($sformatf("%0d cycles after rst_n fell: op_link_up %b op_credit %b psr_req_valid %b psr_rsp_ready %b psw_valid %b",
                         since_fall, op_link_up, op_credit, psr_req_valid, psr_rsp_ready, psw_valid));
      end

      // out of reset
      if (rst_n === 1'b1) begin
        if ((^{op_link_up, op_credit, psr_req_valid, psr_rsp_ready, psw_valid}) === 1'bx)
          fail($sformatf("control output unknown: op_link_up %b op_credit %b psr_req_valid %b psr_rsp_ready %b psw_valid %b",
                         op_link_up, op_credit, psr_req_valid, psr_rsp_ready, psw_valid));
        if (psr_req_valid === 1'b1 && (^psr_req_addr) === 1'bx)
          fail($sformatf("psr_req_addr unknown: %h", psr_req_addr));
        if (psw_valid === 1'b1 && (^{psw_addr, psw_data}) === 1'bx)
          fail($sformatf("psw_addr or psw_data unknown: %h %h", psw_addr, psw_data));
        if (psr_req_valid === 1'b1 && since_rise <= READ_HOLD_OFF)
          fail($sformatf("read request %0d cycles after rst_n rose", since_rise));
        if (since_rise >= SETTLE_CYCLES && psr_rsp_ready !== 1'b1)
          fail($sformatf("psr_rsp_ready is %b while the core is out of reset", psr_rsp_ready));
        // the master learns that START was accepted a ring cycle after the
        // node took it, so op_link_up may rise a few cycles before that
        early_link = (op_link_up === 1'b1 && !link_allowed) ? early_link + 1 : 0;
        if (early_link == EARLY_LINK_CYCLES)
          fail("op_link_up high with no accepted START since the core reset");
        if (link_was_up && op_link_up === 1'b0)
          fail("op_link_up fell while rst_n stayed high");
        if (quiet && (op_link_up !== 1'b0 || op_credit !== 4'b0000 || psr_req_valid !== 1'b0
                      || psw_valid !== 1'b0 || ring_out_valid !== 1'b0))
          fail($sformatf("idle block not quiet: op_link_up %b op_credit %b psr_req_valid %b psw_valid %b ring_out_valid %b",
                         op_link_up, op_credit, psr_req_valid, psw_valid, ring_out_valid));
        link_was_up = (op_link_up === 1'b1);
      end else begin
        link_was_up = 0;
      end
    end
  end

endmodule
