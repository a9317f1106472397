Release 1.1
===========

One ``make signoff THREADS=8 TILE_SIGNOFF_THREADS=11
TOP_SIGNOFF_THREADS=11 SIGNOFF_ARGS=--release`` from a clean clone at
commit c886d92, with build/ empty and HOME empty, on this machine's 15
cores, then ``make handoff THREADS=8`` in the same clone. The sign-off
threads were 11 at each level, not 15 as in release 1.0, because a drc
run of the top with a further seed took 4 threads beside it (Runs, DRC on
further windows). The first call built both levels to GDS with the top's
ECO stage (about 8 minutes), ran the tile's sign-off run with the release
bars, then the top's with ``make signoff-own`` beside it, then the
pictures. It started at 14:07:25 UTC, took 11,525 s (3 h 12 min) in all
and exited 0. ``make handoff`` then took 71 s and exited 0.

Against release 1.0 (Runs, Release 1.0), commit c886d92 judges power and
static drop at SS at both levels, counts each tile in the top's power at
the tile's own run's figure (the stated 13.167 mW is gone), and adds to
``make signoff-own`` the top's equivalence proof with the tiles and the
SRAM as black boxes, the bench runs that stay out of the sign-off list
(DROPS saturation, resets in register transfers) and the grid budget at
SS. The RTL and the layout scripts are those of release 1.0.

The command refuses ``--record`` together with ``--release``, so this run
wrote no figures. Its record check compared every figure with
runs/signoff.csv, which holds the SS record runs' figures (Runs, Power
and static drop at SS) for both levels, within the command's tolerances
(2% of most figures), and passed at both levels (18 and 21 items).

Layout
------

Both levels' DEFs are byte for byte those of release 1.0 (sha256 of
build/tile/6_final.def begins f520f43e24ec7d90, of build/top/7_eco.def
66905097f9c0875d), and so are both GDS files (51ad467b1e0176f9 for the
tile, 82c53b25a7c1d059 for the top). The flow's own figures are those of
release 1.0. The three routed pictures that this run drew, reduced as
the committed ones were, match them pixel for pixel (``compare -metric
AE`` gives 0), so the committed files stay.

Tile
----

SIGNOFF PASS with the release bars: 27 checks pass, and the run lists
nothing as not run (the lock check has nothing to compare in a clone
without the locked limits; ``signoff lock`` in the working tree passes).
It took 3,348 s at ``-j 11`` (ir, the last check). Output in
runs/signoff-tagger_tile.txt.

.. code-block:: text

   setup/func/SS pass 0.050393 ns, ln2_carry[2] to ln3_dot[19] (group 1)
   hold/func/FF pass 0.008752 ns, scan path between lane groups
   drop/VDD pass 0.24508 % (at most 1), 1.54 mV at clkbuf_leaf_35_clk
   drop/VSS pass 0.28381 % (at most 1), 1.79 mV at clkbuf_leaf_28_clk
   total pass 11.5 mW on the run test=workload, mode func, corner SS
   all pass 93.333 % (at least 85), 28 of 30 caught
   control pass 80 % (at least 70), 16 of 20 caught
   lines pass 100 %, 628 of 628; branches pass 100 %, 117 of 117
   die_area_um2 pass 13262 (at most 13300)
   drc: deck on 36 of the die's 153 windows (the command's sample)
   bench: latency 271 (least 271), interval 50, lanes 24

Top
---

SIGNOFF PASS with the release bars: 29 checks pass, and the run lists
nothing as not run (lock as for the tile). Its levels check read the
tile's run of the same call as PASS, and its power check counted each
tile at that run's 11.5 mW. The run took 7,553 s at ``-j 11`` (routing,
the last check). Output in runs/signoff-tagger.txt.

.. code-block:: text

   setup/func/SS pass 0.057752 ns, hd10_product[120] to hd11_dot[12]
   hold/func/FF pass 0.008993 ns, cfg_wdata[27] to xfer_wdata[27]
   hold/func/SS pass 0.027308 ns, scan path in the exchange unit
   drop/VDD pass 1.843 % (at most 2), 11.6 mV at u_tile_14 (742.884, 308.752)
   drop/VSS pass 1.731 % (at most 2), 10.9 mV at u_tile_14 (742.692, 308.738)
   total pass 203.2 mW on the run test=workload, mode func, corner SS
          (each tagger_tile counts with the 11.5 mW of its own run)
   all pass 86.667 % (at least 85), 26 of 30 caught
   control pass 85 % (at least 70), 17 of 20 caught
   lines pass 100 %, 1311 of 1311; branches pass 100 %, 376 of 376
   equiv: 11527 of 11527 registers and 8537 of 8537 macro inputs proved
   routing: 0 of 63835 signal nets open, 0 shorts, 0 violations
   goals: latency 271 (at most 280), spread 0, interval x lanes 1176
          (at most 1199), die 311,639 um2 (at most 311,700)

Every figure is that of release 1.0 except power and static drop, which
are now judged at SS and equal the SS record runs' (Runs, Power and
static drop at SS). The command's notes are as in release 1.0: the DRC
deck ran on the same 632 of the die's 3,160 windows (the default seed),
276,572 markers in 14 rules that stock blocks break too were not judged,
the tile is traced to its pins and timed by its Liberty views rather than
flat, paths that touch the SRAM rest on its typical-only views, and the
rtl check still rests 33 compare points of ``u_head.hd11_dot`` on random
cycles; the project's own proof below decides them. The mutant survivors
are the seven that tb/README.rst lists.

Own measurements
----------------

``make signoff-own`` beside the top's run: 23 of 23 pass, release 1.0's
18 and five new ones. The figures that the release 1.0 record gives are
the same here (flat timing: setup +44.0 ps at SS, hold +23.3 ps at SS and
+8.8 ps at FF in both modes; clk insertion 490.8 to 543.2 ps at SS over
159,521 register clock pins; SLVT share 7.0% and 0%; stage slack +44.0
ps; the tile's clock tree 14.1 ps skew and 46.7 ps slew), except the grid
budget, which now takes the recorded SS powers at 0.63 V and reads 0.79%
VDD and 0.93% VSS (0.73% and 0.87% at TT in 1.0). The five new ones:

.. code-block:: text

   equivalence, top: EQUIVALENT (exit 0) for the synthesized netlist and
     for the placed database with scan_en=0; boxes, compared at their
     pins alone: 17 (35 s)
   bench saturate: 136539 jets started, 5464 results checked, 436880 clk cycles (25 s)
   bench reset_core_xfer: 115890 clk cycles (3 s)
   bench reset_both_xfer: 92510 clk cycles (3 s)
   bench reset_both_xfer_random: 92510 clk cycles (3 s)

The bench runs pass only on the bench's own BENCH PASS line.

Hand-off
--------

``make handoff`` built each level's nine views from the release layouts
and its own check passed them: ``handoff tagger_tile: 9 views pass`` and
``handoff tagger: 9 views pass``. The top's Liberty models at SS, TT and
FF have 598 timing groups each on the clocks clk and cfg_clk, and its
SPEF 63,819 nets, as in release 1.0. The views are not committed
(Integration notes, Hand-off views).
