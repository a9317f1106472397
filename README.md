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

Both levels are routed to GDS by make and have each been through a full
sign-off run, and the top has been timed flat with its 16 tiles. Figures
below come from the first full pass (runs/first-full-pass), the tile's
layout of commit 27ce340 and the top's of b27ca8b. The design is **not
signed off**: the tile's run gives SIGNOFF PASS (27 checks), the top's fails only on static IR drop (28 checks pass).

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Latency, last beat to tag | at most 280 cycles, equal for every jet | 271 on every jet (spread 0) | bench `workload` and `offsets`, dbde509 |
| Interval at 24 lanes | one jet every 50 cycles | 50 (all jets accepted at spacing 50) | bench `workload`, dbde509 |
| Lanes | 16 to 28 | 24 (16 misses the latency bound: 324) | runs/schedule-lanes, cdcfd04 |
| Tile cells | 26,000 planned, ceiling 52,000 | 46,620 after synthesis, 51,711 routed | runs/first-full-pass |
| Top's own cells | 16,000 planned, ceiling 32,000 | 35,369 after synthesis, 60,460 routed | runs/first-full-pass |
| Tile setup and hold, SS and FF, 5% OCV | 1.0 GHz, hold 0 or more | +50.4 ps setup, +8.8 ps hold (sign-off) | runs/first-full-pass |
| Top setup and hold | 1.0 GHz, hold at SS and FF | +51.5 ps setup, +6.1 ps hold (sign-off, all corners and both modes) | runs/first-full-pass |
| Flat top with tiles | same targets | +42.6 ps setup SS, +25.7 ps hold SS, +5.0 ps hold FF, both modes | `make signoff-own`, b27ca8b |
| Tile clock tree | skew and clock-pin slew (60 ps) | 11.7 ps skew, 33.5 ps clock slew at TT, 215 ps mean insertion at SS (sign-off); own script: 14.1 ps skew, 46.7 ps slew at SS | sign-off, `make signoff-own` |
| Top clock | skew at the port registers | clk spread 46.7 ps over all 159,521 register clock pins (flat, SS) | `make signoff-own` |
| Static IR drop | 1% in the tile, 2% at the top | tile 0.29% (2.0 mV); top 18.3% VDD, 16.1% VSS (fails, pending) | runs/first-full-pass |
| Power | | tile 13.2 mW; top 232.1 mW with the tiles and the SRAM's 3 mW | sign-off |
| SLVT share | at most 25% | tile 7.0%, top 0% | `make signoff-own` |
| Tile outline | 2:1 at 58% | 81.432 x 162.864 um, 58.1% at floorplan | `make signoff-own` |
| Top outline | 2:1, channels at most 12 um | 789.48 x 394.74 um, channels 6.048 um | `make signoff-own` |
| DRC, LVS, equivalence | kit deck, no open or short | tile pass; top pass | sign-off |
| Mutants | 26 of 30, 14 of 20 control | top and tile pass | sign-off, CI |
| Coverage | 90% lines and branches | tile 100% and 100%, top 100% and 100% | sign-off |

## What is closed and what is open

Closed: the specification and review table, the bit-exact reference model
with its seeded cases, the frame schedule with its collision proof, the
full RTL at 24 lanes, the self-checking testbench, both levels routed to
a merged GDS through make with a scripted ECO stage at the top, a full
sign-off run of each level, flat timing of the top with its tiles at SS
and FF in both modes, the project's own measurements (`make
signoff-own`: scan shift through all chains of both levels, reset from X,
SLVT share, stage slack, cloning record, tile clock tree at three
corners, flat timing, floorplans; 17 of 17 pass), and coverage at both
levels.

**RTL freeze** is declared as of commit 1c2b494, the RTL's last change
(see the specification's RTL freeze section). From here on an RTL change
needs a reason from a report, a review or a failing test.

Open: the top's static IR drop (18.3% on VDD, 16.1% on VSS against 2%, with the mesh fed at the 86.4 um feed points) is not diagnosed yet; `make signoff` has been run step by step through make in one build folder, not yet as one call from a clean checkout. The cell counts are well over the plan's estimates (see
runs/tile-trial and runs/top-trial). Every open item that a check fails
on stands in signoff/pending with its figure.

## Using it

Tools needed: `signoff` (the project's sign-off; only its SIGNOFF PASS
counts as signed off), Verilator 5, Yosys, OpenROAD with the ASAP7
platform, Python 3, and the synthesis, layout, simulation and equivalence
tools that tools/README.rst names with their versions. Every command that
names one of those tools lives in tools/.

The test command, which CI runs on every landing:

    make ci

It runs two groups side by side. One takes the tile through placement
with the floorplan and scan check, proves the tile's netlists equal to
the RTL, runs the early sign-off of the placed tile, places the top
against the placed tile's views with its floorplan and scan check and
early sign-off, and runs the top's mutants. The other runs the model's
self-checks, regenerates the schedule outputs and compares them with the
committed ones, runs the sign-off command's lock, design, bench and
coverage checks at both levels, and the tile's mutants. A clean clone took 27 minutes on 8 threads a group.

The sign-off of the whole design, outside CI:

    make signoff

It builds both levels from the checkout to GDS (the tile, then the top
against the tile's routed views, with the top's ECO stage), runs the
sign-off command on the tile and then on the top, the project's own
measurements (`make signoff-own`) and the pictures, and fails if any
step fails or a verdict is not SIGNOFF PASS. Its layout steps take about
ten minutes on 8 threads; each sign-off run takes one to two hours.
`SIGNOFF_ARGS=--record` writes the runs' figures to runs/signoff.csv.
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
| signoff/ | sign-off configurations, locked limits and pending items |
| designs/ | design descriptions for the sign-off command |
| doc/ | specification, floorplan, design review |
| runs/ | run table and run records |
