module ledger_ingress (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              link_enable,
  input  logic              op_valid,
  input  logic [1:0]        op_stream,
  input  logic [127:0]      op_data,
  output logic [3:0]        op_credit,
  output logic              op_link_up,
  output logic [3:0]        stream_valid,
  output logic [3:0][127:0] stream_data,
  input  logic [3:0]        stream_pop
);

  localparam logic [2:0] CREDITS = 3'd4;

  logic         port_clk;
  logic         port_valid;
  logic [1:0]   port_stream;
  logic [127:0] port_data;
  logic         link_sampled;

  // link state
  always_ff @(posedge clk) begin
    if (rst) begin
      op_link_up <= 1'b0;
      link_sampled <= 1'b0;
    end else begin
      op_link_up <= link_enable;
      link_sampled <= op_link_up;
    end
  end

  // pin registers
  // they are clocked only while the link is up, and link_sampled marks the words that arrived while it was
  ledger_clock_gate u_port_gate (
    .clk(clk),
    .enable(op_link_up | rst),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_valid <= op_valid;
    port_stream <= op_stream;
    port_data <= op_data;
  end

  // staging fifos and credits
  for (genvar stream = 0; stream < 4; stream++) begin : gen_stream
    logic       push;
    logic       returned;
    logic       credit;
    logic [2:0] grant;

    assign push = port_valid & link_sampled & (port_stream == 2'(stream));
    assign returned = stream_pop[stream] & stream_valid[stream];

    ledger_fifo #(
      .WIDTH(128),
      .DEPTH(4)
    ) u_fifo (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .push(push),
      .push_data(port_data),
      .pop(stream_pop[stream]),
      .head_valid(stream_valid[stream]),
      .head_data(stream_data[stream])
    );

    // the full credit count goes out one pulse a cycle after the link rises, behind any returned word
    always_ff @(posedge clk) begin
      if (rst) begin
        grant <= '0;
        credit <= 1'b0;
      end else begin
        credit <= returned | (grant != '0);
        if (link_enable & ~op_link_up) begin
          grant <= CREDITS;
        end else if ((grant != '0) & ~returned) begin
          grant <= grant - 1'b1;
        end
      end
    end

    assign op_credit[stream] = credit;
  end

endmodule
