module tagger_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n_sync,

  // register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // transfer to the core
  output logic        xfer_req,
  output logic        xfer_we,
  output logic [15:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata
);

  assign cfg_ack = 1'b0;
  assign cfg_rdata = '0;
  assign xfer_req = 1'b0;
  assign xfer_we = 1'b0;
  assign xfer_addr = '0;
  assign xfer_wdata = '0;

endmodule
