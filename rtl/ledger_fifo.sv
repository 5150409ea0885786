module ledger_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int POINTER_BITS = STORE_DEPTH > 1 ? $clog2(STORE_DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(STORE_DEPTH - 1);

  logic                    head_clk;
  logic [COUNT_BITS-1:0]   store_count;
  logic [POINTER_BITS-1:0] store_head;
  logic [POINTER_BITS-1:0] store_tail;
  logic [WIDTH-1:0]        store [STORE_DEPTH];
  logic                    taken;
  logic                    store_empty;
  logic                    load_store;
  logic                    load_push;
  logic                    store_write;

  assign taken = pop & head_valid;
  assign store_empty = store_count == '0;
  assign load_store = taken & ~store_empty;
  assign load_push = push & (~head_valid | (taken & store_empty));
  assign store_write = push & ~load_push;

  // store entries
  // every push writes the tail entry, which is free unless a pop frees the head entry in the same cycle,
  // so the entry gates need only the early push and not the late pop
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    ledger_clock_gate u_gate (
      .clk(clk),
      .enable((push & (store_tail == POINTER_BITS'(entry))) | rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign store[entry] = value;
  end

  // head register and pointers
  ledger_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_valid | push | rst),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      store_count <= '0;
      store_head <= '0;
      store_tail <= '0;
    end else begin
      head_valid <= load_push | load_store | (head_valid & ~taken);
      store_count <= store_count + COUNT_BITS'(store_write) - COUNT_BITS'(load_store);
      if (store_write) begin
        store_tail <= store_tail == LAST_ENTRY ? '0 : store_tail + 1'b1;
      end
      if (load_store) begin
        store_head <= store_head == LAST_ENTRY ? '0 : store_head + 1'b1;
      end
    end
  end

  always_ff @(posedge head_clk) begin
    if (load_store) begin
      head_data <= store[store_head];
    end else if (load_push) begin
      head_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    overflow : assert (rst !== 1'b0 || !(store_write && !load_store && store_count == COUNT_BITS'(STORE_DEPTH)));
  end

endmodule
