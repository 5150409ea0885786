module ledger_psum_address #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  logic [15:0] base,
  input  logic        token_pairs,
  input  logic [14:0] width,
  input  logic [15:0] stride,
  input  logic        step,
  output logic [15:0] address,
  output logic        pass_end
);

  localparam int WORDS = (LANES + 3) / 4;

  logic [15:0] held_address;
  logic [15:0] held_row_address;
  logic [15:0] held_group_address;
  logic        held_word;
  logic [3:0]  held_row;
  logic        held_pairs;
  logic [14:0] held_column;
  logic        held_column_last;

  logic [15:0] row_address;
  logic [15:0] group_address;
  logic        word;
  logic [3:0]  row;
  logic        pairs;
  logic [14:0] column;
  logic        column_last;

  logic        word_last;
  logic        row_last;
  logic [15:0] next_row_address;
  logic [15:0] next_group_address;

  // a restart places the current word at the base
  assign address = restart ? base : held_address;
  assign row_address = restart ? base : held_row_address;
  assign group_address = restart ? base : held_group_address;
  assign word = restart ? 1'b0 : held_word;
  assign row = restart ? 4'd0 : held_row;
  assign pairs = restart ? token_pairs : held_pairs;
  assign column = restart ? 15'd0 : held_column;
  assign column_last = restart ? 1'b0 : held_column_last;

  // word (t·G + q)·B + b from the base, or (r·G + q)·B + b for BF16 token pairs
  assign word_last = WORDS == 1 ? 1'b1 : word;
  assign row_last = row == (pairs ? 4'd7 : 4'd15);
  assign pass_end = word_last & row_last & column_last;
  assign next_row_address = row_address + stride;
  assign next_group_address = group_address + 16'(WORDS);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_address <= '0;
      held_row_address <= '0;
      held_group_address <= '0;
      held_word <= 1'b0;
      held_row <= '0;
      held_pairs <= 1'b0;
      held_column <= '0;
      held_column_last <= 1'b0;
    end else if (step) begin
      held_pairs <= pairs;
      if (~word_last) begin
        held_word <= 1'b1;
        held_address <= address + 1'b1;
        held_row_address <= row_address;
        held_group_address <= group_address;
        held_row <= row;
        held_column <= column;
        held_column_last <= column_last;
      end else if (~row_last) begin
        held_word <= 1'b0;
        held_row <= row + 1'b1;
        held_row_address <= next_row_address;
        held_address <= next_row_address;
        held_group_address <= group_address;
        held_column <= column;
        held_column_last <= column_last;
      end else begin
        held_word <= 1'b0;
        held_row <= '0;
        held_column <= column + 15'(LANES);
        held_column_last <= {1'b0, column} + 16'(2 * LANES) >= {1'b0, width};
        held_group_address <= next_group_address;
        held_row_address <= next_group_address;
        held_address <= next_group_address;
      end
    end else if (restart) begin
      held_address <= base;
      held_row_address <= base;
      held_group_address <= base;
      held_word <= 1'b0;
      held_row <= '0;
      held_pairs <= token_pairs;
      held_column <= '0;
      held_column_last <= 1'b0;
    end
  end

endmodule
