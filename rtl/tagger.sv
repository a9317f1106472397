// Top of the jet tagger: sixteen tiles on a spine, with the sequencer, the
// exchange, the weight memory and the class head at the hub, the input unit
// at the west end, the output unit towards the east end and the register
// port at the north end of the hub.
module tagger (
  input  logic         clk,
  input  logic         rst_n,

  // west constituent stream
  input  logic         cin_valid,
  input  logic         cin_first,
  input  logic [147:0] cin_data,

  // east tag stream
  output logic         tag_valid,
  output logic [7:0]   tag_jet,
  output logic [31:0]  tag_score,

  // north register port
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // scan
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  import tagger_sched_pkg::*;

  // resets
  logic rst_n_sync;
  logic rst_n_core;
  logic cfg_rst_n_sync;

  // register port
  logic         xfer_req;
  logic         xfer_we;
  logic [15:0]  xfer_addr;
  logic [31:0]  xfer_wdata;
  logic         xfer_ack;
  logic [31:0]  xfer_rdata;
  logic         enable;
  logic         busy;
  logic         port_req;
  logic         port_we;
  logic [5:0]   port_row;
  logic [255:0] port_wdata;
  logic         port_done;
  logic [255:0] port_rdata;

  // input and output units
  logic [9:0]        now;
  logic              jet_ready;
  logic              admit;
  logic [7:0]        admit_tag;
  logic [9:0]        admit_deadline;
  logic [15:0][36:0] c_own_all;
  logic              cpass;
  logic [36:0]       c_bus_src;
  logic              busy_in;
  logic              busy_out;
  logic              overrun_drop;
  logic              protocol_drop;
  logic              protocol_flag;

  // sequencer, weight memory and head
  logic         seq_rd_en;
  logic [5:0]   seq_rd_addr;
  logic [255:0] w_word_hub;
  ctl_word_t    ctl_word_hub;
  logic         constld_hub;
  logic [1:0]   hslot;
  logic         kgather;
  logic         vgather;
  logic         xgather;
  logic [72:0]  x_head;
  logic         head_valid;
  logic [31:0]  head_score;

  // spine, index 0 west and 1 east
  logic [1:0][255:0] w_word_half;
  ctl_word_t [1:0]   ctl_word_half;
  logic [1:0][63:0]  k_bus_half;
  logic [1:0][63:0]  v_bus_half;
  logic [1:0][36:0]  c_bus_half;
  logic [15:0][36:0] c_own_tile;
  logic [1:0]        tile_rst_n;
  logic [15:0][63:0] k_word_tile;
  logic [15:0][63:0] v_word_tile;
  logic [15:0][72:0] x_word_tile;

  // scan
  logic [15:0][3:0] tile_scan_in;
  logic [15:0][3:0] tile_scan_out;

  // Reset synchronizers. The core reset takes one more register so that it
  // can be buffered to every unit of the hub in a full cycle.
  tagger_sync #(.WIDTH(1)) u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  always_ff @(posedge clk) begin
    rst_n_core <= rst_n_sync;
  end

  tagger_sync #(.WIDTH(1)) u_cfg_rst_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_sync)
  );

  // register port
  tagger_cfg_port u_cfg_port (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n_sync (cfg_rst_n_sync),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .xfer_req       (xfer_req),
    .xfer_we        (xfer_we),
    .xfer_addr      (xfer_addr),
    .xfer_wdata     (xfer_wdata),
    .xfer_ack       (xfer_ack),
    .xfer_rdata     (xfer_rdata)
  );

  tagger_regs u_regs (
    .clk           (clk),
    .rst_n_core    (rst_n_core),
    .xfer_req      (xfer_req),
    .xfer_we       (xfer_we),
    .xfer_addr     (xfer_addr),
    .xfer_wdata    (xfer_wdata),
    .xfer_ack      (xfer_ack),
    .xfer_rdata    (xfer_rdata),
    .busy          (busy),
    .overrun_drop  (overrun_drop),
    .protocol_drop (protocol_drop),
    .protocol_flag (protocol_flag),
    .enable        (enable),
    .port_req      (port_req),
    .port_we       (port_we),
    .port_row      (port_row),
    .port_wdata    (port_wdata),
    .port_done     (port_done),
    .port_rdata    (port_rdata)
  );

  // weight memory
  tagger_wmem u_wmem (
    .clk         (clk),
    .rst_n_core  (rst_n_core),
    .seq_rd_en   (seq_rd_en),
    .seq_rd_addr (seq_rd_addr),
    .port_req    (port_req),
    .port_we     (port_we),
    .port_row    (port_row),
    .port_wdata  (port_wdata),
    .port_done   (port_done),
    .port_rdata  (port_rdata),
    .w_word_hub  (w_word_hub)
  );

  // west port
  tagger_input u_input (
    .clk            (clk),
    .rst_n_core     (rst_n_core),
    .enable         (enable),
    .cin_valid      (cin_valid),
    .cin_first      (cin_first),
    .cin_data       (cin_data),
    .now            (now),
    .jet_ready      (jet_ready),
    .admit          (admit),
    .admit_tag      (admit_tag),
    .admit_deadline (admit_deadline),
    .c_own_all      (c_own_all),
    .cpass          (cpass),
    .c_bus_src      (c_bus_src),
    .busy_in        (busy_in),
    .overrun_drop   (overrun_drop),
    .protocol_drop  (protocol_drop),
    .protocol_flag  (protocol_flag)
  );

  // sequencer
  tagger_seq u_seq (
    .clk          (clk),
    .rst_n_core   (rst_n_core),
    .enable       (enable),
    .busy_in      (busy_in),
    .busy_out     (busy_out),
    .busy         (busy),
    .jet_ready    (jet_ready),
    .admit        (admit),
    .seq_rd_en    (seq_rd_en),
    .seq_rd_addr  (seq_rd_addr),
    .ctl_word_hub (ctl_word_hub),
    .constld_hub  (constld_hub),
    .hslot        (hslot),
    .cpass        (cpass),
    .kgather      (kgather),
    .vgather      (vgather),
    .xgather      (xgather)
  );

  // spine
  tagger_exchange u_exchange (
    .clk           (clk),
    .rst_n_core    (rst_n_core),
    .scan_en       (scan_en),
    .kgather       (kgather),
    .vgather       (vgather),
    .xgather       (xgather),
    .k_word_tile   (k_word_tile),
    .v_word_tile   (v_word_tile),
    .x_word_tile   (x_word_tile),
    .x_head        (x_head),
    .w_word_hub    (w_word_hub),
    .ctl_word_hub  (ctl_word_hub),
    .c_bus_src     (c_bus_src),
    .c_own_all     (c_own_all),
    .w_word_half   (w_word_half),
    .ctl_word_half (ctl_word_half),
    .k_bus_half    (k_bus_half),
    .v_bus_half    (v_bus_half),
    .c_bus_half    (c_bus_half),
    .c_own_tile    (c_own_tile),
    .tile_rst_n    (tile_rst_n)
  );

  // class head
  tagger_cls_head u_head (
    .clk         (clk),
    .rst_n_core  (rst_n_core),
    .scan_en     (scan_en),
    .xgather     (xgather),
    .x_head      (x_head),
    .w_word_hub  (w_word_hub),
    .hslot       (hslot),
    .constld_hub (constld_hub),
    .head_valid  (head_valid),
    .head_score  (head_score)
  );

  // east port
  tagger_output u_output (
    .clk            (clk),
    .rst_n_core     (rst_n_core),
    .now            (now),
    .admit          (admit),
    .admit_tag      (admit_tag),
    .admit_deadline (admit_deadline),
    .head_valid     (head_valid),
    .head_score     (head_score),
    .tag_valid      (tag_valid),
    .tag_jet        (tag_jet),
    .tag_score      (tag_score),
    .busy_out       (busy_out)
  );

  // tiles, west half 0 to 7 and east half 8 to 15, position 0 at the hub
  tagger_tile u_tile_0 (
    .clk      (clk),
    .rst_n    (tile_rst_n[0]),
    .w_word   (w_word_half[0]),
    .k_bus    (k_bus_half[0]),
    .v_bus    (v_bus_half[0]),
    .c_bus    (c_bus_half[0]),
    .c_own    (c_own_tile[0]),
    .ctl_word (ctl_word_half[0]),
    .k_word   (k_word_tile[0]),
    .v_word   (v_word_tile[0]),
    .x_word   (x_word_tile[0]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[0]),
    .scan_out (tile_scan_out[0])
  );

  tagger_tile u_tile_1 (
    .clk      (clk),
    .rst_n    (tile_rst_n[0]),
    .w_word   (w_word_half[0]),
    .k_bus    (k_bus_half[0]),
    .v_bus    (v_bus_half[0]),
    .c_bus    (c_bus_half[0]),
    .c_own    (c_own_tile[1]),
    .ctl_word (ctl_word_half[0]),
    .k_word   (k_word_tile[1]),
    .v_word   (v_word_tile[1]),
    .x_word   (x_word_tile[1]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[1]),
    .scan_out (tile_scan_out[1])
  );

  tagger_tile u_tile_2 (
    .clk      (clk),
    .rst_n    (tile_rst_n[0]),
    .w_word   (w_word_half[0]),
    .k_bus    (k_bus_half[0]),
    .v_bus    (v_bus_half[0]),
    .c_bus    (c_bus_half[0]),
    .c_own    (c_own_tile[2]),
    .ctl_word (ctl_word_half[0]),
    .k_word   (k_word_tile[2]),
    .v_word   (v_word_tile[2]),
    .x_word   (x_word_tile[2]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[2]),
    .scan_out (tile_scan_out[2])
  );

  tagger_tile u_tile_3 (
    .clk      (clk),
    .rst_n    (tile_rst_n[0]),
    .w_word   (w_word_half[0]),
    .k_bus    (k_bus_half[0]),
    .v_bus    (v_bus_half[0]),
    .c_bus    (c_bus_half[0]),
    .c_own    (c_own_tile[3]),
    .ctl_word (ctl_word_half[0]),
    .k_word   (k_word_tile[3]),
    .v_word   (v_word_tile[3]),
    .x_word   (x_word_tile[3]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[3]),
    .scan_out (tile_scan_out[3])
  );

  tagger_tile u_tile_4 (
    .clk      (clk),
    .rst_n    (tile_rst_n[0]),
    .w_word   (w_word_half[0]),
    .k_bus    (k_bus_half[0]),
    .v_bus    (v_bus_half[0]),
    .c_bus    (c_bus_half[0]),
    .c_own    (c_own_tile[4]),
    .ctl_word (ctl_word_half[0]),
    .k_word   (k_word_tile[4]),
    .v_word   (v_word_tile[4]),
    .x_word   (x_word_tile[4]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[4]),
    .scan_out (tile_scan_out[4])
  );

  tagger_tile u_tile_5 (
    .clk      (clk),
    .rst_n    (tile_rst_n[0]),
    .w_word   (w_word_half[0]),
    .k_bus    (k_bus_half[0]),
    .v_bus    (v_bus_half[0]),
    .c_bus    (c_bus_half[0]),
    .c_own    (c_own_tile[5]),
    .ctl_word (ctl_word_half[0]),
    .k_word   (k_word_tile[5]),
    .v_word   (v_word_tile[5]),
    .x_word   (x_word_tile[5]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[5]),
    .scan_out (tile_scan_out[5])
  );

  tagger_tile u_tile_6 (
    .clk      (clk),
    .rst_n    (tile_rst_n[0]),
    .w_word   (w_word_half[0]),
    .k_bus    (k_bus_half[0]),
    .v_bus    (v_bus_half[0]),
    .c_bus    (c_bus_half[0]),
    .c_own    (c_own_tile[6]),
    .ctl_word (ctl_word_half[0]),
    .k_word   (k_word_tile[6]),
    .v_word   (v_word_tile[6]),
    .x_word   (x_word_tile[6]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[6]),
    .scan_out (tile_scan_out[6])
  );

  tagger_tile u_tile_7 (
    .clk      (clk),
    .rst_n    (tile_rst_n[0]),
    .w_word   (w_word_half[0]),
    .k_bus    (k_bus_half[0]),
    .v_bus    (v_bus_half[0]),
    .c_bus    (c_bus_half[0]),
    .c_own    (c_own_tile[7]),
    .ctl_word (ctl_word_half[0]),
    .k_word   (k_word_tile[7]),
    .v_word   (v_word_tile[7]),
    .x_word   (x_word_tile[7]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[7]),
    .scan_out (tile_scan_out[7])
  );

  tagger_tile u_tile_8 (
    .clk      (clk),
    .rst_n    (tile_rst_n[1]),
    .w_word   (w_word_half[1]),
    .k_bus    (k_bus_half[1]),
    .v_bus    (v_bus_half[1]),
    .c_bus    (c_bus_half[1]),
    .c_own    (c_own_tile[8]),
    .ctl_word (ctl_word_half[1]),
    .k_word   (k_word_tile[8]),
    .v_word   (v_word_tile[8]),
    .x_word   (x_word_tile[8]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[8]),
    .scan_out (tile_scan_out[8])
  );

  tagger_tile u_tile_9 (
    .clk      (clk),
    .rst_n    (tile_rst_n[1]),
    .w_word   (w_word_half[1]),
    .k_bus    (k_bus_half[1]),
    .v_bus    (v_bus_half[1]),
    .c_bus    (c_bus_half[1]),
    .c_own    (c_own_tile[9]),
    .ctl_word (ctl_word_half[1]),
    .k_word   (k_word_tile[9]),
    .v_word   (v_word_tile[9]),
    .x_word   (x_word_tile[9]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[9]),
    .scan_out (tile_scan_out[9])
  );

  tagger_tile u_tile_10 (
    .clk      (clk),
    .rst_n    (tile_rst_n[1]),
    .w_word   (w_word_half[1]),
    .k_bus    (k_bus_half[1]),
    .v_bus    (v_bus_half[1]),
    .c_bus    (c_bus_half[1]),
    .c_own    (c_own_tile[10]),
    .ctl_word (ctl_word_half[1]),
    .k_word   (k_word_tile[10]),
    .v_word   (v_word_tile[10]),
    .x_word   (x_word_tile[10]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[10]),
    .scan_out (tile_scan_out[10])
  );

  tagger_tile u_tile_11 (
    .clk      (clk),
    .rst_n    (tile_rst_n[1]),
    .w_word   (w_word_half[1]),
    .k_bus    (k_bus_half[1]),
    .v_bus    (v_bus_half[1]),
    .c_bus    (c_bus_half[1]),
    .c_own    (c_own_tile[11]),
    .ctl_word (ctl_word_half[1]),
    .k_word   (k_word_tile[11]),
    .v_word   (v_word_tile[11]),
    .x_word   (x_word_tile[11]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[11]),
    .scan_out (tile_scan_out[11])
  );

  tagger_tile u_tile_12 (
    .clk      (clk),
    .rst_n    (tile_rst_n[1]),
    .w_word   (w_word_half[1]),
    .k_bus    (k_bus_half[1]),
    .v_bus    (v_bus_half[1]),
    .c_bus    (c_bus_half[1]),
    .c_own    (c_own_tile[12]),
    .ctl_word (ctl_word_half[1]),
    .k_word   (k_word_tile[12]),
    .v_word   (v_word_tile[12]),
    .x_word   (x_word_tile[12]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[12]),
    .scan_out (tile_scan_out[12])
  );

  tagger_tile u_tile_13 (
    .clk      (clk),
    .rst_n    (tile_rst_n[1]),
    .w_word   (w_word_half[1]),
    .k_bus    (k_bus_half[1]),
    .v_bus    (v_bus_half[1]),
    .c_bus    (c_bus_half[1]),
    .c_own    (c_own_tile[13]),
    .ctl_word (ctl_word_half[1]),
    .k_word   (k_word_tile[13]),
    .v_word   (v_word_tile[13]),
    .x_word   (x_word_tile[13]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[13]),
    .scan_out (tile_scan_out[13])
  );

  tagger_tile u_tile_14 (
    .clk      (clk),
    .rst_n    (tile_rst_n[1]),
    .w_word   (w_word_half[1]),
    .k_bus    (k_bus_half[1]),
    .v_bus    (v_bus_half[1]),
    .c_bus    (c_bus_half[1]),
    .c_own    (c_own_tile[14]),
    .ctl_word (ctl_word_half[1]),
    .k_word   (k_word_tile[14]),
    .v_word   (v_word_tile[14]),
    .x_word   (x_word_tile[14]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[14]),
    .scan_out (tile_scan_out[14])
  );

  tagger_tile u_tile_15 (
    .clk      (clk),
    .rst_n    (tile_rst_n[1]),
    .w_word   (w_word_half[1]),
    .k_bus    (k_bus_half[1]),
    .v_bus    (v_bus_half[1]),
    .c_bus    (c_bus_half[1]),
    .c_own    (c_own_tile[15]),
    .ctl_word (ctl_word_half[1]),
    .k_word   (k_word_tile[15]),
    .v_word   (v_word_tile[15]),
    .x_word   (x_word_tile[15]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[15]),
    .scan_out (tile_scan_out[15])
  );

  // Top chain c runs through the four chains of tile 2c and then of tile
  // 2c+1. Chain 8 holds the cfg_clk flops and is stitched by the flow.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      tile_scan_in[2 * c] = {tile_scan_out[2 * c][2:0], scan_in[c]};
      tile_scan_in[2 * c + 1] = {tile_scan_out[2 * c + 1][2:0], tile_scan_out[2 * c][3]};
      scan_out[c] = tile_scan_out[2 * c + 1][3];
    end
    scan_out[8] = 1'b0;
  end

  logic unused_scan_in;
  assign unused_scan_in = scan_in[8];

endmodule
