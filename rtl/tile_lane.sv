// One MAC lane: a radix-4 Booth multiplier of the 9-bit signed A by the
// 8-bit signed B, compression of its partial products to a sum and carry
// pair and, in groups that issue value sums (VALUE_SUM), a final add and the
// 24-bit accumulator. The partial products carry inverted sign bits plus a
// constant row, so sum + carry is exactly A * B + 2^17 with both rows
// positive and 18 bits wide. Eight lanes then sum to D + 2^20, which the
// group's 20-bit tree simply drops.
module tile_lane #(
  parameter bit VALUE_SUM = 1'b1
) (
  input  logic        clk,
  input  logic        acc_clk,
  input  logic [8:0]  operand_a,
  input  logic [7:0]  operand_b,
  input  logic        acc_first,
  output logic [17:0] ln2_sum,
  output logic [17:0] ln2_carry,
  output logic [23:0] ln4_acc
);

  // Only the unsigned attention weight of a value sum needs bit 8 of A. Every
  // other operand is a sign-extended byte, so lanes without value sums keep
  // eight bits.
  localparam int A_BITS = VALUE_SUM ? 9 : 8;

  // 2^17 less the 85 * 2^10 that the four inverted sign bits add
  localparam logic [17:0] ROW_OFFSET = 18'h0AC00;

  logic [A_BITS-1:0] ln1_a;
  logic [7:0]        ln1_b;
  logic [16:0]       ln3_product;
  logic [8:0]        recode_bits;
  logic [10:0]       a_wide;
  logic [3:0]        digit_one;
  logic [3:0]        digit_two;
  logic [3:0]        digit_neg;
  logic [3:0][10:0]  partial;
  logic [4:0][17:0]  rows;
  logic [17:0]       sum_1;
  logic [17:0]       carry_1;
  logic [17:0]       sum_2;
  logic [17:0]       carry_2;

  function automatic logic [17:0] csa_sum(input logic [17:0] x, input logic [17:0] y, input logic [17:0] z);
    return x ^ y ^ z;
  endfunction

  // the top bit of a carry row is never needed, because no row reaches 2^18
  function automatic logic [17:0] csa_carry(input logic [16:0] x, input logic [16:0] y, input logic [16:0] z);
    return {(x & y) | (x & z) | (y & z), 1'b0};
  endfunction

  // operand registers
  always_ff @(posedge clk) begin
    ln1_a <= operand_a[A_BITS-1:0];
    ln1_b <= operand_b;
  end

  // Booth digits and partial products
  assign recode_bits = {ln1_b, 1'b0};
  assign a_wide = 11'($signed(ln1_a));

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [10:0] magnitude;
      logic [10:0] signed_row;
      digit_neg[i] = recode_bits[2*i+2];
      digit_one[i] = recode_bits[2*i+1] ^ recode_bits[2*i];
      digit_two[i] = (recode_bits[2*i+2] & ~recode_bits[2*i+1] & ~recode_bits[2*i])
                   | (~recode_bits[2*i+2] & recode_bits[2*i+1] & recode_bits[2*i]);
      magnitude = ({11{digit_one[i]}} & a_wide) | ({11{digit_two[i]}} & {a_wide[9:0], 1'b0});
      signed_row = magnitude ^ {11{digit_neg[i]}};
      partial[i] = {~signed_row[10], signed_row[9:0]};
    end
  end

  // rows, with the negation bits and the offset constant sharing one row
  assign rows[0] = {7'd0, partial[0]};
  assign rows[1] = {5'd0, partial[1], 2'd0};
  assign rows[2] = {3'd0, partial[2], 4'd0};
  assign rows[3] = {1'd0, partial[3], 6'd0};
  assign rows[4] = ROW_OFFSET | {11'd0, digit_neg[3], 1'b0, digit_neg[2], 1'b0, digit_neg[1], 1'b0, digit_neg[0]};

  // three levels of carry-save compression
  assign sum_1 = csa_sum(rows[0], rows[1], rows[2]);
  assign carry_1 = csa_carry(rows[0][16:0], rows[1][16:0], rows[2][16:0]);
  assign sum_2 = csa_sum(rows[3], rows[4], sum_1);
  assign carry_2 = csa_carry(rows[3][16:0], rows[4][16:0], sum_1[16:0]);

  always_ff @(posedge clk) begin
    ln2_sum <= csa_sum(carry_1, sum_2, carry_2);
    ln2_carry <= csa_carry(carry_1[16:0], sum_2[16:0], carry_2[16:0]);
  end

  // value sum: lane final add and accumulator, whose clock is gated by the
  // group on the accumulate cycles; the 2^17 offset falls off the top
  if (VALUE_SUM) begin : g_value_sum
    logic [16:0] product;
    logic [23:0] acc_base;

    assign product = ln2_sum[16:0] + ln2_carry[16:0];

    always_ff @(posedge clk) begin
      ln3_product <= product;
    end

    assign acc_base = acc_first ? 24'd0 : ln4_acc;

    always_ff @(posedge acc_clk) begin
      ln4_acc <= acc_base + {{7{ln3_product[16]}}, ln3_product};
    end
  end else begin : g_no_value_sum
    assign ln3_product = '0;
    assign ln4_acc = '0;
  end

endmodule
