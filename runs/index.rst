Runs
====

One row per run that decided something. Slack figures are at the SS
corner with 5% OCV and the specification's uncertainty; at placement the
clocks are still ideal. Records of the runs follow the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - schedule-lanes
     - both
     - cdcfd04
     - schedule
     -
     -
     -
     -
     -
     -
     -
   * - bench-frontend
     - top
     - 8b0f362
     - RTL
     -
     -
     -
     -
     -
     -
     -
   * - tile-trial
     - tile
     - cddb288
     - detailed placement
     - +10.2
     - 0
     - not run
     - not run
     - not run
     - 6,714 (synthesis)
     - 46,544 (synthesis), 49,053 (placed)
   * - top-trial
     - top
     - 6232357
     - detailed placement
     - -10.6
     - -13.6
     - not run
     - not run
     - not run
     -
     - 35,357 (synthesis, top's own)
   * - tile-first-route
     - tile
     - 6cb42d6
     - routed, GDS, sign-off
     - +44.3
     - 0
     - +7.9 (FF)
     - 2 tracks
     - 0
     - 7,912 (cells)
     - 52,495 (routed)
   * - top-first-route
     - top
     - ac22826
     - detailed route (trial floorplan)
     - +35.7
     - 0
     - +4.2 (FF)
     - 17 tracks
     - 0
     - 222,438 (tiles included)
     - 58,157 (routed, top's own)
   * - first-full-pass, tile
     - tile
     - 27ce340
     - routed, GDS, full sign-off
     - +50.4 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 1 track
     - 0
     - 7,927 (cells)
     - 46,620 (synthesis), 51,711 (routed)
   * - first-full-pass, top
     - top
     - b27ca8b
     - routed, ECO, GDS, full sign-off (fails IR)
     - +51.5 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 61 tracks
     - 0
     - 222,767 (tiles included)
     - 35,369 (synthesis), 60,460 (routed, top's own)
   * - first-full-pass, flat
     - top with tiles
     - b27ca8b
     - flat timing of the routed levels
     - +42.6
     - 0
     - +5.0 (FF)
     -
     -
     -
     -

   * - top-power-grid
     - top
     - db9a4b5
     - routed, ECO, GDS, sign-off IR check
     - +29.9 (flow)
     - 0
     - +9.2 (FF, flow)
     - 31 tracks
     -
     -
     -
   * - closure-run
     - both
     - 4b434a6
     - clean clone to GDS, full sign-off of both levels
     - +50.4 tile, +39.4 top (sign-off)
     - 0
     - +8.8 tile, +9.1 top (sign-off)
     - 31 tracks (top)
     - 0
     - 222,893 (top, tiles included)
     - 46,620 and 35,369 (synthesis)
   * - top-power-grid (IR check again)
     - top
     - 0d06033
     - sign-off IR check alone on the closure layout
     -
     -
     -
     -
     -
     -
     -
   * - top-power-grid (centre straps)
     - top
     - 33b24d8
     - top rebuilt in the closure run's clean clone, full sign-off of the top
     - +57.8 (sign-off)
     - 0
     - +9.0 (FF, sign-off)
     - 42 tracks
     - 0
     - 222,584 (tiles included)
     - 35,369 (synthesis)

   * - release-1.0
     - both
     - 4dca57c
     - clean clone to GDS, release sign-off of both levels, hand-off views
     - +50.4 tile, +57.8 top (sign-off)
     - 0
     - +8.8 tile, +9.0 top (FF, sign-off)
     - 42 tracks (top)
     - 0
     - 222,584 (top, tiles included)
     - 46,620 and 35,369 (synthesis)
   * - power-ss
     - both
     - c5f8760 (layouts of 4dca57c)
     - tile's whole sign-off and top's power and static drop at SS
     - +50.4 tile (sign-off)
     -
     - +8.8 tile (FF, sign-off)
     -
     - 0 (tile)
     -
     -
   * - drc-windows
     - both
     - c5f8760 (layouts of 4dca57c)
     - sign-off DRC alone with further seeds
     -
     -
     -
     -
     - 0 judged markers
     -
     -
   * - release-1.1
     - both
     - c886d92
     - clean clone to GDS, release sign-off of both levels with power and drop at SS, hand-off views
     - +50.4 tile, +57.8 top (sign-off)
     - 0
     - +8.8 tile, +9.0 top (FF, sign-off)
     - 42 tracks (top)
     - 0
     - 222,584 (top, tiles included)
     - 46,620 and 35,369 (synthesis)
   * - power-breakdown-1.1
     - tile
     - c886d92 (release 1.1 run)
     - the release run's sign-off power check of the tile at SS, split by class and RTL unit
     -
     -
     -
     -
     -
     -
     -
   * - release-1.2-work
     - both
     - 1a7bc23 RTL, record runs
     - clock gates, one copy of the operand words, lane groups by operation; tile SIGNOFF PASS, top failed drop on VDD and mutants
     - +48.8 tile, +43.2 top (sign-off)
     - 0
     - +7.7 tile, +9.5 top (FF, sign-off)
     - 27 tracks (top)
     - 0
     - 10,724 tile, 261,018 top
     - 34,275 and 35,288 (synthesis)

   * - register-port-reset
     - both
     - a6e82b8 RTL, record runs
     - register port's request ends at the acknowledge; both levels built anew; tile SIGNOFF PASS, top SIGNOFF OPEN (mutants, pending)
     - +48.8 tile, +40.7 top (sign-off)
     - 0
     - +7.7 tile, +9.2 top (FF, sign-off)
     - 17 tracks (top)
     - 0
     - 10,724 tile, 261,018 top
     - 34,275 and 35,294 (synthesis)

.. toctree::

   schedule-lanes
   tile-trial
   bench-frontend
   top-trial
   top-first-route
   tile-first-route
   first-full-pass
   stage-slack
   cloning-record
   top-power-grid
   closure-run
   release-1.0
   power-ss
   drc-windows
   release-1.1
   power-breakdown-1.1
   release-1.2-work
   register-port-reset
