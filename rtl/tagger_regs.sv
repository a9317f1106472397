// Register file of the core, behind the clk side of the register port. Each
// synchronized request is served exactly once: a register access
// acknowledges in the next cycle, a weight memory access after the SRAM has
// answered. The acknowledge falls once the synchronized request has fallen.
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

  import tagger_sched_pkg::*;

  localparam logic [15:0] ADDR_CAP = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_DROPS = 16'h0003;
  localparam logic [6:0] WMEM_PAGE = 7'h08;

  localparam logic [31:0] CAP_VALUE = {7'd0, 9'(LAT), 8'(I), 8'(LANES)};

  logic        req_sync;
  logic [4:0]  settle_count;
  logic        settled;
  logic        sram_wait;
  logic [2:0]  sram_word;

  logic        serve;
  logic        sel_cap;
  logic        sel_ctrl;
  logic        sel_status;
  logic        sel_drops;
  logic        sel_wmem;
  logic [2:0]  wmem_word;
  logic        wmem_stage;
  logic        wmem_sram;
  logic        refused;

  logic        flag_overrun;
  logic        flag_protocol;
  logic        flag_refused;
  logic [15:0] drops_overrun;
  logic [15:0] drops_protocol;
  logic [31:0] status_value;
  logic [31:0] read_value;

  logic        clear_overrun;
  logic        clear_protocol;
  logic        clear_refused;
  logic        clear_drops;
  logic        set_refused;

  logic [7:0][31:0] staging;

  tagger_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (xfer_req),
    .q   (req_sync)
  );

  // Hold off accesses for 32 cycles after the core reset. A reset can cut an
  // acknowledge that the cfg side is about to sample, and the read data must
  // stay unchanged until that sample has been taken.
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  assign settled = &settle_count;

  // address decode
  assign serve = req_sync && !xfer_ack && !sram_wait && settled;
  assign sel_cap = xfer_addr == ADDR_CAP;
  assign sel_ctrl = xfer_addr == ADDR_CTRL;
  assign sel_status = xfer_addr == ADDR_STATUS;
  assign sel_drops = xfer_addr == ADDR_DROPS;
  assign sel_wmem = xfer_addr[15:9] == WMEM_PAGE;
  assign wmem_word = xfer_addr[2:0];
  assign wmem_stage = sel_wmem && xfer_we && wmem_word != 3'd7;
  assign wmem_sram = sel_wmem && !wmem_stage;
  assign refused = enable || busy;

  // handshake and SRAM request
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      xfer_ack <= 1'b0;
      sram_wait <= 1'b0;
      port_req <= 1'b0;
    end else begin
      port_req <= 1'b0;
      if (serve) begin
        if (wmem_sram && !refused) begin
          sram_wait <= 1'b1;
          port_req <= 1'b1;
        end else begin
          xfer_ack <= 1'b1;
        end
      end else if (sram_wait && port_done) begin
        sram_wait <= 1'b0;
        xfer_ack <= 1'b1;
      end else if (xfer_ack && !req_sync) begin
        xfer_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      port_we <= xfer_we;
      port_row <= xfer_addr[8:3];
      sram_word <= wmem_word;
    end
  end

  // staging register, cleared by neither reset
  always_ff @(posedge clk) begin
    if (serve && sel_wmem && xfer_we) begin
      staging[wmem_word] <= xfer_wdata;
    end
  end

  assign port_wdata = staging;

  // read data
  assign status_value = {28'd0, flag_refused, flag_protocol, flag_overrun, busy};

  always_comb begin
    read_value = '0;
    if (sel_cap) begin
      read_value = CAP_VALUE;
    end
    if (sel_ctrl) begin
      read_value = {31'd0, enable};
    end
    if (sel_status) begin
      read_value = status_value;
    end
    if (sel_drops) begin
      read_value = {drops_protocol, drops_overrun};
    end
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      if (xfer_we || sel_wmem) begin
        xfer_rdata <= '0;
      end else begin
        xfer_rdata <= read_value;
      end
    end else if (sram_wait && port_done && !port_we) begin
      xfer_rdata <= port_rdata[32*sram_word +: 32];
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      enable <= 1'b0;
    end else if (serve && sel_ctrl && xfer_we) begin
      enable <= xfer_wdata[0];
    end
  end

  // status flags, a set in the same cycle wins over the clear
  assign clear_overrun = serve && sel_status && xfer_we && xfer_wdata[1];
  assign clear_protocol = serve && sel_status && xfer_we && xfer_wdata[2];
  assign clear_refused = serve && sel_status && xfer_we && xfer_wdata[3];
  assign set_refused = serve && wmem_sram && refused;

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      flag_overrun <= 1'b0;
      flag_protocol <= 1'b0;
      flag_refused <= 1'b0;
    end else begin
      flag_overrun <= (flag_overrun && !clear_overrun) || overrun_drop;
      flag_protocol <= (flag_protocol && !clear_protocol) || protocol_drop || protocol_flag;
      flag_refused <= (flag_refused && !clear_refused) || set_refused;
    end
  end

  // drop counters, a write clears them and wins over a drop
  assign clear_drops = serve && sel_drops && xfer_we;

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      drops_overrun <= '0;
      drops_protocol <= '0;
    end else if (clear_drops) begin
      drops_overrun <= '0;
      drops_protocol <= '0;
    end else begin
      if (overrun_drop && !(&drops_overrun)) begin
        drops_overrun <= drops_overrun + 16'd1;
      end
      if (protocol_drop && !(&drops_protocol)) begin
        drops_protocol <= drops_protocol + 16'd1;
      end
    end
  end

endmodule
