Top: first clock tree and route
===============================

The top was built again from synthesis with the tile's routed views
(``build/tile/tagger_tile.lef`` and the three Liberty models of commit
6cb42d6), then taken through the new back-end stages: clock trees and
repair (``flow/top/cts.tcl``), global and detailed route
(``flow/top/route.tcl``), fill, rule check and extraction
(``flow/top/finish.tcl``) and the GDS merge (``flow/top/gds.py``). Every
stage ran with 4 threads. The stage scripts were started by hand with the
environment of the make targets, because the tool layer's latest commit
changes the content stamps of every tile stage, and ``make top-cts`` would
have rebuilt the tile while its sign-off run read the same files.

Placement with the routed views met by +3.4 ps (func, SS, ideal clocks),
against -10.6 ps with the placed views.

Clock tree
----------

The tree of ``clk`` has its root buffer at the north pin, a trunk down
the hub, and its first branch at the die centre (402.9, 196.6 um), from
where it runs along the spine. The tiles' clock pins are reached at about
305 ps (SS, estimated wires) and the top's registers at up to 553 ps,
about 250 ps later, which covers the tile's own insertion delay of 213 to
230 ps at SS from its view. The tree's own skew is 27 ps against the bound of 30 ps. The SRAM
is taken off the clock for the tree and joined to the leaf of the nearest
register afterwards (2.7 um away), so that it is not clocked with the
tiles. ``cfg_clk`` has a tree of 256 um with 2 ps of skew.

Three things had to change before the route closed:

* Right after the tree, the port budgets read from the new mean arrival
  left ``scan_en`` 192 ps short at the tiles' scan enables, and repair
  resized 6,919 cells without closing it. The flow now times ``scan_en``
  over ten core cycles (the shift clock), since sign-off holds it in the
  functional mode and times it in shift mode. Setup after repair went
  from -192.0 ps to +67.4 ps.
* The layout tool buffered nets into and over the tiles against
  crosstalk: 6,883 buffers on 5,977 nets in the repair at global route
  (``RSZ-9972 Found 6554 net(s) into or over blocks that need sharper
  edges``), with 159 tracks of overflow left. With those cures turned off
  in the tool layer, that repair added 117 buffers. The tracks held back
  for the detailed router went from a quarter to 0.15 on every layer,
  which took the first global route from 161 to 11 tracks over.
* Detailed routing stopped at once with ``[ERROR DRT-0073] No access
  point for u_tile_3/k_word[1] (tagger_tile). 2888 pins have none``. These
  are the M3 pins of tiles 2, 3, 6, 7, 10, 11, 14 and 15, which stand at
  an odd number of sites (4.266 um margin, 5.994 um channels), so 18 nm
  off the 36 nm M3 track grid. The router option that moves tracks to
  pins did not help.

The last point needs the floorplan. A trial copy of
``flow/top/floorplan.tcl`` in the scratch area rounds the channel and the
margin to two sites (0.108 um, channel 6.048, margin 4.536, hub 92.664,
die 789.480 x 394.740 um). It then stopped on 521 SRAM pins, whose M5
access had been on track only by chance, so the trial also puts the SRAM
on 0.432 um in x and 2.16 um in y (406.512, 231.120 um). With both, the
top routed clean. The committed floorplan is unchanged, so the figures
below come from that trial (``build/topback/fix``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Other
   * - Placement (ideal clocks)
     - +3.4
     -
     -
   * - After the tree, before repair
     - -506.9
     - -514.1 / -341.0
     - port budgets not yet read again
   * - After repair (``4_cts``)
     - +46.0
     - +22.6 / +9.9
     - 7,427 hold buffers
   * - Global route
     - -25.6
     - -18.9 / -12.5
     - 22 tracks over on 22 edges
   * - After repair on global routes
     - +22.9
     - +28.4 / +8.2
     - 5,221 hold buffers, 17 tracks over on 17 edges
   * - Detailed route, fill, extraction (``6_final``)
     - +35.7
     - +16.5 / +4.2
     - 0 router violations, 0 rule check markers

TNS is 0 at every stage after repair. Skew as the timer reads it, with
derates and uncertainty, is 38.7 ps at SS and 35.7 ps at FF at the end.
Clock latency runs from 245 ps (tile pins) to 573 ps (top registers) at
SS, and from 156 to 331 ps at FF, on extracted wires. The design area is
222,438 um2 (71% of the core, the tiles included), and the top has 58,157
cells of its own besides fill and taps (35,323 after synthesis).

The hold buffers are most of the added cells: 12,650 over both repairs.
In the first tree run, on the committed floorplan, 3,101 of the 4,381
ends under 10 ps of hold at FF were scan inputs, one flop's QN straight
into the next flop's SI as the chains are stitched by location. The rest
were 499 register-to-register data inputs, 443 inputs fed from the
tiles, 264 SRAM inputs and 74 fed from ports.

.. list-table::
   :header-rows: 1

   * - Stage (trial)
     - Wall time
     - Peak memory
   * - Floorplan
     - 4 s
     - 0.4 GB
   * - Placement
     - 34 s
     - 1.1 GB
   * - Clock tree and repair
     - 30 s
     - 1.5 GB
   * - Global and detailed route
     - 73 s
     - 2.7 GB
   * - Fill, rule check, extraction
     - 28 s
     - 1.8 GB
   * - GDS merge
     - 68 s
     -

The merged GDS (324 MB) holds the 16 tiles from the tile's own GDS and
the cells from the kit's. The SRAM stays a black box with its LEF
abstract, as the kit has no layout for it. Top pins are on datatype 251
with their labels on datatype 2 (M4 96, M5 106, M6 95 signal pins), as
are the tile's M3 and M5 pins inside it. The merge stopped, as it should,
on a first try that gave the tile's LEF by a relative path, which the
reader takes from the DEF's folder (``cell tagger_tile is empty``).

Sign-off
--------

The full sign-off run on ``signoff/tagger.toml`` was not started: the
committed flow leaves no ``build/top/6_final.def``, and the tile's full
run was still going for most of this session. A partial run on the trial
layout (a copy of the configuration naming ``build/topback/fix``, with
placement, macros, grid, routing, slack, clocks and electrical) gave::

   PASS  grid         7 of 7 items passed, 979 s
   PASS  placement    4 of 4 items passed, 1002 s
   PASS  macros       11 of 11 items passed, 2083 s
   FAIL  electrical   1 of 13 items passed, 3134 s
           fail slew/func/SS: 24 pins over; worst u_tile_5/clk 8.803 ns (at most 0.32)
           fail capacitance/func/SS: 8 pins over; worst clkbuf_leaf_3_clk/Y 4968 fF (at most 368.6)
   FAIL  slack        23 of 36 items passed, 3135 s
           fail setup/func/SS: -2.807 ns (at least 0), u_tile_8/x_word[68] to u_exchange.xc_x_east[68]$_DFF_P_/D
           fail hold/func/SS: -3.3401 ns (at least 0), u_exchange.xc_own_rep[209]$_DFF_P_/QN to u_tile_5/c_own[24]
           fail pulse_width/func/SS: -4.0828 ns (at least 0), u_tile_6/clk

These failures do not judge the layout. At 02:17, while the run was
going, ``build/tile/tagger_tile.lef`` and the three Liberty views were
written again by ``tile-views`` from the tile's placement (its stamp no
longer held once the make files had changed), and the sign-off's timing
read those. The placed views have no tree in them
(``max_clock_tree_path`` 0) and a clock pin of about 2.5 pF, so the
leaves of the top's tree that drive two tiles each see 5 pF, their slew
is 8.8 ns, and every path across the tiles' edge is off by nanoseconds.
The routed views must be written again (``make tile-final-views``), and
the timing checks run once more, before the top's slack can be read.
Clocks and routing had not ended when this record was written.

Not done
--------

* The committed flow stops at detailed route with ``DRT-0073`` until the
  floorplan puts the tiles on the M3 track grid and the SRAM's pins on
  tracks. ``build/top`` holds the clock tree stage and the failed route
  of the committed flow, not the trial.
* ``make top-cts``, ``top-route`` and ``top-gds`` were not run through
  make, for the reason above.
* ``top-check`` fails on the placement made with the routed tile views,
  before any of these stages: ``FAIL: chain 8 ends on the synchronizer
  stage u_cfg_port.u_ack_sync.sync_meta_q$_DFF_P_``.
* No flat timing of the top with the routed tiles was run.
