#!/usr/bin/env python3
"""Static drop budget of the top's supply grid, from the floorplan settings."""

import argparse
import csv
import glob
import gzip
import re
import sys
import tomllib

import numpy as np


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(-?[0-9.eE+-]+)\s*$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def floorplan(path):
    # The snapped sizes, as the top's floorplan stage prints them
    for line in open(path):
        match = re.match(r"tile ([0-9.]+) x ([0-9.]+) um, channel ([0-9.]+), spine ([0-9.]+), hub ([0-9.]+), margin ([0-9.]+) um", line)
        if match:
            return dict(zip(("tile_width", "tile_height", "channel", "spine", "hub", "margin"), map(float, match.groups())))
    raise SystemExit("%s has no floorplan line" % path)


def recorded_power(path, top, tile, tiles):
    # The top's power counts every tile, so its own logic and the SRAM are
    # what remains after the tiles.
    figures = {(row["name"], row["figure"]): float(row["value"]) for row in csv.DictReader(open(path))}
    try:
        tile_mw = figures[(tile, "power_mw")]
        top_mw = figures[(top, "power_mw")]
    except KeyError as missing:
        raise SystemExit("%s records no power_mw of %s" % (path, missing.args[0][0]))
    return tile_mw, top_mw - tiles * tile_mw


def power_corner(path, seen=()):
    # The configuration and its includes add up, as in the sign-off command
    try:
        config = tomllib.load(open(path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise SystemExit("unreadable sign-off configuration %s: %s" % (path, error))
    corners = {}
    if "corner" in config.get("power", {}):
        corners[config["power"]["corner"]] = path
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        if include not in seen:
            corners.update(power_corner(include, seen + (path,)))
    return corners


def corner_volts(pattern, corner):
    paths = sorted(glob.glob(pattern.format(corner=corner)))
    if not paths:
        raise SystemExit("no Liberty file of corner %s matches %s" % (corner, pattern))
    volts = {}
    for path in paths:
        with (gzip.open if path.endswith(".gz") else open)(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*nom_voltage\s*:\s*([0-9.eE+-]+)\s*;", line)
                if match:
                    volts.setdefault(float(match.group(1)), []).append(path)
                    break
            else:
                raise SystemExit("%s has no nom_voltage" % path)
    if len(volts) != 1:
        raise SystemExit("Liberty files of corner %s disagree on the supply: %s"
                         % (corner, ", ".join("%g V in %d" % (v, len(p)) for v, p in sorted(volts.items()))))
    return next(iter(volts))


def tile_boxes(s):
    w, h, ch, m, spine, hub = s["tile_width"], s["tile_height"], s["channel"], s["margin"], s["spine"], s["hub"]
    columns = [m + i * (w + ch) for i in range(4)] + [m + 4 * w + 3 * ch + hub + i * (w + ch) for i in range(4)]
    rows = [m, m + h + spine]
    return [(x, y, w, h) for x in columns for y in rows]


def bumps(width, height, pitch, pad, parity):
    columns = int((width / 2 - pad) / pitch)
    rows = int((height / 2 - pad) / pitch)
    return [(width / 2 + c * pitch, height / 2 + r * pitch)
            for c in range(-columns, columns + 1) for r in range(-rows, rows + 1) if (c + r) % 2 == parity]


def mesh_drop(width, height, boxes, tile_amps, rest_amps, sheet_ohms, points, pad, step=1.0):
    # The M8 and M9 straps as one sheet, each layer conducting along its
    # own direction; the load is spread over the tiles and the rest of the
    # die, and every bump pad is held at the supply.
    nx, ny = int(round(width / step)), int(round(height / step))
    x, y = np.meshgrid((np.arange(nx) + 0.5) * step, (np.arange(ny) + 0.5) * step, indexing="ij")
    in_tile = np.zeros((nx, ny), bool)
    for (x0, y0, w, h) in boxes:
        in_tile |= (x >= x0) & (x < x0 + w) & (y >= y0) & (y < y0 + h)
    tile_area = sum(w * h for (_, _, w, h) in boxes)
    load = np.where(in_tile, tile_amps / tile_area, rest_amps / ((~in_tile).sum() * step * step)) * step * step
    fixed = np.zeros((nx, ny), bool)
    for (px, py) in points:
        fixed |= (abs(x - px) <= pad / 2) & (abs(y - py) <= pad / 2)
    conductance = 1.0 / sheet_ohms

    def apply(v):
        v = np.where(fixed, 0.0, v)
        out = np.zeros_like(v)
        d = v[1:, :] - v[:-1, :]
        out[:-1, :] -= d
        out[1:, :] += d
        d = v[:, 1:] - v[:, :-1]
        out[:, :-1] -= d
        out[:, 1:] += d
        return np.where(fixed, 0.0, out * conductance)

    b = np.where(fixed, 0.0, load)
    v = np.zeros_like(b)
    r = b.copy()
    p = r.copy()
    rr = (r * r).sum()
    for _ in range(50000):
        ap = apply(p)
        alpha = rr / (p * ap).sum()
        v += alpha * p
        r -= alpha * ap
        rn = (r * r).sum()
        if rn < 1e-32 * b.size:
            break
        p = r + rn / rr * p
        rr = rn
    else:
        raise SystemExit("mesh solve did not converge")
    worst = np.unravel_index(np.argmax(v), v.shape)
    return v.max(), ((worst[0] + 0.5) * step, (worst[1] + 0.5) * step)


def strap_drop(band_amps_per_um2, band, length, ohms_per_square, strap_width):
    # A strap loaded evenly along its length and fed from both ends
    return band_amps_per_um2 * band * length ** 2 / 8 * ohms_per_square / strap_width


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/top/settings.tcl")
    parser.add_argument("--tile-settings", default="flow/tile/settings.tcl")
    parser.add_argument("--floorplan", default="build/top/logs/2_floorplan.log", help="the floorplan stage's log")
    parser.add_argument("--record", required=True, help="recorded sign-off figures, for both powers")
    parser.add_argument("--config", default="signoff/tagger.toml", help="sign-off configuration naming the power corner")
    parser.add_argument("--liberty", required=True, help="cell Liberty files of a corner, {corner} standing for its name")
    parser.add_argument("--ohms", default="M5=0.463,M6=0.38,M7=0.401,M8=0.401,M9=0.401", help="sheet resistance a square")
    parser.add_argument("--v5-ohms", type=float, default=11.8, help="one M5 to M6 cut")
    parser.add_argument("--v5-cuts", type=int, default=2, help="cuts where an M6 strap crosses a tile stripe")
    parser.add_argument("--limit-pct", type=float, help="fail where a rail's drop exceeds this share of the supply")
    parser.add_argument("--bump-pitch", type=float)
    parser.add_argument("--mesh-width", type=float)
    parser.add_argument("--mesh-pitch", type=float)
    args = parser.parse_args()

    s = settings(args.settings)
    s.update(floorplan(args.floorplan))
    tile = settings(args.tile_settings)
    ohms = {k: float(v) for k, v in (item.split("=") for item in args.ohms.split(","))}
    tile_w, tile_h = s["tile_width"], s["tile_height"]
    width = 2 * s["margin"] + 8 * tile_w + 6 * s["channel"] + s["hub"]
    height = 2 * s["margin"] + 2 * tile_h + s["spine"]
    boxes = tile_boxes(s)
    tile_mw, top_mw = recorded_power(args.record, "tagger", "tagger_tile", len(boxes))

    corners = power_corner(args.config)
    if len(corners) != 1:
        raise SystemExit("%s and its includes name %s power corner" % (args.config, "no" if not corners else "more than one"))
    corner = next(iter(corners))
    volts = corner_volts(args.liberty, corner)
    tile_amps = len(boxes) * tile_mw / 1000 / volts
    rest_amps = top_mw / 1000 / volts
    tile_density = tile_mw / 1000 / volts / (tile_w * tile_h)
    mesh_width = args.mesh_width or s["mesh_width"]
    mesh_pitch = args.mesh_pitch or s["mesh_pitch"]
    pitch = args.bump_pitch or s["bump_pitch"]
    pad = s["bump_size"]

    # The tile's stripes take its current along their length and pass it to
    # the M6 straps where they cross, each through a via of v5_cuts cuts.
    m5 = strap_drop(tile_density, tile["stripe_pitch"], s["m6_pitch"], ohms["M5"], tile["stripe_width"])
    v5 = tile_density * tile["stripe_pitch"] * s["m6_pitch"] * args.v5_ohms / args.v5_cuts
    m6 = strap_drop(tile_density, s["m6_pitch"], s["m7_pitch"], ohms["M6"], s["m6_width"])
    m7 = strap_drop(tile_density, s["m7_pitch"], mesh_pitch, ohms["M7"], s["m7_width"])
    sheet = ohms["M8"] * mesh_pitch / mesh_width
    print("supply %.0f mA at %.2f V (%s): %d tiles x %.2f mW, top and SRAM %.1f mW"
          % ((tile_amps + rest_amps) * 1000, volts, corner, len(boxes), tile_mw, top_mw))
    print("M5 tile stripes %.3f um every %.1f um, fed every %.1f um: %.2f mV" % (tile["stripe_width"], tile["stripe_pitch"], s["m6_pitch"], m5 * 1000))
    print("M5 to M6 vias of %d cuts, %.0f uA each: %.2f mV" % (args.v5_cuts, v5 / args.v5_ohms * args.v5_cuts * 1e6, v5 * 1000))
    print("M6 straps %.3f um every %.1f um, fed every %.1f um: %.2f mV" % (s["m6_width"], s["m6_pitch"], s["m7_pitch"], m6 * 1000))
    print("M7 straps %.3f um every %.1f um, fed every %.3f um: %.2f mV" % (s["m7_width"], s["m7_pitch"], mesh_pitch, m7 * 1000))
    status = 0
    for net, parity in (("VDD", 0), ("VSS", 1)):
        points = bumps(width, height, pitch, pad, parity)
        drop, where = mesh_drop(width, height, boxes, tile_amps, rest_amps, sheet, points, pad)
        total = drop + m5 + v5 + m6 + m7
        print("%s mesh %.3f um every %.3f um (%.2f ohm a square), %d bumps %.1f um apart: %.2f mV at (%.0f, %.0f); "
              "with M5 to M7 %.2f mV, %.2f%%" % (net, mesh_width, mesh_pitch, sheet, len(points), pitch, drop * 1000,
                                                 where[0], where[1], total * 1000, total / volts * 100))
        if args.limit_pct is not None and total / volts * 100 > args.limit_pct:
            print("grid budget: FAIL, %s drops %.2f%% against %.1f%%" % (net, total / volts * 100, args.limit_pct))
            status = 1
    if args.limit_pct is not None and not status:
        print("grid budget: both rails within %.1f%%" % args.limit_pct)
    return status


if __name__ == "__main__":
    sys.exit(main())
