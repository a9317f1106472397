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

.. toctree::

   schedule-lanes
   tile-trial
   bench-frontend
   top-trial
   top-first-route
   tile-first-route
