// East port of the tagger. Every admitted jet gets an entry with its number
// and release time, the class head fills in the scores in the same order,
// and the oldest entry is driven onto the port registers at its deadline.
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

  import tagger_sched_pkg::*;

  localparam int DEPTH = (LAT + I - 1) / I + 1;
  localparam int PTR_W = $clog2(DEPTH);
  localparam logic [PTR_W-1:0] PTR_LAST = PTR_W'(DEPTH - 1);

  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0]        entry_scored;
  logic [DEPTH-1:0][7:0]   entry_tag;
  logic [DEPTH-1:0][9:0]   entry_release;
  logic [DEPTH-1:0][31:0]  entry_score;

  logic [PTR_W-1:0] push_ptr;
  logic [PTR_W-1:0] score_ptr;
  logic [PTR_W-1:0] pop_ptr;

  logic push;
  logic fill;
  logic due;
  logic pop;

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_LAST) ? '0 : ptr + 1'b1;
  endfunction

  assign push = admit && !entry_valid[push_ptr];
  assign fill = head_valid && entry_valid[score_ptr] && !entry_scored[score_ptr];

  // The deadline is compared two cycles ahead and registered, so the port
  // registers are loaded from a plain pointer multiplexer at the edge that
  // starts the deadline cycle. Scores arrive at least three cycles before.
  assign due = entry_valid[pop_ptr] && entry_release[pop_ptr] == now;

  // entry state and pointers
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      entry_valid <= '0;
      entry_scored <= '0;
      push_ptr <= '0;
      score_ptr <= '0;
      pop_ptr <= '0;
      pop <= 1'b0;
    end else begin
      pop <= due && !pop;
      if (push) begin
        entry_valid[push_ptr] <= 1'b1;
        entry_scored[push_ptr] <= 1'b0;
        push_ptr <= next_ptr(push_ptr);
      end
      if (fill) begin
        entry_scored[score_ptr] <= 1'b1;
      end
      if (pop) begin
        entry_valid[pop_ptr] <= 1'b0;
        pop_ptr <= next_ptr(pop_ptr);
      end
      if (fill || (pop && score_ptr == pop_ptr)) begin
        score_ptr <= next_ptr(score_ptr);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_tag[push_ptr] <= admit_tag;
      entry_release[push_ptr] <= admit_deadline - 10'd2;
    end
    if (fill) begin
      entry_score[score_ptr] <= head_score;
    end
  end

  // east port registers
  always_ff @(posedge clk) begin
    if (!rst_n_core) begin
      tag_valid <= 1'b0;
      tag_jet <= '0;
      tag_score <= '0;
    end else if (pop) begin
      tag_valid <= 1'b1;
      tag_jet <= entry_tag[pop_ptr];
      tag_score <= entry_score[pop_ptr];
    end else begin
      tag_valid <= 1'b0;
      tag_jet <= '0;
      tag_score <= '0;
    end
  end

  assign busy_out = |entry_valid;

endmodule
