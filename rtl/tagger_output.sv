module tagger_output (
  input  logic        clk,
  input  logic        rst_n_core,
  input  logic [9:0]  now,

  // admission
  input  logic        admit,
  input  logic [7:0]  admit_tag,
  input  logic [9:0]  admit_deadline,

  // class head result
  input  logic        head_valid,
  input  logic [31:0] head_score,

  // east port
  output logic        tag_valid,
  output logic [7:0]  tag_jet,
  output logic [31:0] tag_score,

  output logic        busy_out
);

  assign tag_valid = 1'b0;
  assign tag_jet = '0;
  assign tag_score = '0;
  assign busy_out = 1'b0;

endmodule
