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

Figures at placement have ideal clocks. Nothing is routed yet, so this
design is **not signed off**.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Latency, last beat to tag | at most 280 cycles, equal for every jet | 271 on every jet (spread 0) | bench `workload` and `offsets`, 3695e33 |
| Interval at 24 lanes | one jet every 50 cycles | 50 (all jets accepted at spacing 50) | bench `workload`, 3695e33 |
| Lanes | 16 to 28 | 24 (16 misses the latency bound: 324) | runs/schedule-lanes, cdcfd04 |
| Tile cells | 26,000 planned, ceiling 52,000 | 46,544 after synthesis | runs/tile-trial, cddb288 |
| Top's own cells | 16,000 planned, ceiling 32,000 | 35,357 after synthesis | top trial placement, 6232357 |
| Core clock, tile | 1.0 GHz at SS, 5% OCV | WNS +10.2 ps at placement | runs/tile-trial, cddb288 |
| Core clock, top | 1.0 GHz at SS, 5% OCV | WNS -10.6 ps at placement | top trial placement, 6232357 |
| SLVT share, tile | at most 25% | 7.6% at placement | runs/tile-trial, cddb288 |
| Tile outline | 2:1 at 58% | 81.432 x 162.864 um, 58.0% | runs/tile-trial, cddb288 |
| Top outline | 2:1, channels at most 12 um | 788.4 x 394.2 um, channels 5.994 um | top trial placement, 6232357 |
| Clock tree, routing, IR drop, DRC, LVS, hold | sign-off | not run yet | |

## What is closed and what is open

Closed: the specification and review table, the bit-exact reference model
with its seeded cases, the frame schedule with its collision proof, the
full RTL at 24 lanes, the self-checking testbench (all runs pass in
Verilator), both levels placed on their floorplans within 50 ps of the
period, the tile's equivalence with the RTL at synthesis and placement,
and the early sign-off of both levels' constraints.

Open: clock trees, routing, GDS and the full sign-off runs of both levels;
coverage and mutants; the cell counts, which are well over the plan's
estimates (see runs/tile-trial). Every open sign-off item stands in
signoff/pending or tb/pending with its figure.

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
the RTL, and runs the early sign-off of the placed tile. `make help`
lists the other targets (`top-place`, `top-check`, `top-early`,
`pictures`, `cases`, `schedule-solve`).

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
