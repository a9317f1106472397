module tagger_wmem (
  input  logic         clk,
  input  logic         rst_n_core,

  // engine read
  input  logic         seq_rd_en,
  input  logic [5:0]   seq_rd_addr,

  // register port access
  input  logic         port_req,
  input  logic         port_we,
  input  logic [5:0]   port_row,
  input  logic [255:0] port_wdata,
  output logic         port_done,
  output logic [255:0] port_rdata,

  // weight broadcast hub
  output logic [255:0] w_word_hub
);

  assign port_done = 1'b0;
  assign port_rdata = '0;
  assign w_word_hub = '0;

endmodule
