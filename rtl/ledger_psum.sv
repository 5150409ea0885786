module ledger_psum #(
  parameter int LANES = 4,
  parameter int PREFETCH_DEPTH = 16 * ((LANES + 3) / 4),
  parameter int WRITE_DEPTH = 8 * ((LANES + 3) / 4)
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         psr_req_valid,
  output logic [15:0]  psr_req_addr,
  input  logic         psr_req_ready,
  input  logic         psr_rsp_valid,
  input  logic [127:0] psr_rsp_data,
  output logic         psr_rsp_ready,
  output logic         psw_valid,
  output logic [15:0]  psw_addr,
  output logic [127:0] psw_data,
  input  logic         psw_ready,
  input  logic         read_push,
  input  logic [15:0]  read_addr,
  output logic         read_room,
  output logic         prefetch_valid,
  output logic [127:0] prefetch_data,
  input  logic         prefetch_pop,
  input  logic         write_push,
  input  logic [15:0]  write_addr,
  input  logic [127:0] write_data,
  output logic [5:0]   write_free
);

  localparam int REQUEST_DEPTH = 4;
  localparam int SLOT_BITS = $clog2(PREFETCH_DEPTH + 1);
  localparam int REQUEST_BITS = $clog2(REQUEST_DEPTH + 1);
  localparam int WRITE_BITS = $clog2(WRITE_DEPTH + 1);

  // a response to a request from before a reset can still arrive 64 cycles after the reset, because responses
  // are allowed again from its third cycle and the last request beat had two allowed cycles before it,
  // so the first new request beat comes 68 cycles after the reset, two more than needed
  localparam logic [6:0] RESPONSE_WAIT = 7'd67;

  logic                    request_ready_pin;
  logic                    response_valid_pin;
  logic                    write_ready_pin;
  logic [127:0]            response_data_pin;
  logic                    response_clk;
  logic                    request_clk;
  logic                    write_clk;
  logic [REQUEST_BITS-1:0] request_count;
  logic [15:0]             request_head;
  logic                    request_send;
  logic [SLOT_BITS-1:0]    outstanding;
  logic [SLOT_BITS-1:0]    reserved;
  logic [SLOT_BITS-1:0]    reserved_next;
  logic [REQUEST_BITS-1:0] queued_next;
  logic                    response_take;
  logic                    prefetch_taken;
  logic [6:0]              response_wait;
  logic                    wait_done;
  logic [WRITE_BITS-1:0]   write_count;
  logic [WRITE_BITS-1:0]   write_count_next;
  logic [143:0]            write_head;
  logic                    write_send;

  // pin registers
  always_ff @(posedge clk) begin
    request_ready_pin <= psr_req_ready;
    response_valid_pin <= psr_rsp_valid;
    write_ready_pin <= psw_ready;
  end

  // every legal response arrives while a read is outstanding
  ledger_clock_gate u_response_gate (
    .clk(clk),
    .enable((outstanding != '0) | rst),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data_pin <= psr_rsp_data;
  end

  // read requests
  ledger_queue #(
    .WIDTH(16),
    .DEPTH(REQUEST_DEPTH)
  ) u_request_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(read_push),
    .push_data(read_addr),
    .pop(request_send),
    .count(request_count),
    .head_data(request_head)
  );

  assign wait_done = response_wait == RESPONSE_WAIT;
  assign request_send = request_ready_pin & (request_count != '0) & wait_done;

  ledger_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_send | rst),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    psr_req_addr <= request_head;
  end

  // read responses
  assign response_take = response_valid_pin & (outstanding != '0);
  assign prefetch_taken = prefetch_pop & prefetch_valid;

  ledger_fifo #(
    .WIDTH(128),
    .DEPTH(PREFETCH_DEPTH)
  ) u_prefetch_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(response_take),
    .push_data(response_data_pin),
    .pop(prefetch_pop),
    .head_valid(prefetch_valid),
    .head_data(prefetch_data)
  );

  // prefetch slots are reserved at the push and freed at the pop
  assign reserved_next = reserved + SLOT_BITS'(read_push) - SLOT_BITS'(prefetch_taken);
  assign queued_next = request_count + REQUEST_BITS'(read_push) - REQUEST_BITS'(request_send);

  // read_room promises the push of the next cycle, which may follow one allowed by read_room now
  always_ff @(posedge clk) begin
    if (rst) begin
      psr_req_valid <= 1'b0;
      psr_rsp_ready <= 1'b0;
      outstanding <= '0;
      reserved <= '0;
      read_room <= 1'b0;
      response_wait <= '0;
    end else begin
      psr_req_valid <= request_send;
      psr_rsp_ready <= 1'b1;
      outstanding <= outstanding + SLOT_BITS'(request_send) - SLOT_BITS'(response_take);
      reserved <= reserved_next;
      read_room <= (SLOT_BITS'(PREFETCH_DEPTH) - reserved_next > SLOT_BITS'(read_room))
                 & (REQUEST_BITS'(REQUEST_DEPTH) - queued_next > REQUEST_BITS'(read_room));
      if (~wait_done) begin
        response_wait <= response_wait + 1'b1;
      end
    end
  end

  // writes
  ledger_queue #(
    .WIDTH(144),
    .DEPTH(WRITE_DEPTH)
  ) u_write_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(write_push),
    .push_data({write_addr, write_data}),
    .pop(write_send),
    .count(write_count),
    .head_data(write_head)
  );

  assign write_send = write_ready_pin & (write_count != '0);
  assign write_count_next = write_count + WRITE_BITS'(write_push) - WRITE_BITS'(write_send);

  ledger_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_send | rst),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    psw_addr <= write_head[143:128];
    psw_data <= write_head[127:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      psw_valid <= 1'b0;
      write_free <= '0;
    end else begin
      psw_valid <= write_send;
      write_free <= 6'(WRITE_DEPTH) - 6'(write_count_next);
    end
  end

endmodule
