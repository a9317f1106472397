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

Centre straps
-------------

First the IR check alone ran again on the closure layout with the same
sign-off version (``signoff run signoff/tagger.toml -j 4 --only ir``,
3,346 s), to see whether the command's model had changed. It had not:

.. code-block:: text

   fail drop/VDD: 3.0041 % (at most 2), 21 mV at u_tile_15 (742.884, 85.988)
   fail drop/VSS: 3.332 % (at most 2), 23.3 mV at u_tile_6 (43.716, 308.738)

So the grid was changed to meet the analysis as it is.

Commit 33b24d8 adds a pair of 0.544 um M6 straps, VSS at y = 85.648 and
308.452 um and VDD 0.64 um above each, across the die through the middle
of each tile row, where the analysis takes each stripe's current. Nothing
else in the grid changed, and the feed points are the same.

Before the layout was rebuilt, both grids were estimated with the open
power analysis on the floorplan database: each tile at 13.167 mW, its
current at the mid-point of each M5 stripe, the kit's sheet resistances
and the configuration's feed points as pins. The estimate ran in about
two minutes a net, against about 14 minutes a net in the sign-off
command, and read 17.2 / 19.8 mV on the old grid and 7.9 / 7.3 mV with
the pairs. It read low on both, by a fifth on the old grid and by a third
on the new one, so it served to rank the choices and not to sign off.
The estimate's scripts were not kept in the project.

The top was then rebuilt from its floorplan and signed off in the clean
clone of the closure run, at 33b24d8, with the tile's closure sign-off run
(PASS, same tile layout) in place. The sign-off ir lines:

.. code-block:: text

   VDD  Worstcase IR drop: 1.20e-02 V   Percentage drop  : 1.71 %
   VSS  Worstcase IR drop: 1.12e-02 V   Percentage drop  : 1.61 %

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.288 um M6 straps only (closure run)
     - With the centre straps
   * - VDD worst, at a tile's pins
     - 21.0 mV (3.00%), ``u_tile_15``
     - 12.0 mV (1.71%), ``u_tile_14``
   * - VSS worst, at a tile's pins
     - 23.3 mV (3.33%), ``u_tile_6``
     - 11.2 mV (1.61%), ``u_tile_14``
   * - Worst of the top's own cells (the SRAM)
     - 7.8 mV VDD, 7.5 mV VSS
     - 7.3 mV VDD, 7.5 mV VSS
   * - Average drop
     - 1.08 mV VDD, 1.07 mV VSS
     - 1.08 mV VDD, 1.06 mV VSS
   * - Sign-off setup and hold (worst corner and mode)
     - +39.4 ps, +9.1 ps
     - +57.8 ps, +9.0 ps (hold at FF)
   * - Flow setup at SS and hold at FF after the ECO
     - +29.9 ps, +9.2 ps
     - +48.3 ps, +10.0 ps
   * - Flat timing (own check): setup SS, hold SS and FF
     - +29.9, +25.7, +8.8 ps
     - +44.0, +23.3, +8.8 ps
   * - Global route overflow
     - 31 tracks
     - 42 tracks
   * - Signal wire length (sign-off)
     - 1,262,730 um
     - 1,265,510 um
   * - Power (sign-off)
     - 232.5 mW
     - 232.0 mW

The worst point moved to ``u_tile_14``, the north row's east end. The
current file shows the VDD pair taking only 85 uA from the stripe at
x = 742.884 um there, and the 0.288 um strap 1.7 um above it 276 uA. Why
the pair takes so little at that end was not looked into. Denser M7 over
the tiles would lower the drop further (4.8 / 4.4 mV in the estimate),
at the cost of M7 tracks, and was not needed.

The rest of that run passed as well: SIGNOFF PASS for the top with 28
checks (DRC and LVS included), in 9,978 s after a 5.6 minute rebuild of
the top's layout, and ``make signoff-own`` 18 of 18 beside it. The
output is in runs/signoff-tagger.txt. This was not one ``make signoff``:
the tile's run was the closure run's, from the same clone, and the tile's
layout had not changed since. Clock insertion at SS fell back from 605.6
to 581.5 ps at the latest register in the flow's report; we did not look
into either change.
