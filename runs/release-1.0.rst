Release 1.0
===========

One ``make signoff THREADS=8 TILE_SIGNOFF_THREADS=15
SIGNOFF_ARGS=--release`` from a clean clone at commit 4dca57c, with
build/ empty and HOME empty, on this machine's 15 cores, then ``make
handoff THREADS=8`` in the same clone. The first call built both levels
to GDS with the top's ECO stage, ran the tile's sign-off run with the
release bars (``-j 15``), then the top's (``-j 8``) with ``make
signoff-own`` beside it, then the pictures. It started at 02:03:50 UTC
and took 13,259 s (3 h 41 min) in all, and exited 0. ``make handoff``
then took 74 s and exited 0.

The command refuses ``--record`` together with ``--release``, so this run
wrote no figures. Its record check compared every figure with
runs/signoff.csv, which holds the closure run's tile and the centre-strap
run's top, within the command's tolerances (2% of most figures), and
passed at both levels (18 and 21 items).

Layout
------

Both levels' DEFs are byte for byte those of the closure run's tile and
the centre-strap run's top (sha256 of build/tile/6_final.def begins
f520f43e24ec7d90 in both, of build/top/7_eco.def 66905097f9c0875d), so
the stage slack and the pictures stand for this layout too. The GDS files
were not compared with those runs': the merge has written no timestamps
since commit 09b5d52, and this run's sha256 begins 51ad467b1e0176f9
(tile) and 82c53b25a7c1d059 (top). The flow's own figures:

.. code-block:: text

   6_final slow: setup WNS 44.0 TNS 0.0, hold WNS 13.0 TNS 0.0      (tile)
   6_final fast: setup WNS 370.9 TNS 0.0, hold WNS 8.8 TNS 0.0      (tile)
   5_1_grt overflow: 42 tracks on 37 gcell edges                    (top)
   eco: 1224 cells added, resized or moved, 2001 nets routed again  (top)
   eco router rule check: 0 markers
   7_eco slow: setup WNS 48.3 TNS 0.0, hold WNS 28.2 TNS 0.0        (top)
   7_eco fast: setup WNS 295.0 TNS 0.0, hold WNS 10.0 TNS 0.0       (top)

Tile
----

SIGNOFF PASS with the release bars: 27 checks pass, and the run lists
nothing as not run (the lock check has nothing to compare in a clone
without the locked limits; ``signoff lock`` in the working tree passes).
It took about 62 minutes (the last check, ir, ended at 3,702 s). Output
in runs/signoff-tagger_tile.txt.

.. code-block:: text

   setup/func/SS pass 0.050393 ns, ln2_carry[2] to ln3_dot[19] (group 1)
   hold/func/FF pass 0.008752 ns, scan path between lane groups
   drop/VDD pass 0.252 % (at most 1), 1.76 mV
   drop/VSS pass 0.28829 % (at most 1), 2.02 mV
   all pass 93.333 % (at least 85), 28 of 30 caught
   control pass 80 % (at least 70), 16 of 20 caught
   lines pass 100 %, 628 of 628; branches pass 100 %, 117 of 117
   total pass 13.17 mW on the run test=workload, mode func, corner TT
   die_area_um2 pass 13262 (at most 13300)
   drc: deck on 36 of the die's 153 windows (the command's sample)
   bench: latency 271 (least 271), interval 50, lanes 24

Top
---

SIGNOFF PASS with the release bars: 29 checks pass, and the run lists
nothing as not run (lock as for the tile). Its levels check read the
tile's run of the same call as PASS. The run took 8,929 s (routing, the
last check). Output in runs/signoff-tagger.txt.

.. code-block:: text

   setup/func/SS pass 0.057752 ns, hd10_product[120] to hd11_dot[12]
   hold/func/FF pass 0.008993 ns, cfg_wdata[27] to xfer_wdata[27]
   hold/func/SS pass 0.027308 ns, scan path in the exchange unit
   drop/VDD pass 1.7097 % (at most 2), 12 mV at u_tile_14 (742.884, 308.752)
   drop/VSS pass 1.6059 % (at most 2), 11.2 mV at u_tile_14 (742.692, 308.738)
   all pass 86.667 % (at least 85), 26 of 30 caught
   control pass 85 % (at least 70), 17 of 20 caught
   lines pass 100 %, 1311 of 1311; branches pass 100 %, 376 of 376
   total pass 232 mW on the run test=workload, mode func, corner TT
   equiv: 11527 of 11527 registers and 8537 of 8537 macro inputs proved
   routing: 0 of 63835 signal nets open, 0 shorts, 0 violations
   goals: latency 271 (at most 280), spread 0, interval x lanes 1176
          (at most 1199), die 311,639 um2 (at most 311,700)

The SRAM's worst drop, read from the run's ir/VDD.voltage.csv and
ir/VSS.voltage.csv, is 7.3 mV on VDD and 7.5 mV on VSS (1.07%). The
command's notes say what it did not judge: the DRC deck ran on 632 of
the die's 3,160 windows (its sample; --seed draws others), 276,572
markers in 14 rules that stock blocks break too were not judged, the
tile is traced to its pins and timed by its Liberty views rather than
flat (flat timing is an own measurement, below), and paths that touch
the SRAM rest on its typical-only views. The mutant survivors are the
seven that tb/README.rst lists.

Own measurements
----------------

``make signoff-own`` beside the top's run: 18 of 18 pass. Flat timing of
the top with its 16 tiles: setup +44.0 ps at SS (func), hold +23.3 ps at
SS and +8.8 ps at FF in both modes; clk insertion 490.8 to 543.2 ps at SS
over 159,521 register clock pins (spread 52.4 ps). Scan shift through
the tile's 4 chains and the top's 9, reset from X, SLVT share (tile 7.0%,
top 0%), stage slack (worst +44.0 ps in ``ln3_``), the tile's clock tree
at three corners (skew 14.1 ps, clock slew 46.7 ps at SS), the grid
budget (0.73% VDD, 0.87% VSS) and both floorplans pass.

The cloning record was written again from this layout with ``make
cloning-record`` (its 4 threads, as before) in a copy of the clone that
reads these build/tile and build/top: the tile's part is unchanged, and
the top's now reads the centre-strap layout. ``make
stage-slack-record`` wrote runs/stage-slack.rst unchanged.

Hand-off
--------

``make handoff`` built each level's nine views from the release layouts
and its own check passed them: ``handoff tagger_tile: 9 views pass`` and
``handoff tagger: 9 views pass``. The top's netlist has 297 ports and
59,238 instances, its LEF 297 signal pins on M4 to M6 in 789.48 x 394.74
um, its Liberty models at SS, TT and FF 598 timing groups each on the
clocks clk and cfg_clk, and its SPEF 63,819 nets; the tile's netlist has
722 ports and 51,887 instances. The views are not committed
(Integration notes, Hand-off views).
