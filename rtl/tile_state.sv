// Stores of the tile: the own constituent and its input vector, the
// particle-ID bias and constant registers, the feature banks h, q and o, and
// the k_word, v_word and x_word output registers. Projection results arrive
// from the groups in their ln5 stage and value sums in their ln6 stage. Each
// store row has its own clock gate, opened only in a cycle that writes it, and
// takes writes only from the groups that the schedule has write it.
module tile_state
  import tagger_sched_pkg::*;
#(
  parameter int GROUPS = G
) (
  input  logic                        clk,
  input  logic                        scan_en,

  // clones and decoded fields at the load cycle
  input  logic [255:0]                word,
  input  logic [36:0]                 c_own,
  input  logic                        cload,
  input  logic                        pidb0,
  input  logic                        pidb1,
  input  logic                        constld,
  input  logic                        xload,
  input  logic [1:0]                  xbank,

  // projection results
  input  logic [GROUPS-1:0]           wr_h,
  input  logic [GROUPS-1:0]           wr_pad,
  input  logic [GROUPS-1:0]           wr_q,
  input  logic [GROUPS-1:0]           wr_k,
  input  logic [GROUPS-1:0]           wr_v,
  input  logic [GROUPS-1:0]           wr_cls,
  input  logic [GROUPS-1:0]           wr_layer,
  input  logic [GROUPS-1:0][1:0]      wr_bank,
  input  logic [GROUPS-1:0][2:0]      wr_row,
  input  logic [GROUPS-1:0][7:0]      wr_data,

  // value sums
  input  logic [GROUPS-1:0]           wr_o,
  input  logic [GROUPS-1:0]           wr_o_layer,
  input  logic [GROUPS-1:0][63:0]     wr_o_data,

  // operand vectors
  output logic [36:0]                 st_c,
  output logic [63:0]                 e_vector,
  output logic [63:0]                 st_pidb,
  output logic [NB_H-1:0][63:0]       h_banks,
  output logic [1:0][63:0]            st_q,
  output logic [1:0][63:0]            st_o,

  // constants
  output logic [13:0][3:0]            st_shift,
  output logic [3:0][7:0]             st_coef,

  // tile outputs
  output logic [63:0]                 st_k_word,
  output logic [63:0]                 st_v_word,
  output logic [72:0]                 st_x_word
);

  logic [2:0][7:0]              st_e;
  logic [7:0]                   st_cls;
  logic [NB_H-1:0]              h_pad;
  logic [7:0]                   next_e_lpt;
  logic [7:0]                   next_e_deta;
  logic [7:0]                   next_e_dphi;
  logic [1:0]                   own_pid;
  logic                         pidb_load;
  logic                         own_padding;
  logic                         x_clk;
  logic                         c_clk;
  logic                         pidb_clk;
  logic                         const_clk;
  logic [GROUPS-1:0][7:0]       row_select;
  logic [GROUPS-1:0][NB_H-1:0]  bank_select;
  logic [1:0][7:0]              q_write;
  logic [1:0][7:0][7:0]         q_data;
  logic [7:0]                   k_write;
  logic [7:0][7:0]              k_data;
  logic [7:0]                   v_write;
  logic [7:0][7:0]              v_data;
  logic                         cls_write;
  logic [7:0]                   cls_data;
  logic [1:0]                   o_write;
  logic [1:0][63:0]             o_data;

  // sat8((x + 2) >> 2) of a 10-bit angle, given x[9:1]; bit 1 is the carry
  // that the +2 pushes into bit 2, and bit 0 never matters
  function automatic logic [7:0] quarter_sat8(input logic [8:0] upper);
    logic [8:0] rounded;
    rounded = {upper[8], upper[8:1]} + {8'd0, upper[0]};
    if (!rounded[8] && rounded[7]) begin
      return 8'h7f;
    end
    return rounded[7:0];
  endfunction

  // own constituent and input vector
  always_comb begin
    logic [13:0] pt;
    logic [3:0]  lead;
    logic [2:0]  mantissa;
    pt = c_own[13:0];
    lead = '0;
    for (int i = 0; i < 14; i++) begin
      if (pt[i]) begin
        lead = 4'(i);
      end
    end
    mantissa = 3'((pt << (4'd13 - lead)) >> 10);
    next_e_lpt = (pt == 14'd0) ? 8'd0 : {1'b0, lead, mantissa};
    next_e_deta = quarter_sat8(c_own[23:15]);
    next_e_dphi = quarter_sat8(c_own[33:25]);
  end

  tagger_clock_gate u_c_clock_gate (
    .clk       (clk),
    .enable    (cload),
    .scan_en   (scan_en),
    .gated_clk (c_clk)
  );

  always_ff @(posedge c_clk) begin
    st_c <= c_own;
    st_e[0] <= next_e_lpt;
    st_e[1] <= next_e_deta;
    st_e[2] <= next_e_dphi;
  end

  assign e_vector = {40'd0, st_e[2], st_e[1], st_e[0]};
  assign own_padding = st_c[13:0] == 14'd0;

  // particle-ID bias row
  assign own_pid = st_c[35:34];
  assign pidb_load = (pidb0 && !st_c[36]) || (pidb1 && st_c[36]);

  tagger_clock_gate u_pidb_clock_gate (
    .clk       (clk),
    .enable    (pidb_load),
    .scan_en   (scan_en),
    .gated_clk (pidb_clk)
  );

  always_ff @(posedge pidb_clk) begin
    st_pidb <= word[64*own_pid +: 64];
  end

  // constant word: shifts in bytes 0 to 13, pair coefficients in bytes 17 to 20
  tagger_clock_gate u_const_clock_gate (
    .clk       (clk),
    .enable    (constld),
    .scan_en   (scan_en),
    .gated_clk (const_clk)
  );

  always_ff @(posedge const_clk) begin
    for (int i = 0; i < 14; i++) begin
      st_shift[i] <= word[8*i +: 4];
    end
    for (int i = 0; i < 4; i++) begin
      st_coef[i] <= word[8*(17+i) +: 8];
    end
  end

  // Groups that write each row: the schedule's own issue table
  function automatic logic h_writer(input int group, input int row);
    return ROW_GROUPS[OP_EMB][row][group] || ROW_GROUPS[OP_O1][row][group] || ROW_GROUPS[OP_O2][row][group];
  endfunction

  function automatic logic q_writer(input int group, input int layer, input int row);
    return ROW_GROUPS[layer == 0 ? OP_Q1 : OP_Q2][row][group];
  endfunction

  function automatic logic k_writer(input int group, input int row);
    return ROW_GROUPS[OP_K1][row][group] || ROW_GROUPS[OP_K2][row][group];
  endfunction

  function automatic logic v_writer(input int group, input int row);
    return ROW_GROUPS[OP_V1][row][group] || ROW_GROUPS[OP_V2][row][group];
  endfunction

  // one-hot row and bank of each group's write
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      row_select[g] = 8'd1 << wr_row[g];
      for (int b = 0; b < NB_H; b++) begin
        bank_select[g][b] = wr_h[g] && wr_bank[g] == 2'(b);
      end
    end
  end

  // h banks
  for (genvar b = 0; b < NB_H; b++) begin : g_h_bank
    logic            bank_clk;
    logic [7:0]      row_write;
    logic [7:0][7:0] row_data;
    logic            pad_write;
    logic [7:0][7:0] st_h;
    logic            st_h_pad;

    always_comb begin
      row_write = '0;
      row_data = '0;
      pad_write = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int r = 0; r < 8; r++) begin
          logic hit;
          hit = h_writer(g, r) && bank_select[g][b] && row_select[g][r];
          row_write[r] = row_write[r] | hit;
          row_data[r] = row_data[r] | ({8{hit}} & wr_data[g]);
        end
        pad_write = pad_write | (GROUP_OPS[g][OP_EMB] && bank_select[g][b] && wr_pad[g]);
      end
    end

    tagger_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (|row_write),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      for (int r = 0; r < 8; r++) begin
        if (row_write[r]) begin
          st_h[r] <= row_data[r];
        end
      end
      if (pad_write) begin
        st_h_pad <= own_padding;
      end
    end

    assign h_banks[b] = st_h;
    assign h_pad[b] = st_h_pad;
  end

  // q, k_word, v_word, cls and o
  always_comb begin
    q_write = '0;
    q_data = '0;
    k_write = '0;
    k_data = '0;
    v_write = '0;
    v_data = '0;
    cls_write = 1'b0;
    cls_data = '0;
    o_write = '0;
    o_data = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int r = 0; r < 8; r++) begin
        logic k_hit;
        logic v_hit;
        for (int l = 0; l < 2; l++) begin
          logic q_hit;
          q_hit = q_writer(g, l, r) && wr_q[g] && wr_layer[g] == 1'(l) && row_select[g][r];
          q_write[l][r] = q_write[l][r] | q_hit;
          q_data[l][r] = q_data[l][r] | ({8{q_hit}} & wr_data[g]);
        end
        k_hit = k_writer(g, r) && wr_k[g] && row_select[g][r];
        k_write[r] = k_write[r] | k_hit;
        k_data[r] = k_data[r] | ({8{k_hit}} & wr_data[g]);
        v_hit = v_writer(g, r) && wr_v[g] && row_select[g][r];
        v_write[r] = v_write[r] | v_hit;
        v_data[r] = v_data[r] | ({8{v_hit}} & wr_data[g]);
      end
      if (GROUP_OPS[g][OP_CLS]) begin
        cls_write = cls_write | wr_cls[g];
        cls_data = cls_data | ({8{wr_cls[g]}} & wr_data[g]);
      end
      for (int l = 0; l < 2; l++) begin
        logic o_hit;
        o_hit = GROUP_OPS[g][l == 0 ? OP_VS1 : OP_VS2] && wr_o[g] && wr_o_layer[g] == 1'(l);
        o_write[l] = o_write[l] | o_hit;
        o_data[l] = o_data[l] | ({64{o_hit}} & wr_o_data[g]);
      end
    end
  end

  // q, k_word and v_word rows, cls and o, each behind its own gate
  for (genvar r = 0; r < 8; r++) begin : g_row
    logic [1:0] q_clk;
    logic       k_clk;
    logic       v_clk;

    for (genvar l = 0; l < 2; l++) begin : g_q
      tagger_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (q_write[l][r]),
        .scan_en   (scan_en),
        .gated_clk (q_clk[l])
      );

      always_ff @(posedge q_clk[l]) begin
        st_q[l][8*r +: 8] <= q_data[l][r];
      end
    end

    tagger_clock_gate u_k_clock_gate (
      .clk       (clk),
      .enable    (k_write[r]),
      .scan_en   (scan_en),
      .gated_clk (k_clk)
    );

    always_ff @(posedge k_clk) begin
      st_k_word[8*r +: 8] <= k_data[r];
    end

    tagger_clock_gate u_v_clock_gate (
      .clk       (clk),
      .enable    (v_write[r]),
      .scan_en   (scan_en),
      .gated_clk (v_clk)
    );

    always_ff @(posedge v_clk) begin
      st_v_word[8*r +: 8] <= v_data[r];
    end
  end

  logic       cls_clk;
  logic [1:0] o_clk;

  tagger_clock_gate u_cls_clock_gate (
    .clk       (clk),
    .enable    (cls_write),
    .scan_en   (scan_en),
    .gated_clk (cls_clk)
  );

  always_ff @(posedge cls_clk) begin
    st_cls <= cls_data;
  end

  for (genvar l = 0; l < 2; l++) begin : g_o
    tagger_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (o_write[l]),
      .scan_en   (scan_en),
      .gated_clk (o_clk[l])
    );

    always_ff @(posedge o_clk[l]) begin
      st_o[l] <= o_data[l];
    end
  end

  // x_word
  tagger_clock_gate u_x_clock_gate (
    .clk       (clk),
    .enable    (xload),
    .scan_en   (scan_en),
    .gated_clk (x_clk)
  );

  always_ff @(posedge x_clk) begin
    st_x_word <= {h_pad[xbank], st_cls, h_banks[xbank]};
  end

endmodule
