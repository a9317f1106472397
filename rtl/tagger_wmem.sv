// Weight SRAM wrapper with the hub register of the weight broadcast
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

  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [255:0] sram_rdata;

  // A register port access is only issued while the engine is idle, so it
  // takes the SRAM if the two ever meet.
  assign sram_ce = port_req || seq_rd_en;
  assign sram_we = port_req && port_we;
  assign sram_addr = port_req ? port_row : seq_rd_addr;

  fakeram7_64x256 u_sram (
    .clk     (clk),
    .ce_in   (sram_ce),
    .we_in   (sram_we),
    .addr_in (sram_addr),
    .wd_in   (port_wdata),
    .rd_out  (sram_rdata)
  );

  // port answer
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      port_done <= 1'b0;
    end else begin
      port_done <= port_req;
    end
  end

  assign port_rdata = sram_rdata;

  // broadcast hub
  always_ff @(posedge clk) begin
    w_word_hub <= sram_rdata;
  end

endmodule
