module ledger_job_control #(
  parameter int LANES = 4,
  parameter int WRITE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [14:0] width,
  input  logic        sequencer_idle,
  input  logic        pack_idle,
  input  logic        write_transit,
  input  logic [5:0]  write_free,
  output logic        busy,
  output logic        job_done,
  output logic        geometry_valid,
  output logic [15:0] stride
);

  localparam int WORDS = (LANES + 3) / 4;

  logic [14:0] columns;
  logic [13:0] groups;
  logic        drained;

  // column groups G = ceil(W/L), counted once per job since L need not be a power of two
  always_ff @(posedge clk) begin
    if (rst) begin
      columns <= '0;
      groups <= '0;
      geometry_valid <= 1'b0;
    end else if (start) begin
      columns <= '0;
      groups <= '0;
      geometry_valid <= 1'b0;
    end else if (busy & ~geometry_valid) begin
      if (columns < width) begin
        columns <= columns + 15'(LANES);
        groups <= groups + 1'b1;
      end else begin
        geometry_valid <= 1'b1;
      end
    end
  end

  assign stride = 16'(groups) * 16'(WORDS);

  // the job ends once the last result word has left the write fifo
  assign drained = sequencer_idle & pack_idle & ~write_transit & (write_free == 6'(WRITE_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      job_done <= 1'b0;
    end else begin
      job_done <= busy & ~start & drained;
      if (start) begin
        busy <= 1'b1;
      end else if (drained) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
