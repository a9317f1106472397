// West port of the tagger. Beats are registered at the pins, assembled into
// one of two jet buffers and checked against the spacing and protocol rules.
// A buffered jet is offered to the sequencer three cycles after its last beat
// and, once admitted, its constituents stand on c_own_all until the next
// admission and are passed out one a cycle on c_bus_src after cpass.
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

  import tagger_sched_pkg::*;

  localparam int SPACING_W = $clog2(I + 1);
  localparam logic [SPACING_W-1:0] SPACING_FULL = SPACING_W'(I);

  typedef enum logic [1:0] {
    JET_NONE,
    JET_KEEP,
    JET_DROP,
    JET_SKIP
  } jet_state_t;

  logic         beat_valid;
  logic         beat_first;
  logic [147:0] beat_data;
  logic         enable_prev;

  jet_state_t   jet_state;
  logic [1:0]   beat_index;
  logic [SPACING_W-1:0] since_accept;
  logic [7:0]   jet_number;

  logic [1:0]            buf_valid;
  logic [1:0]            buf_ripe;
  logic [1:0][7:0]       buf_tag;
  logic [1:0][9:0]       buf_deadline;
  logic [1:0][15:0][36:0] buf_const;
  logic                  buf_write;
  logic                  buf_read;

  logic jet_open;
  logic starting;
  logic spacing_ok;
  logic start_keep;
  logic last_beat;
  logic commit;
  logic cut_short;
  logic gap;
  logic take_admit;

  logic       pass_active;
  logic [3:0] pass_index;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= cin_valid;
      beat_first <= cin_first;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= cin_data;
  end

  // A beat is judged one cycle after it was on the pins, so it is compared
  // with the enable of that earlier cycle. A CTRL write then takes effect at
  // the end of the cycle in which it is made.
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      enable_prev <= 1'b0;
    end else begin
      enable_prev <= enable;
    end
  end

  // time base
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      now <= '0;
    end else begin
      now <= now + 10'd1;
    end
  end

  // beat classification
  assign jet_open = jet_state != JET_NONE;
  assign starting = beat_valid && beat_first && enable_prev;
  assign spacing_ok = since_accept == SPACING_FULL;
  assign start_keep = starting && spacing_ok && !buf_valid[buf_write];
  assign last_beat = jet_open && beat_valid && !beat_first && beat_index == 2'd3;
  assign commit = last_beat && jet_state == JET_KEEP;
  assign cut_short = jet_open && beat_valid && beat_first;
  assign gap = jet_open && !beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      jet_state <= JET_NONE;
      beat_index <= '0;
    end else if (beat_valid && beat_first) begin
      beat_index <= 2'd1;
      if (!enable_prev) begin
        jet_state <= JET_SKIP;
      end else if (start_keep) begin
        jet_state <= JET_KEEP;
      end else begin
        jet_state <= JET_DROP;
      end
    end else if (jet_open && beat_valid) begin
      beat_index <= beat_index + 2'd1;
      if (beat_index == 2'd3) begin
        jet_state <= JET_NONE;
      end
    end else if (gap) begin
      jet_state <= JET_NONE;
    end
  end

  // drop events
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      overrun_drop <= 1'b0;
      protocol_drop <= 1'b0;
      protocol_flag <= 1'b0;
    end else begin
      overrun_drop <= starting && !start_keep;
      protocol_drop <= (cut_short || gap) && jet_state == JET_KEEP;
      protocol_flag <= ((cut_short || gap) && jet_state == JET_DROP)
                     || (beat_valid && !beat_first && !jet_open && enable_prev);
    end
  end

  // Spacing from the start of the last accepted jet. The count restarts only
  // when a jet completes, so a dropped jet never moves the reference.
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      since_accept <= SPACING_FULL;
    end else if (commit) begin
      since_accept <= SPACING_W'(4);
    end else if (!spacing_ok) begin
      since_accept <= since_accept + 1'b1;
    end
  end

  // jet number
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      jet_number <= '0;
    end else if (starting) begin
      jet_number <= jet_number + 8'd1;
    end
  end

  // Two-jet buffer. A kept jet is written straight into the free entry beat
  // by beat, and the entry becomes valid with its last beat.
  assign take_admit = admit && jet_ready;

  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      buf_valid <= '0;
      buf_write <= 1'b0;
      buf_read <= 1'b0;
    end else begin
      if (commit) begin
        buf_valid[buf_write] <= 1'b1;
        buf_write <= !buf_write;
      end
      if (take_admit) begin
        buf_valid[buf_read] <= 1'b0;
        buf_read <= !buf_read;
      end
    end
  end

  // A jet is ready from the cycle after its entry became valid, so the
  // sequencer, which decides one cycle ahead of the frame start, admits it
  // at the first frame start three or more cycles after its last beat.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (commit && buf_write == 1'(e)) begin
        buf_ripe[e] <= 1'b0;
      end else begin
        buf_ripe[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_keep) begin
      buf_tag[buf_write] <= jet_number;
    end
    if (commit) begin
      buf_deadline[buf_write] <= now + 10'(LAT);
    end
  end

  always_ff @(posedge clk) begin
    if (start_keep) begin
      buf_const[buf_write][3:0] <= beat_data;
    end else if (jet_state == JET_KEEP && beat_valid && !beat_first) begin
      // Constant slices: one synthesis front end lost the indexed form.
      case (beat_index)
        2'd1: buf_const[buf_write][7:4] <= beat_data;
        2'd2: buf_const[buf_write][11:8] <= beat_data;
        default: buf_const[buf_write][15:12] <= beat_data;
      endcase
    end
  end

  assign jet_ready = buf_valid[buf_read] && buf_ripe[buf_read];
  assign admit_tag = buf_tag[buf_read];
  assign admit_deadline = buf_deadline[buf_read];
  assign busy_in = (|buf_valid) || jet_state == JET_KEEP || starting;

  // own constituents of the admitted jet
  always_ff @(posedge clk) begin
    if (take_admit) begin
      c_own_all <= buf_const[buf_read];
    end
  end

  // constituent pass, constituent j in cycle n+1+j
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      pass_active <= 1'b0;
      pass_index <= '0;
    end else if (cpass) begin
      pass_active <= 1'b1;
      pass_index <= 4'd1;
    end else if (pass_active) begin
      pass_index <= pass_index + 4'd1;
      if (pass_index == 4'd15) begin
        pass_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cpass) begin
      c_bus_src <= c_own_all[0];
    end else if (pass_active) begin
      c_bus_src <= c_own_all[pass_index];
    end
  end

endmodule
