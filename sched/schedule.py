#!/usr/bin/env python3
"""Frame schedule of the jet tagger.

Builds the modulo reservation table of one jet's work for a given lane
count, writes the sequencer's program, the weight-memory map and the
derived constants, and proves by enumeration that jets started at any
admissible spacing never meet on a shared resource.
"""

import argparse
import json
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

# Pipeline depths (Microarchitecture page)
PROJ_READY = 5          # projection result readable as an operand
VSUM_READY = 6          # value sum readable after its last term
SCORE_WRITTEN = 4       # score in the row, cycles after issue
BIAS_READ = 3           # the S op reads its pair bias in its ln4 stage
D_PAIR = 10             # pair store readable after pv
SMX_AFTER_SCORE = 4     # smx after the last score issue
AW_AFTER_SMX = 4        # first weight after smx
AW_LEAD = 2             # weight generated two cycles before its VS op
GATHER_TO_OP = 5        # key or value j issues at gather + 5 + j
CHAIN_BUSY = 17         # a gather chain drains in 17 cycles
PASS_TO_PV = 5          # constituent j reaches the pair unit at cpass + 5 + j
CLOAD_MIN = 5           # own constituents at the tiles
CPASS_MIN = 1
XLOAD_TO_XGATHER = 1
HEAD_ROW0 = 44          # head projection row k at xgather + 44 + k
HEAD_DONE = 52          # head scores ready at xgather + 52
OUT_MARGIN = 3          # release pipeline after the head
WAIT_MAX_EXTRA = 2      # a jet waits at most I + 2 cycles
LAG_W = 3

OPS = ["NOP", "EMB", "Q1", "K1", "V1", "O1", "Q2", "K2", "V2", "O2",
       "CLS", "S1", "S2", "VS1", "VS2"]
OPCODE = {name: code for code, name in enumerate(OPS)}
WEIGHT_OPS = {"EMB", "Q1", "K1", "V1", "O1", "Q2", "K2", "V2", "O2", "CLS"}


@dataclass
class GroupOp:
    op: str
    idx: int
    time: int
    group: int


@dataclass
class Event:
    name: str
    time: int
    args: dict = field(default_factory=dict)


class Table:
    """Modulo reservation table: every resource by frame offset."""

    def __init__(self, lanes, interval):
        self.lanes = lanes
        self.groups = lanes // 8
        self.interval = interval
        self.group_use = {}       # (offset, group) -> GroupOp
        self.word_kind = {}       # offset -> slot, pidb0, pidb1, const
        self.head_slot = {}       # offset -> (slot, row)
        self.single = {}          # (resource, offset) -> label
        self.ops = []
        self.events = []

    def off(self, t):
        return t % self.interval

    # group slots
    def group_free(self, t, g):
        return (self.off(t), g) not in self.group_use

    def word_ok_for_weights(self, t):
        return self.word_kind.get(self.off(t), "slot") == "slot"

    def slot_free(self, t, g):
        return self.head_slot.get(self.off(t), (None,))[0] != g

    def take_group(self, op, idx, t, g):
        assert self.group_free(t, g)
        if op in WEIGHT_OPS:
            assert self.word_ok_for_weights(t) and self.slot_free(t, g)
            self.word_kind[self.off(t)] = "slot"
        entry = GroupOp(op, idx, t, g)
        self.group_use[(self.off(t), g)] = entry
        self.ops.append(entry)
        return entry

    # single-use resources (buses, event fields, chains)
    def single_free(self, resource, t, length=1):
        return all((resource, self.off(t + k)) not in self.single
                   for k in range(length))

    def take_single(self, resource, t, label, length=1):
        assert self.single_free(resource, t, length), (resource, t, label)
        for k in range(length):
            self.single[(resource, self.off(t + k))] = label

    def add_event(self, name, t, resources=None, **args):
        for resource in resources or [name]:
            self.take_single(resource, t, name)
        self.events.append(Event(name, t, args))

    def take_word(self, t, kind):
        offset = self.off(t)
        if offset in self.word_kind:
            return False
        if any(self.group_use.get((offset, g)) and
               self.group_use[(offset, g)].op in WEIGHT_OPS
               for g in range(self.groups)):
            return False
        if offset in self.head_slot:
            return False
        self.word_kind[offset] = kind
        return True


class Scheduler:
    def __init__(self, lanes):
        self.lanes = lanes
        self.interval = math.ceil(1200 / lanes)
        self.table = Table(lanes, self.interval)
        self.lifetimes = {}       # store -> list of (start, end, label)

    def life(self, store, start, end, label):
        self.lifetimes.setdefault(store, []).append((start, end, label))

    # place a set of rows on any free group with weights
    def from_solution(self, solution):
        """Fill the table from the solver's operation and event times."""
        table = self.table = Table(self.lanes, self.interval)
        self.lifetimes = {}
        interval = self.interval
        assert solution["lanes"] == self.lanes and solution["interval"] == interval
        ops = {}
        for name, idx, time, group in solution["ops"]:
            ops.setdefault(name, []).append(table.take_group(name, idx, time, group))
        for name in ops:
            ops[name].sort(key=lambda o: (o.time, o.idx))
        cload = solution["cload"]
        cpass = solution["cpass"]
        table.add_event("cload", cload, resources=["cload"])
        for kind, t in zip(("pidb0", "pidb1"), solution["pidb"]):
            assert table.take_word(t, kind), f"{kind} word at {t} meets weights"
            table.add_event(kind, t, resources=["pidb"])
        assert table.take_word(solution["const"], "const"), "constant word meets weights"
        table.add_event("constld", solution["const"], resources=["constld"])
        table.add_event("cpass", cpass)
        pv = [cpass + PASS_TO_PV + j for j in range(16)]
        for j, n in enumerate(pv):
            table.add_event("pv", n, pj=j)
        events = solution["events"]
        marks = {}
        for layer in (1, 2):
            kgather = events[f"kgather{layer}"]
            vgather = events[f"vgather{layer}"]
            smx = events[f"smx{layer}"]
            table.add_event(f"kgather{layer}", kgather, resources=["kgather"])
            table.take_single("k_chain", kgather, "kgather", CHAIN_BUSY)
            table.add_event(f"vgather{layer}", vgather, resources=["vgather"])
            table.take_single("v_chain", vgather, "vgather", CHAIN_BUSY)
            table.add_event(f"smx{layer}", smx, resources=["smx"], srow=layer - 1)
            for op in ops[f"S{layer}"]:
                table.take_single("k_bus", op.time, op.op)
            for op in ops[f"VS{layer}"]:
                table.take_single("v_bus", op.time, op.op)
                table.add_event("aw", op.time - AW_LEAD, resources=["aw"], aj=op.idx, arow=layer - 1)
            first = {k: min(o.time for o in ops[f"{k}{layer}"]) for k in ("K", "Q", "V", "O")}
            last = {k: max(o.time for o in ops[f"{k}{layer}"]) for k in ("K", "Q", "V", "O")}
            last_s = ops[f"S{layer}"][-1].time
            first_s = ops[f"S{layer}"][0].time
            last_vs = ops[f"VS{layer}"][-1].time
            self.life("k_word", first["K"] + 4, kgather, f"k_word L{layer}")
            self.life("v_word", first["V"] + 4, vgather, f"v_word L{layer}")
            self.life(f"q{layer}", first["Q"] + 4, last_s, f"q L{layer}")
            self.life(f"row{layer}", first_s + BIAS_READ, last_vs - AW_LEAD, f"score row L{layer}")
            self.life(f"o{layer}", last_vs + VSUM_READY - 1, last["O"], f"o L{layer}")
            marks[layer] = dict(kgather=kgather, vgather=vgather, smx=smx, last_s=last_s,
                                last_vs=last_vs, last_o=last["O"])
            # dependencies, checked again here so that a hand edit cannot slip through
            ready = (max(o.time for o in ops["EMB"]) if layer == 1 else marks[1]["last_o"]) + PROJ_READY
            assert first["K"] >= ready and first["Q"] >= ready and first["V"] >= ready
            assert kgather >= last["K"] + PROJ_READY and first_s >= last["Q"] + PROJ_READY
            assert all(first_s + j + BIAS_READ >= pv[j] + D_PAIR for j in range(16))
            assert first_s == kgather + GATHER_TO_OP and ops[f"VS{layer}"][0].time == vgather + GATHER_TO_OP
            assert smx >= last_s + SMX_AFTER_SCORE and ops[f"VS{layer}"][0].time - AW_LEAD >= smx + AW_AFTER_SMX
            assert vgather >= last["V"] + PROJ_READY and first["O"] >= last_vs + VSUM_READY
            assert len({o.group for o in ops[f"VS{layer}"]}) == 1
        emb = ops["EMB"]
        first_emb = min(o.time for o in emb)
        last_emb = max(o.time for o in emb)
        assert first_emb >= cload + 1 and first_emb >= max(solution["pidb"]) - 3
        self.life("C", cload, pv[-1], "own constituent")
        self.life("pidb", min(solution["pidb"]), last_emb + 4, "pid bias")
        self.life("e", cload, last_emb, "input vector")
        self.life("pair", pv[0] + D_PAIR - 1, marks[2]["last_s"] + BIAS_READ, "pair store")
        cls = ops["CLS"][0]
        assert cls.time >= marks[2]["last_o"] + PROJ_READY
        xload = solution["xload"]
        xgather = xload + XLOAD_TO_XGATHER
        assert xload >= cls.time + PROJ_READY
        table.add_event("xload", xload, resources=["xload"])
        table.add_event("xgather", xgather, resources=["xgather"])
        table.take_single("x_chain", xgather, "xgather", CHAIN_BUSY)
        for k, slot in enumerate(solution["head_slots"]):
            n = xgather + HEAD_ROW0 + k
            offset = table.off(n)
            assert table.word_kind.get(offset, "slot") == "slot", "head row on a special word"
            table.word_kind[offset] = "slot"
            table.head_slot[offset] = (slot, k)
        self.life("cls", cls.time + 4, xload, "class score")
        self.life("x_word", xload, xgather, "x word")
        self.life("h", first_emb + 4, xload, "features")
        self.marks = marks
        self.cls = cls
        self.xload = xload
        self.xgather = xgather
        self.cload = cload
        self.cpass = cpass
        self.h_done = xgather + HEAD_DONE
        self.latency = interval + WAIT_MAX_EXTRA + self.h_done + OUT_MARGIN

    # banks from lifetimes
    def banks(self, store):
        longest = max(end - start for start, end, _ in self.lifetimes[store])
        return longest // self.interval + 1


def modulo_disjoint(s1, e1, s2, e2, interval):
    """Two lifetimes of one register never overlap when both repeat every
    interval cycles."""
    if e1 - s1 >= interval or e2 - s2 >= interval:
        return False
    for shift in range(-4 * interval, 5 * interval, interval):
        if s1 <= e2 + shift and s2 + shift <= e1:
            return False
    return True


def prove(sched):
    """Enumerate pairs of jets at every admissible spacing and look for any
    shared use of a resource in the same cycle, or of a bank or store while
    another jet still needs it."""
    table = sched.table
    interval = sched.interval
    problems = []

    uses = []                 # (resource, time, label)
    for op in table.ops:
        uses.append((f"group{op.group}", op.time, op.op))
        if op.op in WEIGHT_OPS:
            uses.append((f"slot{op.group}", op.time, op.op))
        if op.op.startswith("S"):
            uses.append(("k_bus", op.time, op.op))
            uses.append(("score_port", op.time + BIAS_READ, op.op))
        if op.op.startswith("VS"):
            uses.append(("v_bus", op.time, op.op))
    for ev in table.events:
        base = ev.name.rstrip("12") if ev.name[:-1] in ("kgather", "vgather", "smx") else ev.name
        uses.append((base, ev.time, ev.name))
        if base in ("kgather", "vgather", "xgather"):
            chain = base[0] + "_chain"
            for k in range(CHAIN_BUSY):
                uses.append((chain, ev.time + k, ev.name))
        if base in ("pidb0", "pidb1"):
            uses.append(("word_special", ev.time, base))
    for k, n in enumerate(range(sched.xgather + HEAD_ROW0, sched.xgather + HEAD_ROW0 + 4)):
        slot, _ = table.head_slot[table.off(n)]
        uses.append((f"slot{slot}", n, f"HEAD{k}"))
    for ev in table.events:
        if ev.name == "constld":
            uses.append(("word_special", ev.time, "const"))
    for op in table.ops:
        if op.op in WEIGHT_OPS:
            uses.append(("word_weights", op.time, op.op))
    for n in range(sched.xgather + HEAD_ROW0, sched.xgather + HEAD_ROW0 + 4):
        uses.append(("word_weights", n, "HEAD"))

    # register stores without banks: whole lifetimes
    single_stores = ["C", "pidb", "e", "k_word", "v_word", "q1", "q2", "o1", "o2",
                     "row1", "row2", "cls", "x_word"]
    banked = {"pair": sched.banks("pair"), "h": sched.banks("h")}

    span = sched.h_done + 1
    max_frames = span // interval + 2
    for distance in range(0, max_frames + 1):
        shift = distance * interval
        seen = {}
        for resource, time, label in uses:
            for jet, offset in ((0, 0), (1, shift)):
                if distance == 0 and jet == 1:
                    continue
                key = (resource, time + offset)
                if resource.startswith("word_"):
                    continue
                if key in seen and seen[key] != (jet, label, time):
                    problems.append(f"spacing {shift}: {resource} at {time + offset} "
                                    f"by {seen[key][1]} and {label}")
                seen[key] = (jet, label, time)
        # a weight word cannot be special and carry weights at one offset
        specials = {table.off(t) for r, t, _ in uses if r == "word_special"}
        weights = {table.off(t) for r, t, _ in uses if r == "word_weights"}
        if specials & weights:
            problems.append(f"offsets {sorted(specials & weights)} hold weights and a special word")
        if distance == 0:
            continue
        for store in single_stores:
            for start, end, label in sched.lifetimes.get(store, []):
                for start2, end2, label2 in sched.lifetimes.get(store, []):
                    a = (start, end)
                    b = (start2 + shift, end2 + shift)
                    if a[0] <= b[1] and b[0] <= a[1]:
                        problems.append(f"spacing {shift}: {store} of {label} [{a[0]},{a[1]}] "
                                        f"meets {label2} of the next jet [{b[0]},{b[1]}]")
        for store, count in banked.items():
            if distance % count:
                continue
            for start, end, label in sched.lifetimes[store]:
                if start + shift <= end:
                    problems.append(f"spacing {shift}: bank of {store} reused at {start + shift} "
                                    f"while needed until {end}")
    # single stores shared by both layers of one jet
    for store in ("k_word", "v_word"):
        spans = sched.lifetimes[store]
        for i, (s1, e1, l1) in enumerate(spans):
            for s2, e2, l2 in spans[i + 1:]:
                for shift in range(-max_frames * interval, (max_frames + 1) * interval, interval):
                    if s1 <= e2 + shift and s2 + shift <= e1:
                        problems.append(f"{store}: {l1} [{s1},{e1}] meets {l2} shifted by {shift}")
    return problems


def field_lag(time, interval):
    return time // interval


def program_entries(sched):
    """One dict per offset with the fields of prog_entry_t."""
    table = sched.table
    interval = sched.interval
    groups = table.groups
    entries = [dict(g_op=[0] * groups, g_idx=[0] * groups, g_lag=[0] * groups,
                    pv=0, pj=0, p_lag=0, cload=0, pidb0=0, pidb1=0, c_lag=0, constld=0,
                    smx=0, srow=0, s_lag=0, aw=0, aj=0, arow=0, a_lag=0, xload=0, x_lag=0,
                    cpass=0, cp_lag=0, kgather=0, kg_lag=0, vgather=0, vg_lag=0,
                    xgather=0, xg_lag=0, hop=0, hslot=0, hrow=0)
               for _ in range(interval)]
    for op in table.ops:
        entry = entries[op.time % interval]
        entry["g_op"][op.group] = OPCODE[op.op]
        entry["g_idx"][op.group] = op.idx
        entry["g_lag"][op.group] = field_lag(op.time, interval)
    for ev in table.events:
        entry = entries[ev.time % interval]
        lag = field_lag(ev.time, interval)
        name = ev.name
        if name == "pv":
            entry.update(pv=1, pj=ev.args["pj"], p_lag=lag)
        elif name in ("cload", "pidb0", "pidb1"):
            entry[name] = 1
            entry["c_lag"] = lag
        elif name == "constld":
            entry["constld"] = 1
        elif name.startswith("smx"):
            entry.update(smx=1, srow=ev.args["srow"], s_lag=lag)
        elif name == "aw":
            entry.update(aw=1, aj=ev.args["aj"], arow=ev.args["arow"], a_lag=lag)
        elif name == "xload":
            entry.update(xload=1, x_lag=lag)
        elif name == "cpass":
            entry.update(cpass=1, cp_lag=lag)
        elif name.startswith("kgather"):
            entry.update(kgather=1, kg_lag=lag)
        elif name.startswith("vgather"):
            entry.update(vgather=1, vg_lag=lag)
        elif name == "xgather":
            entry.update(xgather=1, xg_lag=lag)
    for offset, (slot, row) in table.head_slot.items():
        entries[offset].update(hop=1, hslot=slot, hrow=row)
    # fields that share one lag must agree
    for ev in table.events:
        if ev.name in ("cload", "pidb0", "pidb1"):
            assert field_lag(ev.time, interval) == entries[ev.time % interval]["c_lag"]
    lag_limit = 1 << LAG_W
    for entry in entries:
        for key, value in entry.items():
            if key.endswith("lag"):
                values = value if isinstance(value, list) else [value]
                assert all(v < lag_limit for v in values), "lag does not fit its field"
    return entries


def sv_entry(entry, groups):
    def vec(values, width):
        return "{" + ", ".join(f"{width}'d{v}" for v in reversed(values)) + "}"

    parts = [
        ("g_op", vec(entry["g_op"], 4)),
        ("g_idx", vec(entry["g_idx"], 4)),
        ("g_lag", vec(entry["g_lag"], LAG_W)),
    ]
    scalar = [("pv", 1), ("pj", 4), ("p_lag", LAG_W), ("cload", 1), ("pidb0", 1), ("pidb1", 1),
              ("c_lag", LAG_W), ("constld", 1), ("smx", 1), ("srow", 1), ("s_lag", LAG_W),
              ("aw", 1), ("aj", 4), ("arow", 1), ("a_lag", LAG_W), ("xload", 1), ("x_lag", LAG_W),
              ("cpass", 1), ("cp_lag", LAG_W), ("kgather", 1), ("kg_lag", LAG_W),
              ("vgather", 1), ("vg_lag", LAG_W), ("xgather", 1), ("xg_lag", LAG_W),
              ("hop", 1), ("hslot", 2), ("hrow", 2)]
    for name, width in scalar:
        parts.append((name, f"{width}'d{entry[name]}"))
    return parts


def write_package(sched, path):
    entries = program_entries(sched)
    groups = sched.table.groups
    lines = []
    add = lines.append
    add("// Generated by sched/schedule.py; do not edit.")
    add("package tagger_sched_pkg;")
    add("")
    add(f"  localparam int LANES = {sched.lanes};")
    add(f"  localparam int G = {groups};")
    add(f"  localparam int I = {sched.interval};")
    add(f"  localparam int LAT = {sched.latency};")
    add(f"  localparam int NB_PAIR = {sched.banks('pair')};")
    add(f"  localparam int NB_H = {sched.banks('h')};")
    add(f"  localparam int D_PAIR = {D_PAIR};")
    add(f"  localparam int LAG_W = {LAG_W};")
    add(f"  localparam int CLOAD_OFFSET = {sched.cload};")
    add(f"  localparam int CPASS_OFFSET = {sched.cpass};")
    add(f"  localparam int XGATHER_OFFSET = {sched.xgather};")
    add(f"  localparam int H_DONE = {sched.h_done};")
    add("")
    add(TYPES.replace("@G@", "G"))
    for code, name in enumerate(OPS):
        add(f"  localparam logic [3:0] OP_{name} = 4'd{code};")
    add("")
    issued = [[[0] * groups for _ in range(16)] for _ in range(16)]
    for entry in entries:
        for g in range(groups):
            issued[entry["g_op"][g]][entry["g_idx"][g]][g] = 1
    add("  // Groups that issue each opcode with each index, one bit a group")
    add("  localparam logic [G-1:0] ROW_GROUPS [16][16] = '{")
    for code in range(16):
        row = ", ".join(f"{groups}'b" + "".join(str(b) for b in reversed(issued[code][idx])) for idx in range(16))
        add(f"    '{{{row}}}" + ("," if code < 15 else ""))
    add("  };")
    add("")
    add("  // Opcodes that each group issues, one bit an opcode")
    group_ops = []
    for g in range(groups):
        bits = ["1" if any(issued[code][idx][g] for idx in range(16)) else "0" for code in range(16)]
        group_ops.append("16'b" + "".join(reversed(bits)))
    add(f"  localparam logic [G-1:0][15:0] GROUP_OPS = {{{', '.join(reversed(group_ops))}}};")
    add("")
    add("  function automatic prog_entry_t program_entry(input logic [6:0] offset);")
    add("    prog_entry_t entry;")
    add("    entry = '0;")
    add("    case (offset)")
    for offset, entry in enumerate(entries):
        parts = sv_entry(entry, groups)
        if all(("'d0" in v and "{" not in v) or set(v.replace("{", "").replace("}", "").replace(" ", "").split(",")) <= {f"4'd0", f"{LAG_W}'d0"}
               for _, v in parts):
            continue
        add(f"      7'd{offset}: begin")
        for name, value in parts:
            if value in (f"1'd0", f"2'd0", f"4'd0", f"{LAG_W}'d0"):
                continue
            if value.startswith("{") and all(p.strip().endswith("'d0") for p in value[1:-1].split(",")):
                continue
            add(f"        entry.{name} = {value};")
        add("      end")
    add("      default: entry = '0;")
    add("    endcase")
    add("    return entry;")
    add("  endfunction")
    add("")
    add("endpackage")
    Path(path).write_text("\n".join(lines) + "\n")


TYPES = """  typedef struct packed {
    logic [G-1:0][3:0] g_op;
    logic [G-1:0][3:0] g_idx;
    logic [G-1:0][1:0] g_bank;
    logic              pv;
    logic [3:0]        pj;
    logic [1:0]        pbank;
    logic              cload;
    logic              pidb0;
    logic              pidb1;
    logic              constld;
    logic              smx;
    logic              srow;
    logic              aw;
    logic [3:0]        aj;
    logic              arow;
    logic              xload;
    logic [1:0]        xbank;
  } ctl_word_t;

  typedef struct packed {
    logic [G-1:0][3:0]       g_op;
    logic [G-1:0][3:0]       g_idx;
    logic [G-1:0][LAG_W-1:0] g_lag;
    logic                    pv;
    logic [3:0]              pj;
    logic [LAG_W-1:0]        p_lag;
    logic                    cload;
    logic                    pidb0;
    logic                    pidb1;
    logic [LAG_W-1:0]        c_lag;
    logic                    constld;
    logic                    smx;
    logic                    srow;
    logic [LAG_W-1:0]        s_lag;
    logic                    aw;
    logic [3:0]              aj;
    logic                    arow;
    logic [LAG_W-1:0]        a_lag;
    logic                    xload;
    logic [LAG_W-1:0]        x_lag;
    logic                    cpass;
    logic [LAG_W-1:0]        cp_lag;
    logic                    kgather;
    logic [LAG_W-1:0]        kg_lag;
    logic                    vgather;
    logic [LAG_W-1:0]        vg_lag;
    logic                    xgather;
    logic [LAG_W-1:0]        xg_lag;
    logic                    hop;
    logic [1:0]              hslot;
    logic [1:0]              hrow;
  } prog_entry_t;
"""


def write_sram_map(sched, path):
    table = sched.table
    rows = []
    for offset in range(sched.interval):
        kind = table.word_kind.get(offset)
        if kind is None:
            rows.append({"row": offset, "kind": "empty"})
            continue
        if kind != "slot":
            rows.append({"row": offset, "kind": kind})
            continue
        slots = [None] * table.groups
        for g in range(table.groups):
            op = table.group_use.get((offset, g))
            if op is not None and op.op in WEIGHT_OPS:
                slots[g] = {"op": op.op, "row": op.idx}
        if offset in table.head_slot:
            slot, row = table.head_slot[offset]
            slots[slot] = {"op": "HEAD", "row": row}
        rows.append({"row": offset, "kind": "slot", "slots": slots})
    data = {"generated_by": "sched/schedule.py", "lanes": sched.lanes, "I": sched.interval,
            "rows": rows}
    Path(path).write_text(json.dumps(data, indent=1) + "\n")


def write_table(sched, path):
    table = sched.table
    interval = sched.interval
    lines = [
        "Frame schedule",
        "==============",
        "",
        "Generated by sched/schedule.py; do not edit.",
        "",
        f"LANES = {sched.lanes}, I = {interval}, LAT = {sched.latency}, "
        f"NB_PAIR = {sched.banks('pair')}, NB_H = {sched.banks('h')}.",
        "",
        "Each row is a frame offset. A group column gives the operation, its",
        "row or key and, after the slash, the frame lag of its jet.",
        "",
    ]
    header = ["off", "word"] + [f"g{g}" for g in range(table.groups)] + ["events"]
    body = []
    events_at = {}
    for ev in table.events:
        label = ev.name
        if ev.name == "pv":
            label = f"pv{ev.args['pj']}"
        elif ev.name == "aw":
            label = f"aw{ev.args['arow'] + 1}.{ev.args['aj']}"
        events_at.setdefault(ev.time % interval, []).append(f"{label}/{ev.time // interval}")
    for offset in range(interval):
        word = table.word_kind.get(offset, "-")
        if offset in table.head_slot:
            slot, row = table.head_slot[offset]
            word += f" H{row}@{slot}"
        cells = [str(offset), word]
        for g in range(table.groups):
            op = table.group_use.get((offset, g))
            cells.append(f"{op.op}.{op.idx}/{op.time // interval}" if op else "")
        cells.append(" ".join(events_at.get(offset, [])))
        body.append(cells)
    widths = [max(len(r[i]) for r in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines.append(rule)
    lines.append("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    lines.append(rule)
    for cells in body:
        lines.append("  ".join(c.ljust(w) for c, w in zip(cells, widths)))
    lines.append(rule)
    lines.append("")
    lines.append("Store lifetimes (program time, first and last cycle):")
    lines.append("")
    for store, spans in sorted(sched.lifetimes.items()):
        for start, end, label in spans:
            lines.append(f"* ``{store}``: {label}, {start} to {end} ({end - start + 1} cycles)")
    lines.append("")
    busy = sum(1 for _ in table.ops)
    lines.append(f"Group utilization: {busy} of {table.groups * interval} group-cycles "
                 f"({100.0 * busy / (table.groups * interval):.0f}%).")
    lines.append("")
    marks = sched.marks
    lines.append("Key events: " + ", ".join(
        [f"cload {sched.cload}", f"cpass {sched.cpass}"] +
        [f"L{l} kgather {m['kgather']}, smx {m['smx']}, vgather {m['vgather']}, last O {m['last_o']}"
         for l, m in marks.items()] +
        [f"xload {sched.xload}", f"xgather {sched.xgather}", f"head done {sched.h_done}"]) + ".")
    lines.append("")
    lines.append(f"LAT = I + {WAIT_MAX_EXTRA} (worst frame wait) + {sched.h_done} (frame start to "
                 f"head result) + {OUT_MARGIN} (release) = {sched.latency}.")
    Path(path).write_text("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, default=24)
    parser.add_argument("--package", help="write the SystemVerilog package here")
    parser.add_argument("--map", help="write the weight memory map here")
    parser.add_argument("--table", help="write the reservation table here")
    parser.add_argument("--solution", required=True, help="the solver's result (sched/solve.py)")
    parser.add_argument("--summary", action="store_true", help="print LAT and I only")
    parser.add_argument("--collide", action="store_true",
                        help="add a deliberate collision and show that the check finds it")
    args = parser.parse_args(argv)

    if args.lanes % 8 or not 16 <= args.lanes <= 28:
        print(f"LANES = {args.lanes}: this implementation needs a multiple of eight in 16..28",
              file=sys.stderr)
        return 2
    sched = Scheduler(args.lanes)
    sched.from_solution(json.loads(Path(args.solution).read_text()))
    if args.collide:
        # a second key pass of layer 1 one frame later on the same bus cycle
        op = next(o for o in sched.table.ops if o.op == "S1")
        sched.table.ops.append(GroupOp("S2", 0, op.time + sched.interval, (op.group + 1) % sched.table.groups))
    problems = prove(sched)
    print(f"LANES {sched.lanes} I {sched.interval} LAT {sched.latency} "
          f"NB_PAIR {sched.banks('pair')} NB_H {sched.banks('h')} head_done {sched.h_done}")
    if problems:
        for line in problems[:20]:
            print("COLLISION", line)
        print(f"schedule check FAILED: {len(problems)} collisions")
        return 1
    print("schedule check passed: no collision at any admissible spacing")
    if args.summary:
        return 0
    if args.package:
        write_package(sched, args.package)
    if args.map:
        write_sram_map(sched, args.map)
    if args.table:
        write_table(sched, args.table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
