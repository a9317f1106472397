// Port registers of the tile, the control clones and one copy of the operand
// words, clocked only before an op or a state load reads them
module tile_ports
  import tagger_sched_pkg::*;
#(
  parameter int GROUPS = G
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [255:0]             w_word,
  input  logic [63:0]              k_bus,
  input  logic [63:0]              v_bus,
  input  logic [36:0]              c_bus,
  input  logic [36:0]              c_own,
  input  ctl_word_t                ctl_word,

  output logic                     pt_rst_n,

  // lane groups
  output logic [GROUPS-1:0][71:0]  group_slot,
  output logic [GROUPS-1:0][63:0]  group_key,
  output logic [GROUPS-1:0][63:0]  group_value,
  output logic [GROUPS-1:0][3:0]   cl_op,
  output logic [GROUPS-1:0][3:0]   cl_idx,
  output logic [GROUPS-1:0][1:0]   cl_bank,

  // pair unit
  output logic [36:0]              cl_pair_c_bus,
  output logic                     cl_pv,
  output logic [3:0]               cl_pj,
  output logic [1:0]               cl_pbank,

  // state
  output logic [255:0]             cl_state_word,
  output logic [36:0]              cl_state_c_own,
  output logic                     cl_cload,
  output logic                     cl_pidb0,
  output logic                     cl_pidb1,
  output logic                     cl_constld,
  output logic                     cl_xload,
  output logic [1:0]               cl_xbank,

  // softmax
  output logic                     cl_smx,
  output logic                     cl_srow,
  output logic                     cl_aw,
  output logic [3:0]               cl_aj,
  output logic                     cl_arow
);

  logic [255:0] pt_w_word;
  logic [63:0]  pt_k_bus;
  logic [63:0]  pt_v_bus;
  logic [36:0]  pt_c_bus;
  logic [36:0]  pt_c_own;
  ctl_word_t    pt_ctl;
  logic         state_load;
  logic         group_issue;
  logic         word_clk;
  logic         bus_clk;
  logic         state_clk;
  logic [255:0] cl_word;
  logic [63:0]  cl_key;
  logic [63:0]  cl_value;

  // port registers
  always_ff @(posedge clk) begin
    pt_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    pt_w_word <= w_word;
    pt_k_bus <= k_bus;
    pt_v_bus <= v_bus;
    pt_c_bus <= c_bus;
    pt_c_own <= c_own;
    if (!pt_rst_n) begin
      pt_ctl <= '0;
    end else begin
      pt_ctl <= ctl_word;
    end
  end

  // control clones
  always_ff @(posedge clk) begin
    if (!pt_rst_n) begin
      cl_op <= '0;
      cl_idx <= '0;
      cl_bank <= '0;
      cl_pv <= 1'b0;
      cl_pj <= '0;
      cl_pbank <= '0;
      cl_cload <= 1'b0;
      cl_pidb0 <= 1'b0;
      cl_pidb1 <= 1'b0;
      cl_constld <= 1'b0;
      cl_xload <= 1'b0;
      cl_xbank <= '0;
      cl_smx <= 1'b0;
      cl_srow <= 1'b0;
      cl_aw <= 1'b0;
      cl_aj <= '0;
      cl_arow <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        cl_op[g] <= pt_ctl.g_op[g];
        cl_idx[g] <= pt_ctl.g_idx[g];
        cl_bank[g] <= pt_ctl.g_bank[g];
      end
      cl_pv <= pt_ctl.pv;
      cl_pj <= pt_ctl.pj;
      cl_pbank <= pt_ctl.pbank;
      cl_cload <= pt_ctl.cload;
      cl_pidb0 <= pt_ctl.pidb0;
      cl_pidb1 <= pt_ctl.pidb1;
      cl_constld <= pt_ctl.constld;
      cl_xload <= pt_ctl.xload;
      cl_xbank <= pt_ctl.xbank;
      cl_smx <= pt_ctl.smx;
      cl_srow <= pt_ctl.srow;
      cl_aw <= pt_ctl.aw;
      cl_aj <= pt_ctl.aj;
      cl_arow <= pt_ctl.arow;
    end
  end

  // operand words, clocked only in the cycle before a group issues or the
  // state loads
  assign state_load = cl_cload | cl_pidb0 | cl_pidb1 | cl_constld;

  always_comb begin
    group_issue = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      group_issue = group_issue | (cl_op[g] != OP_NOP);
    end
  end

  tagger_clock_gate u_word_clock_gate (
    .clk       (clk),
    .enable    (group_issue | state_load),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  tagger_clock_gate u_bus_clock_gate (
    .clk       (clk),
    .enable    (group_issue),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge word_clk) begin
    cl_word <= pt_w_word;
  end

  always_ff @(posedge bus_clk) begin
    cl_key <= pt_k_bus;
    cl_value <= pt_v_bus;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_slot[g] = cl_word[72*g +: 72];
    assign group_key[g] = cl_key;
    assign group_value[g] = cl_value;
  end

  assign cl_state_word = cl_word;

  // pair clone
  always_ff @(posedge clk) begin
    cl_pair_c_bus <= pt_c_bus;
  end

  // own constituent, clocked only before a load of the state
  tagger_clock_gate u_state_clock_gate (
    .clk       (clk),
    .enable    (state_load),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    cl_state_c_own <= pt_c_own;
  end

endmodule
