// The cfg_clk side of the register port. A request from the master is
// captured into the xfer_* registers and raised as a four-phase level towards
// the core, whose acknowledge comes back through a synchronizer. The request
// to the core falls on the edge at which the port takes that acknowledge and
// raises cfg_ack, whatever the master then does with cfg_req, so a core reset
// alone can never find a request that was already served still up and serve
// it again. cfg_ack stays up until the master lowers cfg_req. Read data is a
// clk-domain register that is stable while the acknowledge is up, so it is
// sampled here only after the synchronized acknowledge has been seen.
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

  logic ack_sync;
  logic port_idle;
  logic start;
  logic done;
  logic release_ack;

  tagger_sync #(.WIDTH(1)) u_ack_sync (
    .clk (cfg_clk),
    .d   (xfer_ack),
    .q   (ack_sync)
  );

  // A new transfer waits until the core has dropped its acknowledge, which
  // follows the fall of the request at done, and also covers the return to
  // idle after a reset of this side alone.
  assign port_idle = !xfer_req && !cfg_ack;
  assign start = port_idle && cfg_req && !ack_sync;
  assign done = xfer_req && !cfg_ack && ack_sync;
  assign release_ack = cfg_ack && !cfg_req;

  // handshake state
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync) begin
      xfer_req <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      if (start) begin
        xfer_req <= 1'b1;
      end else if (done) begin
        xfer_req <= 1'b0;
      end

      if (done) begin
        cfg_ack <= 1'b1;
        cfg_rdata <= xfer_rdata;
      end else if (release_ack) begin
        cfg_ack <= 1'b0;
        cfg_rdata <= '0;
      end
    end
  end

  // The request fields have no reset. The core may still be sampling them
  // for a short time after this side is reset, so they change only when a
  // new transfer starts.
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      xfer_we <= cfg_we;
      xfer_addr <= cfg_addr;
      xfer_wdata <= cfg_wdata;
    end
  end

endmodule
