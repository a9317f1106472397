// Pair unit. Each pv cycle takes key constituent pj from c_bus and pairs it
// with the tile's own constituent: dR^2 and the pT product first, then the
// exact 49-bit m^2, both logs by leading-one normalization and table, and the
// two layers' bias coefficients. b_1, b_2 and the key's padding bit reach the
// pair store at the end of cycle n + 9 for pv at n (D_PAIR = 10). Each store
// entry is clocked only in the cycle that writes it.
module tile_pair
  import tagger_sched_pkg::*;
  import tagger_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               pv,
  input  logic [3:0]         pj,
  input  logic [1:0]         pbank,
  input  logic [36:0]        c_bus,
  input  logic [36:0]        own_c,
  input  logic signed [7:0]  coef_a1,
  input  logic signed [7:0]  coef_c1,
  input  logic signed [7:0]  coef_a2,
  input  logic signed [7:0]  coef_c2,
  input  logic [1:0]         rd_bank,
  input  logic [3:0]         rd_idx,
  input  logic               rd_layer,
  output logic signed [15:0] rd_bias,
  input  logic [1:0]         pad_bank,
  output logic [15:0]        pad_bits
);

  typedef struct packed {
    logic [1:0] bank;
    logic [3:0] idx;
    logic       pad;
  } pair_tag_t;

  // Carry-save tree sizes
  function automatic int csa_rows(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int csa_depth(input int rows);
    int levels;
    levels = 0;
    while (csa_rows(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  function automatic logic [9:0] distance(input logic [9:0] x, input logic [9:0] y);
    logic [10:0] up;
    logic [9:0]  down;
    up = {x[9], x} - {y[9], y};
    down = y - x;
    return up[10] ? down : up[9:0];
  endfunction

  // Row i of x^2 with the cross terms folded (x_i at 2i, x_i x_j at i+j+1 for j > i)
  function automatic logic [20:0] square_row(input logic [9:0] x, input int i);
    logic [20:0] folded;
    folded = (21'(x) >> (i + 1)) << (2 * i + 2);
    return ({21{x[i]}} & folded) | (21'(x[i]) << (2 * i));
  endfunction

  // Leading byte of a 49-bit value: zero flag, byte index and a window of
  // that byte with the six bits below it (zero filled)
  function automatic logic [17:0] coarse_normalize(input logic [48:0] value);
    logic [61:0] padded;
    logic [6:0]  group_any;
    logic [6:0]  top;
    logic [2:0]  group;
    logic [13:0] window;
    padded = {7'b0, value, 6'b0};
    for (int g = 0; g < 7; g++) begin
      group_any[g] = |padded[8 * g + 6 +: 8];
    end
    group = '0;
    window = '0;
    for (int g = 0; g < 7; g++) begin
      top[g] = group_any[g] & ~|(group_any >> (g + 1));
      group = group | ({3{top[g]}} & 3'(g));
      window = window | ({14{top[g]}} & padded[8 * g +: 14]);
    end
    return {~|group_any, group, window};
  endfunction

  // ln code from the coarse form: msb = {byte index, leading one in the byte}
  function automatic logic [11:0] ln_code(input logic [17:0] coarse);
    logic [2:0]  position;
    logic [5:0]  mantissa;
    logic [11:0] code;
    position = '0;
    for (int k = 0; k < 8; k++) begin
      if (coarse[6 + k]) begin
        position = 3'(k);
      end
    end
    mantissa = coarse[5'(position) +: 6];
    code = 12'({coarse[16:14], position}) * 12'd22 + 12'(ln_lookup(mantissa));
    return coarse[17] ? -12'sd64 : code;
  endfunction

  // Row k of a signed coefficient times a signed 12-bit log code, modulo 2^21.
  // The code is offset by 2^11 so that every row is non-negative and narrow;
  // the offset and the sign row's +1 go into rows that hold coefficients only.
  function automatic logic [20:0] coef_row(input logic [7:0] coef, input logic [11:0] code, input int k);
    logic [11:0] offset;
    offset = {~code[11], code[10:0]};
    if (k == 7) begin
      offset = ~offset;
    end
    return {21{coef[k]}} & (21'(offset) << k);
  endfunction

  function automatic logic [15:0] sat16(input logic [20:0] value);
    if (value[20:15] == {6{value[20]}}) begin
      return value[15:0];
    end
    return {value[20], {15{~value[20]}}};
  endfunction

  // Pipeline valid bits
  logic pr1_valid;
  logic pr2_valid;
  logic pr3_valid;
  logic pr4_valid;
  logic pr5_valid;
  logic pr6_valid;
  logic pr7_valid;
  logic pr8_valid;
  logic pr9_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pr1_valid <= 1'b0;
      pr2_valid <= 1'b0;
      pr3_valid <= 1'b0;
      pr4_valid <= 1'b0;
      pr5_valid <= 1'b0;
      pr6_valid <= 1'b0;
      pr7_valid <= 1'b0;
      pr8_valid <= 1'b0;
      pr9_valid <= 1'b0;
    end else begin
      pr1_valid <= pv;
      pr2_valid <= pr1_valid;
      pr3_valid <= pr2_valid;
      pr4_valid <= pr3_valid;
      pr5_valid <= pr4_valid;
      pr6_valid <= pr5_valid;
      pr7_valid <= pr6_valid;
      pr8_valid <= pr7_valid;
      pr9_valid <= pr8_valid;
    end
  end

  // Store address and padding bit
  pair_tag_t pr1_tag;
  pair_tag_t pr2_tag;
  pair_tag_t pr3_tag;
  pair_tag_t pr4_tag;
  pair_tag_t pr5_tag;
  pair_tag_t pr6_tag;
  pair_tag_t pr7_tag;
  pair_tag_t pr8_tag;
  pair_tag_t pr9_tag;

  always_ff @(posedge clk) begin
    pr1_tag <= '{bank: pbank, idx: pj, pad: c_bus[13:0] == 14'd0};
    pr2_tag <= pr1_tag;
    pr3_tag <= pr2_tag;
    pr4_tag <= pr3_tag;
    pr5_tag <= pr4_tag;
    pr6_tag <= pr5_tag;
    pr7_tag <= pr6_tag;
    pr8_tag <= pr7_tag;
    pr9_tag <= pr8_tag;
  end

  // Particle IDs do not enter the pair bias
  logic unused_pid;
  assign unused_pid = ^{own_c[36:34], c_bus[36:34]};

  // Stage 1: coordinate distances and pT operands
  logic [9:0]  pr1_deta;
  logic [9:0]  pr1_dphi;
  logic [13:0] pr1_pt_i;
  logic [13:0] pr1_pt_j;

  always_ff @(posedge clk) begin
    pr1_deta <= distance(own_c[23:14], c_bus[23:14]);
    pr1_dphi <= distance(own_c[33:24], c_bus[33:24]);
    pr1_pt_i <= own_c[13:0];
    pr1_pt_j <= c_bus[13:0];
  end

  // Stage 2: dR^2 and pT product in carry-save form
  localparam int DR2_ROWS = 20;
  localparam int DR2_DEPTH = csa_depth(DR2_ROWS);
  localparam int PTP_ROWS = 14;
  localparam int PTP_DEPTH = csa_depth(PTP_ROWS);

  for (genvar level = 0; level <= DR2_DEPTH; level++) begin : g_dr2
    localparam int ROWS = csa_rows(DR2_ROWS, level);
    logic [20:0] row [ROWS];
    if (level == 0) begin : g_leaf
      for (genvar i = 0; i < 10; i++) begin : g_square
        assign row[i] = square_row(pr1_deta, i);
        assign row[10 + i] = square_row(pr1_dphi, i);
      end
    end else begin : g_node
      localparam int PREVIOUS = csa_rows(DR2_ROWS, level - 1);
      for (genvar k = 0; k < PREVIOUS / 3; k++) begin : g_add
        logic [20:0] x;
        logic [20:0] y;
        logic [20:0] z;
        assign x = g_dr2[level - 1].row[3 * k];
        assign y = g_dr2[level - 1].row[3 * k + 1];
        assign z = g_dr2[level - 1].row[3 * k + 2];
        assign row[2 * k] = x ^ y ^ z;
        assign row[2 * k + 1] = ((x & y) | (z & (x | y))) << 1;
      end
      for (genvar k = 0; k < PREVIOUS % 3; k++) begin : g_pass
        assign row[2 * (PREVIOUS / 3) + k] = g_dr2[level - 1].row[3 * (PREVIOUS / 3) + k];
      end
    end
  end

  for (genvar level = 0; level <= PTP_DEPTH; level++) begin : g_ptp
    localparam int ROWS = csa_rows(PTP_ROWS, level);
    logic [27:0] row [ROWS];
    if (level == 0) begin : g_leaf
      for (genvar k = 0; k < PTP_ROWS; k++) begin : g_partial
        assign row[k] = {28{pr1_pt_j[k]}} & (28'(pr1_pt_i) << k);
      end
    end else begin : g_node
      localparam int PREVIOUS = csa_rows(PTP_ROWS, level - 1);
      for (genvar k = 0; k < PREVIOUS / 3; k++) begin : g_add
        logic [27:0] x;
        logic [27:0] y;
        logic [27:0] z;
        assign x = g_ptp[level - 1].row[3 * k];
        assign y = g_ptp[level - 1].row[3 * k + 1];
        assign z = g_ptp[level - 1].row[3 * k + 2];
        assign row[2 * k] = x ^ y ^ z;
        assign row[2 * k + 1] = ((x & y) | (z & (x | y))) << 1;
      end
      for (genvar k = 0; k < PREVIOUS % 3; k++) begin : g_pass
        assign row[2 * (PREVIOUS / 3) + k] = g_ptp[level - 1].row[3 * (PREVIOUS / 3) + k];
      end
    end
  end

  logic [20:0] pr2_dr2_sum;
  logic [20:0] pr2_dr2_carry;
  logic [27:0] pr2_ptp_sum;
  logic [27:0] pr2_ptp_carry;

  always_ff @(posedge clk) begin
    pr2_dr2_sum <= g_dr2[DR2_DEPTH].row[0];
    pr2_dr2_carry <= g_dr2[DR2_DEPTH].row[1];
    pr2_ptp_sum <= g_ptp[PTP_DEPTH].row[0];
    pr2_ptp_carry <= g_ptp[PTP_DEPTH].row[1];
  end

  // Stage 3: final adds
  logic [20:0] pr3_dr2;
  logic [27:0] pr3_ptp;

  always_ff @(posedge clk) begin
    pr3_dr2 <= pr2_dr2_sum + pr2_dr2_carry;
    pr3_ptp <= pr2_ptp_sum + pr2_ptp_carry;
  end

  // Stage 4: m^2 partial products compressed, leading byte of dR^2
  localparam int M2_ROWS = 21;
  localparam int M2_DEPTH = csa_depth(M2_ROWS);

  for (genvar level = 0; level <= M2_DEPTH; level++) begin : g_m2
    localparam int ROWS = csa_rows(M2_ROWS, level);
    logic [48:0] row [ROWS];
    if (level == 0) begin : g_leaf
      for (genvar k = 0; k < M2_ROWS; k++) begin : g_partial
        assign row[k] = {49{pr3_dr2[k]}} & (49'(pr3_ptp) << k);
      end
    end else begin : g_node
      localparam int PREVIOUS = csa_rows(M2_ROWS, level - 1);
      for (genvar k = 0; k < PREVIOUS / 3; k++) begin : g_add
        logic [48:0] x;
        logic [48:0] y;
        logic [48:0] z;
        assign x = g_m2[level - 1].row[3 * k];
        assign y = g_m2[level - 1].row[3 * k + 1];
        assign z = g_m2[level - 1].row[3 * k + 2];
        assign row[2 * k] = x ^ y ^ z;
        assign row[2 * k + 1] = ((x & y) | (z & (x | y))) << 1;
      end
      for (genvar k = 0; k < PREVIOUS % 3; k++) begin : g_pass
        assign row[2 * (PREVIOUS / 3) + k] = g_m2[level - 1].row[3 * (PREVIOUS / 3) + k];
      end
    end
  end

  logic [48:0] pr4_m2_sum;
  logic [48:0] pr4_m2_carry;
  logic [17:0] pr4_dr2_coarse;

  always_ff @(posedge clk) begin
    pr4_m2_sum <= g_m2[M2_DEPTH].row[0];
    pr4_m2_carry <= g_m2[M2_DEPTH].row[1];
    pr4_dr2_coarse <= coarse_normalize(49'(pr3_dr2));
  end

  // Stage 5: m^2 final add, ln(dR^2)
  logic [48:0] pr5_m2;
  logic [11:0] pr5_ldr;

  always_ff @(posedge clk) begin
    pr5_m2 <= pr4_m2_sum + pr4_m2_carry;
    pr5_ldr <= ln_code(pr4_dr2_coarse);
  end

  // Stage 6: leading byte of m^2
  logic [17:0] pr6_m2_coarse;
  logic [11:0] pr6_ldr;

  always_ff @(posedge clk) begin
    pr6_m2_coarse <= coarse_normalize(pr5_m2);
    pr6_ldr <= pr5_ldr;
  end

  // Stage 7: ln(m^2)
  logic [11:0] pr7_ldr;
  logic [11:0] pr7_lm;

  always_ff @(posedge clk) begin
    pr7_ldr <= pr6_ldr;
    pr7_lm <= ln_code(pr6_m2_coarse);
  end

  // Stages 8 and 9: a_l * ldr + c_l * lm, compressed, then added and saturated.
  // The coefficients come straight from the constant registers at stage 8.
  // They hold the same word in every frame, so no copy travels down the pipeline.
  localparam int BIAS_ROWS = 19;
  localparam int BIAS_DEPTH = csa_depth(BIAS_ROWS);

  logic [20:0] pr8_bias_sum [2];
  logic [20:0] pr8_bias_carry [2];
  logic [15:0] pr9_bias [2];

  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    logic [7:0] coef_a;
    logic [7:0] coef_c;
    assign coef_a = layer == 0 ? coef_a1 : coef_a2;
    assign coef_c = layer == 0 ? coef_c1 : coef_c2;

    for (genvar level = 0; level <= BIAS_DEPTH; level++) begin : g_bias
      localparam int ROWS = csa_rows(BIAS_ROWS, level);
      logic [20:0] row [ROWS];
      if (level == 0) begin : g_leaf
        for (genvar k = 0; k < 8; k++) begin : g_partial
          assign row[k] = coef_row(coef_a, pr7_ldr, k);
          assign row[8 + k] = coef_row(coef_c, pr7_lm, k);
        end
        // offset and sign corrections
        assign row[16] = 21'({{2{~coef_a[7]}}, ~coef_a}) << 11;
        assign row[17] = 21'({{2{~coef_c[7]}}, ~coef_c}) << 11;
        assign row[18] = {coef_a[7] | coef_c[7], coef_a[7] ^ coef_c[7], 6'b0, 1'b1, 3'b0, coef_a[7] & coef_c[7], coef_a[7] ^ coef_c[7], 7'b0};
      end else begin : g_node
        localparam int PREVIOUS = csa_rows(BIAS_ROWS, level - 1);
        for (genvar k = 0; k < PREVIOUS / 3; k++) begin : g_add
          logic [20:0] x;
          logic [20:0] y;
          logic [20:0] z;
          assign x = g_bias[level - 1].row[3 * k];
          assign y = g_bias[level - 1].row[3 * k + 1];
          assign z = g_bias[level - 1].row[3 * k + 2];
          assign row[2 * k] = x ^ y ^ z;
          assign row[2 * k + 1] = ((x & y) | (z & (x | y))) << 1;
        end
        for (genvar k = 0; k < PREVIOUS % 3; k++) begin : g_pass
          assign row[2 * (PREVIOUS / 3) + k] = g_bias[level - 1].row[3 * (PREVIOUS / 3) + k];
        end
      end
    end

    always_ff @(posedge clk) begin
      pr8_bias_sum[layer] <= g_bias[BIAS_DEPTH].row[0];
      pr8_bias_carry[layer] <= g_bias[BIAS_DEPTH].row[1];
      pr9_bias[layer] <= sat16(pr8_bias_sum[layer] + pr8_bias_carry[layer]);
    end
  end

  // Stage 10: pair store, one clock gate an entry
  logic [NB_PAIR-1:0][15:0][1:0][15:0] st_bias;
  logic [NB_PAIR-1:0][15:0] st_pad;

  for (genvar bank = 0; bank < NB_PAIR; bank++) begin : g_bank
    for (genvar key = 0; key < 16; key++) begin : g_key
      logic entry_clk;

      tagger_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (pr9_valid && pr9_tag.bank == 2'(bank) && pr9_tag.idx == 4'(key)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        st_bias[bank][key][0] <= pr9_bias[0];
        st_bias[bank][key][1] <= pr9_bias[1];
        st_pad[bank][key] <= pr9_tag.pad;
      end
    end
  end

  assign rd_bias = st_bias[rd_bank][rd_idx][rd_layer];
  assign pad_bits = st_pad[pad_bank];

endmodule
