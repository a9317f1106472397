// Sequencer of the engine. A lookup counter runs six cycles ahead of program
// time and reads the frame program, and every field is masked by the valid
// bit of the jet it belongs to before it leaves for its destination. The
// admission is decided in the last cycle of a frame, so the jet's valid bit
// and bank are known from the first cycle of its own frame on.
module tagger_seq (
  input  logic                          clk,
  input  logic                          rst_n_core,

  // engine state
  input  logic                          enable,
  input  logic                          busy_in,
  input  logic                          busy_out,
  output logic                          busy,

  // admission
  input  logic                          jet_ready,
  output logic                          admit,

  // weight memory read, program time n during n-5
  output logic                          seq_rd_en,
  output logic [5:0]                    seq_rd_addr,

  // control broadcast hub, program time n during n-4
  output tagger_sched_pkg::ctl_word_t   ctl_word_hub,

  // head controls, aligned with the weight hub register (n-3)
  output logic                          constld_hub,
  output logic [1:0]                    hslot,

  // top events, program time n during n
  output logic                          cpass,
  output logic                          kgather,
  output logic                          vgather,
  output logic                          xgather
);

  import tagger_sched_pkg::*;

  localparam int LAGS = 1 << LAG_W;

  // A jet's last event is the head result at H_DONE, so only the lags up to
  // that one keep the engine busy. The output unit covers the release.
  localparam int LIVE_LAGS = (H_DONE / I + 1 < LAGS) ? H_DONE / I + 1 : LAGS;
  localparam int OFFSET_W = 7;

  // The lookup counter holds the offset of program time c+6 in cycle c. The
  // control word is masked in cycle n-5, the top events in cycle n-1.
  localparam int LOOK_LEAD = 6;
  localparam int CTL_MASK_LEAD = 5;
  localparam logic [OFFSET_W-1:0] DECIDE_OFFSET = OFFSET_W'(LOOK_LEAD - 1);
  localparam logic [OFFSET_W-1:0] LAST_OFFSET = OFFSET_W'(I - 1);

  typedef logic [LAG_W-1:0] lag_t;
  typedef logic [1:0] bank_t;

  typedef struct packed {
    logic cpass;
    lag_t cp_lag;
    logic kgather;
    lag_t kg_lag;
    logic vgather;
    lag_t vg_lag;
    logic xgather;
    lag_t xg_lag;
    logic wrap;
  } event_t;

  // run state
  logic                    sq_running;
  logic                    sq_primed;
  logic [OFFSET_W-1:0]     sq_look;
  logic [LAGS-1:0]         sq_valid;
  logic [LAGS-1:0][1:0]    sq_bank_h;
  logic [LAGS-1:0][1:0]    sq_bank_pair;
  logic                    sq_admit;
  logic                    sq_busy;

  // lookup stage
  logic [G-1:0][3:0]       sq_l1_g_op;
  logic [G-1:0][3:0]       sq_l1_g_idx;
  logic [G-1:0][LAG_W-1:0] sq_l1_g_lag;
  logic                    sq_l1_pv;
  logic [3:0]              sq_l1_pj;
  lag_t                    sq_l1_p_lag;
  logic                    sq_l1_cload;
  logic                    sq_l1_pidb0;
  logic                    sq_l1_pidb1;
  lag_t                    sq_l1_c_lag;
  logic                    sq_l1_constld;
  logic                    sq_l1_smx;
  logic                    sq_l1_srow;
  lag_t                    sq_l1_s_lag;
  logic                    sq_l1_aw;
  logic [3:0]              sq_l1_aj;
  logic                    sq_l1_arow;
  lag_t                    sq_l1_a_lag;
  logic                    sq_l1_xload;
  lag_t                    sq_l1_x_lag;
  logic [1:0]              sq_l1_hslot;
  logic                    sq_l1_wrap;
  event_t                  sq_l1_event;

  // head control and event delay
  logic                    sq_h2_constld;
  logic [1:0]              sq_h2_hslot;
  event_t                  sq_e2_event;
  event_t                  sq_e3_event;
  event_t                  sq_e4_event;
  event_t                  sq_e5_event;

  ctl_word_t               sq_ctl_hub;
  logic                    sq_constld_hub;
  logic [1:0]              sq_hslot_hub;
  logic                    sq_cpass;
  logic                    sq_kgather;
  logic                    sq_vgather;
  logic                    sq_xgather;

  logic                    run_next;
  logic                    jet_live;
  logic                    decide;
  logic                    admit_now;
  prog_entry_t             lookup;
  logic [LAGS-1:0]         ctl_valid;
  logic [LAGS-1:0][1:0]    ctl_bank_h;
  logic [LAGS-1:0][1:0]    ctl_bank_pair;
  logic [LAGS-1:0]         event_valid;
  ctl_word_t               ctl_next;

  function automatic bank_t bank_step(input bank_t bank, input int banks);
    return (int'(bank) == banks - 1) ? 2'd0 : bank + 2'd1;
  endfunction

  // run state
  assign jet_live = |sq_valid[LIVE_LAGS-1:0];
  assign run_next = enable || busy_in || busy_out || jet_live;
  assign decide = sq_running && sq_look == DECIDE_OFFSET;
  assign admit_now = decide && sq_primed && jet_ready;

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      sq_running <= 1'b0;
      sq_primed <= 1'b0;
      sq_look <= '0;
    end else begin
      sq_running <= run_next;
      if (!sq_running) begin
        sq_primed <= 1'b0;
        sq_look <= '0;
      end else begin
        if (decide) begin
          sq_primed <= 1'b1;
        end
        sq_look <= (sq_look == LAST_OFFSET) ? '0 : sq_look + 1'b1;
      end
    end
  end

  // Valid bits and banks by frame lag, shifted at the end of the cycle
  // before a frame start. The bank of a jet is fixed at its admission frame
  // and travels with its valid bit, so no modulo is needed per field. The
  // valid bits clear when the engine stops, which only happens with no live
  // jet, so a later start never sees a stale lag.
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      sq_valid <= '0;
      sq_bank_h <= '0;
      sq_bank_pair <= '0;
      sq_admit <= 1'b0;
    end else begin
      sq_admit <= admit_now;
      if (!sq_running) begin
        sq_valid <= '0;
      end
      if (decide) begin
        sq_valid <= {sq_valid[LAGS-2:0], admit_now};
        sq_bank_h <= {sq_bank_h[LAGS-2:0], bank_step(sq_bank_h[0], NB_H)};
        sq_bank_pair <= {sq_bank_pair[LAGS-2:0], bank_step(sq_bank_pair[0], NB_PAIR)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      sq_busy <= 1'b0;
    end else begin
      sq_busy <= busy_in || busy_out || jet_live;
    end
  end

  assign admit = sq_admit;
  assign busy = sq_busy;

  // program lookup
  assign lookup = program_entry(sq_look);

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      seq_rd_en <= 1'b0;
      seq_rd_addr <= '0;
    end else begin
      seq_rd_en <= sq_running;
      seq_rd_addr <= sq_look[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_core || !sq_running) begin
      sq_l1_g_op <= '0;
      sq_l1_g_idx <= '0;
      sq_l1_g_lag <= '0;
      sq_l1_pv <= 1'b0;
      sq_l1_pj <= '0;
      sq_l1_p_lag <= '0;
      sq_l1_cload <= 1'b0;
      sq_l1_pidb0 <= 1'b0;
      sq_l1_pidb1 <= 1'b0;
      sq_l1_c_lag <= '0;
      sq_l1_constld <= 1'b0;
      sq_l1_smx <= 1'b0;
      sq_l1_srow <= 1'b0;
      sq_l1_s_lag <= '0;
      sq_l1_aw <= 1'b0;
      sq_l1_aj <= '0;
      sq_l1_arow <= 1'b0;
      sq_l1_a_lag <= '0;
      sq_l1_xload <= 1'b0;
      sq_l1_x_lag <= '0;
      sq_l1_hslot <= '0;
      sq_l1_wrap <= 1'b0;
      sq_l1_event <= '0;
    end else begin
      sq_l1_g_op <= lookup.g_op;
      sq_l1_g_idx <= lookup.g_idx;
      sq_l1_g_lag <= lookup.g_lag;
      sq_l1_pv <= lookup.pv;
      sq_l1_pj <= lookup.pj;
      sq_l1_p_lag <= lookup.p_lag;
      sq_l1_cload <= lookup.cload;
      sq_l1_pidb0 <= lookup.pidb0;
      sq_l1_pidb1 <= lookup.pidb1;
      sq_l1_c_lag <= lookup.c_lag;
      sq_l1_constld <= lookup.constld;
      sq_l1_smx <= lookup.smx;
      sq_l1_srow <= lookup.srow;
      sq_l1_s_lag <= lookup.s_lag;
      sq_l1_aw <= lookup.aw;
      sq_l1_aj <= lookup.aj;
      sq_l1_arow <= lookup.arow;
      sq_l1_a_lag <= lookup.a_lag;
      sq_l1_xload <= lookup.xload;
      sq_l1_x_lag <= lookup.x_lag;
      sq_l1_hslot <= lookup.hslot;
      sq_l1_wrap <= sq_look < OFFSET_W'(CTL_MASK_LEAD);
      sq_l1_event.cpass <= lookup.cpass;
      sq_l1_event.cp_lag <= lookup.cp_lag;
      sq_l1_event.kgather <= lookup.kgather;
      sq_l1_event.kg_lag <= lookup.kg_lag;
      sq_l1_event.vgather <= lookup.vgather;
      sq_l1_event.vg_lag <= lookup.vg_lag;
      sq_l1_event.xgather <= lookup.xgather;
      sq_l1_event.xg_lag <= lookup.xg_lag;
      sq_l1_event.wrap <= sq_look == '0;
    end
  end

  // Control word masking. When program time n lies in the next frame, lag l
  // of that frame is lag l-1 today and its lag 0 is not admitted yet, which
  // is why the program keeps lag-0 tile fields at offset 5 or later.
  assign ctl_valid = sq_l1_wrap ? {sq_valid[LAGS-2:0], 1'b0} : sq_valid;
  assign ctl_bank_h = sq_l1_wrap
                    ? {sq_bank_h[LAGS-2:0], bank_step(sq_bank_h[0], NB_H)}
                    : sq_bank_h;
  assign ctl_bank_pair = sq_l1_wrap
                       ? {sq_bank_pair[LAGS-2:0], bank_step(sq_bank_pair[0], NB_PAIR)}
                       : sq_bank_pair;

  // A masked field also drops its bank, so an idle word is all zero.
  always_comb begin
    ctl_next = '0;

    for (int g = 0; g < G; g++) begin
      ctl_next.g_idx[g] = sq_l1_g_idx[g];
      if (ctl_valid[sq_l1_g_lag[g]]) begin
        ctl_next.g_op[g] = sq_l1_g_op[g];
        if (sq_l1_g_op[g] == OP_S1 || sq_l1_g_op[g] == OP_S2) begin
          ctl_next.g_bank[g] = ctl_bank_pair[sq_l1_g_lag[g]];
        end else if (sq_l1_g_op[g] != OP_VS1 && sq_l1_g_op[g] != OP_VS2 && sq_l1_g_op[g] != OP_NOP) begin
          ctl_next.g_bank[g] = ctl_bank_h[sq_l1_g_lag[g]];
        end
      end
    end

    ctl_next.pj = sq_l1_pj;
    if (sq_l1_pv && ctl_valid[sq_l1_p_lag]) begin
      ctl_next.pv = 1'b1;
      ctl_next.pbank = ctl_bank_pair[sq_l1_p_lag];
    end

    ctl_next.cload = sq_l1_cload && ctl_valid[sq_l1_c_lag];
    ctl_next.pidb0 = sq_l1_pidb0 && ctl_valid[sq_l1_c_lag];
    ctl_next.pidb1 = sq_l1_pidb1 && ctl_valid[sq_l1_c_lag];
    ctl_next.constld = sq_l1_constld;

    ctl_next.smx = sq_l1_smx && ctl_valid[sq_l1_s_lag];
    ctl_next.srow = sq_l1_srow;

    ctl_next.aw = sq_l1_aw && ctl_valid[sq_l1_a_lag];
    ctl_next.aj = sq_l1_aj;
    ctl_next.arow = sq_l1_arow;

    if (sq_l1_xload && ctl_valid[sq_l1_x_lag]) begin
      ctl_next.xload = 1'b1;
      ctl_next.xbank = ctl_bank_h[sq_l1_x_lag];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      sq_ctl_hub <= '0;
    end else begin
      sq_ctl_hub <= ctl_next;
    end
  end

  assign ctl_word_hub = sq_ctl_hub;

  // head controls
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      sq_h2_constld <= 1'b0;
      sq_h2_hslot <= '0;
      sq_constld_hub <= 1'b0;
      sq_hslot_hub <= '0;
    end else begin
      sq_h2_constld <= sq_l1_constld;
      sq_h2_hslot <= sq_l1_hslot;
      sq_constld_hub <= sq_h2_constld;
      sq_hslot_hub <= sq_h2_hslot;
    end
  end

  assign constld_hub = sq_constld_hub;
  assign hslot = sq_hslot_hub;

  // top events, masked one cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      sq_e2_event <= '0;
      sq_e3_event <= '0;
      sq_e4_event <= '0;
      sq_e5_event <= '0;
    end else begin
      sq_e2_event <= sq_l1_event;
      sq_e3_event <= sq_e2_event;
      sq_e4_event <= sq_e3_event;
      sq_e5_event <= sq_e4_event;
    end
  end

  assign event_valid = sq_e5_event.wrap ? {sq_valid[LAGS-2:0], 1'b0} : sq_valid;

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      sq_cpass <= 1'b0;
      sq_kgather <= 1'b0;
      sq_vgather <= 1'b0;
      sq_xgather <= 1'b0;
    end else begin
      sq_cpass <= sq_e5_event.cpass && event_valid[sq_e5_event.cp_lag];
      sq_kgather <= sq_e5_event.kgather && event_valid[sq_e5_event.kg_lag];
      sq_vgather <= sq_e5_event.vgather && event_valid[sq_e5_event.vg_lag];
      sq_xgather <= sq_e5_event.xgather && event_valid[sq_e5_event.xg_lag];
    end
  end

  assign cpass = sq_cpass;
  assign kgather = sq_kgather;
  assign vgather = sq_vgather;
  assign xgather = sq_xgather;

  // hop and hrow are not used: the head keeps its own row timeline
  logic unused_lookup;
  assign unused_lookup = ^{lookup.hop, lookup.hrow};

endmodule
