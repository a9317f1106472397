// Control word decode for the tile. Each group's op field becomes one-hot
// operand selects in the ct_ registers, and the op's destination, row, bank
// and shift then travel down the ln1_ to ln5_ registers beside its data, so
// every stage reads its controls straight from a register. Only the flags
// are reset; the fields they qualify are not. A group decodes only the
// opcodes that the schedule gives it (GROUP_OPS), and a select or flag
// register that none of them sets is not built.
module tile_ctrl
  import tagger_sched_pkg::*;
#(
  parameter int GROUPS = G
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // clone register fields, one cycle before issue
  input  logic [GROUPS-1:0][3:0]      group_op,
  input  logic [GROUPS-1:0][3:0]      group_idx,
  input  logic [GROUPS-1:0][1:0]      group_bank,
  input  logic                        pv,
  input  logic [3:0]                  pj,
  input  logic [1:0]                  pbank,
  input  logic                        cload,
  input  logic                        pidb0,
  input  logic                        pidb1,
  input  logic                        constld,
  input  logic                        smx,
  input  logic                        srow,
  input  logic                        aw,
  input  logic [3:0]                  aj,
  input  logic                        arow,
  input  logic                        xload,
  input  logic [1:0]                  xbank,

  // shift registers of the constant word (s_emb to s_cls)
  input  logic [13:0][3:0]            shifts,

  // issue-cycle selects per group
  output logic [GROUPS-1:0]           ct_a_slot,
  output logic [GROUPS-1:0][1:0]      ct_a_query,
  output logic [GROUPS-1:0]           ct_a_weight,
  output logic [GROUPS-1:0]           ct_b_embed,
  output logic [GROUPS-1:0][NB_H-1:0] ct_b_feature,
  output logic [GROUPS-1:0][1:0]      ct_b_output,
  output logic [GROUPS-1:0]           ct_b_key,
  output logic [GROUPS-1:0]           ct_b_value,
  output logic [GROUPS-1:0]           ct_bias_slot,
  output logic [GROUPS-1:0]           ct_bias_pidb,
  output logic [GROUPS-1:0][NB_H-1:0] ct_residual_bank,
  output logic [GROUPS-1:0][2:0]      ct_row,
  output logic [GROUPS-1:0]           group_clock_enable,

  // per-group strobes of later stages
  output logic [GROUPS-1:0][3:0]      ln3_shift,
  output logic [GROUPS-1:0]           ln3_acc_enable,
  output logic [GROUPS-1:0]           ln3_acc_first,
  output logic [GROUPS-1:0][3:0]      ln4_shift,

  // score write of the one S op, ln4 stage
  output logic                        ln3_score_we,
  output logic [GROUPS-1:0]           ln3_score_group,
  output logic                        ln3_score_row,
  output logic [3:0]                  ln3_score_idx,
  output logic [1:0]                  ln3_score_bank,

  // store writes: projections in the ln5 stage, value sums in the ln6 stage
  output logic [GROUPS-1:0]           wr_h,
  output logic [GROUPS-1:0]           wr_pad,
  output logic [GROUPS-1:0]           wr_q,
  output logic [GROUPS-1:0]           wr_k,
  output logic [GROUPS-1:0]           wr_v,
  output logic [GROUPS-1:0]           wr_cls,
  output logic [GROUPS-1:0]           wr_layer,
  output logic [GROUPS-1:0][1:0]      wr_bank,
  output logic [GROUPS-1:0][2:0]      wr_row,
  output logic [GROUPS-1:0]           wr_o,
  output logic [GROUPS-1:0]           wr_o_layer,

  // decoded unit fields
  output logic                        ct_pv,
  output logic [3:0]                  ct_pj,
  output logic [1:0]                  ct_pbank,
  output logic                        ct_cload,
  output logic                        ct_pidb0,
  output logic                        ct_pidb1,
  output logic                        ct_constld,
  output logic                        ct_smx,
  output logic                        ct_srow,
  output logic                        ct_aw,
  output logic [3:0]                  ct_aj,
  output logic                        ct_arow,
  output logic                        ct_xload,
  output logic [1:0]                  ct_xbank
);

  // shift register index, by byte of the constant word
  localparam int SHIFT_EMB = 0;
  localparam int SHIFT_Q1 = 1;
  localparam int SHIFT_K1 = 2;
  localparam int SHIFT_V1 = 3;
  localparam int SHIFT_O1 = 5;
  localparam int SHIFT_OUT1 = 6;
  localparam int SHIFT_Q2 = 7;
  localparam int SHIFT_K2 = 8;
  localparam int SHIFT_V2 = 9;
  localparam int SHIFT_O2 = 11;
  localparam int SHIFT_OUT2 = 12;
  localparam int SHIFT_CLS = 13;

  typedef struct packed {
    logic valid;
    logic to_h;
    logic to_q;
    logic to_k;
    logic to_v;
    logic to_cls;
    logic to_score;
    logic to_o;
    logic embed;
    logic first;
    logic last;
  } op_flags_t;

  typedef struct packed {
    logic       layer;
    logic [1:0] bank;
    logic [3:0] idx;
  } op_fields_t;

  op_flags_t  [GROUPS-1:0] decoded_flags;
  op_fields_t [GROUPS-1:0] decoded_fields;
  logic [GROUPS-1:0]       next_a_slot;
  logic [GROUPS-1:0][1:0]  next_a_query;
  logic [GROUPS-1:0]       next_a_weight;
  logic [GROUPS-1:0]       next_b_embed;
  logic [GROUPS-1:0][NB_H-1:0] next_b_feature;
  logic [GROUPS-1:0][1:0]  next_b_output;
  logic [GROUPS-1:0]       next_b_key;
  logic [GROUPS-1:0]       next_b_value;
  logic [GROUPS-1:0]       next_bias_slot;
  logic [GROUPS-1:0]       next_bias_pidb;
  logic [GROUPS-1:0][NB_H-1:0] next_residual_bank;

  op_flags_t  [GROUPS-1:0] ct_flags;
  op_fields_t [GROUPS-1:0] ct_fields;
  logic [GROUPS-1:0][3:0]  ct_op;
  logic [GROUPS-1:0][3:0]  issue_shift;

  op_flags_t  [GROUPS-1:0] ln1_flags;
  op_flags_t  [GROUPS-1:0] ln2_flags;
  op_flags_t  [GROUPS-1:0] ln3_flags;
  op_flags_t  [GROUPS-1:0] ln4_flags;
  op_fields_t [GROUPS-1:0] ln1_fields;
  op_fields_t [GROUPS-1:0] ln2_fields;
  op_fields_t [GROUPS-1:0] ln3_fields;
  op_fields_t [GROUPS-1:0] ln4_fields;
  logic [GROUPS-1:0][3:0]  ln1_shift;
  logic [GROUPS-1:0][3:0]  ln2_shift;
  logic [GROUPS-1:0]       ln5_wr_o;
  logic [GROUPS-1:0]       ln5_o_layer;

  logic                    score_we;
  logic                    score_row;
  logic [3:0]              score_idx;
  logic [1:0]              score_bank;

  // flags that an op of the group can set
  function automatic op_flags_t group_flags(input logic [15:0] ops);
    op_flags_t flags;
    flags.valid = ops[15:1] != '0;
    flags.to_h = ops[OP_EMB] || ops[OP_O1] || ops[OP_O2];
    flags.to_q = ops[OP_Q1] || ops[OP_Q2];
    flags.to_k = ops[OP_K1] || ops[OP_K2];
    flags.to_v = ops[OP_V1] || ops[OP_V2];
    flags.to_cls = ops[OP_CLS];
    flags.to_score = ops[OP_S1] || ops[OP_S2];
    flags.to_o = ops[OP_VS1] || ops[OP_VS2];
    flags.embed = ops[OP_EMB];
    flags.first = flags.to_o;
    flags.last = flags.to_o;
    return flags;
  endfunction

  function automatic logic decode(input logic [15:0] ops, input logic [3:0] op, input logic [3:0] code);
    return ops[code] && op == code;
  endfunction

  // group op decode, for the opcodes of the group alone
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [15:0] ops;
      logic [3:0] op;
      logic       is_emb;
      logic       is_q;
      logic       is_k;
      logic       is_v;
      logic       is_o;
      logic       is_cls;
      logic       is_s;
      logic       is_vs;
      logic       layer2;
      ops = GROUP_OPS[g];
      op = group_op[g];
      is_emb = decode(ops, op, OP_EMB);
      is_q = decode(ops, op, OP_Q1) || decode(ops, op, OP_Q2);
      is_k = decode(ops, op, OP_K1) || decode(ops, op, OP_K2);
      is_v = decode(ops, op, OP_V1) || decode(ops, op, OP_V2);
      is_o = decode(ops, op, OP_O1) || decode(ops, op, OP_O2);
      is_cls = decode(ops, op, OP_CLS);
      is_s = decode(ops, op, OP_S1) || decode(ops, op, OP_S2);
      is_vs = decode(ops, op, OP_VS1) || decode(ops, op, OP_VS2);
      layer2 = decode(ops, op, OP_Q2) || decode(ops, op, OP_K2) || decode(ops, op, OP_V2)
            || decode(ops, op, OP_O2) || decode(ops, op, OP_S2) || decode(ops, op, OP_VS2);

      decoded_flags[g].valid = is_emb || is_q || is_k || is_v || is_o || is_cls || is_s || is_vs;
      decoded_flags[g].to_h = is_emb || is_o;
      decoded_flags[g].to_q = is_q;
      decoded_flags[g].to_k = is_k;
      decoded_flags[g].to_v = is_v;
      decoded_flags[g].to_cls = is_cls;
      decoded_flags[g].to_score = is_s;
      decoded_flags[g].to_o = is_vs;
      decoded_flags[g].embed = is_emb;
      decoded_flags[g].first = is_vs && group_idx[g] == 4'd0;
      decoded_flags[g].last = is_vs && group_idx[g] == 4'd15;
      decoded_fields[g].layer = layer2;
      decoded_fields[g].bank = group_bank[g];
      decoded_fields[g].idx = group_idx[g];

      next_a_slot[g] = is_emb || is_q || is_k || is_v || is_o || is_cls;
      next_a_query[g] = {is_s && layer2, is_s && !layer2};
      next_a_weight[g] = is_vs;
      next_b_embed[g] = is_emb;
      next_b_output[g] = {is_o && layer2, is_o && !layer2};
      next_b_key[g] = is_s;
      next_b_value[g] = is_vs;
      next_bias_slot[g] = is_q || is_k || is_v || is_o || is_cls;
      next_bias_pidb[g] = is_emb;
      for (int b = 0; b < NB_H; b++) begin
        next_b_feature[g][b] = (is_q || is_k || is_v || is_cls) && group_bank[g] == 2'(b);
        next_residual_bank[g][b] = is_o && group_bank[g] == 2'(b);
      end
    end
  end

  // unit fields
  always_ff @(posedge clk) begin
    ct_fields <= decoded_fields;
    ct_pj <= pj;
    ct_pbank <= pbank;
    ct_srow <= srow;
    ct_aj <= aj;
    ct_arow <= arow;
    ct_xbank <= xbank;
    if (!rst_n) begin
      ct_pv <= 1'b0;
      ct_cload <= 1'b0;
      ct_pidb0 <= 1'b0;
      ct_pidb1 <= 1'b0;
      ct_constld <= 1'b0;
      ct_smx <= 1'b0;
      ct_aw <= 1'b0;
      ct_xload <= 1'b0;
    end else begin
      ct_pv <= pv;
      ct_cload <= cload;
      ct_pidb0 <= pidb0;
      ct_pidb1 <= pidb1;
      ct_constld <= constld;
      ct_smx <= smx;
      ct_aw <= aw;
      ct_xload <= xload;
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      ct_row[g] = ct_fields[g].idx[2:0];
    end
  end

  // Registers of each group, built for the opcodes that it issues. A register
  // that no op of the group sets is left out and its output tied to 0,
  // because synthesis keeps a register even when its input is constant.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam logic [15:0] OPS = GROUP_OPS[g];
    localparam bit HAS_EMB = OPS[OP_EMB];
    localparam bit HAS_FEATURE = OPS[OP_Q1] || OPS[OP_Q2] || OPS[OP_K1] || OPS[OP_K2]
                              || OPS[OP_V1] || OPS[OP_V2] || OPS[OP_CLS];
    localparam bit HAS_RESIDUAL = OPS[OP_O1] || OPS[OP_O2];
    localparam bit HAS_SLOT_BIAS = HAS_FEATURE || HAS_RESIDUAL;
    localparam bit HAS_PROJECTION = HAS_SLOT_BIAS || HAS_EMB;
    localparam bit HAS_KEY = OPS[OP_S1] || OPS[OP_S2];
    localparam bit HAS_VALUE_SUM = OPS[OP_VS1] || OPS[OP_VS2];
    localparam bit HAS_SHIFT = HAS_PROJECTION || HAS_VALUE_SUM;
    localparam logic [1:0] HAS_QUERY = {OPS[OP_S2], OPS[OP_S1]};
    localparam logic [1:0] HAS_OUTPUT = {OPS[OP_O2], OPS[OP_O1]};
    localparam op_flags_t FLAGS = group_flags(OPS);

    // operand selects
    if (HAS_PROJECTION) begin : g_a_slot
      always_ff @(posedge clk) begin
        ct_a_slot[g] <= next_a_slot[g];
      end
    end else begin : g_no_a_slot
      assign ct_a_slot[g] = 1'b0;
    end

    for (genvar l = 0; l < 2; l++) begin : g_layer
      if (HAS_QUERY[l]) begin : g_a_query
        always_ff @(posedge clk) begin
          ct_a_query[g][l] <= next_a_query[g][l];
        end
      end else begin : g_no_a_query
        assign ct_a_query[g][l] = 1'b0;
      end

      if (HAS_OUTPUT[l]) begin : g_b_output
        always_ff @(posedge clk) begin
          ct_b_output[g][l] <= next_b_output[g][l];
        end
      end else begin : g_no_b_output
        assign ct_b_output[g][l] = 1'b0;
      end
    end

    if (HAS_VALUE_SUM) begin : g_value
      always_ff @(posedge clk) begin
        ct_a_weight[g] <= next_a_weight[g];
        ct_b_value[g] <= next_b_value[g];
      end
    end else begin : g_no_value
      assign ct_a_weight[g] = 1'b0;
      assign ct_b_value[g] = 1'b0;
    end

    if (HAS_EMB) begin : g_embed
      always_ff @(posedge clk) begin
        ct_b_embed[g] <= next_b_embed[g];
        ct_bias_pidb[g] <= next_bias_pidb[g];
      end
    end else begin : g_no_embed
      assign ct_b_embed[g] = 1'b0;
      assign ct_bias_pidb[g] = 1'b0;
    end

    if (HAS_FEATURE) begin : g_feature
      always_ff @(posedge clk) begin
        ct_b_feature[g] <= next_b_feature[g];
      end
    end else begin : g_no_feature
      assign ct_b_feature[g] = '0;
    end

    if (HAS_KEY) begin : g_key
      always_ff @(posedge clk) begin
        ct_b_key[g] <= next_b_key[g];
      end
    end else begin : g_no_key
      assign ct_b_key[g] = 1'b0;
    end

    if (HAS_SLOT_BIAS) begin : g_bias_slot
      always_ff @(posedge clk) begin
        ct_bias_slot[g] <= next_bias_slot[g];
      end
    end else begin : g_no_bias_slot
      assign ct_bias_slot[g] = 1'b0;
    end

    if (HAS_RESIDUAL) begin : g_residual
      always_ff @(posedge clk) begin
        ct_residual_bank[g] <= next_residual_bank[g];
      end
    end else begin : g_no_residual
      assign ct_residual_bank[g] = '0;
    end

    // flag pipeline
    for (genvar b = 0; b < $bits(op_flags_t); b++) begin : g_flag
      if (FLAGS[b]) begin : g_built
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            ct_flags[g][b] <= 1'b0;
            ln1_flags[g][b] <= 1'b0;
            ln2_flags[g][b] <= 1'b0;
            ln3_flags[g][b] <= 1'b0;
            ln4_flags[g][b] <= 1'b0;
          end else begin
            ct_flags[g][b] <= decoded_flags[g][b];
            ln1_flags[g][b] <= ct_flags[g][b];
            ln2_flags[g][b] <= ln1_flags[g][b];
            ln3_flags[g][b] <= ln2_flags[g][b];
            ln4_flags[g][b] <= ln3_flags[g][b];
          end
        end
      end else begin : g_none
        assign ct_flags[g][b] = 1'b0;
        assign ln1_flags[g][b] = 1'b0;
        assign ln2_flags[g][b] = 1'b0;
        assign ln3_flags[g][b] = 1'b0;
        assign ln4_flags[g][b] = 1'b0;
      end
    end

    // op fields and shift
    always_ff @(posedge clk) begin
      ln1_fields[g] <= ct_fields[g];
      ln2_fields[g] <= ln1_fields[g];
      ln3_fields[g] <= ln2_fields[g];
      ln4_fields[g] <= ln3_fields[g];
    end

    if (HAS_SHIFT) begin : g_shift
      always_ff @(posedge clk) begin
        ct_op[g] <= group_op[g];
        ln1_shift[g] <= issue_shift[g];
        ln2_shift[g] <= ln1_shift[g];
        ln3_shift[g] <= ln2_shift[g];
      end
    end else begin : g_no_shift
      assign ct_op[g] = OP_NOP;
      assign ln1_shift[g] = '0;
      assign ln2_shift[g] = '0;
      assign ln3_shift[g] = '0;
    end

    // value-sum result, one stage after the last term
    if (HAS_VALUE_SUM) begin : g_value_sum
      always_ff @(posedge clk) begin
        ln4_shift[g] <= ln3_shift[g];
        ln5_o_layer[g] <= ln4_fields[g].layer;
        if (!rst_n) begin
          ln5_wr_o[g] <= 1'b0;
        end else begin
          ln5_wr_o[g] <= ln4_flags[g].to_o && ln4_flags[g].last;
        end
      end
    end else begin : g_no_value_sum
      assign ln4_shift[g] = '0;
      assign ln5_o_layer[g] = 1'b0;
      assign ln5_wr_o[g] = 1'b0;
    end

    if (FLAGS.to_score) begin : g_score
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          ln3_score_group[g] <= 1'b0;
        end else begin
          ln3_score_group[g] <= ln2_flags[g].to_score;
        end
      end
    end else begin : g_no_score
      assign ln3_score_group[g] = 1'b0;
    end
  end

  // shift of the issued op, 0 for an opcode that the group never issues
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      case (ct_op[g])
        OP_EMB:  issue_shift[g] = shifts[SHIFT_EMB];
        OP_Q1:   issue_shift[g] = shifts[SHIFT_Q1];
        OP_K1:   issue_shift[g] = shifts[SHIFT_K1];
        OP_V1:   issue_shift[g] = shifts[SHIFT_V1];
        OP_O1:   issue_shift[g] = shifts[SHIFT_OUT1];
        OP_Q2:   issue_shift[g] = shifts[SHIFT_Q2];
        OP_K2:   issue_shift[g] = shifts[SHIFT_K2];
        OP_V2:   issue_shift[g] = shifts[SHIFT_V2];
        OP_O2:   issue_shift[g] = shifts[SHIFT_OUT2];
        OP_CLS:  issue_shift[g] = shifts[SHIFT_CLS];
        OP_VS1:  issue_shift[g] = shifts[SHIFT_O1];
        OP_VS2:  issue_shift[g] = shifts[SHIFT_O2];
        default: issue_shift[g] = 4'd0;
      endcase
      if (!GROUP_OPS[g][ct_op[g]]) begin
        issue_shift[g] = 4'd0;
      end
    end
  end

  // group clock enables: on while any stage of the group holds an op
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_clock_enable[g] = ct_flags[g].valid || ln1_flags[g].valid || ln2_flags[g].valid
                           || ln3_flags[g].valid || (ln4_flags[g].to_o && ln4_flags[g].last);
      ln3_acc_enable[g] = ln3_flags[g].to_o;
      ln3_acc_first[g] = ln3_flags[g].first;
    end
  end

  // score port, merged one stage early since at most one S op issues a cycle
  always_comb begin
    score_we = 1'b0;
    score_row = 1'b0;
    score_idx = '0;
    score_bank = '0;
    for (int g = 0; g < GROUPS; g++) begin
      score_we = score_we | ln2_flags[g].to_score;
      score_row = score_row | (ln2_flags[g].to_score & ln2_fields[g].layer);
      score_idx = score_idx | ({4{ln2_flags[g].to_score}} & ln2_fields[g].idx);
      score_bank = score_bank | ({2{ln2_flags[g].to_score}} & ln2_fields[g].bank);
    end
  end

  always_ff @(posedge clk) begin
    ln3_score_row <= score_row;
    ln3_score_idx <= score_idx;
    ln3_score_bank <= score_bank;
    if (!rst_n) begin
      ln3_score_we <= 1'b0;
    end else begin
      ln3_score_we <= score_we;
    end
  end

  // store write requests
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      wr_h[g] = ln4_flags[g].to_h;
      wr_pad[g] = ln4_flags[g].to_h && ln4_flags[g].embed;
      wr_q[g] = ln4_flags[g].to_q;
      wr_k[g] = ln4_flags[g].to_k;
      wr_v[g] = ln4_flags[g].to_v;
      wr_cls[g] = ln4_flags[g].to_cls;
      wr_layer[g] = ln4_fields[g].layer;
      wr_bank[g] = ln4_fields[g].bank;
      wr_row[g] = ln4_fields[g].idx[2:0];
    end
  end

  assign wr_o = ln5_wr_o;
  assign wr_o_layer = ln5_o_layer;

endmodule
