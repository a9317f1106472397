module tagger_regs (
  input  logic         clk,
  input  logic         rst_n_core,

  // transfer from the register port
  input  logic         xfer_req,
  input  logic         xfer_we,
  input  logic [15:0]  xfer_addr,
  input  logic [31:0]  xfer_wdata,
  output logic         xfer_ack,
  output logic [31:0]  xfer_rdata,

  // engine state and events
  input  logic         busy,
  input  logic         overrun_drop,
  input  logic         protocol_drop,
  input  logic         protocol_flag,
  output logic         enable,

  // weight memory access
  output logic         port_req,
  output logic         port_we,
  output logic [5:0]   port_row,
  output logic [255:0] port_wdata,
  input  logic         port_done,
  input  logic [255:0] port_rdata
);

  assign xfer_ack = 1'b0;
  assign xfer_rdata = '0;
  assign enable = 1'b0;
  assign port_req = 1'b0;
  assign port_we = 1'b0;
  assign port_row = '0;
  assign port_wdata = '0;

endmodule
