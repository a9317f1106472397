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

Release 1.1 is commit c886d92. Its figures come from the release 1.1
run (runs/release-1.1): one `make signoff SIGNOFF_ARGS=--release` from a
clean clone at that commit, with build/ and HOME empty, which built both
levels to GDS, gave SIGNOFF PASS with the release bars for the tile (27
checks) and the top (29 checks), with power and static drop judged at
SS, passed `make signoff-own` 23 of 23 and drew the pictures; `make
handoff` then built the hand-off views in the same clone. Both layouts
are byte for byte those of release 1.0 (runs/release-1.0), whose
typical-corner power and drop are given beside the SS figures. The
release run's record check compared its figures with the SS record runs
on the same layouts (runs/power-ss) within the command's tolerances (2%
of most figures). The last column comes from the record runs on the
current RTL (runs/register-port-reset): both levels built from a6e82b8
with the release 1.2 tile work, the tile's sign-off run (SIGNOFF PASS),
the top's (SIGNOFF OPEN, its mutants pending), `make signoff-own` beside
it (23 of 23) and again after it with the mutant proof among its checks
(24 of 24). They are not a release.

| Target | Specification | Release 1.1 run (unless named) | Record runs on a6e82b8 |
| --- | --- | --- | --- |
| Latency, last beat to tag | at most 280 cycles, equal for every jet | 271 on every jet (spread 0), sign-off bench of both levels | 271 on every jet (spread 0) |
| Interval at 24 lanes | one jet every 50 cycles | 50 (all jets accepted at spacing 50) | 50 |
| Lanes | 16 to 28 | 24 (three jets per 150 ns slot need an interval of 50 or less; runs/schedule-lanes) | 24 |
| Tile cells | 26,000 planned, ceiling 52,000 | 46,620 after synthesis, 51,711 routed | 34,275 after synthesis, 41,307 routed |
| Top's own cells | 16,000 planned, ceiling 32,000 | 35,369 after synthesis, 59,221 placed after routing (no tap, fill or decap) | 35,294 after synthesis, 59,382 placed after routing |
| Tile setup and hold, SS and FF, 5% OCV | 1.0 GHz, hold 0 or more | +50.4 ps setup, +8.8 ps hold (sign-off) | +48.8 ps setup, +7.7 ps hold |
| Top setup and hold | 1.0 GHz, hold at SS and FF | +57.8 ps setup, +9.0 ps hold (sign-off, all corners and both modes) | +40.7 ps setup, +9.2 ps hold |
| Flat top with tiles | same targets | +44.0 ps setup SS, +23.3 ps hold SS, +8.8 ps hold FF, both modes (`make signoff-own`) | +27.6 ps setup SS, +24.0 ps hold SS, +7.7 ps hold FF, both modes |
| Tile clock tree | skew and clock-pin slew (60 ps) | own script: 14.1 ps skew, 46.7 ps slew at SS | 24.7 ps skew, 46.3 ps slew at SS |
| Top clock | skew at the port registers | clk spread 52.4 ps over all 159,521 register clock pins (flat, SS) | clk spread 36.5 ps over all 144,545 register clock pins |
| Static IR drop at SS | 1% in the tile, 2% at the top | tile 0.25% VDD, 0.28% VSS; top 1.84% VDD, 1.73% VSS (11.6 mV at `u_tile_14`) (sign-off); grid budget 0.79% VDD, 0.93% VSS (`make signoff-own`). Release 1.0 at TT (0.7 V): tile 0.25%, 0.29%; top 1.71%, 1.61% at the tiles' pins, 1.07% at the SRAM | tile 0.20% VDD, 0.18% VSS; top 1.26% VDD (7.96 mV at the SRAM), 1.22% VSS; grid budget 0.69% VDD, 0.63% VSS at the top's 131.3 mW |
| Power at SS |  | tile 11.50 mW; top 203.2 mW with each tile at 11.50 mW and the SRAM's 3 mW (sign-off, workload run). Release 1.0 at TT: 13.17 and 232.0 mW | tile 6.94 mW; top 131.3 mW (workload 25,740 cycles, see Release 1.2 work) |
| SLVT share | at most 25% | tile 7.0%, top 0% | tile 8.8%, top 0% |
| Tile outline | 2:1 at 58%, at most 13,300 um2 | 81.432 x 162.864 um (13,262 um2), 58.1% at floorplan | 73.224 x 146.448 um (10,724 um2), 58.0% at floorplan |
| Top outline | 2:1, channels at most 12 um, at most 311,700 um2 | 789.48 x 394.74 um (311,639 um2), channels 6.048 um | 722.520 x 361.260 um (261,018 um2), channels 6.048 um |
| DRC, LVS, equivalence | kit deck, no open or short | pass at both levels (the top's equivalence with the 8,537 macro inputs); DRC on further windows (12 more seeds in the tile, 3 at the top) with no judged marker; the top's netlists proved equal to the RTL with tiles and SRAM as black boxes (`make top-eqcheck`, 35 s for both in the release 1.1 run) | pass at both levels (the top's equivalence with the 8,537 macro inputs) on the sign-off's sample of DRC windows; the top's netlists proved equal to the RTL with tiles and SRAM as black boxes (`make signoff-own`, 20 s) |
| Mutants | at least 85%, control at least 70% | tile 93.3% and 80% control; top 86.7% and 85% control | tile 100% and 85% control; top 83.3% (open, in tb/pending) and 95% control |
| Coverage | 90% lines and branches | tile 100% and 100%, top 100% and 100% | tile 100% and 100%, top 100% and 100% |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC per mode, both levels | `make handoff`: 9 views of each level pass their check | `make handoff` on those layouts: 9 views of each level pass their check |

## Release 1.2 work

The main branch holds the tile work for release 1.2 (runs/release-1.2-work):
clock gates in place of the stores' hold multiplexers, one gated copy of
the operand words in place of the per-group clones, and lane groups built
for the operations the schedule gives them, with the tile's and the top's
outlines derived again from the new cell area. Function, latency,
interval, clock, modes and every sign-off bar are those of release 1.1.
The goals below stand in the project's own sign-off configurations
(signoff/tagger_tile.toml, signoff/tagger.toml), not in the locked limits.
The measured column comes from the record runs on the RTL of a6e82b8
(runs/register-port-reset), the release 1.2 tile work with the register
port's handshake mended, both levels built anew: the tile's whole
sign-off run gave SIGNOFF PASS with its four goals met, and the top's
gave SIGNOFF OPEN, with both of its goals met and its mutant check, in
tb/pending, the only item open. The powers are averages over the
workload run, which the mended handshake shortened from 28,690 to 25,740
cycles by ending each register transfer one `cfg_clk` cycle sooner; the
tile's energy on it fell from 191.0 to 178.7 nJ, while its average rose
from the 6.66 mW of the work's first record run (1a7bc23) to 6.94 mW.

| Goal | Release 1.1 | Bound | Record runs |
| --- | --- | --- | --- |
| Tile cells after synthesis | 46,620 | at most 41,950 | 34,275 |
| Tile power at SS on the workload | 11.50 mW | at most 10.35 mW | 6.94 mW |
| Top power at SS on the workload | 203.2 mW | at most 185.0 mW | 131.3 mW (each tile at 6.94 mW) |
| Tile die area | 13,262 um2 | at most 12,600 um2 | 10,724 um2 (73.224 x 146.448 um) |
| Top die area | 311,639 um2 | at most 300,000 um2 | 261,018 um2 (722.520 x 361.260 um) |

Release 1.2 itself, one `make signoff SIGNOFF_ARGS=--release` from a
clean clone, has not been run. The figures in the table of targets above
are still those of release 1.1.

## What is closed and what is open

Closed: the specification and review tables (including the power
grid's), the bit-exact reference model with its seeded cases, the frame
schedule with its collision proof, the full RTL at 24 lanes, the
self-checking testbench, both levels routed to a merged GDS from a clean
checkout by one `make signoff` with a scripted ECO stage at the top,
SIGNOFF PASS with the release bars at both levels from that one call
(release run), flat timing of the top with its tiles at SS and FF in
both modes, the project's own measurements (`make signoff-own`: scan
shift through all chains of both levels, reset from X, the top's
equivalence proof, the bench runs outside the sign-off list, SLVT share,
stage slack, cloning record of both levels, tile clock tree at three
corners, flat timing, the grid budget at SS, floorplans, the proof of
the top's surviving mutant at tile_pair.sv:385 (`make mutant-proof`);
the release 1.1 run passed all 23 it had then), power and static drop
judged at SS at both levels, the hand-off views (`make handoff`) and the
integration notes.

**RTL freeze** is declared as of commit a6e82b8, the register port's
handshake change, on top of the release 1.2 tile work (1a7bc23); releases
1.0 and 1.1 were frozen at 1c2b494 (see the specification's RTL freeze
section for the reasons it moved). From
here on an RTL change needs a reason from a report, a review or a failing
test.

Open:

- The top's mutant check catches 25 of 30 (83.3%, bar 85%), with the
  same five survivors on 1a7bc23 and a6e82b8, so the top's run is
  SIGNOFF OPEN with a `tool:` row in tb/pending: at the top's size the
  check tries no survivor for equivalence, though the tile's run of it
  proves its own equivalent mutant. `make mutant-proof` (one of `make
  signoff-own`'s checks) stands in for the one that can be proved: it
  proves the survivor at `tile_pair.sv:385` equivalent on the pair unit,
  which gives 25 of 29 (86.2%). The other four change no port under the
  frame schedule by reasoning, not by proof (testbench notes).
- The DRC deck ran on the sign-off command's sample of 10 um windows,
  and on release 1.1's layouts again with further seeds
  (runs/drc-windows): 146 of the tile's 153 windows in 13 runs and
  1,458 of the top's 3,160 in four. No judged marker was found; the
  other windows were not run. The release 1.2 layouts have had the
  sign-off's own sample only.
- The sign-off analysis takes the wires' resistance from the kit at no
  particular temperature, so the drop in the wires at 100 C is not
  measured.
- The top's equivalence proof lists both clocks, so the checker runs with
  its control rule off: glitches on clocks and resets and the crossing
  between `clk` and `cfg_clk` are compared as logic only, and the
  synchronizers' form and timing are left to the sign-off's crossings
  check. The RTL's reads past the output unit's seven entries, which its
  pointers never reach, may take any value in the netlist (tools/README).
- The register port of releases 1.0 and 1.1 (RTL 1c2b494) carries out a
  write acknowledged before a core reset a second time after it if the
  master still holds `cfg_req` when the core leaves the reset (design
  review RST-1). A master that keeps `cfg_req` up for three or more
  rising `cfg_clk` edges after the first at which it sees `cfg_ack` can
  meet this, so a master of those releases lowers `cfg_req` at that first
  edge. The register port of the current RTL (a6e82b8) takes any hold;
  the bench's `reset_core_xfer` sweeps holds of 0 to 10 cycles on it
  (runs/register-port-reset).
- Mutant survivors: in release 1.1, seven at the top and six in the
  tile; on the release 1.2 RTL, three in the tile's record run (30 of 30
  and 17 of 20 in control logic caught) and five in the top's.
  Each is listed in tb/README.rst with the reason no port shows it,
  worked out from the RTL and the schedule rather than proved, except
  the top's carry bit in the pair unit, which a constant row holds at 0
  and which `make mutant-proof` proves equivalent on that unit.
- The cell counts are well over the plan's estimates; the specification
  gives the corrected estimates by unit.

## Release

Release 1.1 is commit c886d92, signed off by the release 1.1 run
(runs/release-1.1): SIGNOFF PASS with the release bars at both levels
(`signoff run --release`, with nothing open and nothing pending), with
power and static drop judged at SS, the project's own measurements 23 of
23, and the hand-off views built and checked by `make handoff`
(Integration notes, Hand-off views). Nothing is left unsigned by the
sign-off command; the items under Open above are what its checks do not
cover or cover only in part. The records of the run (this README, runs/,
the sign-off excerpts) were committed after that commit and change no
file that the build reads.

No release holds the register port's handshake change (a6e82b8) or the
release 1.2 tile work yet; the targets table gives the record runs on
them beside release 1.1.

Against 1.0, release 1.1 judges power and static drop at SS at both
levels (1.0 judged them at the typical corner), counts each tile in the
top's power at the tile's own run's figure instead of a stated 13.167 mW,
adds the top's equivalence proof and the bench runs outside the sign-off
list (DROPS saturation, resets in register transfers) to `make
signoff-own` and CI, and runs the grid budget at SS. The RTL and the
flow's layout scripts are unchanged: both levels' DEFs and GDS files are
byte for byte those of 1.0, and every sign-off figure other than power
and drop is the same.

Release 1.0 is commit 4dca57c, signed off by its release run
(runs/release-1.0): SIGNOFF PASS with the release bars at both levels,
with power and drop judged at the typical corner, the project's own
measurements 18 of 18, and the hand-off views. It stays buildable from
its commit.

## Using it

Tools needed: `signoff` (the project's sign-off; only its SIGNOFF PASS
counts as signed off; where the command cannot serve the design the item
stays open in a `tool:` row of a pending list and an own check stands in,
today for the top's mutants, see Open), Verilator 5, Yosys, OpenROAD with the ASAP7
platform, Python 3, and the synthesis, layout, simulation and equivalence
tools that tools/README.rst names with their versions. Every command that
names one of those tools lives in tools/.

The test command, which CI runs on every landing:

    make ci

It runs three groups side by side: the sign-off command's lock, design,
bench, coverage and mutants checks of the top in one run; the model's
self-checks, the schedule outputs against the committed ones, the bench
runs that stay out of the sign-off list (`make bench-own`: the DROPS
saturation and the resets in register transfers, in the simulator) and
the same sign-off checks of the tile; and the flow, which takes the tile
through placement with its floorplan and scan check, proves the tile's
netlists equal to the RTL, runs the early sign-off of the placed tile,
places the top against the placed tile's views with its own checks and
early sign-off, and proves the top's netlists equal to the RTL with the
tiles and the SRAM as black boxes (`make top-eqcheck`).
`CI_THREADS` (15 by default) is shared out between the two sign-off
runs; the flow uses 8. A clean clone at 731598a passed 11 of 11 steps
in about 9.5 minutes at 15 threads, beside a `make handoff` at 4; the
longest group is the top's bench, coverage and mutants run (568 s), and
`bench-own` took 20 s and `top-eqcheck` 20 s.

The sign-off of the whole design, outside CI:

    make signoff

It builds both levels from the checkout to GDS (the tile, then the top
against the tile's routed views, with the top's ECO stage), runs the
sign-off command on the tile, then on the top with the project's own
measurements (`make signoff-own`) beside it, then the pictures, and
fails if any step fails or a verdict is not SIGNOFF PASS. The top's run
counts each tile at the tile's run's power, so the tile's run comes
first; `TOP_SIGNOFF_THREADS` sets the top's thread count (`THREADS` by
default). In the release 1.1 run its layout steps took about 8 minutes
on 8 threads, the tile's sign-off run 56 minutes and the top's 2 h 6 min,
each at 11 threads beside a further drc run at 4, 3 h 12 min in all.
`SIGNOFF_ARGS=--record` writes the runs' figures to runs/signoff.csv.
`make handoff` then writes the hand-off views (Integration notes).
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
| signoff/ | sign-off configurations and locked limits (signoff/pending would list pending items; there are none now; the top's mutant row stands in tb/pending) |
| designs/ | design descriptions for the sign-off command |
| doc/ | specification, floorplan, design review |
| runs/ | run table and run records |
