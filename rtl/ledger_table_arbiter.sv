module ledger_table_arbiter (
  input  logic        clk,
  input  logic        rst,
  input  logic        table_read,
  input  logic [7:0]  table_addr,
  input  logic        write_valid,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  output logic        write_done,
  output logic        sram_request,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  output logic [31:0] sram_write_data
);

  logic write;

  // derivative reads always win, and a write waits one cycle after its done pulse for the request to drop
  assign write = write_valid & ~table_read & ~write_done;
  assign sram_request = table_read | write;
  assign sram_write = write;
  assign sram_address = table_read ? table_addr : write_addr;
  assign sram_write_data = write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_done <= 1'b0;
    end else begin
      write_done <= write;
    end
  end

endmodule
