module ledger_weight_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_pop,
  output logic         out_valid,
  input  logic         out_read,
  output logic [127:0] out_data
);

  logic         control_clk;
  logic [8:0]   write_pointer;
  logic [8:0]   read_pointer;
  logic [9:0]   stored;
  logic [9:0]   stored_next;
  logic         read_taken;
  logic         read_delayed;
  logic         read_bank_delayed;
  logic         out_bank;
  logic         write_bank0;
  logic         write_bank1;
  logic         read_bank0;
  logic         read_bank1;
  logic [127:0] bank0_data;
  logic [127:0] bank1_data;

  // ring buffer of 512 words, bank = pointer bit 8
  // a write waits for a cycle in which its bank is not read
  assign read_taken = out_read & out_valid;
  assign in_pop = in_valid & ~stored[9] & ~(read_taken & (read_pointer[8] == write_pointer[8]));
  assign stored_next = stored + 10'(in_pop) - 10'(read_taken);

  ledger_clock_gate u_control_gate (
    .clk(clk),
    .enable(in_valid | out_valid | read_delayed | rst),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      out_valid <= 1'b0;
      read_delayed <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 9'(in_pop);
      read_pointer <= read_pointer + 9'(read_taken);
      stored <= stored_next;
      out_valid <= stored_next != '0;
      read_delayed <= read_taken;
    end
  end

  // output bank select, switched when the read data arrives
  always_ff @(posedge control_clk) begin
    if (read_taken) begin
      read_bank_delayed <= read_pointer[8];
    end
    if (read_delayed) begin
      out_bank <= read_bank_delayed;
    end
  end

  // banks
  assign write_bank0 = in_pop & ~write_pointer[8];
  assign write_bank1 = in_pop & write_pointer[8];
  assign read_bank0 = read_taken & ~read_pointer[8];
  assign read_bank1 = read_taken & read_pointer[8];

  ledger_sram_weight u_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .request(write_bank0 | read_bank0),
    .write(write_bank0),
    .address(write_bank0 ? write_pointer[7:0] : read_pointer[7:0]),
    .write_data(in_data),
    .read_data(bank0_data)
  );

  ledger_sram_weight u_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .request(write_bank1 | read_bank1),
    .write(write_bank1),
    .address(write_bank1 ? write_pointer[7:0] : read_pointer[7:0]),
    .write_data(in_data),
    .read_data(bank1_data)
  );

  assign out_data = out_bank ? bank1_data : bank0_data;

endmodule
