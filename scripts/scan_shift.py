#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a gate-level netlist."""

import argparse
import collections
import hashlib
import os
import re
import subprocess
import sys

LIBRARY_GROUPS = ["SEQ_{vt}VT_TT_nldm_220123.lib", "AO_{vt}VT_TT_nldm_211120.lib.gz",
                  "INVBUF_{vt}VT_TT_nldm_220122.lib.gz", "OA_{vt}VT_TT_nldm_211120.lib.gz",
                  "SIMPLE_{vt}VT_TT_nldm_211120.lib.gz"]
CLOCK_GATE_MODEL = "tb/cells/icg_model.sv"
CLOCK_GATE_BASE = "ICGx1_ASAP7_75t_L"
EXTRA_CYCLES = 64


def fail(message):
    print("scan shift: " + message)
    sys.exit(1)


def run(command, log):
    with open(log, "w") as out:
        status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT)
    if status:
        tail = open(log).read().splitlines()[-15:]
        fail("%s exited with %d, see %s\n%s" % (command[0], status, log, "\n".join(tail)))


def chain_lengths(path):
    lengths = collections.Counter()
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            lengths[int(words[0])] += 1
        elif words:
            fail("unreadable line in %s: %s" % (path, line.strip()))
    if not lengths:
        fail("%s lists no scan flops" % path)
    return [lengths[chain] for chain in range(max(lengths) + 1)]


def module_ports(netlist, name):
    """Direction and width of each port of a module in a written netlist."""
    text = open(netlist).read()
    match = re.search(r"^module %s\s*\((.*?)\);(.*?)^endmodule" % re.escape(name), text, re.M | re.S)
    if not match:
        fail("module %s is not in %s" % (name, netlist))
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*;", match.group(2), re.M):
        width = int(declaration.group(3)) - int(declaration.group(4)) + 1 if declaration.group(2) else 1
        ports[declaration.group(5)] = (declaration.group(1), width)
    return ports


def cell_models(platform, build, netlists):
    """Behavioural cell models written from the kit's Liberty files, and clock gate wrappers."""
    libraries = []
    for vt in ("L", "SL"):
        for group in LIBRARY_GROUPS:
            path = os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_" + group.format(vt=vt))
            if not os.path.exists(path):
                fail("missing Liberty file " + path)
            libraries.append(path)
    models = os.path.join(build, "cells.v")
    script = "".join("read_liberty -ignore_miss_func %s; " % path for path in libraries)
    run(["yosys", "-q", "-p", script + "write_verilog -noattr " + models], os.path.join(build, "cells.log"))

    # The Liberty files give no function for clock gates, so every size of
    # the kit's gate is mapped onto the one model the bench holds.
    gates = set()
    for netlist in netlists:
        gates.update(re.findall(r"^\s*(ICG\w+)\s", open(netlist).read(), re.M))
    wrappers = os.path.join(build, "clock_gates.v")
    with open(wrappers, "w") as out:
        for gate in sorted(gates - {CLOCK_GATE_BASE}):
            out.write("module %s (output GCLK, input ENA, input SE, input CLK);\n" % gate)
            out.write("  %s gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n" % CLOCK_GATE_BASE)
            out.write("endmodule\n")
    return [models, wrappers, CLOCK_GATE_MODEL]


OUTPUT_PINS = {"QN", "Q", "Y", "GCLK", "H", "L", "CON", "SN"}


def scan_cone(netlist, module, path):
    """The part of a block's netlist that its scan outputs see in shift mode.

    Scan flops keep SI, SE and CLK, clock gates CLK and SE, every other
    cell all its inputs. D and the gate enables are tied low, since scan_en
    holds them off, so the block's logic drops out of the build.
    """
    text = open(netlist).read()
    match = re.search(r"^(module %s\s*\(.*?\);)(.*?)^endmodule" % re.escape(module), text, re.M | re.S)
    if not match:
        fail("module %s is not in %s" % (module, netlist))
    declarations = []
    instances = []
    for statement in match.group(2).split(";"):
        body = statement.strip()
        if not body:
            continue
        if re.match(r"(input|output|wire|inout)\b", body):
            declarations.append(body)
            continue
        if body.startswith("assign"):
            fail("unexpected assign in %s: %s" % (netlist, body[:80]))
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", body, re.S)
        if not instance:
            fail("unreadable statement in %s: %s" % (netlist, body[:80]))
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", instance.group(3), re.S)}
        instances.append((instance.group(1), instance.group(2), pins))

    drivers = {}
    for number, (cell, name, pins) in enumerate(instances):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = number
    kept = set()
    pending = [net for net in drivers if net.startswith("scan_out[")]
    if not pending:
        fail("no scan output is driven in " + netlist)
    while pending:
        net = pending.pop()
        number = drivers.get(net)
        if number is None or number in kept:
            continue
        kept.add(number)
        cell, name, pins = instances[number]
        if cell.startswith("SDF"):
            followed = ("SI", "SE", "CLK")
        elif cell.startswith("ICG"):
            followed = ("CLK", "SE")
        else:
            followed = [pin for pin in pins if pin not in OUTPUT_PINS]
        pending.extend(pins[pin] for pin in followed if pins.get(pin))

    with open(path, "w") as out:
        out.write(match.group(1) + "\n")
        for declaration in declarations:
            out.write(" %s;\n" % declaration)
        for number in sorted(kept):
            cell, name, pins = instances[number]
            connections = []
            for pin, net in pins.items():
                if (cell.startswith("SDF") and pin == "D") or (cell.startswith("ICG") and pin == "ENA"):
                    net = "1'b0"
                connections.append(".%s(%s)" % (pin, net))
            out.write(" %s %s (%s);\n" % (cell, name + " " if name.startswith("\\") else name, ", ".join(connections)))
        out.write("endmodule\n")
    flops = sum(instances[number][0].startswith("SDF") for number in kept)
    print("scan cone of %s: %d of %d cells, %d scan flops" % (module, len(kept), len(instances), flops))
    return path


def bench(top, ports, clocks, chains, path):
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in clocks:
            connections.append(".%s(clk)" % name)
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(".%s(%d'd0)" % (name, width))
        else:
            connections.append(".%s()" % name)
    if ports.get("scan_in", (None, 0))[1] != chains or ports.get("scan_out", (None, 0))[1] != chains:
        fail("%s has no %d-bit scan_in and scan_out" % (top, chains))
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  logic [31:0] state = 32'h1234_5679;
  int cycle = 0;
  int cycles = 0;
  int length [CHAINS];

  {top} dut ({", ".join(connections)});

  // 100 MHz shift clock
  always #5 clk = ~clk;

  // Drive and sample between rising edges
  always @(negedge clk) begin
    if (cycle < cycles) seen[cycle] = scan_out;
    state <= {{state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]}};
    scan_in <= state[CHAINS-1:0] ^ state[31:32-CHAINS];
    if (cycle < cycles) sent[cycle] = state[CHAINS-1:0] ^ state[31:32-CHAINS];
    cycle <= cycle + 1;
  end

  // One line for each chain
  final begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int ones;
      int best_delay;
      int best_errors;
      logic polarity;
      polarity = seen[length[chain] + 1][chain] ^ sent[1][chain];
      errors = 0;
      ones = 0;
      for (int t = 1; t + length[chain] + 1 < cycles; t++) begin
        if ((seen[t + length[chain]][chain] ^ polarity) !== sent[t][chain]) errors++;
        if (sent[t][chain]) ones++;
      end
      best_delay = length[chain];
      best_errors = errors;
      for (int delay = length[chain] - 8; delay <= length[chain] + 8; delay++) begin
        int misses;
        misses = 0;
        if (delay < 1) continue;
        for (int t = 1; t + delay + 1 < cycles; t++) begin
          if ((seen[t + delay][chain] ^ seen[1 + delay][chain] ^ sent[1][chain]) !== sent[t][chain]) misses++;
        end
        if (misses < best_errors) begin
          best_errors = misses;
          best_delay = delay;
        end
      end
      $display("chain %0d length %0d polarity %0d errors %0d ones %0d best_delay %0d best_errors %0d",
               chain, length[chain], polarity, errors, ones, best_delay, best_errors);
    end
  end

  // Chain lengths and the run length come as plusargs, so that a new
  // stitching record needs no new build.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no cycle count");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) $fatal(1, "no length for chain %0d", chain);
      if (2 * length[chain] + 16 > cycles) $fatal(1, "chain %0d is too long for %0d cycles", chain, cycles);
    end
    sent = new[cycles];
    seen = new[cycles];
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    $finish;
  end
endmodule
"""
    with open(path, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist first")
    parser.add_argument("--model", action="append", default=[], help="behavioural models of macros")
    parser.add_argument("--chains", required=True, help="the stitching record, 'chain flop' a line")
    parser.add_argument("--inner-chains", help="a tile's stitching record, for chains through tiles")
    parser.add_argument("--tiles-per-chain", type=int, default=0)
    parser.add_argument("--through", type=int, default=0, help="chains 0..N-1 run through tiles")
    parser.add_argument("--cone", action="append", default=[],
                        help="a module of the later netlists to take as its scan cone alone")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    for path in args.netlist + args.model + [args.chains, CLOCK_GATE_MODEL]:
        if not os.path.exists(path):
            fail("missing input " + path)
    os.makedirs(args.build, exist_ok=True)

    # Expected lengths: the chain's own flops, and those of the tiles it threads
    lengths = chain_lengths(args.chains)
    if args.inner_chains:
        inner = sum(chain_lengths(args.inner_chains))
        for chain in range(args.through):
            lengths[chain] += args.tiles_per_chain * inner

    # Blocks inside the top can go in as their scan cones, which keeps the
    # build small while their chains stay as their own netlists have them.
    netlists = [args.netlist[0]]
    for netlist in args.netlist[1:]:
        cones = [module for module in args.cone if re.search(r"^module %s\b" % module, open(netlist).read(), re.M)]
        if cones:
            netlist = scan_cone(netlist, cones[0], os.path.join(args.build, cones[0] + "_scan_cone.v"))
        netlists.append(netlist)
    args.netlist = netlists

    ports = module_ports(args.netlist[0], args.top)
    models = cell_models(platform, args.build, args.netlist)
    tb = os.path.join(args.build, "scan_shift_tb.sv")
    bench(args.top, ports, args.clock, len(lengths), tb)

    # The build is kept while its sources and options are unchanged.
    objects = os.path.join(args.build, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps",
               "--output-split", "20000", "-MAKEFLAGS", "OPT_FAST=-O1",
               "--top-module", "scan_shift_tb", "-Mdir", objects, "-o", "scan_shift",
               tb] + models + args.model + args.netlist
    digest = hashlib.sha256(" ".join(command).encode())
    for path in [tb] + models + args.model + args.netlist:
        digest.update(open(path, "rb").read())
    stamp = os.path.join(args.build, "build.sha256")
    binary = os.path.join(objects, "scan_shift")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        print("build unchanged, reused")
    else:
        if os.path.exists(stamp):
            os.remove(stamp)
        run(command, os.path.join(args.build, "build.log"))
        with open(stamp, "w") as out:
            out.write(digest.hexdigest())

    cycles = 2 * max(lengths) + EXTRA_CYCLES
    plusargs = ["+cycles=%d" % cycles] + ["+length%d=%d" % (chain, length) for chain, length in enumerate(lengths)]
    log = os.path.join(args.build, "run.log")
    run([binary, "+verilator+rand+reset+2"] + plusargs, log)

    # Every chain must give back the pattern after exactly its length,
    # inverted once for each flop.
    results = {}
    for line in open(log):
        match = re.match(r"chain (\d+) length (\d+) polarity (\d+) errors (\d+) ones (\d+) "
                         r"best_delay (\d+) best_errors (\d+)", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if sorted(results) != list(range(len(lengths))):
        fail("the simulation reported chains %s of %d, see %s" % (sorted(results), len(lengths), log))
    problems = 0
    for chain, (length, polarity, errors, ones, best_delay, best_errors) in sorted(results.items()):
        good = errors == 0 and polarity == length % 2 and 0 < ones < cycles
        note = ""
        if errors:
            note = ", %d bits wrong; nearest fit after %d cycles with %d wrong" % (errors, best_delay, best_errors)
        elif polarity != length % 2:
            note = ", polarity %d where %d flops give %d" % (polarity, length, length % 2)
        outcome = "pattern out after %d cycles, %s" % (length, "inverted" if polarity else "true")
        if errors:
            outcome = "pattern not out after %d cycles" % length
        print("chain %d: %d flops, %s%s" % (chain, length, outcome, note))
        problems += not good
    if problems:
        fail("%d of %d chains fail" % (problems, len(results)))
    print("scan shift: %d chains of %s, %d to %d flops, every pattern out after exactly its chain length"
          % (len(results), args.top, min(lengths), max(lengths)))


if __name__ == "__main__":
    main()
