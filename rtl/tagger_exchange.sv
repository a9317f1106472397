// Spine of the top: the key, value and layer-2 output gather chains and the
// broadcast registers towards the tiles. Each word kind has one chain of
// eight registers per half that loads on its gather event and then drains
// into the hub, west half first, so word j is at the hub in cycle n+2+j.
// Every broadcast is a register at the hub and one repeater per half.
module tagger_exchange (
  input  logic                                 clk,
  input  logic                                 rst_n_core,
  input  logic                                 scan_en,

  // gather events and the tiles' output words
  input  logic                                 kgather,
  input  logic                                 vgather,
  input  logic                                 xgather,
  input  logic [15:0][63:0]                    k_word_tile,
  input  logic [15:0][63:0]                    v_word_tile,
  input  logic [15:0][72:0]                    x_word_tile,

  // layer-2 output j for the class head, stored at the end of n+1+j
  output logic [72:0]                          x_head,

  // broadcast sources
  input  logic [255:0]                         w_word_hub,
  input  tagger_sched_pkg::ctl_word_t          ctl_word_hub,
  input  logic [36:0]                          c_bus_src,
  input  logic [15:0][36:0]                    c_own_all,

  // to the tiles, index 0 west (tiles 0 to 7), 1 east (tiles 8 to 15)
  output logic [1:0][255:0]                    w_word_half,
  output tagger_sched_pkg::ctl_word_t [1:0]    ctl_word_half,
  output logic [1:0][63:0]                     k_bus_half,
  output logic [1:0][63:0]                     v_bus_half,
  output logic [1:0][36:0]                     c_bus_half,
  output logic [15:0][36:0]                    c_own_tile,
  output logic [1:0]                           tile_rst_n
);

  localparam int POSITIONS = 8;
  localparam logic [4:0] STEP_LAST_WEST = 5'd8;
  localparam logic [4:0] STEP_LAST = 5'd16;

  // gather chains, position 0 nearest the hub
  logic [POSITIONS-1:0][63:0] xc_k_west;
  logic [POSITIONS-1:0][63:0] xc_k_east;
  logic [POSITIONS-1:0][63:0] xc_v_west;
  logic [POSITIONS-1:0][63:0] xc_v_east;
  logic [POSITIONS-1:0][72:0] xc_x_west;
  logic [POSITIONS-1:0][72:0] xc_x_east;

  // drain state: step 1 to 16 while a chain drains, 0 when idle, and the
  // hub's select, which turns to the east half after step 8
  logic [4:0] xc_k_step;
  logic [4:0] xc_v_step;
  logic [4:0] xc_x_step;
  logic       xc_k_sel;
  logic       xc_v_sel;
  logic       xc_x_sel;

  // hub and repeater registers
  logic [63:0]       xc_k_hub;
  logic [63:0]       xc_v_hub;
  logic [36:0]       xc_c_hub;
  logic              xc_rst_hub;
  logic [1:0][63:0]  xc_k_rep;
  logic [1:0][63:0]  xc_v_rep;
  logic [1:0][36:0]  xc_c_rep;
  logic [1:0][255:0] xc_w_rep;
  tagger_sched_pkg::ctl_word_t [1:0] xc_ctl_rep;
  logic [1:0]        xc_rst_rep;
  logic [15:0][36:0] xc_own_near;
  logic [15:0][36:0] xc_own_rep;

  // gated clocks
  logic k_west_clk;
  logic k_east_clk;
  logic v_west_clk;
  logic v_east_clk;
  logic x_west_clk;
  logic x_east_clk;
  logic k_hub_clk;
  logic v_hub_clk;

  function automatic logic [4:0] step_next(input logic [4:0] step);
    return (step == STEP_LAST) ? 5'd0 : step + 5'd1;
  endfunction

  // drain counters
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      xc_k_step <= '0;
      xc_v_step <= '0;
      xc_x_step <= '0;
      xc_k_sel <= 1'b0;
      xc_v_sel <= 1'b0;
      xc_x_sel <= 1'b0;
    end else begin
      if (kgather) begin
        xc_k_step <= 5'd1;
        xc_k_sel <= 1'b0;
      end else if (xc_k_step != '0) begin
        xc_k_step <= step_next(xc_k_step);
        xc_k_sel <= xc_k_step >= STEP_LAST_WEST && xc_k_step != STEP_LAST;
      end

      if (vgather) begin
        xc_v_step <= 5'd1;
        xc_v_sel <= 1'b0;
      end else if (xc_v_step != '0) begin
        xc_v_step <= step_next(xc_v_step);
        xc_v_sel <= xc_v_step >= STEP_LAST_WEST && xc_v_step != STEP_LAST;
      end

      if (xgather) begin
        xc_x_step <= 5'd1;
        xc_x_sel <= 1'b0;
      end else if (xc_x_step != '0) begin
        xc_x_step <= step_next(xc_x_step);
        xc_x_sel <= xc_x_step >= STEP_LAST_WEST && xc_x_step != STEP_LAST;
      end
    end
  end

  // Chains load on the gather event. The west chain then shifts towards the
  // hub while the east chain holds, and the east chain shifts once the hub
  // has switched to it. Each half of a chain has its own clock gate, so the
  // registers need no hold path, and the far end takes its tile's word at
  // every shift because nothing reads it after the first.
  tagger_clock_gate u_k_west_gate (
    .clk       (clk),
    .enable    (kgather || (xc_k_step != '0 && !xc_k_sel)),
    .scan_en   (scan_en),
    .gated_clk (k_west_clk)
  );

  tagger_clock_gate u_k_east_gate (
    .clk       (clk),
    .enable    (kgather || (xc_k_step != '0 && xc_k_sel)),
    .scan_en   (scan_en),
    .gated_clk (k_east_clk)
  );

  tagger_clock_gate u_v_west_gate (
    .clk       (clk),
    .enable    (vgather || (xc_v_step != '0 && !xc_v_sel)),
    .scan_en   (scan_en),
    .gated_clk (v_west_clk)
  );

  tagger_clock_gate u_v_east_gate (
    .clk       (clk),
    .enable    (vgather || (xc_v_step != '0 && xc_v_sel)),
    .scan_en   (scan_en),
    .gated_clk (v_east_clk)
  );

  tagger_clock_gate u_x_west_gate (
    .clk       (clk),
    .enable    (xgather || (xc_x_step != '0 && !xc_x_sel)),
    .scan_en   (scan_en),
    .gated_clk (x_west_clk)
  );

  tagger_clock_gate u_x_east_gate (
    .clk       (clk),
    .enable    (xgather || (xc_x_step != '0 && xc_x_sel)),
    .scan_en   (scan_en),
    .gated_clk (x_east_clk)
  );

  always_ff @(posedge k_west_clk) begin
    if (kgather) begin
      xc_k_west <= k_word_tile[7:0];
    end else begin
      xc_k_west <= {k_word_tile[7], xc_k_west[POSITIONS-1:1]};
    end
  end

  always_ff @(posedge k_east_clk) begin
    if (kgather) begin
      xc_k_east <= k_word_tile[15:8];
    end else begin
      xc_k_east <= {k_word_tile[15], xc_k_east[POSITIONS-1:1]};
    end
  end

  always_ff @(posedge v_west_clk) begin
    if (vgather) begin
      xc_v_west <= v_word_tile[7:0];
    end else begin
      xc_v_west <= {v_word_tile[7], xc_v_west[POSITIONS-1:1]};
    end
  end

  always_ff @(posedge v_east_clk) begin
    if (vgather) begin
      xc_v_east <= v_word_tile[15:8];
    end else begin
      xc_v_east <= {v_word_tile[15], xc_v_east[POSITIONS-1:1]};
    end
  end

  always_ff @(posedge x_west_clk) begin
    if (xgather) begin
      xc_x_west <= x_word_tile[7:0];
    end else begin
      xc_x_west <= {x_word_tile[7], xc_x_west[POSITIONS-1:1]};
    end
  end

  always_ff @(posedge x_east_clk) begin
    if (xgather) begin
      xc_x_east <= x_word_tile[15:8];
    end else begin
      xc_x_east <= {x_word_tile[15], xc_x_east[POSITIONS-1:1]};
    end
  end

  // hub registers of the key and value buses
  tagger_clock_gate u_k_hub_gate (
    .clk       (clk),
    .enable    (xc_k_step != '0),
    .scan_en   (scan_en),
    .gated_clk (k_hub_clk)
  );

  tagger_clock_gate u_v_hub_gate (
    .clk       (clk),
    .enable    (xc_v_step != '0),
    .scan_en   (scan_en),
    .gated_clk (v_hub_clk)
  );

  always_ff @(posedge k_hub_clk) begin
    xc_k_hub <= xc_k_sel ? xc_k_east[0] : xc_k_west[0];
  end

  always_ff @(posedge v_hub_clk) begin
    xc_v_hub <= xc_v_sel ? xc_v_east[0] : xc_v_west[0];
  end

  // The head sits at the hub, so its x store is the hub register of x.
  assign x_head = xc_x_sel ? xc_x_east[0] : xc_x_west[0];

  // constituent bus hub and tile reset hub
  always_ff @(posedge clk) begin
    xc_c_hub <= c_bus_src;
    xc_rst_hub <= rst_n_core;
  end

  // repeaters, one per half
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      xc_w_rep[h] <= w_word_hub;
      xc_ctl_rep[h] <= ctl_word_hub;
      xc_k_rep[h] <= xc_k_hub;
      xc_v_rep[h] <= xc_v_hub;
      xc_c_rep[h] <= xc_c_hub;
      xc_rst_rep[h] <= xc_rst_hub;
    end
  end

  // own constituents, one register near the input unit and one repeater
  always_ff @(posedge clk) begin
    xc_own_near <= c_own_all;
    xc_own_rep <= xc_own_near;
  end

  assign w_word_half = xc_w_rep;
  assign ctl_word_half = xc_ctl_rep;
  assign k_bus_half = xc_k_rep;
  assign v_bus_half = xc_v_rep;
  assign c_bus_half = xc_c_rep;
  assign c_own_tile = xc_own_rep;
  assign tile_rst_n = xc_rst_rep;

endmodule
