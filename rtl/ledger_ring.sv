module ledger_ring #(
  parameter int LANES = 4
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        rst,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  output logic        crossing_request,
  output logic        crossing_control,
  output logic [63:0] crossing_payload,
  input  logic        crossing_acknowledge,
  input  logic        status_request,
  input  logic [10:0] status_payload,
  output logic        status_acknowledge
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [8:0] ADDRESS_INFO = 9'h100;
  localparam logic [8:0] ADDRESS_WIDTH = 9'h101;
  localparam logic [8:0] ADDRESS_FEATURES = 9'h102;
  localparam logic [8:0] ADDRESS_PSUM_BASE = 9'h103;
  localparam logic [8:0] ADDRESS_OUT_BASE = 9'h104;
  localparam logic [8:0] ADDRESS_CONTROL = 9'h105;
  localparam logic [8:0] ADDRESS_STATUS = 9'h106;
  localparam logic [31:0] INFO = {8'd0, 8'd64, 8'd4, 8'(LANES)};

  logic        core_in_reset;
  logic        acknowledge_seen;
  logic        status_request_seen;
  logic [1:0]  packet_op;
  logic        packet_seen;
  logic [6:0]  packet_hops;
  logic [8:0]  packet_address;
  logic [31:0] packet_data;
  logic        packet_access;
  logic        packet_here;
  logic        packet_read;
  logic        packet_write;
  logic        packet_crosses;
  logic        crossing_open;
  logic        crossing_start;
  logic        accepted;
  logic [31:0] read_value;
  logic [63:0] packet_out;
  logic [14:0] width;
  logic [15:0] features;
  logic [15:0] psum_base;
  logic [15:0] out_base;
  logic        ring_abandoned;
  logic [10:0] published;
  logic [15:0] status_value;

  // core-domain flags
  ledger_sync u_core_reset_sync (
    .clk(ring_clk),
    .d(rst),
    .q(core_in_reset)
  );

  ledger_sync u_acknowledge_sync (
    .clk(ring_clk),
    .d(crossing_acknowledge),
    .q(acknowledge_seen)
  );

  ledger_sync u_status_request_sync (
    .clk(ring_clk),
    .d(status_request),
    .q(status_request_seen)
  );

  // packet decode
  assign packet_op = ring_in_data[63:62];
  assign packet_seen = ring_in_data[61];
  assign packet_hops = ring_in_data[59:53];
  assign packet_address = ring_in_data[52:44];
  assign packet_data = ring_in_data[31:0];
  assign packet_access = ~ring_rst & ring_in_valid & ((packet_op == OP_WRITE) | (packet_op == OP_READ)) & ~packet_seen;
  assign packet_here = packet_access & (packet_hops == '0);
  assign packet_read = packet_here & (packet_op == OP_READ);
  assign packet_write = packet_here & (packet_op == OP_WRITE);

  // table and control writes cross to the core
  assign packet_crosses = ~packet_address[8] | (packet_address == ADDRESS_CONTROL);
  assign crossing_open = crossing_request | acknowledge_seen;
  assign crossing_start = packet_write & packet_crosses & ~crossing_open & ~core_in_reset;
  assign accepted = ~(packet_write & packet_crosses) | crossing_start;

  // register reads
  assign status_value = {published[10:3], 3'b000, published[2:1], ring_abandoned, core_in_reset, published[0]};

  always_comb begin
    read_value = '0;
    case (packet_address)
      ADDRESS_INFO: read_value = INFO;
      ADDRESS_WIDTH: read_value[14:0] = width;
      ADDRESS_FEATURES: read_value[15:0] = features;
      ADDRESS_PSUM_BASE: read_value[15:0] = psum_base;
      ADDRESS_OUT_BASE: read_value[15:0] = out_base;
      ADDRESS_STATUS: read_value[15:0] = status_value;
      default: read_value = '0;
    endcase
  end

  // forwarding
  always_comb begin
    packet_out = ring_in_data;
    if (packet_access & (packet_hops != '0)) begin
      packet_out[59:53] = packet_hops - 1'b1;
    end
    if (packet_here) begin
      packet_out[61] = 1'b1;
      packet_out[60] = accepted;
    end
    if (packet_read) begin
      packet_out[31:0] = read_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= packet_out;
  end

  // configuration registers
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      width <= '0;
      features <= '0;
      psum_base <= '0;
      out_base <= '0;
    end else if (packet_write) begin
      case (packet_address)
        ADDRESS_WIDTH: width <= packet_data[14:0];
        ADDRESS_FEATURES: features <= packet_data[15:0];
        ADDRESS_PSUM_BASE: psum_base <= packet_data[15:0];
        ADDRESS_OUT_BASE: out_base <= packet_data[15:0];
        default: ;
      endcase
    end
  end

  // ring-to-core handshake
  // the payload has no reset, so it stays stable while the core may still capture it across a ring reset
  always_ff @(posedge ring_clk) begin
    if (crossing_start) begin
      crossing_control <= packet_address[8];
      if (packet_address[8]) begin
        crossing_payload <= {packet_data[0], width, features, psum_base, out_base};
      end else begin
        crossing_payload <= {24'd0, packet_address[7:0], packet_data};
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      crossing_request <= 1'b0;
      ring_abandoned <= 1'b0;
    end else begin
      if (crossing_start) begin
        crossing_request <= 1'b1;
      end else if (core_in_reset | acknowledge_seen) begin
        crossing_request <= 1'b0;
      end
      if (core_in_reset & crossing_open) begin
        ring_abandoned <= 1'b1;
      end else if (packet_write & (packet_address == ADDRESS_STATUS)) begin
        ring_abandoned <= 1'b0;
      end
    end
  end

  // status from the core
  // the published bits read as zero while the core is in reset, which is what the core would publish
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_acknowledge <= 1'b0;
      published <= '0;
    end else if (core_in_reset) begin
      status_acknowledge <= 1'b0;
      published <= '0;
    end else if (status_request_seen & ~status_acknowledge) begin
      status_acknowledge <= 1'b1;
      published <= status_payload;
    end else if (~status_request_seen) begin
      status_acknowledge <= 1'b0;
    end
  end

endmodule
