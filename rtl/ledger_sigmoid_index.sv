module ledger_sigmoid_index (
  input  logic [15:0] g,
  output logic [8:0]  index
);

  logic [7:0] magnitude;

  // floor(|g| * 32) capped at 255, where zeros and subnormals give 0 and an infinity or NaN gives 255
  always_comb begin
    if (g[14:7] >= 8'd130) begin
      magnitude = 8'd255;
    end else if (g[14:7] < 8'd122) begin
      magnitude = 8'd0;
    end else begin
      magnitude = {1'b1, g[6:0]} >> (8'd129 - g[14:7]);
    end
  end

  assign index = {g[15], magnitude};

endmodule
