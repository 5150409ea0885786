module ledger_queue #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 4,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [COUNT_BITS-1:0] count,
  output logic [WIDTH-1:0]      head_data
);

  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  logic                    control_clk;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [WIDTH-1:0]        entries [DEPTH];
  logic                    taken;

  assign taken = pop & (count != '0);

  // entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    ledger_clock_gate u_gate (
      .clk(clk),
      .enable((push & (tail == POINTER_BITS'(entry))) | rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entries[entry] = value;
  end

  assign head_data = entries[head];

  // pointers
  ledger_clock_gate u_control_gate (
    .clk(clk),
    .enable(push | (count != '0) | rst),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      count <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(taken);
      if (push) begin
        tail <= tail == LAST_ENTRY ? '0 : tail + 1'b1;
      end
      if (taken) begin
        head <= head == LAST_ENTRY ? '0 : head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    overflow : assert (rst !== 1'b0 || !(push && !taken && count == COUNT_BITS'(DEPTH)));
  end

endmodule
