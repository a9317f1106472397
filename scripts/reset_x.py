#!/usr/bin/env python3
"""Four-state run of the RTL top from X through both resets at their minimum lengths."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

# Minimum reset lengths (Interface, Resets), and how long to watch after them
CORE_RESET_CYCLES = 16
PORT_RESET_CYCLES = 4
WATCH_CYCLES = 200
TILES = 16

TOP_SIGNALS = [
    "tag_valid", "cfg_ack", "rst_n_core", "cfg_rst_n_sync", "tile_rst_n",
    "u_cfg_port.xfer_req",
    "u_regs.xfer_ack", "u_regs.port_req", "u_regs.sram_wait", "u_regs.enable",
    "u_regs.flag_overrun", "u_regs.flag_protocol", "u_regs.flag_refused",
    "u_input.beat_valid", "u_input.enable_prev", "u_input.jet_state",
    "u_input.overrun_drop", "u_input.protocol_drop", "u_input.protocol_flag",
    "u_seq.sq_running", "u_seq.sq_valid", "u_seq.sq_admit", "u_seq.sq_busy", "u_seq.seq_rd_en",
    "u_exchange.xc_k_sel", "u_exchange.xc_v_sel", "u_exchange.xc_x_sel",
    "u_exchange.xc_k_step", "u_exchange.xc_v_step", "u_exchange.xc_x_step",
    "u_head.hd8_mode", "u_head.hd9_mode", "u_head.hd10_mode", "u_head.hd11_proj", "u_head.hd12_valid",
    "u_output.entry_valid", "u_output.pop",
]

TILE_SIGNALS = [
    "reset_n",
    "u_ctrl.ct_flags", "u_ctrl.ct_pv", "u_ctrl.ct_cload", "u_ctrl.ct_pidb0", "u_ctrl.ct_pidb1",
    "u_ctrl.ct_constld", "u_ctrl.ct_smx", "u_ctrl.ct_aw", "u_ctrl.ct_xload",
    "u_ctrl.ln1_flags", "u_ctrl.ln2_flags", "u_ctrl.ln3_flags", "u_ctrl.ln4_flags",
    "u_ctrl.ln5_wr_o", "u_ctrl.ln3_score_we",
    "u_pair.pr1_valid", "u_pair.pr2_valid", "u_pair.pr3_valid", "u_pair.pr4_valid", "u_pair.pr5_valid",
    "u_pair.pr6_valid", "u_pair.pr7_valid", "u_pair.pr8_valid", "u_pair.pr9_valid",
    "u_softmax.sm0_last_valid", "u_softmax.st_row_live",
    "u_softmax.sm1_valid", "u_softmax.sm2_valid", "u_softmax.sm3_valid", "u_softmax.aw1_valid",
]


def fail(message):
    sys.stdout.flush()
    print("reset from X: " + message, file=sys.stderr)
    sys.exit(1)


def bench(signals, path):
    checks = []
    for number, signal in enumerate(signals):
        checks.append("      if ($isunknown(dut.%s)) begin\n"
                      "        if (!seen[%d]) $display(\"X after reset: %s, cycle %%0d after both resets\", checked);\n"
                      "        seen[%d] = 1'b1;\n"
                      "      end" % (signal, number, signal, number))
    text = f"""`timescale 1ns/1ps
module reset_x_tb;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic watching = 1'b0;
  logic [{len(signals) - 1}:0] seen = '0;
  int checked = 0;

  tagger dut (
    .clk (clk), .rst_n (rst_n),
    .cin_valid (1'b0), .cin_first (1'b0), .cin_data ('0),
    .tag_valid (), .tag_jet (), .tag_score (),
    .cfg_clk (cfg_clk), .cfg_rst_n (cfg_rst_n),
    .cfg_req (1'b0), .cfg_we (1'b0), .cfg_addr ('0), .cfg_wdata ('0),
    .cfg_ack (), .cfg_rdata (),
    .scan_en (1'b0), .scan_in ('0), .scan_out ()
  );

  always #0.5 clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;

  // Both resets at their minimum lengths, from the first edge
  initial begin
    repeat ({PORT_RESET_CYCLES}) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
  end

  initial begin
    repeat ({CORE_RESET_CYCLES}) @(posedge clk);
    rst_n <= 1'b1;
    wait (cfg_rst_n);
    watching <= 1'b1;
    repeat ({WATCH_CYCLES}) @(posedge clk);
    if (seen != '0) $error("control signals X after reset");
    $display("reset from X: %0d signals checked on %0d cycles, %0d X", $bits(seen), checked, $countones(seen));
    $finish;
  end

  // Sampled between rising edges once both resets have ended
  always @(negedge clk) begin
    if (watching) begin
      checked++;
{chr(10).join(checks)}
    end
  end
endmodule
"""
    with open(path, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="four-state simulator command, taking -f and --top")
    parser.add_argument("--design", required=True, help="design file listing the RTL (designs/tagger.json)")
    parser.add_argument("--model", action="append", default=[], help="behavioural models of macros")
    parser.add_argument("--build", required=True)
    parser.add_argument("--list", action="store_true", help="print the RTL and models, one a line, and run nothing")
    args = parser.parse_args()

    try:
        files = json.load(open(args.design))["files"]
    except (OSError, ValueError, KeyError) as error:
        fail("unreadable design file: %s" % error)
    for path in files + args.model:
        if not os.path.exists(path):
            fail("missing input " + path)
    if args.list:
        print("\n".join(files + args.model))
        return
    os.makedirs(args.build, exist_ok=True)

    signals = list(TOP_SIGNALS)
    for tile in range(TILES):
        signals += ["u_tile_%d.%s" % (tile, signal) for signal in TILE_SIGNALS]
    tb = os.path.join(args.build, "reset_x_tb.sv")
    bench(signals, tb)
    file_list = os.path.join(args.build, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(files + args.model + [tb]) + "\n")

    log = os.path.join(args.build, "run.log")
    command = shlex.split(args.simulator) + ["-f", file_list, "--top", "reset_x_tb"]
    with open(log, "w") as out:
        status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT)
    text = open(log).read()
    for line in re.findall(r"^X after reset: .*$", text, re.M)[:10]:
        print(line)
    summary = re.search(r"^reset from X: (\d+) signals checked on (\d+) cycles, (\d+) X$", text, re.M)
    if not summary:
        fail("the simulator exited with %d and no summary, see %s\n%s" % (status, log, "\n".join(text.splitlines()[-10:])))
    signals_checked, cycles, unknown = (int(value) for value in summary.groups())
    if signals_checked != len(signals) or cycles < 1:
        fail("checked %d of %d signals on %d cycles" % (signals_checked, len(signals), cycles))
    if status or unknown:
        fail("%d of %d control signals X after reset (simulator exit %d), see %s" % (unknown, len(signals), status, log))
    print("reset from X: %d control signals known on every one of %d cycles after %d clk and %d cfg_clk cycles of reset"
          % (len(signals), cycles, CORE_RESET_CYCLES, PORT_RESET_CYCLES))


if __name__ == "__main__":
    main()
