// Softmax unit with the two score rows. Scores are written one a cycle and a
// running maximum over the non-padding keys follows them one cycle behind.
// smx turns a complete row into the gaps M - s_j, then t and e, the sum S and
// the reciprocal R with its exponent p, one step a cycle; every aw then forms
// one UINT8 weight in two cycles. Every store and stage is clocked through a
// gate that opens only in the cycle that loads it.
module tile_softmax
  import tagger_sched_pkg::*;
  import tagger_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               sc_we,
  input  logic               sc_row,
  input  logic [3:0]         sc_idx,
  input  logic signed [19:0] sc_val,
  input  logic [1:0]         sc_pbank,
  output logic [1:0]         pad_bank,
  input  logic [15:0]        pad_bits,
  input  logic               smx,
  input  logic               smx_row,
  input  logic [3:0]         shift_sm1,
  input  logic [3:0]         shift_sm2,
  input  logic               aw,
  input  logic               aw_row,
  input  logic [3:0]         aw_idx,
  output logic [7:0]         weight
);

  // Clock gates, one for each load enable
  function automatic int gate_index(input int row, input int idx);
    return 16 * row + idx;
  endfunction

  localparam int ENTRY_GATES = 32;
  localparam int GATE_SM1 = ENTRY_GATES;
  localparam int GATE_SM2 = GATE_SM1 + 1;
  localparam int GATE_SM2_E = GATE_SM2 + 1;
  localparam int GATE_SM3 = GATE_SM2_E + 2;
  localparam int GATE_SM4 = GATE_SM3 + 1;
  localparam int GATE_AW1 = GATE_SM4 + 2;
  localparam int GATE_AW2 = GATE_AW1 + 1;
  localparam int GATES = GATE_AW2 + 1;

  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gate_clk;

  for (genvar k = 0; k < GATES; k++) begin : g_gate
    tagger_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (gate_enable[k]),
      .scan_en   (scan_en),
      .gated_clk (gate_clk[k])
    );
  end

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

  // msb(S) and mant6(S)
  function automatic logic [9:0] normalize(input logic [11:0] value);
    logic [3:0]  position;
    logic [17:0] padded;
    position = '0;
    for (int k = 0; k < 12; k++) begin
      if (value[k]) begin
        position = 4'(k);
      end
    end
    padded = {value, 6'b0};
    return {position, padded[5'(position) +: 6]};
  endfunction

  // Score rows
  logic [1:0][15:0][19:0] st_row_score;
  logic [1:0][15:0]       st_row_pad;

  // The padding bits are read with each score, so the row needs no bank of its own
  assign pad_bank = sc_pbank;

  for (genvar row = 0; row < 2; row++) begin : g_row
    for (genvar idx = 0; idx < 16; idx++) begin : g_entry
      localparam int GATE = gate_index(row, idx);

      assign gate_enable[GATE] = sc_we && sc_row == 1'(row) && sc_idx == 4'(idx);

      always_ff @(posedge gate_clk[GATE]) begin
        st_row_score[row][idx] <= sc_val;
      end
    end

    // the padding word loads with the row's first score
    always_ff @(posedge gate_clk[16 * row]) begin
      st_row_pad[row] <= pad_bits;
    end
  end

  // Last score written
  logic               sm0_last_valid;
  logic               sm0_last_row;
  logic               sm0_last_first;
  logic               sm0_last_pad;
  logic signed [19:0] sm0_last_score;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sm0_last_valid <= 1'b0;
    end else begin
      sm0_last_valid <= sc_we;
    end
  end

  always_ff @(posedge clk) begin
    sm0_last_row <= sc_row;
    sm0_last_first <= sc_idx == 4'd0;
    sm0_last_pad <= pad_bits[sc_idx];
    sm0_last_score <= sc_val;
  end

  // Running maximum over non-padding keys
  logic signed [19:0] st_row_max [2];
  logic [1:0]         st_row_live;
  logic               last_above;

  assign last_above = sm0_last_score > st_row_max[sm0_last_row];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_row_live <= 2'b00;
    end else if (sm0_last_valid) begin
      if (sm0_last_first) begin
        st_row_live[sm0_last_row] <= ~sm0_last_pad;
      end else if (!sm0_last_pad) begin
        st_row_live[sm0_last_row] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sm0_last_valid && (sm0_last_first || (!sm0_last_pad && (!st_row_live[sm0_last_row] || last_above)))) begin
      st_row_max[sm0_last_row] <= sm0_last_score;
    end
  end

  // Stage 1: gap M - s_j for every key. The last score of the row may still
  // sit in sm0_last_score, one cycle ahead of st_row_max, so it competes here.
  logic               smx_pending;
  logic               smx_keep_max;
  logic               smx_use_last;
  logic signed [19:0] smx_max;

  assign smx_pending = sm0_last_valid && sm0_last_row == smx_row;
  assign smx_keep_max = st_row_live[smx_row] && !(smx_pending && sm0_last_first);
  assign smx_use_last = smx_pending && !sm0_last_pad && (!smx_keep_max || last_above);
  assign smx_max = smx_use_last ? sm0_last_score : st_row_max[smx_row];

  logic        sm1_valid;
  logic        sm1_row;
  logic [3:0]  sm1_shift;
  logic [15:0] sm1_live;
  logic [19:0] sm1_gap [16];

  assign gate_enable[GATE_SM1] = smx;

  always_ff @(posedge gate_clk[GATE_SM1]) begin
    sm1_row <= smx_row;
    sm1_shift <= smx_row ? shift_sm2 : shift_sm1;
    sm1_live <= ~st_row_pad[smx_row];
    for (int j = 0; j < 16; j++) begin
      sm1_gap[j] <= smx_max - st_row_score[smx_row][j];
    end
  end

  // Stage 2: t and e, kept per row for the weights, and the sum S compressed
  // from 16 rows to 4. A padding key may have a negative gap, which its zero e hides.
  localparam int SUM_ROWS = 16;
  localparam int SUM_LEVELS = 4;
  localparam int PART_ROWS = csa_rows(SUM_ROWS, SUM_LEVELS);
  localparam int PART_DEPTH = csa_depth(PART_ROWS);

  logic [15:0][7:0] key_e;

  for (genvar j = 0; j < 16; j++) begin : g_key
    logic [19:0] shifted;
    logic [5:0]  t;
    assign shifted = sm1_gap[j] >> sm1_shift;
    assign t = |shifted[19:6] ? 6'd63 : shifted[5:0];
    assign key_e[j] = sm1_live[j] ? exp_lookup(t) : 8'd0;
  end

  for (genvar level = 0; level <= SUM_LEVELS; level++) begin : g_sum
    localparam int ROWS = csa_rows(SUM_ROWS, level);
    logic [11:0] row [ROWS];
    if (level == 0) begin : g_leaf
      for (genvar j = 0; j < SUM_ROWS; j++) begin : g_key
        assign row[j] = 12'(key_e[j]);
      end
    end else begin : g_node
      localparam int PREVIOUS = csa_rows(SUM_ROWS, level - 1);
      for (genvar k = 0; k < PREVIOUS / 3; k++) begin : g_add
        logic [11:0] x;
        logic [11:0] y;
        logic [11:0] z;
        assign x = g_sum[level - 1].row[3 * k];
        assign y = g_sum[level - 1].row[3 * k + 1];
        assign z = g_sum[level - 1].row[3 * k + 2];
        assign row[2 * k] = x ^ y ^ z;
        assign row[2 * k + 1] = ((x & y) | (z & (x | y))) << 1;
      end
      for (genvar k = 0; k < PREVIOUS % 3; k++) begin : g_pass
        assign row[2 * (PREVIOUS / 3) + k] = g_sum[level - 1].row[3 * (PREVIOUS / 3) + k];
      end
    end
  end

  logic        sm2_valid;
  logic        sm2_row;
  logic [1:0][15:0][7:0] sm2_e;
  logic [11:0] sm2_part [PART_ROWS];

  assign gate_enable[GATE_SM2] = sm1_valid;

  always_ff @(posedge gate_clk[GATE_SM2]) begin
    sm2_row <= sm1_row;
    sm2_part <= g_sum[SUM_LEVELS].row;
  end

  for (genvar row = 0; row < 2; row++) begin : g_e
    assign gate_enable[GATE_SM2_E + row] = sm1_valid && sm1_row == 1'(row);

    always_ff @(posedge gate_clk[GATE_SM2_E + row]) begin
      sm2_e[row] <= key_e;
    end
  end

  // Stage 3: S
  for (genvar level = 0; level <= PART_DEPTH; level++) begin : g_part
    localparam int ROWS = csa_rows(PART_ROWS, level);
    logic [11:0] row [ROWS];
    if (level == 0) begin : g_leaf
      assign row = sm2_part;
    end else begin : g_node
      localparam int PREVIOUS = csa_rows(PART_ROWS, level - 1);
      for (genvar k = 0; k < PREVIOUS / 3; k++) begin : g_add
        logic [11:0] x;
        logic [11:0] y;
        logic [11:0] z;
        assign x = g_part[level - 1].row[3 * k];
        assign y = g_part[level - 1].row[3 * k + 1];
        assign z = g_part[level - 1].row[3 * k + 2];
        assign row[2 * k] = x ^ y ^ z;
        assign row[2 * k + 1] = ((x & y) | (z & (x | y))) << 1;
      end
      for (genvar k = 0; k < PREVIOUS % 3; k++) begin : g_pass
        assign row[2 * (PREVIOUS / 3) + k] = g_part[level - 1].row[3 * (PREVIOUS / 3) + k];
      end
    end
  end

  logic        sm3_valid;
  logic        sm3_row;
  logic [11:0] sm3_sum;

  assign gate_enable[GATE_SM3] = sm2_valid;

  always_ff @(posedge gate_clk[GATE_SM3]) begin
    sm3_row <= sm2_row;
    sm3_sum <= g_part[PART_DEPTH].row[0] + g_part[PART_DEPTH].row[1];
  end

  // Stage 4 (R and p), kept per row. An all-padding row has S = 0 and every
  // e = 0, so its weights come out 0 whatever p and R hold.
  logic [1:0][14:0] sm4_recip;
  logic [1:0][3:0]  sm4_msb;
  logic [3:0]  sum_msb;
  logic [5:0]  sum_mant;

  assign {sum_msb, sum_mant} = normalize(sm3_sum);

  for (genvar row = 0; row < 2; row++) begin : g_recip
    assign gate_enable[GATE_SM4 + row] = sm3_valid && sm3_row == 1'(row);

    always_ff @(posedge gate_clk[GATE_SM4 + row]) begin
      sm4_msb[row] <= sum_msb;
      sm4_recip[row] <= recip_lookup(sum_mant);
    end
  end

  // Softmax valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sm1_valid <= 1'b0;
      sm2_valid <= 1'b0;
      sm3_valid <= 1'b0;
    end else begin
      sm1_valid <= smx;
      sm2_valid <= sm1_valid;
      sm3_valid <= sm2_valid;
    end
  end

  // Weight product e * R with the rounding term 2^(p+5), in carry-save form
  localparam int PRODUCT_ROWS = 9;
  localparam int PRODUCT_DEPTH = csa_depth(PRODUCT_ROWS);

  logic [7:0]  aw_e;
  logic [14:0] aw_recip;
  logic [3:0]  aw_msb;

  assign aw_e = sm2_e[aw_row][aw_idx];
  assign aw_recip = sm4_recip[aw_row];
  assign aw_msb = sm4_msb[aw_row];

  for (genvar level = 0; level <= PRODUCT_DEPTH; level++) begin : g_product
    localparam int ROWS = csa_rows(PRODUCT_ROWS, level);
    logic [22:0] row [ROWS];
    if (level == 0) begin : g_leaf
      for (genvar k = 0; k < 8; k++) begin : g_partial
        assign row[k] = {23{aw_e[k]}} & (23'(aw_recip) << k);
      end
      assign row[8] = 23'd32 << aw_msb;
    end else begin : g_node
      localparam int PREVIOUS = csa_rows(PRODUCT_ROWS, level - 1);
      for (genvar k = 0; k < PREVIOUS / 3; k++) begin : g_add
        logic [22:0] x;
        logic [22:0] y;
        logic [22:0] z;
        assign x = g_product[level - 1].row[3 * k];
        assign y = g_product[level - 1].row[3 * k + 1];
        assign z = g_product[level - 1].row[3 * k + 2];
        assign row[2 * k] = x ^ y ^ z;
        assign row[2 * k + 1] = ((x & y) | (z & (x | y))) << 1;
      end
      for (genvar k = 0; k < PREVIOUS % 3; k++) begin : g_pass
        assign row[2 * (PREVIOUS / 3) + k] = g_product[level - 1].row[3 * (PREVIOUS / 3) + k];
      end
    end
  end

  logic        aw1_valid;
  logic [22:0] aw1_sum;
  logic [22:0] aw1_carry;
  logic [3:0]  aw1_msb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw1_valid <= 1'b0;
    end else begin
      aw1_valid <= aw;
    end
  end

  assign gate_enable[GATE_AW1] = aw;

  always_ff @(posedge gate_clk[GATE_AW1]) begin
    aw1_sum <= g_product[PRODUCT_DEPTH].row[0];
    aw1_carry <= g_product[PRODUCT_DEPTH].row[1];
    aw1_msb <= aw_msb;
  end

  // Weight: shift by p + 6 and clamp to 255
  logic [16:0] weight_shifted;
  logic [7:0]  aw2_weight;

  assign weight_shifted = 17'((aw1_sum + aw1_carry) >> 6) >> aw1_msb;

  assign gate_enable[GATE_AW2] = aw1_valid;

  always_ff @(posedge gate_clk[GATE_AW2]) begin
    aw2_weight <= |weight_shifted[16:8] ? 8'd255 : weight_shifted[7:0];
  end

  assign weight = aw2_weight;

endmodule
