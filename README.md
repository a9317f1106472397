# Jet tagger

A boosted-jet substructure tagger for a Level-1 trigger correlator ASIC,
built on ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). It
takes each jet as 16 pT-sorted constituents on its west edge and returns
four INT8 class scores with an 8-bit jet tag on its east edge, at a fixed
latency. Inside, an interaction-biased attention network runs on 16
hardened tiles (`tagger_tile`, one per constituent, 24 MAC lanes each)
under a top (`tagger`) that sequences them, exchanges keys and values,
holds the weights in one 64x256 SRAM and runs the class head. Weights are
loaded through a request/acknowledge register port on its own clock.

![Routed top: two rows of eight tiles on a horizontal spine that carries the top's wiring, hub column with the SRAM](doc/images/top_routed.png)

The specification is in doc/ (start at the Jet tagger specification page,
`doc/specification.rst`); ports and registers are on the Interface page.

## Targets and measured results

Both levels are routed to GDS by one `make signoff` from a clean
checkout, and each has passed a full sign-off run. The tile's figures
come from the closure run at commit 4b434a6 (runs/closure-run), whose
tile's sign-off gives SIGNOFF PASS (26 checks). The top's come from the
centre-strap run at 33b24d8 (runs/top-power-grid): in the same clean
clone, the top was rebuilt with a pair of wide M6 straps through the
middle of each tile row and its sign-off run gives SIGNOFF PASS (28
checks, static IR drop 1.71% and 1.61% against 2%), with `make
signoff-own` passing 18 of 18 beside it. The tile's layout is the same in
both. What is still missing is one `make signoff` call that gives both
verdicts in turn, and the release run (see Release).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Latency, last beat to tag | at most 280 cycles, equal for every jet | 271 on every jet (spread 0) | sign-off bench, closure run |
| Interval at 24 lanes | one jet every 50 cycles | 50 (all jets accepted at spacing 50) | sign-off bench, closure run |
| Lanes | 16 to 28 | 24 (three jets per 150 ns slot need an interval of 50 or less) | runs/schedule-lanes |
| Tile cells | 26,000 planned, ceiling 52,000 | 46,620 after synthesis, 51,711 routed | closure run |
| Top's own cells | 16,000 planned, ceiling 32,000 | 35,369 after synthesis, 59,221 placed after routing (no tap, fill or decap) | centre-strap run |
| Tile setup and hold, SS and FF, 5% OCV | 1.0 GHz, hold 0 or more | +50.4 ps setup, +8.8 ps hold (sign-off) | closure run |
| Top setup and hold | 1.0 GHz, hold at SS and FF | +57.8 ps setup, +9.0 ps hold (sign-off, all corners and both modes) | centre-strap run |
| Flat top with tiles | same targets | +44.0 ps setup SS, +23.3 ps hold SS, +8.8 ps hold FF, both modes | `make signoff-own`, centre-strap run |
| Tile clock tree | skew and clock-pin slew (60 ps) | own script: 14.1 ps skew, 46.7 ps slew at SS | `make signoff-own` |
| Top clock | skew at the port registers | clk spread 52.4 ps over all 159,521 register clock pins (flat, SS) | `make signoff-own`, centre-strap run |
| Static IR drop | 1% in the tile, 2% at the top | tile 0.25% VDD, 0.29% VSS (closure run); top 1.71% VDD, 1.61% VSS at the tiles' pins, 1.07% at the top's own cells (centre-strap run); grid budget 0.73% VDD, 0.87% VSS | closure run, centre-strap run |
| Power | | tile 13.17 mW (closure run); top 232.0 mW with the tiles and the SRAM's 3 mW (centre-strap run) | closure run, centre-strap run |
| SLVT share | at most 25% | tile 7.0%, top 0% | `make signoff-own` |
| Tile outline | 2:1 at 58%, at most 13,300 um2 | 81.432 x 162.864 um (13,262 um2), 58.1% at floorplan | `make signoff-own` |
| Top outline | 2:1, channels at most 12 um, at most 311,700 um2 | 789.48 x 394.74 um (311,639 um2), channels 6.048 um | `make signoff-own` |
| DRC, LVS, equivalence | kit deck, no open or short | tile pass (closure run); top pass (DRC, LVS, equivalence with macros, centre-strap run) | closure run, centre-strap run |
| Mutants | at least 85%, control at least 70% | tile 93.3% and 80% control (closure run); top 86.7% and 85% control (centre-strap run) | closure run, centre-strap run |
| Coverage | 90% lines and branches | tile 100% and 100%, top 100% and 100% | closure run, centre-strap run |

## What is closed and what is open

Closed: the specification and review tables (including the power grid's),
the bit-exact reference model with its seeded cases, the frame schedule
with its collision proof, the full RTL at 24 lanes, the self-checking
testbench, both levels routed to a merged GDS from a clean checkout by
one `make signoff` with a scripted ECO stage at the top, a full sign-off
run of each level, flat timing of the top with its tiles at SS and FF in
both modes, the project's own measurements (`make signoff-own`: scan
shift through all chains of both levels, reset from X, SLVT share, stage
slack, cloning record of both levels, tile clock tree at three corners,
flat timing, the grid budget, floorplans; 18 of 18 pass), the hand-off views
(`make handoff`) and the integration notes.

**RTL freeze** is declared as of commit 1c2b494, the RTL's last change
(see the specification's RTL freeze section). From here on an RTL change
needs a reason from a report, a review or a failing test.

Open:

- One `make signoff` from a clean clone that runs both levels in turn
  has not been run whole. The closure run ran the two sign-off runs side
  by side, and the top's levels check failed there only for that reason;
  the centre-strap run then signed off the top in the same clone, after
  the tile's run had finished. The thread counts and the order are now in
  `make signoff`, which takes about four and a half hours.
- The tile's power is stated in the top's configuration (13.167 mW) and
  checked against the tile's run by `make signoff`. With the runs in turn
  the command's default (the tile's own run) would serve, so the figure
  can go once one `make signoff` has run whole.
- The sign-off analysis measures the static drop at the typical corner
  (0.7 V), its default, while the specification's targets hold at SS
  (0.63 V, 100 C). At SS the drop in percent is about 1.06 times as large
  by arithmetic (Floorplan, Power grid), which keeps the top under 2%; it
  was not measured.
- Mutant survivors: seven at the top and six in the tile, each listed in
  tb/README.rst with the reason no port shows it, worked out from the RTL
  and the schedule rather than proved.
- The cell counts are well over the plan's estimates; the specification
  gives the corrected estimates by unit.

## Release

Release 1.0 has not been made. Both levels now pass their sign-off runs
with no pending item, but the release runs (`--release`, which apply the
release bars) follow one whole `make signoff` and have not been run. The
hand-off views build from the current layouts (the closure run's tile and
the centre-strap run's top) with `make handoff`.

## Using it

Tools needed: `signoff` (the project's sign-off; only its SIGNOFF PASS
counts as signed off), Verilator 5, Yosys, OpenROAD with the ASAP7
platform, Python 3, and the synthesis, layout, simulation and equivalence
tools that tools/README.rst names with their versions. Every command that
names one of those tools lives in tools/.

The test command, which CI runs on every landing:

    make ci

It runs three groups side by side: the sign-off command's lock, design,
bench, coverage and mutants checks of the top in one run; the model's
self-checks, the schedule outputs against the committed ones and the same
checks of the tile; and the flow, which takes the tile through placement
with its floorplan and scan check, proves the tile's netlists equal to
the RTL, runs the early sign-off of the placed tile, and places the top
against the placed tile's views with its own checks and early sign-off.
`CI_THREADS` (15 by default) is shared out between the two sign-off
runs; the flow uses 8. A clean clone at e7bf1dc took 14.3 minutes at 15 threads on an otherwise idle machine (9 of 9 steps pass); the longest group is the top's bench, coverage and mutants run (854 s).

The sign-off of the whole design, outside CI:

    make signoff

It builds both levels from the checkout to GDS (the tile, then the top
against the tile's routed views, with the top's ECO stage), runs the
sign-off command on the tile, then on the top with the project's own
measurements (`make signoff-own`) beside it, then the pictures, and
fails if any step fails, a verdict is not SIGNOFF PASS, or the tile's
run reads more power than the top's configuration counts for a tile. Its
layout steps take about fifteen minutes on 8 threads; the top's sign-off
run takes nearly three hours. `SIGNOFF_ARGS=--record` writes the runs'
figures to runs/signoff.csv. `make handoff` then writes the hand-off
views (Integration notes).
`make help` lists the other targets.

build/ holds every output and is never committed; link it to a folder of
your own before a long run.

## Layout

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog of both levels; two packages are generated (schedule and tables) |
| tb/ | top-level testbench, simulation models of the SRAM and the clock gate |
| model/ | reference model, table and case generators |
| sched/ | frame schedule generator and solver |
| tests/cases/ | generated weights, jets and expected scores |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts and make includes by level |
| tools/ | everything that names a particular tool |
| signoff/ | sign-off configurations and locked limits (signoff/pending would list pending items; there are none now) |
| designs/ | design descriptions for the sign-off command |
| doc/ | specification, floorplan, design review |
| runs/ | run table and run records |
