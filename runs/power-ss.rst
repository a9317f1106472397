Power and static drop at SS
===========================

The specification's targets hold at SS (0.63 V, 100 C), and the locked
limits now judge power and static drop at that corner at both levels.
Release 1.0 measured both at the typical corner (0.7 V, 25 C), the sign-off
command's default, and stated each tile's power in the top's
configuration (13.167 mW, the tile's TT figure). With the stated figure
taken out, the top counts each tile at the power of the tile's own
sign-off run.

This run measured both levels again at SS on the released layouts
(commit 4dca57c's DEFs and GDS, from the release run's clone), with the
configuration of commit c5f8760, which differs from 4dca57c only in the
power corner and in the stated tile power. Each run wrote its figures
with ``--record``, into the command's default folder
(build/signoff/NAME), because the top's run reads the tile's run there.

Runs
----

1. ``signoff run signoff/tagger_tile.toml --only power,ir --record -j 8``:
   power and ir of the tile at SS, 3,891 s (the activity run of the
   workload takes most of it): 11.50 mW, 0.245% and 0.284%.
2. The top's ``--only power,ir`` run then counted each tile with the
   13.17 mW of the release run's tile report, which still lay under
   build/signoff beside the new one. With that folder moved away it
   counted the tiles at what their Liberty states alone ("the power of
   tagger_tile ... is only what Liberty and power.macro_mw state"). As
   far as these runs show, the top takes a tile's power from a whole run
   of the tile and not from an ``--only`` run. Both top runs were stopped
   after the power check, and their figures were not recorded.
3. ``signoff run signoff/tagger_tile.toml --record -j 8``: the tile's whole
   sign-off at SS, SIGNOFF PASS with 26 checks in 5,307 s. Of the 16
   figures it wrote, only ``power_mw`` differs from the release's record.
4. ``signoff run signoff/tagger.toml --only power,ir --record -j 8``: the
   top's power and ir at SS, with each tile at the tile's SS figure
   ("each tagger_tile counts with the 11.5 mW of its own run"), both
   checks passed in 3,495 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - TT, release 1.0
     - SS, this run
   * - Tile power
     - 13.17 mW
     - 11.50 mW (leakage 0.87 mW)
   * - Tile drop, VDD and VSS (limit 1%)
     - 0.252% and 0.288%
     - 0.245% (1.54 mV) and 0.284% (1.79 mV)
   * - Top power, tiles and SRAM included
     - 232.0 mW
     - 203.2 mW (the tiles 183.9 mW)
   * - Supply current, a rail
     - 331 mA at 0.7 V
     - 322 mA at 0.63 V
   * - Top drop, VDD (limit 2%)
     - 1.71% (12.0 mV at ``u_tile_14``)
     - 1.84% (11.6 mV at ``u_tile_14``)
   * - Top drop, VSS
     - 1.61% (11.2 mV at ``u_tile_14``)
     - 1.73% (10.9 mV at ``u_tile_14``)

From the reports:

.. code-block:: text

   tile  total pass 11.5 mW on the run test=workload, mode func, corner SS
   tile  drop/VDD pass 0.24508 % (at most 1), 1.54 mV at clkbuf_leaf_35_clk (57.942, 81.27)
   tile  drop/VSS pass 0.28381 % (at most 1), 1.79 mV at clkbuf_leaf_28_clk (41.688, 3.78)
   top   total pass 203.2 mW on the run test=workload, mode func, corner SS
   top   drop/VDD pass 1.843 % (at most 2), 11.6 mV at u_tile_14 (742.884, 308.752)
   top   drop/VSS pass 1.731 % (at most 2), 10.9 mV at u_tile_14 (742.692, 308.738)

At SS the tile's dynamic power falls with the supply and its leakage
rises from 0.11 to 0.87 mW, so its power falls by 13% (the Power grid
section had estimated 11.3 mW) and its current by 3%. The drop in
millivolts therefore changes little, while the limit in millivolts falls
with the supply, and the drop in percent rises by about 8% at the top.
Both levels stay within their limits at SS: the top keeps 0.16% (1.0 mV)
on VDD, at the same node of ``u_tile_14`` as at TT, so the grid was not
changed.

Grid budget
-----------

The project's sheet budget of the top's grid (``make signoff-own``, grid
budget) now takes both powers from the recorded figures in
runs/signoff.csv (the top's own logic and the SRAM are the top's power
less 16 tiles) and the supply at SS, 0.63 V:

.. code-block:: text

   supply 322 mA at 0.63 V: 16 tiles x 11.50 mW, top and SRAM 19.2 mW
   VDD mesh ... 77 bumps 43.2 um apart: 2.83 mV at (6, 72); with M5 to M7 4.97 mV, 0.79%
   VSS mesh ... 76 bumps 43.2 um apart: 3.75 mV at (0, 394); with M5 to M7 5.89 mV, 0.93%
   grid budget: both rails within 2.0%

At TT, with the closure run's powers, it read 0.73% and 0.87%.

Not measured
------------

The sign-off analysis takes every wire's and via's resistance from the
kit, at no particular temperature, so the drop at 100 C in the wires
themselves is not in these figures. The activity comes from a run without
cell delays, so glitch power is left out at both corners.
