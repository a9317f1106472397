Closure run
===========

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone
at commit 4b434a6, with build/ empty and HOME empty, on this machine's 15
cores: both levels to GDS with the top's ECO stage, the tile's sign-off
run (``-j 5``) and ``make signoff-own`` beside the top's sign-off run
(``-j 8``), then the pictures. It took 10,094 s (2 h 48 min) in all and exited 1. An earlier call
at d433e8a built the same layouts byte for byte but stopped at both
sign-off runs, since the command refuses ``--record`` with ``--release``.

Layout
------

The tile's and the top's stages gave the same figures as the working
build, and the DEFs of both levels are identical to it:

.. code-block:: text

   6_final slow: setup WNS 44.0 TNS 0.0, hold WNS 13.0 TNS 0.0      (tile)
   6_final fast: setup WNS 370.9 TNS 0.0, hold WNS 8.8 TNS 0.0      (tile)
   eco: 1780 cells added, resized or moved, 3079 nets routed again  (top)
   eco router rule check: 0 markers
   7_eco slow: setup WNS 29.9 TNS 0.0, hold WNS 29.5 TNS 0.0        (top)
   7_eco fast: setup WNS 283.9 TNS 0.0, hold WNS 9.2 TNS 0.0        (top)

Tile
----

SIGNOFF PASS, 26 checks pass (the lock check has nothing to compare in a
clone without the locked limits; ``signoff lock`` in the working tree
passes). Output in runs/signoff-tagger_tile.txt.

.. code-block:: text

   setup/func/SS pass 0.050393 ns, ln2_carry[2] to ln3_dot[19] (group 1)
   hold/func/FF pass 0.008752 ns, scan path between lane groups
   drop/VDD pass 0.252 % (at most 1), 1.76 mV
   drop/VSS pass 0.28829 % (at most 1), 2.02 mV
   all pass 93.333 % (at least 85), 28 of 30 caught
   control pass 80 % (at least 70), 16 of 20 caught
   lines pass 100 %, 628 of 628; branches pass 100 %, 117 of 117
   total pass 13.17 mW on the run test=workload, mode func, corner TT

Top
---

SIGNOFF FAIL: 26 checks pass, the static drop is open (its pending row)
and the levels check failed. Output in runs/signoff-tagger.txt.

.. code-block:: text

   setup/func/SS pass 0.039428 ns, hd0_s_pool[1] to hd12_pooled[63]
   hold, worst of every corner and mode: 0.009137 ns
   drop/VDD fail 3.0041 % (at most 2), 21 mV at u_tile_15 (742.884, 85.988)
   drop/VSS fail 3.332 % (at most 2), 23.3 mV at u_tile_6 (43.716, 308.738)
   fail tagger_tile: no run of its own has judged this GDS
   all pass 86.667 % (at least 85), 26 of 30 caught
   control pass 85 % (at least 70), 17 of 20 caught
   lines pass 100 %, 1311 of 1311; branches pass 100 %, 376 of 376
   total pass 232.5 mW on the run test=workload, mode func, corner TT

The drop is the one that runs/top-power-grid explains. The levels check
failed because the top's run started while the tile's was running and
its folder was empty. Run afterwards in the same clone,
``signoff run signoff/tagger.toml --only levels`` passed (1 of 1 items),
and ``make signoff`` now runs the tile's sign-off first. DRC, LVS,
equivalence (with the 8,537 macro inputs), crossings, routing, slack,
clocks and electrical all pass.

Own measurements
----------------

``make signoff-own`` beside the top's run: 18 of 18 pass, among them
flat timing (setup +29.9 ps at SS, hold +25.7 ps at SS and +8.8 ps at
FF in both modes), the grid budget (0.73% VDD, 0.87% VSS) and scan shift
through all chains. The tile's run read 13.167 mW, the figure the top's
configuration counts for each tile.
