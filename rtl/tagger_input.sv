module tagger_input (
  input  logic             clk,
  input  logic             rst_n_core,
  input  logic             enable,

  // west port
  input  logic             cin_valid,
  input  logic             cin_first,
  input  logic [147:0]     cin_data,

  // time base
  output logic [9:0]       now,

  // admission
  output logic             jet_ready,
  input  logic             admit,
  output logic [7:0]       admit_tag,
  output logic [9:0]       admit_deadline,

  // constituent delivery
  output logic [15:0][36:0] c_own_all,
  input  logic             cpass,
  output logic [36:0]      c_bus_src,

  // status
  output logic             busy_in,
  output logic             overrun_drop,
  output logic             protocol_drop,
  output logic             protocol_flag
);

  assign now = '0;
  assign jet_ready = 1'b0;
  assign admit_tag = '0;
  assign admit_deadline = '0;
  assign c_own_all = '0;
  assign c_bus_src = '0;
  assign busy_in = 1'b0;
  assign overrun_drop = 1'b0;
  assign protocol_drop = 1'b0;
  assign protocol_flag = 1'b0;

endmodule
