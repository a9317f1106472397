DRC on further windows
======================

The sign-off command's drc check runs the kit's deck on a sample of
10 um windows: 36 of the tile's 153 and 632 of the top's 3,160 in the
release 1.0 run, drawn from its default seed. This run took the
released layouts (commit 4dca57c, the DEFs and GDS of the release run)
and ran the drc check alone on them again with other seeds, each into a
folder of its own::

   signoff run signoff/tagger_tile.toml --only drc --seed N -j 4 --out build/signoff/drc_tagger_tile_seedN
   signoff run signoff/tagger.toml --only drc --seed N -j 4 --out build/signoff/drc_tagger_seedN

Seeds 6 to 12 of the tile wrote to a folder outside build/signoff, so
that the top's power and ir run, then under way, found no other tile run
there (Runs, Power and static drop at SS).

The configuration was that of commit c5f8760, which changes only the
power corner against 4dca57c. Every run passed its three items (the GDS
holds every wire and cell of the database, and the deck ran with no
judged marker).

``scripts/drc_coverage.py`` reads each run's window files and report and
prints the windows that the runs covered together. Two runs that draw
the same window cut it the same way, so the script tells windows apart
by the extents of their layers, to the database unit. It fails where a
run's window count and files disagree, where a marker line is not a rule
and a box, where one run holds two windows alike, or where the runs
count different numbers of windows in the die. Given the tile's and the
top's release runs together, it failed on the count, as it should. With
a marker line cut short in a copy of a run, it failed on that line. On
the tile's runs it gave the same count as a first version that placed
each window on the command's grid of 10 um windows instead (132 of 153
in the first eight runs); that version could not place every window of
the top, where some windows fill only part of their extent on some
layers.

Tile
----

Twelve further seeds (1 to 12), 583 to 906 s each at ``-j 3`` to ``-j 5``
beside other runs::

   $ python3 scripts/drc_coverage.py <release run> <seeds 1 to 12>
   release10_tagger_tile: 36 windows (36 not in the runs before), 0 judged markers, 11394 stock markers (LIG.LISD.S.7 222, LIG.S.4-5 1951, M1.S.2 1969, M4.S.3 18, M4.S.4 8, M4.S.5 683, V0.S.1 57, V2.M3.AUX.2 2162, V4.M5.AUX.2 4324)
   drc_tagger_tile_seed1: 36 windows (27 not in the runs before), 0 judged markers, 11334 stock markers (LIG.LISD.S.7 132, LIG.S.4-5 2112, M1.S.2 2138, M4.S.3 13, M4.S.4 5, M4.S.5 660, V0.S.1 34, V2.M3.AUX.2 2078, V4.M5.AUX.2 4162)
   drc_tagger_tile_seed2: 36 windows (20 not in the runs before), 0 judged markers, 11397 stock markers (LIG.LISD.S.7 172, LIG.S.4-5 2202, M1.S.2 2306, M4.S.3 11, M4.S.4 5, M4.S.5 703, V0.S.1 46, V2.M3.AUX.2 1980, V4.M5.AUX.2 3972)
   drc_tagger_tile_seed3: 36 windows (17 not in the runs before), 0 judged markers, 12515 stock markers (LIG.LISD.S.7 190, LIG.S.4-5 2342, M1.S.2 2383, M4.S.3 11, M4.S.4 7, M4.S.5 668, V0.S.1 50, V2.M3.AUX.2 2288, V4.M5.AUX.2 4576)
   drc_tagger_tile_seed4: 36 windows (11 not in the runs before), 0 judged markers, 11763 stock markers (LIG.LISD.S.7 116, LIG.S.4-5 2055, M1.S.2 2132, M4.S.3 8, M4.S.4 6, M4.S.5 770, V0.S.1 34, V2.M3.AUX.2 2214, V4.M5.AUX.2 4428)
   drc_tagger_tile_seed5: 36 windows (7 not in the runs before), 0 judged markers, 12084 stock markers (LIG.LISD.S.7 180, LIG.S.4-5 2224, M1.S.2 2282, M4.S.3 12, M4.S.4 8, M4.S.5 677, V0.S.1 51, V2.M3.AUX.2 2214, V4.M5.AUX.2 4436)
   drc_tagger_tile_seed6: 36 windows (9 not in the runs before), 0 judged markers, 11958 stock markers (LIG.LISD.S.7 68, LIG.S.4-5 2331, M1.S.2 2432, M4.S.3 13, M4.S.4 5, M4.S.5 768, V0.S.1 19, V2.M3.AUX.2 2106, V4.M5.AUX.2 4216)
   drc_tagger_tile_seed7: 36 windows (5 not in the runs before), 0 judged markers, 11687 stock markers (LIG.LISD.S.7 64, LIG.S.4-5 2264, M1.S.2 2359, M4.S.3 13, M4.S.4 9, M4.S.5 635, V0.S.1 16, V2.M3.AUX.2 2107, V4.M5.AUX.2 4220)
   drc_tagger_tile_seed8: 36 windows (3 not in the runs before), 0 judged markers, 12240 stock markers (LIG.LISD.S.7 112, LIG.S.4-5 2483, M1.S.2 2555, M4.S.3 6, M4.S.4 4, M4.S.5 724, V0.S.1 30, V2.M3.AUX.2 2108, V4.M5.AUX.2 4218)
   drc_tagger_tile_seed9: 36 windows (7 not in the runs before), 0 judged markers, 11406 stock markers (LIG.LISD.S.7 124, LIG.S.4-5 2160, M1.S.2 2286, M4.S.3 9, M4.S.4 7, M4.S.5 752, V0.S.1 37, V2.M3.AUX.2 2009, V4.M5.AUX.2 4022)
   drc_tagger_tile_seed10: 36 windows (2 not in the runs before), 0 judged markers, 11595 stock markers (LIG.LISD.S.7 114, LIG.S.4-5 2120, M1.S.2 2188, M4.S.3 4, M4.S.4 2, M4.S.5 776, V0.S.1 29, V2.M3.AUX.2 2118, V4.M5.AUX.2 4244)
   drc_tagger_tile_seed11: 36 windows (2 not in the runs before), 0 judged markers, 12383 stock markers (LIG.LISD.S.7 104, LIG.S.4-5 2404, M1.S.2 2472, M4.S.3 8, M4.S.4 6, M4.S.5 775, V0.S.1 32, V2.M3.AUX.2 2194, V4.M5.AUX.2 4388)
   drc_tagger_tile_seed12: 36 windows (0 not in the runs before), 0 judged markers, 11816 stock markers (LIG.LISD.S.7 112, LIG.S.4-5 2297, M1.S.2 2353, M4.S.3 7, M4.S.4 5, M4.S.5 720, V0.S.1 32, V2.M3.AUX.2 2092, V4.M5.AUX.2 4198)
   drc coverage: 146 of 153 windows in 13 runs (95.4%)

The last seeds add few windows, since the draws repeat the ones already
run; the seven windows not drawn were not run.

Top
---

Three further seeds. Seeds 1 and 2 took 13,631 and 13,810 s at ``-j 4``,
side by side and beside other runs. A first run of seed 3 was stopped
after 57 minutes, when it was clear that it would not end in time; seed 3
was then run again from the start beside the release 1.1 run (Runs,
Release 1.1) and took 10,109 s at ``-j 4``::

   $ python3 scripts/drc_coverage.py <release run> <seeds 1 to 3>
   release10_tagger: 632 windows (632 not in the runs before), 0 judged markers, 276572 stock markers (GATE.ACTIVE.S.4 3, LIG.LISD.S.7 1360, LIG.S.4-5 31694, M1.S.2 32988, M4.S.3 112, M4.S.4 78, M4.S.5 9725, M5.S.5 1601, V0.S.1 382, V2.M3.AUX.2 40078, V4.M5.AUX.2 81111, V5.M6.AUX.2 35303, V6.M7.AUX.2 15928, V7.M8.AUX.2 26209)
   drc_tagger_seed1: 632 windows (337 not in the runs before), 0 judged markers, 270647 stock markers (GATE.ACTIVE.S.4 3, LIG.LISD.S.7 1168, LIG.S.4-5 30582, M1.S.2 31859, M4.S.3 143, M4.S.4 81, M4.S.5 9784, M5.S.5 1611, V0.S.1 330, V2.M3.AUX.2 39316, V4.M5.AUX.2 80094, V5.M6.AUX.2 34588, V6.M7.AUX.2 15841, V7.M8.AUX.2 25247)
   drc_tagger_seed2: 632 windows (259 not in the runs before), 0 judged markers, 274697 stock markers (GATE.ACTIVE.S.4 3, LIG.LISD.S.7 1384, LIG.S.4-5 31096, M1.S.2 32371, M4.S.3 103, M4.S.4 59, M4.S.5 9667, M5.S.5 1630, V0.S.1 379, V2.M3.AUX.2 40378, V4.M5.AUX.2 81646, V5.M6.AUX.2 34301, V6.M7.AUX.2 15948, V7.M8.AUX.2 25732)
   drc_tagger_seed3: 632 windows (230 not in the runs before), 0 judged markers, 272531 stock markers (GATE.ACTIVE.S.4 3, LIG.LISD.S.7 1160, LIG.S.4-5 30065, M1.S.2 31166, M4.S.3 113, M4.S.4 75, M4.S.5 9584, M5.S.5 1656, V0.S.1 317, V2.M3.AUX.2 39852, V4.M5.AUX.2 81063, V5.M6.AUX.2 35299, V6.M7.AUX.2 16353, V7.M8.AUX.2 25825)
   drc coverage: 1458 of 3160 windows in 4 runs (46.1%)

The draws overlap far more than random draws of 632 in 3,160 would (seed
1 shares 295 windows with the release run against about 126 expected,
seed 2 373 with the two before against about 194, seed 3 402 with the
three before against about 246), so the command's sample is not uniform
over the die; the tile's draws overlap as random ones would.


Markers
-------

No run found a judged marker, so nothing in the flow was changed. Every
marker that the deck wrote lies in a rule that the command does not judge
because stock blocks break it too. The counts by rule of each run are in
the lines above. The rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - What it asks
     - Tile
     - Top
   * - ``GATE.ACTIVE.S.4``
     - horizontal spacing of ACTIVE and GATE, 9 nm
     - none
     - 3 in each run
   * - ``LIG.LISD.S.7``
     - corner-to-corner spacing of LISD and LIG on different nets, 15 nm
     - 64 to 222
     - 1,160 to 1,384
   * - ``LIG.S.4-5``
     - spacing of two LIG edges of 24 nm or less, 31 nm
     - 1,951 to 2,483
     - 30,065 to 31,694
   * - ``M1.S.2``
     - M1 spacing where one edge is over 36 nm, 25 nm
     - 1,969 to 2,555
     - 31,166 to 32,988
   * - ``M4.S.3``, ``M4.S.4``
     - M4 tip-to-tip spacing on adjacent tracks, 40 nm
     - 6 to 26
     - 162 to 224
   * - ``M4.S.5``, ``M5.S.5``
     - parallel run length of two wires on adjacent tracks, 44 nm
     - 635 to 776 (M4)
     - 9,584 to 9,784 (M4), 1,601 to 1,656 (M5)
   * - ``V0.S.1``
     - V0 spacing on parallel M1 tracks when not aligned, 27 nm
     - 16 to 57
     - 317 to 382
   * - ``V2.M3.AUX.2`` to ``V7.M8.AUX.2``
     - a via exactly as wide as the metal above it, across that metal
     - V2 and V4 only, 5,952 to 6,864
     - V2, V4 to V7, 195,086 to 198,629

Where these markers lie, and whether they come from the kit's cells, the
router or the power grid, was not looked at, because the command does
not judge them.

Not run
-------

The tile's 7 other windows and the top's 1,702 were not run. The judged
figure (``drc_violations``) was 0 in every run.
