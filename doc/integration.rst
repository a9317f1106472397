Integration notes
=================

These notes are for the chip team that places two taggers, one per event
stream. They state what is known at the current stage of the layout
(both levels placed, nothing routed) and are updated as the block
closes.

Hand-off views
--------------

``make`` builds every view from the checkout. At this stage the tile's
LEF and its Liberty views at SS, TT and FF come from the placed tile with
ideal clocks (``make tile-views``), so they carry no clock insertion delay
and the clock pin shows the unbuffered load of the tile's flops. The
routed views, the GDS, the netlists and the SPEF of both levels follow the
clock tree and routing.

Placement in the chip
---------------------

The block is 789.48 x 394.74 um. Data flows west to east: the constituent
stream enters on the west edge, centred on the spine, and the tag stream
leaves on the east edge, so the clustering block should sit west of the
tagger and the trigger sorter east of it. The register port, both clocks
and both resets enter on the north edge over the hub, and the scan ports
on the south edge.

The block uses M1 to M7 for signals. M8 and M9 carry its supply mesh,
which expects to be fed from the chip grid at points every 86.4 um; the
analysis of this block assumes those points (Floorplan, Power). The static
drop inside the block is budgeted at 2% at the top and 1% in the tiles.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside the block
   * - ``cin_*``
     - ``clk``
     - 400 ps input delay; the inputs go straight into registers
   * - ``tag_*``
     - ``clk``
     - 450 ps output delay, 10 fF load; the outputs come straight from
       registers
   * - ``cfg_*``
     - ``cfg_clk``
     - 4 ns in and out
   * - ``scan_*``
     - both, shift mode
     - 4 ns in and out at 10 ns

Scan: nine chains, shifted at 10 ns with ``scan_en`` high. Chain ``c``
(0 to 7) runs on ``clk`` from ``scan_in[c]`` through the four chains of
tile ``2c``, then those of tile ``2c+1``, then 1,430 of the top's flops to
``scan_out[c]``: 19,940 flops in all. Chain 8 holds the 87 ``cfg_clk``
flops. Each flop passes its inverted output to the next, so a pattern
leaves chains 0 to 7 true and chain 8 inverted (measured by the
project's scan shift check on the routed netlists, first full pass).

``clk`` and ``cfg_clk`` are asynchronous to each other. Both resets are
asynchronous inputs, synchronized inside, with the minimum lengths of the
Interface page.

Bring-up
--------

1. Release ``cfg_rst_n`` and ``rst_n`` (at least 4 ``cfg_clk`` and 16
   ``clk`` cycles low).
2. Read ``CAP`` for ``LANES``, ``I`` and ``LAT``.
3. With ``CTRL.enable`` at 0, write the weight image, row by row, words 0
   to 7 of each row (word 7 commits the row). The image is the reference
   model's packing of the trained weights by the schedule's row map
   (``model/sram_image.py``); the rows follow the frame offsets of the
   schedule, so an image is tied to one schedule.
4. Set ``CTRL.enable``. The first frame reads the constants, and the first
   jet is admitted from the second frame start on.

An image built for a different lane count or schedule is not compatible.
