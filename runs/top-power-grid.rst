Top power grid
==============

The first full pass failed the top's static drop: 18.3% on VDD (128 mV at
``u_tile_15``) and 16.1% on VSS (113 mV at ``u_tile_7``) against the 2%
that the top may lose. This run finds the cause, rebuilds the grid from a
current budget (Floorplan, Power grid) and measures it again.

Cause
-----

The first grid had M8 and M9 straps of 1.6 um every 43.2 um and one feed
point of each net every 86.4 um, each on a single strap. The sign-off
analysis gives M8 and M9 0.4 ohm a square, like M7, so such a strap has
0.25 ohm per um. Its current file (``ir/VDD.current.csv``) showed the
feed point at (723.6, 43.2) sending 11.1 mA north along its M9 strap for
31.6 um before the first M8 strap of its net took any of it:

.. code-block:: text

   M9,723.6000,43.2000,M9,723.6000,44.3910,1.110e-02
   ...
   M9,723.6000,73.9910,M9,723.6000,74.7910,1.110e-02

That one strap lost about 88 mV of the 128 mV. The VSS points also stood
86 um from the die's west and south edges, so the corner tiles were the
furthest from any feed.

Change
------

Commit db9a4b5. M8 and M9 straps of 1.944 um every 6.048 um, a third of
each layer for each net, and the feed points as a checkerboard of bumps
43.2 um apart, centred on the die, each a 10.8 um pad on the M9 straps of
its net beneath it (77 VDD, 76 VSS). M6 and M7 are as before.
``scripts/grid_budget.py`` gives 0.73% on VDD and 0.87% on VSS for this
grid, with each tile's current spread along its stripes, and 11.0% and
13.6% for the first one.

Result
------

``signoff run signoff/tagger.toml --only ir`` on the rebuilt top (the
layout is the same, byte for byte, as that of the clean sign-off run at
d433e8a):

.. code-block:: text

   fail drop/VDD: 3.0041 % (at most 2), 21 mV at u_tile_15 (742.884, 85.988)
   fail drop/VSS: 3.332 % (at most 2), 23.3 mV at u_tile_6 (43.716, 308.738)

.. list-table::
   :header-rows: 1

   * - Figure
     - First grid (first full pass)
     - This grid
   * - VDD worst, at a tile's pins
     - 128 mV (18.3%)
     - 21.0 mV (3.00%)
   * - VSS worst, at a tile's pins
     - 113 mV (16.1%)
     - 23.3 mV (3.33%)
   * - Worst of the top's own cells and the SRAM
     -
     - VDD 7.8 mV, VSS 7.5 mV (the SRAM), 5.1 mV (a cell)
   * - Average drop
     - 67.2 mV (VDD)
     - 1.08 mV (VDD), 1.07 mV (VSS)
   * - Global route overflow
     - 61 tracks
     - 31 tracks
   * - Routed wire length (router's sum)
     -
     - 1,260,609 um
   * - Flow setup WNS at SS after the ECO
     - +42.6 ps
     - +29.9 ps
   * - Flow hold WNS at FF after the ECO
     - +5.0 ps
     - +9.2 ps
   * - Clock insertion at SS (flow, latest register)
     - 555.8 ps
     - 605.6 ps

What is left is where the analysis puts the tiles' current. It takes each
tile's 18.8 mA at the mid-point of each of its 15 VDD stripes, 1.0 to
1.7 mA a stripe, and the current file shows the stripe's current falling
off on both sides of that point:

.. code-block:: text

   M5,742.8840,72.9000,M5,742.8840,83.7000,2.082e-04
   M5,742.8840,83.7000,M5,742.8840,85.9880,6.599e-04
   M5,742.8840,85.9880,M5,742.8840,94.5000,3.799e-04
   M5,742.8840,94.5000,M5,742.8840,105.3000,1.216e-04

From that point the current crosses 2.3 um of the 0.12 um stripe
(5.8 mV), a two-cut via (2.7 mV) and the M6 strap nearest the tile's
middle, which gathers 10.2 mA of the tile's current from the 15
mid-points and passes it to four M7 straps (7.3 mV). About 16 of the
21 mV lie on that path, and under 5 mV in M7, M8 and M9. In the tile the
cells draw their current along the whole stripe, so the stripe carries
about 80 uA to each M6 crossing (0.9 mV with the via).

This stands in signoff/pending as a 'tool:' row, with the budget script
in ``make signoff-own`` as the own check. The clock insertion rose by
50 ps at SS with the same skew; its cause has not been looked at.

Not run here: DRC, LVS and timing of this layout, which the clean
sign-off run covers.
