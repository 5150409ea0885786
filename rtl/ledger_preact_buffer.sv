module ledger_preact_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_pop,
  output logic         out_valid,
  output logic [8:0]   out_count,
  input  logic         out_read,
  output logic [63:0]  out_data
);

  logic       control_clk;
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] stored_next;
  logic       upper_half;
  logic       read_taken;
  logic       write_taken;

  // each port word is stored as two words, g (bits 63:0) first, then u
  // reads have priority over writes on the single port
  assign read_taken = out_read & out_valid;
  assign write_taken = in_valid & ~read_taken & ~out_count[8];
  assign in_pop = write_taken & upper_half;
  assign stored_next = out_count + 9'(write_taken) - 9'(read_taken);

  ledger_clock_gate u_control_gate (
    .clk(clk),
    .enable(in_valid | out_valid | rst),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      out_count <= '0;
      out_valid <= 1'b0;
      upper_half <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 8'(write_taken);
      read_pointer <= read_pointer + 8'(read_taken);
      out_count <= stored_next;
      out_valid <= stored_next != '0;
      upper_half <= upper_half ^ write_taken;
    end
  end

  ledger_sram_preact u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .request(write_taken | read_taken),
    .write(write_taken),
    .address(write_taken ? write_pointer : read_pointer),
    .write_data(upper_half ? in_data[127:64] : in_data[63:0]),
    .read_data(out_data)
  );

endmodule
