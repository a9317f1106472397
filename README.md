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

![Placed top: two rows of eight tiles on a horizontal spine, hub column with the SRAM](doc/images/top_placed.png)

The specification is in doc/ (start at the Jet tagger specification page,
`doc/specification.rst`); ports and registers are on the Interface page.

## Targets and measured results

The tile has been routed to GDS and run through the full sign-off once;
the top has a first route. Neither level is **signed off** yet.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Latency, last beat to tag | at most 280 cycles, equal for every jet | 271 on every jet (spread 0) | bench `workload` and `offsets`, dbde509 |
| Interval at 24 lanes | one jet every 50 cycles | 50 (all jets accepted at spacing 50) | bench `workload`, dbde509 |
| Lanes | 16 to 28 | 24 (16 misses the latency bound: 324) | runs/schedule-lanes, cdcfd04 |
| Tile cells | 26,000 planned, ceiling 52,000 | 46,544 after synthesis, 52,495 routed | runs/tile-trial, runs/tile-first-route |
| Top's own cells | 16,000 planned, ceiling 32,000 | 35,357 after synthesis | runs/top-trial, 6232357 |
| Tile setup at SS, 5% OCV | 1.0 GHz | +44.3 ps (sign-off, routed) | runs/tile-first-route, 6cb42d6 |
| Tile hold at SS and FF | 0 or more | +10.0 ps SS, +7.9 ps FF (sign-off) | runs/tile-first-route, 6cb42d6 |
| Top setup and hold | 1.0 GHz, hold at SS and FF | +35.7 ps setup, +4.2 ps hold, extracted, own report (no sign-off run yet) | runs/top-first-route |
| Tile clock | skew and clock-pin slew (60 ps at TT) | 18.7 ps skew, 33.5 ps slew, 209 ps insertion at SS | runs/tile-first-route |
| Tile static IR drop | at most 1% | 0.24% at 13.2 mW | runs/tile-first-route |
| SLVT share | at most 25% | tile 5.1%, top 0% | `make signoff-own` on the routed tile |
| Tile outline | 2:1 at 58% | 81.432 x 162.864 um, 58.0% at floorplan | runs/tile-trial |
| Top outline | 2:1, channels at most 12 um | 788.4 x 394.2 um, channels 5.994 um | runs/top-trial |
| Tile DRC, LVS, equivalence | kit deck, no open or short | pass (sign-off) | runs/tile-first-route |
| Mutants | 26 of 30, 14 of 20 control | top 26 of 30 and 14 of 20; tile pass | dbde509 |
| Coverage | 90% lines and branches | tile 100% and 100% (sign-off); top not run | runs/tile-first-route |

## What is closed and what is open

Closed: the specification and review table, the bit-exact reference model
with its seeded cases, the frame schedule with its collision proof, the
full RTL at 24 lanes, the self-checking testbench (all runs pass in
Verilator and in the project's simulator, also on the RTL as synthesis
reads it), both levels placed on their floorplans within 50 ps of the
period, the tile's equivalence with the RTL, the early sign-off of both
levels' constraints, and the mutant bars at both levels.

Open: the tile's full sign-off ended with two failures outside the layout
(three particle-ID bits of the broadcast constituent unread, now allowed
with a reason, and no recorded figures yet), and the RTL has changed since
(register names in the softmax), so it must run again. The top's
committed floorplan does not route to the end (tile pins off the track
grid; a trial floorplan on the grid routes clean), and the top has no full
sign-off run, no flat timing with its tiles and no coverage run yet. RTL
freeze is not declared. The cell counts are well over the plan's
estimates (see runs/tile-trial and runs/top-trial). Every open item that a
check fails on stands in signoff/pending with its figure.

## Using it

Tools needed: `signoff` (the project's sign-off; only its SIGNOFF PASS
counts as signed off), Verilator 5, Yosys, OpenROAD with the ASAP7
platform, Python 3, and the synthesis, layout, simulation and equivalence
tools that tools/README.rst names with their versions. Every command that
names one of those tools lives in tools/.

The test command, which CI runs on every landing:

    make ci

It runs the model's self-checks, regenerates the schedule outputs and
compares them with the committed ones, runs the sign-off command's
design and bench checks at both levels, takes the tile through placement
with the floorplan and scan check, proves the tile's netlists equal to
the RTL, runs the early sign-off of both placed levels, the top's
floorplan and scan check, and the mutant checks of both levels. It takes
about 45 minutes on 6 threads. `make help` lists the other targets (the
tile's and the top's back-end stages, `signoff-own` for the project's own
measurements, `pictures`, `cases`, `schedule-solve`).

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
