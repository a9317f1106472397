Top trial: synthesis to placement
=================================

Run: ``make top-place top-check top-early`` at commit 6232357, with the
tile's views from its placement (ideal clocks), 8 threads.

The top is synthesized around the tiles' and the SRAM's timing views and
placed on the floorplan of the Floorplan page: two rows of eight tiles on
a 59.94 um spine, a 92.448 um hub with the SRAM, a 788.4 x 394.2 um die.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Top's own cells after synthesis
     - 35,357, of which 11,529 flops (plan 16,000)
   * - Utilization of the spine and hub rows
     - 8.5%
   * - WNS, TNS at placement, func at SS (OCV, uncertainty, ideal clocks)
     - -10.6 ps, -13.6 ps
   * - WNS at placement, shift
     - +411.9 ps
   * - Scan
     - chains 0 to 7 with about 1,430 of the top's flops each ahead of
       the chains of tiles 2c and 2c+1; chain 8 with the 87 cfg_clk flops
   * - Run time of ``make top-place``
     - 45 s

The two failing paths are inside the class head, from the exponent
register to the pooling product (``u_head.hd3_e[1]`` to
``hd6_product[21]``, -10.6 ps, and ``hd3_e[3]`` to ``hd6_product[20]``,
-3.0 ps). The broadcast wires meet: to the tiles +154 ps
(``xc_ctl_rep`` to ``u_tile_15/ctl_word``), from the tiles +611 ps,
through the SRAM +492 ps, to the output ports +85 ps. No register was
moved by hand.

Cell count. About 9,800 of the cells are inverters, one for almost
every flop, because synthesis maps the registers to the kit's DFFHQN flops, which
have only an inverted output, and keeps every register in its own
polarity (needed for the equivalence proofs). The same holds in the tile. The
exchange (13,772 cells, 5,532 flops) and the class head (10,484 cells)
are most of the rest; their registers are those that the plan's gather
chains, repeaters and x store require.

``top-check`` passes (die 2:1, channels 5.994 um and free of cells, tile
orientations, SRAM R0 in the hub, pin sides, layers, chains).
``top-early`` passes its five checks once the configuration gives a
budget for every port in every mode.

Not run: clock tree, routing, hold. The tile views carry no clock tree,
so each tile's clock pin shows 2.48 pF, which the clock tree step will
change.
