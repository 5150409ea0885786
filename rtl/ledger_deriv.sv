module ledger_deriv
  import ledger_deriv_pkg::*;
#(
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                unit_enable,
  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [15:0]         in_g,
  input  logic [15:0]         in_u,
  input  logic [15:0]         in_dh,
  output logic                table_read,
  output logic [7:0]          table_addr,
  input  logic [31:0]         table_data,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [15:0]         out_dg,
  output logic [15:0]         out_du
);

  localparam logic [15:0] ONE = 16'h3F80;

  logic                unit_clk;
  logic [DERIV_LATENCY:1] valid;
  logic [DERIV_LATENCY:1] stage_enable;
  logic [DERIV_LATENCY:1] stage_clk;

  logic [8:0]          index;
  logic [15:0]         sigmoid;
  logic [15:0]         e_product;
  logic [15:0]         silu_product;
  logic [15:0]         a_sum;
  logic [15:0]         du_product;
  logic [15:0]         b_product;
  logic [15:0]         c_sum;
  logic [15:0]         d_product;
  logic [15:0]         dg_product;

  logic [TAG_BITS-1:0] tag_1;
  logic [TAG_BITS-1:0] tag_2;
  logic [TAG_BITS-1:0] tag_3;
  logic [TAG_BITS-1:0] tag_4;
  logic [TAG_BITS-1:0] tag_5;
  logic [TAG_BITS-1:0] tag_6;
  logic [TAG_BITS-1:0] tag_7;
  logic [TAG_BITS-1:0] tag_8;
  logic [TAG_BITS-1:0] tag_9;
  logic [TAG_BITS-1:0] tag_10;
  logic [TAG_BITS-1:0] tag_11;
  logic [TAG_BITS-1:0] tag_12;
  logic [TAG_BITS-1:0] tag_13;
  logic [TAG_BITS-1:0] tag_14;
  logic [TAG_BITS-1:0] tag_15;
  logic [15:0]         g_1;
  logic [15:0]         u_1;
  logic [15:0]         dh_1;
  logic                odd_1;
  logic [15:0]         g_2;
  logic [15:0]         dh_2;
  logic                odd_2;
  logic [15:0]         g_3;
  logic [15:0]         dh_3;
  logic                odd_3;
  logic [15:0]         e_3;
  logic [15:0]         g_4;
  logic [15:0]         dh_4;
  logic [15:0]         e_4;
  logic [15:0]         s_4;
  logic [15:0]         g_5;
  logic [15:0]         dh_5;
  logic [15:0]         e_5;
  logic [15:0]         s_5;
  logic [15:0]         g_6;
  logic [15:0]         dh_6;
  logic [15:0]         e_6;
  logic [15:0]         s_6;
  logic [15:0]         silu_6;
  logic [15:0]         g_7;
  logic [15:0]         e_7;
  logic [15:0]         s_7;
  logic [15:0]         a_7;
  logic [15:0]         e_8;
  logic [15:0]         s_8;
  logic [15:0]         du_8;
  logic [15:0]         e_9;
  logic [15:0]         s_9;
  logic [15:0]         du_9;
  logic [15:0]         b_9;
  logic [15:0]         e_10;
  logic [15:0]         s_10;
  logic [15:0]         du_10;
  logic [15:0]         e_11;
  logic [15:0]         s_11;
  logic [15:0]         du_11;
  logic [15:0]         e_12;
  logic [15:0]         s_12;
  logic [15:0]         du_12;
  logic [15:0]         c_12;
  logic [15:0]         e_13;
  logic [15:0]         du_13;
  logic [15:0]         e_14;
  logic [15:0]         du_14;
  logic [15:0]         d_14;
  logic [15:0]         du_15;

  ledger_clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_enable | rst),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // one element per cycle, never stalled
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[DERIV_LATENCY-1:1], in_valid};
    end
  end

  // every stage is clocked only in the cycle that loads it
  assign stage_enable = {valid[DERIV_LATENCY-1:1], in_valid};

  for (genvar k = 1; k <= DERIV_LATENCY; k++) begin : gen_stage
    ledger_clock_gate u_stage_gate (
      .clk(unit_clk),
      .enable(stage_enable[k] | rst),
      .test_enable(scan_en),
      .gated_clk(stage_clk[k])
    );
  end

  ledger_sigmoid_index u_index (
    .g(in_g),
    .index(index)
  );

  // stage 1: table read issued from registers
  always_ff @(posedge stage_clk[1]) begin
    tag_1 <= in_tag;
    g_1 <= in_g;
    u_1 <= in_u;
    dh_1 <= in_dh;
    table_addr <= index[8:1];
    odd_1 <= index[0];
  end

  assign table_read = valid[1];

  // stages 2 and 3: e = dh * u while the table is read
  ledger_bf16_mul_round u_e_multiply (
    .clk(stage_clk[2]),
    .a(dh_1),
    .b(u_1),
    .product(e_product)
  );

  always_ff @(posedge stage_clk[2]) begin
    tag_2 <= tag_1;
    g_2 <= g_1;
    dh_2 <= dh_1;
    odd_2 <= odd_1;
  end

  always_ff @(posedge stage_clk[3]) begin
    tag_3 <= tag_2;
    g_3 <= g_2;
    dh_3 <= dh_2;
    odd_3 <= odd_2;
    e_3 <= e_product;
  end

  // stage 4: s from the half word the index selects
  assign sigmoid = odd_3 ? table_data[31:16] : table_data[15:0];

  always_ff @(posedge stage_clk[4]) begin
    tag_4 <= tag_3;
    g_4 <= g_3;
    dh_4 <= dh_3;
    e_4 <= e_3;
    s_4 <= sigmoid;
  end

  // stages 5 to 7: silu = g * s, a = 1 - s
  ledger_bf16_mul_round u_silu_multiply (
    .clk(stage_clk[5]),
    .a(g_4),
    .b(s_4),
    .product(silu_product)
  );

  ledger_bf16_add u_a_add (
    .align_clk(stage_clk[5]),
    .add_clk(stage_clk[6]),
    .a(ONE),
    .b({~s_4[15], s_4[14:0]}),
    .sum(a_sum)
  );

  always_ff @(posedge stage_clk[5]) begin
    tag_5 <= tag_4;
    g_5 <= g_4;
    dh_5 <= dh_4;
    e_5 <= e_4;
    s_5 <= s_4;
  end

  always_ff @(posedge stage_clk[6]) begin
    tag_6 <= tag_5;
    g_6 <= g_5;
    dh_6 <= dh_5;
    e_6 <= e_5;
    s_6 <= s_5;
    silu_6 <= silu_product;
  end

  always_ff @(posedge stage_clk[7]) begin
    tag_7 <= tag_6;
    g_7 <= g_6;
    e_7 <= e_6;
    s_7 <= s_6;
    a_7 <= a_sum;
  end

  // stages 7 to 9: du = dh * silu, b = g * a
  ledger_bf16_mul_round u_du_multiply (
    .clk(stage_clk[7]),
    .a(dh_6),
    .b(silu_6),
    .product(du_product)
  );

  ledger_bf16_mul_round u_b_multiply (
    .clk(stage_clk[8]),
    .a(g_7),
    .b(a_7),
    .product(b_product)
  );

  always_ff @(posedge stage_clk[8]) begin
    tag_8 <= tag_7;
    e_8 <= e_7;
    s_8 <= s_7;
    du_8 <= du_product;
  end

  always_ff @(posedge stage_clk[9]) begin
    tag_9 <= tag_8;
    e_9 <= e_8;
    s_9 <= s_8;
    du_9 <= du_8;
    b_9 <= b_product;
  end

  // stages 10 to 12: c = 1 + b
  ledger_bf16_add u_c_add (
    .align_clk(stage_clk[10]),
    .add_clk(stage_clk[11]),
    .a(ONE),
    .b(b_9),
    .sum(c_sum)
  );

  always_ff @(posedge stage_clk[10]) begin
    tag_10 <= tag_9;
    e_10 <= e_9;
    s_10 <= s_9;
    du_10 <= du_9;
  end

  always_ff @(posedge stage_clk[11]) begin
    tag_11 <= tag_10;
    e_11 <= e_10;
    s_11 <= s_10;
    du_11 <= du_10;
  end

  always_ff @(posedge stage_clk[12]) begin
    tag_12 <= tag_11;
    e_12 <= e_11;
    s_12 <= s_11;
    du_12 <= du_11;
    c_12 <= c_sum;
  end

  // stages 13 and 14: d = s * c
  ledger_bf16_mul_round u_d_multiply (
    .clk(stage_clk[13]),
    .a(s_12),
    .b(c_12),
    .product(d_product)
  );

  always_ff @(posedge stage_clk[13]) begin
    tag_13 <= tag_12;
    e_13 <= e_12;
    du_13 <= du_12;
  end

  always_ff @(posedge stage_clk[14]) begin
    tag_14 <= tag_13;
    e_14 <= e_13;
    du_14 <= du_13;
    d_14 <= d_product;
  end

  // stages 15 and 16: dg = e * d
  ledger_bf16_mul_round u_dg_multiply (
    .clk(stage_clk[15]),
    .a(e_14),
    .b(d_14),
    .product(dg_product)
  );

  always_ff @(posedge stage_clk[15]) begin
    tag_15 <= tag_14;
    du_15 <= du_14;
  end

  always_ff @(posedge stage_clk[DERIV_LATENCY]) begin
    out_tag <= tag_15;
    out_dg <= dg_product;
    out_du <= du_15;
  end

  assign out_valid = valid[DERIV_LATENCY];

  // assertions wait for the first reset, because a simulation may start from random flip-flop values
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | rst;
  end

  // the unit clock must run while an element is in flight
  always @(posedge clk) begin
    if (reset_seen && !rst && (in_valid || valid != '0)) begin
      assert (unit_enable);
    end
  end

endmodule
