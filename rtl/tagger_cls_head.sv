// Class head at the hub. From an xgather at n it stores the sixteen layer-2
// outputs with their class scores while forming the maximum, runs the
// softmax of the tile on the class scores, pools the outputs on eight lanes
// and projects the pooled vector to four class scores, ready in cycle n+52.
// Register prefixes hd1_ to hd12_ follow the data through the stages, hdw_
// delays the projection weights and hd0_ holds the timeline and constants.
module tagger_cls_head (
  input  logic         clk,
  input  logic         rst_n_core,
  input  logic         scan_en,

  input  logic         xgather,
  input  logic [72:0]  x_head,

  // weight hub register and its head controls, both for program time n+3
  input  logic [255:0] w_word_hub,
  input  logic [1:0]   hslot,
  input  logic         constld_hub,

  output logic         head_valid,
  output logic [31:0]  head_score
);

  import tagger_tables_pkg::*;

  localparam int KEYS = 16;
  localparam int LANES = 8;
  localparam int ACC_W = 20;
  localparam int DOT_W = 20;

  // constant word bytes
  localparam int BYTE_S_HSM = 14;
  localparam int BYTE_S_POOL = 15;
  localparam int BYTE_S_HEAD = 16;

  // Front timeline, cycles after xgather. Stores at 1 to 16, softmax stages
  // at 17 to 20, weight products at 21 to 36, pooling terms at 23 to 38 and
  // the pooled vector at 42.
  localparam logic [5:0] T_STORE_LAST = 6'd16;
  localparam logic [5:0] T_SHIFT = 6'd17;
  localparam logic [5:0] T_EXP = 6'd18;
  localparam logic [5:0] T_SUM = 6'd19;
  localparam logic [5:0] T_RECIP = 6'd20;
  localparam logic [5:0] T_WEIGHT_FIRST = 6'd21;
  localparam logic [5:0] T_WEIGHT_LAST = 6'd36;
  localparam logic [5:0] T_POOL_FIRST = 6'd23;
  localparam logic [5:0] T_POOL_LAST = 6'd38;
  localparam logic [5:0] T_BACK = 6'd40;
  localparam logic [5:0] T_POOLED = 6'd42;
  localparam logic [5:0] T_FRONT_LAST = 6'd43;

  // Back timeline, from cycle 41: weight slots captured at 41 to 44 and
  // projection rows issued at 44 to 47.
  localparam logic [2:0] B_SLOT_LAST = 3'd4;
  localparam logic [2:0] B_ISSUE_FIRST = 3'd4;
  localparam logic [2:0] B_LAST = 3'd7;

  typedef enum logic [1:0] {
    LANE_IDLE,
    LANE_POOL,
    LANE_PROJ
  } lane_mode_t;

  // timeline and constants
  logic [5:0]  hd0_front;
  logic [2:0]  hd0_back;
  logic [3:0]  hd0_s_hsm;
  logic [3:0]  hd0_s_pool;
  logic [3:0]  hd0_s_head;

  // store: pad, class score, layer-2 output
  logic [KEYS-1:0][72:0] hd1_store;
  logic [7:0]            hd1_max;
  logic                  hd1_live;

  // softmax
  logic [KEYS-1:0][5:0]       hd2_t;
  logic [KEYS-1:0][7:0]       hd3_e;
  logic [KEYS/2-1:0][8:0]     hd3_pair;
  logic [11:0]                hd4_sum;
  logic [14:0]                hd5_recip;
  logic [3:0]                 hd5_msb;
  logic [21:0]                hd6_product;
  logic [7:0]                 hd7_weight;

  // projection weight delay
  logic [71:0] hdw1_slot;
  logic [71:0] hdw2_slot;
  logic [71:0] hdw3_slot;

  // lanes
  lane_mode_t                  hd8_mode;
  logic                        hd8_first;
  logic [1:0]                  hd8_row;
  logic [7:0]                  hd8_bias;
  logic [LANES-1:0][8:0]       hd8_a;
  logic [LANES-1:0][7:0]       hd8_b;
  lane_mode_t                  hd9_mode;
  logic                        hd9_first;
  logic [1:0]                  hd9_row;
  logic [7:0]                  hd9_bias;
  logic [LANES-1:0][12:0]      hd9_low;
  logic [LANES-1:0][12:0]      hd9_high;
  lane_mode_t                  hd10_mode;
  logic                        hd10_first;
  logic [1:0]                  hd10_row;
  logic [7:0]                  hd10_bias;
  logic [LANES-1:0][16:0]      hd10_product;
  logic                        hd11_proj;
  logic [1:0]                  hd11_row;
  logic [7:0]                  hd11_bias;
  logic [LANES-1:0][ACC_W-1:0] hd11_acc;
  logic [DOT_W-1:0]            hd11_dot;
  logic [LANES-1:0][7:0]       hd12_pooled;
  logic [3:0][7:0]             hd12_score;
  logic                        hd12_valid;

  logic [KEYS-1:0][5:0]       t_next;
  logic [KEYS-1:0][7:0]       e_next;
  logic [KEYS/2-1:0][8:0]     pair_next;
  logic [11:0]                sum_next;
  logic [3:0]                 msb_next;
  logic [5:0]                 mantissa;
  logic [22:0]                weight_rounded;
  logic [22:0]                weight_scaled;
  logic [LANES-1:0][ACC_W-1:0] acc_next;
  logic [DOT_W-1:0]           dot_next;
  logic [LANES-1:0][7:0]      pooled_next;
  logic signed [ACC_W:0]      score_biased;

  logic store_shift;
  logic weight_step;
  logic weight_window;
  logic exp_take;
  logic lane_issue;

  // gated clocks of the register banks
  logic store_clk;
  logic shift_clk;
  logic exp_clk;
  logic weight_clk;
  logic slot_clk;
  logic issue_clk;
  logic partial_clk;
  logic product_clk;
  logic acc_clk;
  logic dot_clk;
  logic pooled_clk;
  logic pool_issue;
  logic proj_issue;
  logic slot_take;
  logic [71:0] slot_word;
  logic [7:0] class_in;
  logic pad_in;

  // shared arithmetic

  function automatic logic [7:0] sat8(input logic signed [ACC_W:0] value);
    if (value > 127) begin
      return 8'd127;
    end else if (value < -128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  function automatic logic [ACC_W:0] round_bit(input logic [3:0] shift);
    return (shift == 4'd0) ? '0 : (ACC_W + 1)'(1) << (shift - 4'd1);
  endfunction

  function automatic logic [3:0] msb12(input logic [11:0] value);
    logic [3:0] index;
    index = '0;
    for (int b = 0; b < 12; b++) begin
      if (value[b]) begin
        index = 4'(b);
      end
    end
    return index;
  endfunction

  // A lane product is split at the middle of B: the low nibble is unsigned
  // and the high nibble signed, so the two halves add to the exact product.
  function automatic logic [12:0] product_low(input logic [8:0] a, input logic [3:0] b);
    logic signed [12:0] a_ext;
    logic signed [12:0] b_ext;
    a_ext = {{4{a[8]}}, a};
    b_ext = {9'd0, b};
    return a_ext * b_ext;
  endfunction

  function automatic logic [12:0] product_high(input logic [8:0] a, input logic [3:0] b);
    logic signed [12:0] a_ext;
    logic signed [12:0] b_ext;
    a_ext = {{4{a[8]}}, a};
    b_ext = {{9{b[3]}}, b};
    return a_ext * b_ext;
  endfunction

  // timeline
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      hd0_front <= '0;
      hd0_back <= '0;
    end else begin
      if (xgather) begin
        hd0_front <= 6'd1;
      end else if (hd0_front != '0) begin
        hd0_front <= (hd0_front == T_FRONT_LAST) ? 6'd0 : hd0_front + 6'd1;
      end

      if (hd0_front == T_BACK) begin
        hd0_back <= 3'd1;
      end else if (hd0_back != '0) begin
        hd0_back <= (hd0_back == B_LAST) ? 3'd0 : hd0_back + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (constld_hub) begin
      hd0_s_hsm <= w_word_hub[8 * BYTE_S_HSM +: 4];
      hd0_s_pool <= w_word_hub[8 * BYTE_S_POOL +: 4];
      hd0_s_head <= w_word_hub[8 * BYTE_S_HEAD +: 4];
    end
  end

  // Store. The sixteen words shift in as they arrive, so x_0 sits at the
  // head of the store, and shift out again one a cycle for the pooling.
  assign store_shift = (hd0_front != '0 && hd0_front <= T_STORE_LAST)
                    || (hd0_front >= T_POOL_FIRST && hd0_front <= T_POOL_LAST);
  assign pad_in = x_head[72];
  assign class_in = x_head[71:64];

  tagger_clock_gate u_store_gate (
    .clk       (clk),
    .enable    (store_shift),
    .scan_en   (scan_en),
    .gated_clk (store_clk)
  );

  always_ff @(posedge store_clk) begin
    hd1_store <= {x_head, hd1_store[KEYS-1:1]};
  end

  always_ff @(posedge clk) begin
    if (hd0_front == 6'd1) begin
      hd1_live <= !pad_in;
      hd1_max <= class_in;
    end else if (hd0_front != '0 && hd0_front <= T_STORE_LAST && !pad_in) begin
      hd1_live <= 1'b1;
      if (!hd1_live || $signed(class_in) > $signed(hd1_max)) begin
        hd1_max <= class_in;
      end
    end
  end

  // Softmax distance. A padding key gets t = 63, whose table entry is 0.
  always_comb begin
    for (int j = 0; j < KEYS; j++) begin
      logic [8:0] distance;
      logic [8:0] shifted;
      distance = 9'($signed(hd1_max)) - 9'($signed(hd1_store[j][71:64]));
      shifted = distance >> hd0_s_hsm;
      if (hd1_store[j][72] || shifted > 9'd63) begin
        t_next[j] = 6'd63;
      end else begin
        t_next[j] = shifted[5:0];
      end
    end
  end

  tagger_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (hd0_front == T_SHIFT),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    hd2_t <= t_next;
  end

  // exponentials with the first level of their sum
  always_comb begin
    for (int j = 0; j < KEYS; j++) begin
      e_next[j] = exp_lookup(hd2_t[j]);
    end
    for (int i = 0; i < KEYS / 2; i++) begin
      pair_next[i] = {1'b0, e_next[2 * i]} + {1'b0, e_next[2 * i + 1]};
    end
  end

  assign weight_step = hd0_front >= T_WEIGHT_FIRST && hd0_front <= T_WEIGHT_LAST;
  assign exp_take = hd0_front == T_EXP;

  tagger_clock_gate u_exp_gate (
    .clk       (clk),
    .enable    (exp_take || weight_step),
    .scan_en   (scan_en),
    .gated_clk (exp_clk)
  );

  // The pair sums are taken again at every shift, from unchanged t.
  always_ff @(posedge exp_clk) begin
    hd3_e <= exp_take ? e_next : {8'd0, hd3_e[KEYS-1:1]};
    hd3_pair <= pair_next;
  end

  always_comb begin
    sum_next = '0;
    for (int i = 0; i < KEYS / 2; i++) begin
      sum_next = sum_next + 12'(hd3_pair[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (hd0_front == T_SUM) begin
      hd4_sum <= sum_next;
    end
  end

  // reciprocal of the sum, where a sum of 0 (all padding) only meets e = 0
  assign msb_next = msb12(hd4_sum);
  assign mantissa = 6'({hd4_sum, 6'd0} >> msb_next);

  always_ff @(posedge clk) begin
    if (hd0_front == T_RECIP) begin
      hd5_msb <= msb_next;
      hd5_recip <= recip_lookup(mantissa);
    end
  end

  // Attention weights, one a cycle. Both stages run over the union of their
  // windows, and the extra value at either end is never read.
  assign weight_window = hd0_front >= T_WEIGHT_FIRST && hd0_front <= T_WEIGHT_LAST + 6'd1;

  tagger_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (weight_window),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    hd6_product <= 22'(hd3_e[0]) * 22'(hd5_recip);
  end

  assign weight_rounded = {1'b0, hd6_product} + (23'd1 << (5'(hd5_msb) + 5'd5));
  assign weight_scaled = weight_rounded >> (5'(hd5_msb) + 5'd6);

  always_ff @(posedge weight_clk) begin
    hd7_weight <= (weight_scaled > 23'd255) ? 8'd255 : weight_scaled[7:0];
  end

  // projection weights, captured from the hub three cycles before issue
  assign slot_take = hd0_back != '0 && hd0_back <= B_SLOT_LAST;

  always_comb begin
    case (hslot)
      2'd0: slot_word = w_word_hub[71:0];
      2'd1: slot_word = w_word_hub[143:72];
      2'd2: slot_word = w_word_hub[215:144];
      default: slot_word = '0;
    endcase
  end

  tagger_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (slot_take),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    hdw1_slot <= slot_word;
  end

  always_ff @(posedge clk) begin
    hdw2_slot <= hdw1_slot;
    hdw3_slot <= hdw2_slot;
  end

  // lane operands
  assign pool_issue = hd0_front >= T_POOL_FIRST && hd0_front <= T_POOL_LAST;
  assign proj_issue = hd0_back >= B_ISSUE_FIRST;

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      hd8_mode <= LANE_IDLE;
    end else if (pool_issue) begin
      hd8_mode <= LANE_POOL;
    end else if (proj_issue) begin
      hd8_mode <= LANE_PROJ;
    end else begin
      hd8_mode <= LANE_IDLE;
    end
  end

  assign lane_issue = pool_issue || proj_issue;

  tagger_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (lane_issue),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    hd8_first <= pool_issue && hd0_front == T_POOL_FIRST;
    hd8_row <= 2'(hd0_back - B_ISSUE_FIRST);
    hd8_bias <= hdw3_slot[64 +: 8];
    for (int f = 0; f < LANES; f++) begin
      if (pool_issue) begin
        hd8_a[f] <= {1'b0, hd7_weight};
        hd8_b[f] <= hd1_store[0][8 * f +: 8];
      end else begin
        hd8_a[f] <= {hdw3_slot[8 * f + 7], hdw3_slot[8 * f +: 8]};
        hd8_b[f] <= hd12_pooled[f];
      end
    end
  end

  // partial products
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      hd9_mode <= LANE_IDLE;
      hd10_mode <= LANE_IDLE;
    end else begin
      hd9_mode <= hd8_mode;
      hd10_mode <= hd9_mode;
    end
  end

  tagger_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (hd8_mode != LANE_IDLE),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    hd9_first <= hd8_first;
    hd9_row <= hd8_row;
    hd9_bias <= hd8_bias;
    for (int f = 0; f < LANES; f++) begin
      hd9_low[f] <= product_low(hd8_a[f], hd8_b[f][3:0]);
      hd9_high[f] <= product_high(hd8_a[f], hd8_b[f][7:4]);
    end
  end

  // products
  tagger_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (hd9_mode != LANE_IDLE),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    hd10_first <= hd9_first;
    hd10_row <= hd9_row;
    hd10_bias <= hd9_bias;
    for (int f = 0; f < LANES; f++) begin
      hd10_product[f] <= {{4{hd9_low[f][12]}}, hd9_low[f]} + {hd9_high[f], 4'd0};
    end
  end

  // pooling accumulators and the projection dot product with its rounding
  always_comb begin
    dot_next = DOT_W'(round_bit(hd0_s_head));
    for (int f = 0; f < LANES; f++) begin
      acc_next[f] = ACC_W'($signed(hd10_product[f]));
      if (!hd10_first) begin
        acc_next[f] = acc_next[f] + hd11_acc[f];
      end
      dot_next = dot_next + DOT_W'($signed(hd10_product[f]));
    end
  end

  tagger_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (hd10_mode == LANE_POOL),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  tagger_clock_gate u_dot_gate (
    .clk       (clk),
    .enable    (hd10_mode == LANE_PROJ),
    .scan_en   (scan_en),
    .gated_clk (dot_clk)
  );

  always_ff @(posedge acc_clk) begin
    hd11_acc <= acc_next;
  end

  always_ff @(posedge dot_clk) begin
    hd11_dot <= dot_next;
    hd11_row <= hd10_row;
    hd11_bias <= hd10_bias;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      hd11_proj <= 1'b0;
    end else begin
      hd11_proj <= hd10_mode == LANE_PROJ;
    end
  end

  // pooled vector
  always_comb begin
    for (int f = 0; f < LANES; f++) begin
      logic signed [ACC_W:0] rounded;
      rounded = $signed({hd11_acc[f][ACC_W-1], hd11_acc[f]} + round_bit(hd0_s_pool)) >>> hd0_s_pool;
      pooled_next[f] = sat8(rounded);
    end
  end

  tagger_clock_gate u_pooled_gate (
    .clk       (clk),
    .enable    (hd0_front == T_POOLED),
    .scan_en   (scan_en),
    .gated_clk (pooled_clk)
  );

  always_ff @(posedge pooled_clk) begin
    hd12_pooled <= pooled_next;
  end

  // class scores
  assign score_biased = ($signed({hd11_dot[DOT_W-1], hd11_dot}) >>> hd0_s_head)
                      + (ACC_W + 1)'($signed(hd11_bias));

  always_ff @(posedge clk) begin
    if (hd11_proj) begin
      hd12_score[hd11_row] <= sat8(score_biased);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      hd12_valid <= 1'b0;
    end else begin
      hd12_valid <= hd11_proj && hd11_row == 2'd3;
    end
  end

  assign head_valid = hd12_valid;
  assign head_score = hd12_score;

  logic unused_word;
  assign unused_word = ^w_word_hub[255:216];

endmodule
