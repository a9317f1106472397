#!/usr/bin/env python3
"""Finds the frame schedule with the lowest latency by constraint
programming and writes it as a list of operation and event times.

schedule.py turns that list into the reservation table, the program and
the weight map, and proves it. The solver is needed only when the work
list or a pipeline depth changes, so its result is committed.
"""

import argparse
import json
import math
import sys

from ortools.sat.python import cp_model

import schedule as S


def solve(lanes, seconds, workers):
    interval = math.ceil(1200 / lanes)
    groups = lanes // 8
    horizon = 400
    model = cp_model.CpModel()

    def var(name, lo=0, hi=horizon):
        return model.NewIntVar(lo, hi, name)

    def offset_of(t, name):
        off = var(name + "_off", 0, interval - 1)
        model.AddModuloEquality(off, t, interval)
        return off

    group_keys = []
    slot_keys = []
    weight_offsets = []

    def group_op(name, t, g=None, weights=True):
        if g is None:
            g = var(name + "_g", 0, groups - 1)
        off = offset_of(t, name)
        key = var(name + "_key", 0, interval * groups - 1)
        model.Add(key == off * groups + g)
        group_keys.append(key)
        if weights:
            slot_keys.append(key)
            weight_offsets.append(off)
        return g

    def circular(spans, name):
        """Lifetimes [start, end] of one register, repeated every frame,
        never overlap."""
        intervals = []
        for k, (start, end) in enumerate(spans):
            size = var(f"{name}{k}_size", 1, interval - 1)
            model.Add(size == end - start + 1)
            off = offset_of(start, f"{name}{k}_start")
            for copy in (0, interval):
                begin = var(f"{name}{k}_b{copy}", 0, 2 * interval)
                model.Add(begin == off + copy)
                finish = var(f"{name}{k}_e{copy}", 0, 3 * interval)
                intervals.append(model.NewIntervalVar(begin, size, finish, f"{name}{k}_{copy}"))
        model.AddNoOverlap(intervals)

    def shorter_than_frame(start, end):
        model.Add(end - start <= interval - 1)

    times = {}
    cload = S.CLOAD_MIN
    cpass = S.CPASS_MIN
    pv = [cpass + S.PASS_TO_PV + j for j in range(16)]

    # special words
    pidb = [var("pidb0", cload + 1, cload + 30), var("pidb1", cload + 1, cload + 30)]
    model.Add(pidb[1] >= pidb[0] + 1)
    const = var("const", 0, interval - 1)
    specials = [offset_of(pidb[0], "pidb0"), offset_of(pidb[1], "pidb1"), const]
    model.AddAllDifferent(specials)

    # embedding
    emb = [var(f"emb{r}") for r in range(8)]
    for a, b in zip(emb, emb[1:]):
        model.Add(a <= b)
    emb_g = []
    for r, t in enumerate(emb):
        model.Add(t >= cload + 1)
        model.Add(t >= pidb[1] - 3)
        emb_g.append(group_op(f"emb{r}", t))
    last_emb = var("last_emb")
    model.AddMaxEquality(last_emb, emb)
    first_emb = var("first_emb")
    model.AddMinEquality(first_emb, emb)
    shorter_than_frame(pidb[0], last_emb + 4)

    ready = last_emb + S.PROJ_READY
    layers = {}
    k_spans = []
    v_spans = []
    k_chain = []
    v_chain = []
    s_offsets = []
    vs_offsets = []
    smx_offsets = []
    for layer in (1, 2):
        rows = {}
        for kind in ("K", "Q", "V"):
            rows[kind] = [var(f"{kind}{layer}_{r}") for r in range(8)]
            for a, b in zip(rows[kind], rows[kind][1:]):
                model.Add(a <= b)
            for r, t in enumerate(rows[kind]):
                model.Add(t >= ready)
                group_op(f"{kind}{layer}_{r}", t)
        kg = var(f"kg{layer}")
        vg = var(f"vg{layer}")
        for t in rows["K"]:
            model.Add(kg >= t + S.PROJ_READY)
        for t in rows["Q"]:
            model.Add(kg + S.GATHER_TO_OP >= t + S.PROJ_READY)
        for j in range(16):
            model.Add(kg + S.GATHER_TO_OP + j + S.BIAS_READ >= pv[j] + S.D_PAIR)
        s_groups = []
        for j in range(16):
            t = kg + S.GATHER_TO_OP + j
            s_groups.append(group_op(f"S{layer}_{j}", t, weights=False))
            s_offsets.append(offset_of(t, f"Sbus{layer}_{j}"))
        smx = var(f"smx{layer}")
        model.Add(smx >= kg + S.GATHER_TO_OP + 15 + S.SMX_AFTER_SCORE)
        smx_offsets.append(offset_of(smx, f"smx{layer}"))
        for t in rows["V"]:
            model.Add(vg >= t + S.PROJ_READY)
        model.Add(vg + S.GATHER_TO_OP - S.AW_LEAD >= smx + S.AW_AFTER_SMX)
        vs_group = var(f"VS{layer}_g", 0, groups - 1)
        for j in range(16):
            t = vg + S.GATHER_TO_OP + j
            group_op(f"VS{layer}_{j}", t, g=vs_group, weights=False)
            vs_offsets.append(offset_of(t, f"Vbus{layer}_{j}"))
        o_rows = [var(f"O{layer}_{r}") for r in range(8)]
        for a, b in zip(o_rows, o_rows[1:]):
            model.Add(a <= b)
        for r, t in enumerate(o_rows):
            model.Add(t >= vg + S.GATHER_TO_OP + 15 + S.VSUM_READY)
            group_op(f"O{layer}_{r}", t)
        rows["O"] = o_rows
        first = {}
        last = {}
        for kind, values in rows.items():
            first[kind] = var(f"first_{kind}{layer}")
            last[kind] = var(f"last_{kind}{layer}")
            model.AddMinEquality(first[kind], values)
            model.AddMaxEquality(last[kind], values)
        k_spans.append((first["K"] + 4, kg))
        v_spans.append((first["V"] + 4, vg))
        k_chain.append(kg)
        v_chain.append(vg)
        last_s = kg + S.GATHER_TO_OP + 15
        last_vs = vg + S.GATHER_TO_OP + 15
        shorter_than_frame(first["Q"] + 4, last_s)
        shorter_than_frame(kg + S.GATHER_TO_OP + S.BIAS_READ, last_vs - S.AW_LEAD)
        shorter_than_frame(last_vs + S.VSUM_READY - 1, last["O"])
        layers[layer] = dict(rows=rows, kg=kg, vg=vg, smx=smx, s_groups=s_groups, vs_group=vs_group)
        ready = last["O"] + S.PROJ_READY

    model.AddAllDifferent(s_offsets)
    model.AddAllDifferent(vs_offsets)
    model.AddAllDifferent(smx_offsets)
    model.AddAllDifferent([offset_of(k, f"kgev{n}") for n, k in enumerate(k_chain)])
    model.AddAllDifferent([offset_of(v, f"vgev{n}") for n, v in enumerate(v_chain)])
    circular(k_spans, "kword")
    circular(v_spans, "vword")
    circular([(k, k + S.CHAIN_BUSY - 1) for k in k_chain], "kchain")
    circular([(v, v + S.CHAIN_BUSY - 1) for v in v_chain], "vchain")

    # class score, x word and head
    cls = var("cls")
    model.Add(cls >= ready)
    group_op("cls", cls)
    xload = var("xload")
    model.Add(xload >= cls + S.PROJ_READY)
    shorter_than_frame(cls + 4, xload)
    xgather = xload + S.XLOAD_TO_XGATHER
    head_slots = []
    head_offsets = []
    for k in range(4):
        t = xgather + S.HEAD_ROW0 + k
        slot = var(f"head{k}_slot", 0, groups - 1)
        off = offset_of(t, f"head{k}")
        key = var(f"head{k}_key", 0, interval * groups - 1)
        model.Add(key == off * groups + slot)
        slot_keys.append(key)
        weight_offsets.append(off)
        head_slots.append(slot)
        head_offsets.append(off)
    model.AddAllDifferent(group_keys)
    model.AddAllDifferent(slot_keys)
    for special in specials:
        for off in weight_offsets:
            model.Add(off != special)

    # single event fields shared by the two layers are already distinct;
    # features live from the embedding to the x word
    model.Minimize(xload)
    solver = cp_model.CpSolver()
    solver.parameters.max_time_in_seconds = seconds
    solver.parameters.num_workers = workers
    solver.parameters.random_seed = 1
    status = solver.Solve(model)
    if status not in (cp_model.OPTIMAL, cp_model.FEASIBLE):
        raise RuntimeError(f"no schedule: {solver.StatusName(status)}")

    value = solver.Value
    result = {
        "generated_by": "sched/solve.py",
        "lanes": lanes,
        "interval": interval,
        "status": solver.StatusName(status),
        "cload": cload,
        "cpass": cpass,
        "pidb": [value(t) for t in pidb],
        "const": value(const),
        "ops": [],
        "events": {},
        "head_slots": [value(s) for s in head_slots],
        "xload": value(xload),
    }
    ops = result["ops"]
    for r, t in enumerate(emb):
        ops.append(["EMB", r, value(t), value(emb_g[r])])
    for layer, data in layers.items():
        for kind in ("K", "Q", "V", "O"):
            for r, t in enumerate(data["rows"][kind]):
                g = solver.Value(model.GetIntVarFromProtoIndex(
                    [v for v in range(len(model.Proto().variables))
                     if model.Proto().variables[v].name == f"{kind}{layer}_{r}_g"][0]))
                ops.append([f"{kind}{layer}", r, value(t), g])
        kg = value(data["kg"])
        vg = value(data["vg"])
        for j in range(16):
            ops.append([f"S{layer}", j, kg + S.GATHER_TO_OP + j, value(data["s_groups"][j])])
            ops.append([f"VS{layer}", j, vg + S.GATHER_TO_OP + j, value(data["vs_group"])])
        result["events"][f"kgather{layer}"] = kg
        result["events"][f"vgather{layer}"] = vg
        result["events"][f"smx{layer}"] = value(data["smx"])
    cls_g = [v for v in range(len(model.Proto().variables))
             if model.Proto().variables[v].name == "cls_g"][0]
    ops.append(["CLS", 0, value(cls), solver.Value(model.GetIntVarFromProtoIndex(cls_g))])
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, default=24)
    parser.add_argument("--seconds", type=float, default=60.0)
    parser.add_argument("--workers", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    result = solve(args.lanes, args.seconds, args.workers)
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    print(f"LANES {args.lanes} status {result['status']} xload {result['xload']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
