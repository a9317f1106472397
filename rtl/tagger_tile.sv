// Tile of the jet tagger: one constituent's embedding, two attention layers
// and class score, run by the broadcast control word. The port unit registers
// every bus and keeps one gated copy of the operands, tile_ctrl decodes the
// word, the lane groups do the arithmetic, and tile_state keeps the results.
// The score of the one S op a cycle gets its pair bias here, on its way to
// the softmax.
module tagger_tile #(
  parameter int LANES = tagger_sched_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [255:0] w_word,
  input  logic [63:0] k_bus,
  input  logic [63:0] v_bus,
  input  logic [36:0] c_bus,
  input  logic [36:0] c_own,
  input  tagger_sched_pkg::ctl_word_t ctl_word,
  output logic [63:0] k_word,
  output logic [63:0] v_word,
  output logic [72:0] x_word,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int GROUPS = LANES / 8;

  // port unit outputs
  logic                         reset_n;
  logic [GROUPS-1:0][71:0]      group_slot;
  logic [GROUPS-1:0][63:0]      group_key;
  logic [GROUPS-1:0][63:0]      group_value;
  logic [GROUPS-1:0][3:0]       cl_op;
  logic [GROUPS-1:0][3:0]       cl_idx;
  logic [GROUPS-1:0][1:0]       cl_bank;
  logic [36:0]                  cl_pair_c_bus;
  logic                         cl_pv;
  logic [3:0]                   cl_pj;
  logic [1:0]                   cl_pbank;
  logic [255:0]                 cl_state_word;
  logic [36:0]                  cl_state_c_own;
  logic                         cl_cload;
  logic                         cl_pidb0;
  logic                         cl_pidb1;
  logic                         cl_constld;
  logic                         cl_xload;
  logic [1:0]                   cl_xbank;
  logic                         cl_smx;
  logic                         cl_srow;
  logic                         cl_aw;
  logic [3:0]                   cl_aj;
  logic                         cl_arow;

  // decoded control
  logic [GROUPS-1:0]            a_slot;
  logic [GROUPS-1:0][1:0]       a_query;
  logic [GROUPS-1:0]            a_weight;
  logic [GROUPS-1:0]            b_embed;
  logic [GROUPS-1:0][tagger_sched_pkg::NB_H-1:0]  b_feature;
  logic [GROUPS-1:0][1:0]       b_output;
  logic [GROUPS-1:0]            b_key;
  logic [GROUPS-1:0]            b_value;
  logic [GROUPS-1:0]            bias_slot;
  logic [GROUPS-1:0]            bias_pidb;
  logic [GROUPS-1:0][tagger_sched_pkg::NB_H-1:0]  residual_bank;
  logic [GROUPS-1:0][2:0]       issue_row;
  logic [GROUPS-1:0]            group_clock_enable;
  logic [GROUPS-1:0][3:0]       dot_shift;
  logic [GROUPS-1:0]            acc_enable;
  logic [GROUPS-1:0]            acc_first;
  logic [GROUPS-1:0][3:0]       acc_shift;
  logic                         score_we;
  logic [GROUPS-1:0]            score_group;
  logic                         score_row;
  logic [3:0]                   score_idx;
  logic [1:0]                   score_bank;
  logic [GROUPS-1:0]            wr_h;
  logic [GROUPS-1:0]            wr_pad;
  logic [GROUPS-1:0]            wr_q;
  logic [GROUPS-1:0]            wr_k;
  logic [GROUPS-1:0]            wr_v;
  logic [GROUPS-1:0]            wr_cls;
  logic [GROUPS-1:0]            wr_layer;
  logic [GROUPS-1:0][1:0]       wr_bank;
  logic [GROUPS-1:0][2:0]       wr_row;
  logic [GROUPS-1:0]            wr_o;
  logic [GROUPS-1:0]            wr_o_layer;
  logic                         pv;
  logic [3:0]                   pj;
  logic [1:0]                   pbank;
  logic                         cload;
  logic                         pidb0;
  logic                         pidb1;
  logic                         constld;
  logic                         smx;
  logic                         srow;
  logic                         aw;
  logic [3:0]                   aj;
  logic                         arow;
  logic                         xload;
  logic [1:0]                   xbank;

  // state
  logic [36:0]                  own_c;
  logic [63:0]                  e_vector;
  logic [63:0]                  pidb;
  logic [tagger_sched_pkg::NB_H-1:0][63:0]        h_banks;
  logic [1:0][63:0]             q_rows;
  logic [1:0][63:0]             o_rows;
  logic [13:0][3:0]             shifts;
  logic [3:0][7:0]              coefs;

  // datapath
  logic [GROUPS-1:0][19:0]      group_dot;
  logic [GROUPS-1:0][7:0]       group_result;
  logic [GROUPS-1:0][63:0]      group_value_sum;
  logic [19:0]                  score_dot;
  logic [19:0]                  score_value;
  logic [15:0]                  rd_bias;
  logic [1:0]                   pad_bank;
  logic [15:0]                  pad_bits;
  logic [7:0]                   weight;
  logic                         unused_scan_in;

  tile_ports #(
    .GROUPS (GROUPS)
  ) u_ports (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .w_word         (w_word),
    .k_bus          (k_bus),
    .v_bus          (v_bus),
    .c_bus          (c_bus),
    .c_own          (c_own),
    .ctl_word       (ctl_word),
    .pt_rst_n       (reset_n),
    .group_slot     (group_slot),
    .group_key      (group_key),
    .group_value    (group_value),
    .cl_op          (cl_op),
    .cl_idx         (cl_idx),
    .cl_bank        (cl_bank),
    .cl_pair_c_bus  (cl_pair_c_bus),
    .cl_pv          (cl_pv),
    .cl_pj          (cl_pj),
    .cl_pbank       (cl_pbank),
    .cl_state_word  (cl_state_word),
    .cl_state_c_own (cl_state_c_own),
    .cl_cload       (cl_cload),
    .cl_pidb0       (cl_pidb0),
    .cl_pidb1       (cl_pidb1),
    .cl_constld     (cl_constld),
    .cl_xload       (cl_xload),
    .cl_xbank       (cl_xbank),
    .cl_smx         (cl_smx),
    .cl_srow        (cl_srow),
    .cl_aw          (cl_aw),
    .cl_aj          (cl_aj),
    .cl_arow        (cl_arow)
  );

  tile_ctrl #(
    .GROUPS (GROUPS)
  ) u_ctrl (
    .clk                (clk),
    .rst_n              (reset_n),
    .group_op           (cl_op),
    .group_idx          (cl_idx),
    .group_bank         (cl_bank),
    .pv                 (cl_pv),
    .pj                 (cl_pj),
    .pbank              (cl_pbank),
    .cload              (cl_cload),
    .pidb0              (cl_pidb0),
    .pidb1              (cl_pidb1),
    .constld            (cl_constld),
    .smx                (cl_smx),
    .srow               (cl_srow),
    .aw                 (cl_aw),
    .aj                 (cl_aj),
    .arow               (cl_arow),
    .xload              (cl_xload),
    .xbank              (cl_xbank),
    .shifts             (shifts),
    .ct_a_slot          (a_slot),
    .ct_a_query         (a_query),
    .ct_a_weight        (a_weight),
    .ct_b_embed         (b_embed),
    .ct_b_feature       (b_feature),
    .ct_b_output        (b_output),
    .ct_b_key           (b_key),
    .ct_b_value         (b_value),
    .ct_bias_slot       (bias_slot),
    .ct_bias_pidb       (bias_pidb),
    .ct_residual_bank   (residual_bank),
    .ct_row             (issue_row),
    .group_clock_enable (group_clock_enable),
    .ln3_shift          (dot_shift),
    .ln3_acc_enable     (acc_enable),
    .ln3_acc_first      (acc_first),
    .ln4_shift          (acc_shift),
    .ln3_score_we       (score_we),
    .ln3_score_group    (score_group),
    .ln3_score_row      (score_row),
    .ln3_score_idx      (score_idx),
    .ln3_score_bank     (score_bank),
    .wr_h               (wr_h),
    .wr_pad             (wr_pad),
    .wr_q               (wr_q),
    .wr_k               (wr_k),
    .wr_v               (wr_v),
    .wr_cls             (wr_cls),
    .wr_layer           (wr_layer),
    .wr_bank            (wr_bank),
    .wr_row             (wr_row),
    .wr_o               (wr_o),
    .wr_o_layer         (wr_o_layer),
    .ct_pv              (pv),
    .ct_pj              (pj),
    .ct_pbank           (pbank),
    .ct_cload           (cload),
    .ct_pidb0           (pidb0),
    .ct_pidb1           (pidb1),
    .ct_constld         (constld),
    .ct_smx             (smx),
    .ct_srow            (srow),
    .ct_aw              (aw),
    .ct_aj              (aj),
    .ct_arow            (arow),
    .ct_xload           (xload),
    .ct_xbank           (xbank)
  );

  // lane groups
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    tile_lane_group #(
      .GROUP (g)
    ) u_group (
      .clk            (clk),
      .scan_en        (scan_en),
      .clock_enable   (group_clock_enable[g]),
      .slot           (group_slot[g]),
      .key            (group_key[g]),
      .value          (group_value[g]),
      .e_vector       (e_vector),
      .h_banks        (h_banks),
      .q_rows         (q_rows),
      .o_rows         (o_rows),
      .pidb           (pidb),
      .weight         (weight),
      .a_slot         (a_slot[g]),
      .a_query        (a_query[g]),
      .a_weight       (a_weight[g]),
      .b_embed        (b_embed[g]),
      .b_feature      (b_feature[g]),
      .b_output       (b_output[g]),
      .b_key          (b_key[g]),
      .b_value        (b_value[g]),
      .bias_slot      (bias_slot[g]),
      .bias_pidb      (bias_pidb[g]),
      .residual_bank  (residual_bank[g]),
      .row            (issue_row[g]),
      .ln3_shift      (dot_shift[g]),
      .ln3_acc_enable (acc_enable[g]),
      .ln3_acc_first  (acc_first[g]),
      .ln4_shift      (acc_shift[g]),
      .ln3_dot        (group_dot[g]),
      .result         (group_result[g]),
      .value_sum      (group_value_sum[g])
    );
  end

  tile_state #(
    .GROUPS (GROUPS)
  ) u_state (
    .clk        (clk),
    .scan_en    (scan_en),
    .word       (cl_state_word),
    .c_own      (cl_state_c_own),
    .cload      (cload),
    .pidb0      (pidb0),
    .pidb1      (pidb1),
    .constld    (constld),
    .xload      (xload),
    .xbank      (xbank),
    .wr_h       (wr_h),
    .wr_pad     (wr_pad),
    .wr_q       (wr_q),
    .wr_k       (wr_k),
    .wr_v       (wr_v),
    .wr_cls     (wr_cls),
    .wr_layer   (wr_layer),
    .wr_bank    (wr_bank),
    .wr_row     (wr_row),
    .wr_data    (group_result),
    .wr_o       (wr_o),
    .wr_o_layer (wr_o_layer),
    .wr_o_data  (group_value_sum),
    .st_c       (own_c),
    .e_vector   (e_vector),
    .st_pidb    (pidb),
    .h_banks    (h_banks),
    .st_q       (q_rows),
    .st_o       (o_rows),
    .st_shift   (shifts),
    .st_coef    (coefs),
    .st_k_word  (k_word),
    .st_v_word  (v_word),
    .st_x_word  (x_word)
  );

  tile_pair u_pair (
    .clk      (clk),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .pv       (pv),
    .pj       (pj),
    .pbank    (pbank),
    .c_bus    (cl_pair_c_bus),
    .own_c    (own_c),
    .coef_a1  (coefs[0]),
    .coef_c1  (coefs[1]),
    .coef_a2  (coefs[2]),
    .coef_c2  (coefs[3]),
    .rd_bank  (score_bank),
    .rd_idx   (score_idx),
    .rd_layer (score_row),
    .rd_bias  (rd_bias),
    .pad_bank (pad_bank),
    .pad_bits (pad_bits)
  );

  // score of the S op in its ln4 stage: D plus the pair bias
  always_comb begin
    score_dot = '0;
    for (int g = 0; g < GROUPS; g++) begin
      score_dot = score_dot | ({20{score_group[g]}} & group_dot[g]);
    end
  end

  assign score_value = score_dot + {{4{rd_bias[15]}}, rd_bias};

  tile_softmax u_softmax (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .sc_we     (score_we),
    .sc_row    (score_row),
    .sc_idx    (score_idx),
    .sc_val    (score_value),
    .sc_pbank  (score_bank),
    .pad_bank  (pad_bank),
    .pad_bits  (pad_bits),
    .smx       (smx),
    .smx_row   (srow),
    .shift_sm1 (shifts[4]),
    .shift_sm2 (shifts[10]),
    .aw        (aw),
    .aw_row    (arow),
    .aw_idx    (aj),
    .weight    (weight)
  );

  // scan chains are stitched in the layout flow
  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

endmodule
