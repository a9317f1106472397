// Eight lanes behind a carry-save tree. In group mode the tree adds the
// eight products to the dot product D, which is requantized (rhu, bias,
// residual, sat8) for a projection or handed to the score path. In alone mode
// each lane accumulates its own products, and the group requantizes all
// eight sums after the last term. The operand muxes in front of the lanes
// take one-hot selects straight from control registers. A group is built for
// the opcodes that the schedule gives it (GROUP_OPS), so its operand legs and
// the value-sum path exist only where its ops use them.
module tile_lane_group
  import tagger_sched_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  clock_enable,

  // operand sources during the issue cycle
  input  logic [71:0]           slot,
  input  logic [63:0]           key,
  input  logic [63:0]           value,
  input  logic [63:0]           e_vector,
  input  logic [NB_H-1:0][63:0] h_banks,
  input  logic [1:0][63:0]      q_rows,
  input  logic [1:0][63:0]      o_rows,
  input  logic [63:0]           pidb,
  input  logic [7:0]            weight,

  // issue-cycle selects
  input  logic                  a_slot,
  input  logic [1:0]            a_query,
  input  logic                  a_weight,
  input  logic                  b_embed,
  input  logic [NB_H-1:0]       b_feature,
  input  logic [1:0]            b_output,
  input  logic                  b_key,
  input  logic                  b_value,
  input  logic                  bias_slot,
  input  logic                  bias_pidb,
  input  logic [NB_H-1:0]       residual_bank,
  input  logic [2:0]            row,

  // later stages
  input  logic [3:0]            ln3_shift,
  input  logic                  ln3_acc_enable,
  input  logic                  ln3_acc_first,
  input  logic [3:0]            ln4_shift,

  output logic [19:0]           ln3_dot,
  output logic [7:0]            result,
  output logic [63:0]           value_sum
);

  // hardware of the group's opcodes
  localparam logic [15:0] OPS = GROUP_OPS[GROUP];
  localparam bit HAS_EMB = OPS[OP_EMB];
  localparam bit HAS_S1 = OPS[OP_S1];
  localparam bit HAS_S2 = OPS[OP_S2];
  localparam bit HAS_O1 = OPS[OP_O1];
  localparam bit HAS_O2 = OPS[OP_O2];
  localparam bit HAS_FEATURE = OPS[OP_Q1] || OPS[OP_Q2] || OPS[OP_K1] || OPS[OP_K2]
                            || OPS[OP_V1] || OPS[OP_V2] || OPS[OP_CLS];
  localparam bit HAS_KEY = HAS_S1 || HAS_S2;
  localparam bit HAS_RESIDUAL = HAS_O1 || HAS_O2;
  localparam bit HAS_SLOT_BIAS = HAS_FEATURE || HAS_RESIDUAL;
  localparam bit HAS_PROJECTION = HAS_SLOT_BIAS || HAS_EMB;
  localparam bit HAS_DOT = HAS_PROJECTION || HAS_KEY;
  localparam bit HAS_VALUE_SUM = OPS[OP_VS1] || OPS[OP_VS2];

  logic              group_clk;
  logic              acc_clk;
  logic [7:0][8:0]   lane_a;
  logic [7:0][7:0]   lane_b;
  logic [7:0][17:0]  lane_sum;
  logic [7:0][17:0]  lane_carry;
  logic [7:0][23:0]  lane_acc;
  logic [7:0]        bias;
  logic [7:0]        residual;
  logic [7:0]        ln1_bias;
  logic [7:0]        ln1_residual;
  logic [9:0]        ln2_offset;
  logic [9:0]        ln3_offset;
  logic [9:0]        ln4_offset;
  logic [10:0]       ln4_scaled;
  logic [7:0][9:0]   ln5_scaled;
  logic [19:0]       dot_sum;
  logic [19:0]       dot_carry;
  logic [11:0]       biased;

  // rhu(x, s) by a shift and a round bit, clamped to 11 bits
  function automatic logic [10:0] scale_dot(input logic [19:0] x, input logic [3:0] s);
    logic [19:0] shifted;
    logic        round;
    logic [20:0] rounded;
    shifted = 20'({{15{x[19]}}, x} >> s);
    round = (s != 4'd0) && x[{1'b0, s - 4'd1}];
    rounded = {shifted[19], shifted[19:0]} + {20'd0, round};
    if (!rounded[20] && rounded[19:10] != 10'd0) begin
      return 11'h3ff;
    end
    if (rounded[20] && rounded[19:10] != 10'h3ff) begin
      return 11'h400;
    end
    return rounded[10:0];
  endfunction

  // rhu(x, s) of an accumulator, clamped to 10 bits
  function automatic logic [9:0] scale_acc(input logic [23:0] x, input logic [3:0] s);
    logic [23:0] shifted;
    logic        round;
    logic [24:0] rounded;
    shifted = 24'({{15{x[23]}}, x} >> s);
    round = (s != 4'd0) && x[{1'b0, s - 4'd1}];
    rounded = {shifted[23], shifted[23:0]} + {24'd0, round};
    if (!rounded[24] && rounded[23:9] != 15'd0) begin
      return 10'h1ff;
    end
    if (rounded[24] && rounded[23:9] != 15'h7fff) begin
      return 10'h200;
    end
    return rounded[9:0];
  endfunction

  function automatic logic [7:0] sat8(input logic [11:0] x);
    if (!x[11] && x[10:7] != 4'd0) begin
      return 8'h7f;
    end
    if (x[11] && x[10:7] != 4'hf) begin
      return 8'h80;
    end
    return x[7:0];
  endfunction

  tagger_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  // operand muxes
  always_comb begin
    for (int f = 0; f < 8; f++) begin
      logic [7:0] b_any;
      lane_a[f] = ({9{a_slot && HAS_PROJECTION}} & {slot[8*f+7], slot[8*f +: 8]})
                | ({9{a_query[0] && HAS_S1}} & {q_rows[0][8*f+7], q_rows[0][8*f +: 8]})
                | ({9{a_query[1] && HAS_S2}} & {q_rows[1][8*f+7], q_rows[1][8*f +: 8]})
                | ({9{a_weight && HAS_VALUE_SUM}} & {1'b0, weight});
      b_any = ({8{b_embed && HAS_EMB}} & e_vector[8*f +: 8])
            | ({8{b_output[0] && HAS_O1}} & o_rows[0][8*f +: 8])
            | ({8{b_output[1] && HAS_O2}} & o_rows[1][8*f +: 8])
            | ({8{b_key && HAS_KEY}} & key[8*f +: 8])
            | ({8{b_value && HAS_VALUE_SUM}} & value[8*f +: 8]);
      for (int b = 0; b < NB_H; b++) begin
        b_any = b_any | ({8{b_feature[b] && HAS_FEATURE}} & h_banks[b][8*f +: 8]);
      end
      lane_b[f] = b_any;
    end
  end

  // bias and residual of the issued row
  always_comb begin
    bias = ({8{bias_slot && HAS_SLOT_BIAS}} & slot[71:64])
         | ({8{bias_pidb && HAS_EMB}} & pidb[8*row +: 8]);
    residual = '0;
    for (int b = 0; b < NB_H; b++) begin
      residual = residual | ({8{residual_bank[b] && HAS_RESIDUAL}} & h_banks[b][8*row +: 8]);
    end
  end

  if (HAS_RESIDUAL) begin : g_residual
    always_ff @(posedge group_clk) begin
      ln1_residual <= residual;
    end
  end else begin : g_no_residual
    assign ln1_residual = '0;
  end

  if (HAS_PROJECTION) begin : g_offset
    always_ff @(posedge group_clk) begin
      ln1_bias <= bias;
      ln2_offset <= {{2{ln1_bias[7]}}, ln1_bias} + {{2{ln1_residual[7]}}, ln1_residual};
      ln3_offset <= ln2_offset;
      ln4_offset <= ln3_offset;
    end
  end else begin : g_no_offset
    assign ln1_bias = '0;
    assign ln2_offset = '0;
    assign ln3_offset = '0;
    assign ln4_offset = '0;
  end

  // lanes
  for (genvar f = 0; f < 8; f++) begin : g_lane
    tile_lane #(
      .VALUE_SUM (HAS_VALUE_SUM)
    ) u_lane (
      .clk        (group_clk),
      .acc_clk    (acc_clk),
      .operand_a  (lane_a[f]),
      .operand_b  (lane_b[f]),
      .acc_first  (ln3_acc_first),
      .ln2_sum    (lane_sum[f]),
      .ln2_carry  (lane_carry[f]),
      .ln4_acc    (lane_acc[f])
    );
  end

  // 16:2 Wallace tree, six levels of 3:2 counters modulo 2^20
  localparam int TREE_LEVELS = 6;
  localparam int TREE_ROWS [TREE_LEVELS+1] = '{16, 11, 8, 6, 4, 3, 2};

  always_comb begin
    logic [15:0][19:0] level_rows;
    logic [15:0][19:0] next_rows;
    for (int f = 0; f < 8; f++) begin
      level_rows[2*f] = {2'd0, lane_sum[f]};
      level_rows[2*f+1] = {2'd0, lane_carry[f]};
    end
    for (int level = 0; level < TREE_LEVELS; level++) begin
      next_rows = '0;
      for (int k = 0; k < TREE_ROWS[level] / 3; k++) begin
        logic [19:0] x;
        logic [19:0] y;
        logic [19:0] z;
        x = level_rows[3*k];
        y = level_rows[3*k+1];
        z = level_rows[3*k+2];
        next_rows[2*k] = x ^ y ^ z;
        next_rows[2*k+1] = {(x[18:0] & y[18:0]) | (x[18:0] & z[18:0]) | (y[18:0] & z[18:0]), 1'b0};
      end
      for (int k = 0; k < TREE_ROWS[level] % 3; k++) begin
        next_rows[2*(TREE_ROWS[level]/3) + k] = level_rows[3*(TREE_ROWS[level]/3) + k];
      end
      level_rows = next_rows;
    end
    dot_sum = level_rows[0];
    dot_carry = level_rows[1];
  end

  // final add; the eight 2^17 lane offsets sum to 2^20 and drop out here
  if (HAS_DOT) begin : g_dot
    always_ff @(posedge group_clk) begin
      ln3_dot <= dot_sum + dot_carry;
    end
  end else begin : g_no_dot
    assign ln3_dot = '0;
  end

  // projection: rhu, then bias and residual with one saturation
  if (HAS_PROJECTION) begin : g_projection
    always_ff @(posedge group_clk) begin
      ln4_scaled <= scale_dot(ln3_dot, ln3_shift);
    end

    assign biased = {ln4_scaled[10], ln4_scaled} + {{2{ln4_offset[9]}}, ln4_offset};
    assign result = sat8(biased);
  end else begin : g_no_projection
    assign ln4_scaled = '0;
    assign biased = '0;
    assign result = '0;
  end

  // Value sum: rhu after the last term, then sat8. The accumulator gate sits
  // on the group clock, because an accumulate cycle always has the group's
  // clock on (the op is in ln3), and so the gate adds no load to the free
  // clock.
  if (HAS_VALUE_SUM) begin : g_value_sum
    tagger_clock_gate u_acc_clock_gate (
      .clk       (group_clk),
      .enable    (ln3_acc_enable),
      .scan_en   (scan_en),
      .gated_clk (acc_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int f = 0; f < 8; f++) begin
        ln5_scaled[f] <= scale_acc(lane_acc[f], ln4_shift);
      end
    end

    always_comb begin
      for (int f = 0; f < 8; f++) begin
        value_sum[8*f +: 8] = sat8({{2{ln5_scaled[f][9]}}, ln5_scaled[f]});
      end
    end
  end else begin : g_no_value_sum
    assign acc_clk = 1'b0;
    assign ln5_scaled = '0;
    assign value_sum = '0;
  end

endmodule
