Floorplan
=========

Tile
----

The tile is twice as tall as wide. Its core is sized at 58% utilization
from the synthesized area with every flop counted as its scan flop, which
gives 73.224 x 146.448 um for the 34,275 cells of the release 1.2 RTL.
Releases 1.0 and 1.1 had 81.432 x 162.864 um for 46,620 cells, and the
plan's 60 x 120 um assumed 26,000 cells. All 722 signal pins sit on the
south edge, the short edge that faces the spine, alternating between M3
and M5 at a 0.099 um step (0.110 um on the wider tile), with the clock at
the middle of the edge. With two pin layers and two tracks between pins
on each, a pin needs a step of one M5 track (0.048 um), so the cells and
not the pins set the outline down to a width of about 37 um. The
pair unit and the port registers lie next to the pins, the lane groups
further up. Routing and the supply use M1 to M5, and the supply reaches
the top as M5 stripes.

Top
---

Two rows of eight tiles face a horizontal spine: the north row is placed
R0 and the south row MX, so both rows' pin edges face it. A full-height hub
at the die centre separates tile columns 0 to 3 from 4 to 7. Tile
``8h + p`` sits in column ``p / 2`` counted out from the hub in half ``h``
(0 west, 1 east), with even ``p`` in the north row, so the gather chains
run from the outer tiles to the hub.

With tile width ``w``, height ``h = 2w``, plain channels ``ch``, spine
height ``S``, hub width ``C`` and margin ``m``, the die is
``2m + 8w + 6ch + C`` wide and ``2m + 2h + S`` tall. A die exactly twice
as wide as tall therefore needs ``C = 2S + 2m - 6ch``.

The spine height comes from its busiest point, just west of the hub,
where about 1,200 bits run side by side: 474 broadcast bits from the hub
(weight word 256, control word 52, keys and values 64 each, constituent
bus 37, reset), 370 own-constituent bits and the 201 bits of the gather
chains. Horizontal wires use M4 (20.8 tracks per um) and M6 (15.6 tracks
per um). At 55% use of both, with the rest left to local nets, pin access
and straps, that is 20 bits per um, so ``S = 60`` um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Planned
     - Built (after snapping to the track grid and rows)
   * - Tile ``w`` x ``h``
     - 60 x 120 um
     - 73.224 x 146.448 um
   * - Channel ``ch``
     - 6 um
     - 6.048 um
   * - Spine ``S``
     - 40 um
     - 59.940 um
   * - Margin ``m``
     - 3 um
     - 4.212 um
   * - Hub ``C``
     - 50 um
     - 92.016 um
   * - Die
     - 572 x 286 um
     - 722.520 x 361.260 um

Channel and margin are whole multiples of 0.108 um, the least common
multiple of the site width (0.054 um) and the M3 track pitch (0.036 um),
so that every tile's M3 pins stand on the top's M3 tracks; the tile width
(73.224 um) is a multiple of it as well. The margin is the first such
value from 4.0 um that also puts every tile row on the top's row grid
(the tile is 542.4 rows tall): 4.212 um. Releases 1.0 and 1.1, with the
wider tile, had a margin of 4.536 um, a hub of 92.664 um and a die of
789.480 x 394.740 um. With channel and margin rounded
to sites only (5.994 and 4.266 um), half the tiles stood 18 nm off the M3
tracks and detailed routing stopped at their pins.

The SRAM (33.25 x 46.8 um) is placed unrotated in the hub's east part,
just north of the spine, with its pins on its west edge facing the hub
logic. Its M4 pins stand on the top's tracks: its x is a multiple of
0.432 um (site, M3 and M5 pitches) and its y of 2.16 um (row height and
M4 pitch). Only the spine and the hub have rows; the channels and the tile
rows' outer margins are blocked, so they carry no cells.

Pins: ``cin_*`` on the west edge and ``tag_*`` on the east edge, centred
on the spine (M4 and M6); ``cfg_*``, ``cfg_clk``, ``cfg_rst_n``, ``clk`` and
``rst_n`` on the north edge over the hub and ``scan_*`` on the south edge
over the hub (M5).

Power grid
----------

The 3% static drop per rail is shared as 1% inside the tile and 2% at the
top, so at SS (0.63 V) the top's grid may lose at most 12.6 mV between the
chip's bumps and any node at the top, the tiles' supply pins and the top's
own cells alike. The sign-off analysis judges power and static drop at
SS, as the specification's targets hold there, from release 1.1 on.
Release 1.0 measured them at the typical corner (0.7 V), and both sets of
figures are given below, each with its run.

The grid starts from the current it carries. At SS a tile draws 11.50 mW
(18.2 mA) and the whole top 203.2 mW in the SS record runs (Runs, Power
and static drop at SS) and in the release 1.1 run (Runs, Release 1.1),
so the top's own logic with the SRAM draws about 19.2 mW and the block
322 mA a rail. At TT a tile drew 13.167 mW
(18.8 mA) and the top 232.5 mW, 332 mA a rail, in the closure run (Runs,
Closure run). The tile's dynamic power falls with the supply at SS while
its leakage rises from 0.11 to 0.87 mW, so the current changes little
between the corners and the drop in percent rises by about 8% at the
top. The tiles cover two thirds of the die and draw about 90% of the
current, at 1.4 uA per um2. The top's own rows and the SRAM draw the rest
at about 0.3 uA per um2.

From the tile outwards the current passes these layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps of each net
     - Job
   * - M5
     - the tile's stripes (its supply pins)
     - inside the tile, counted in the tile's own 1% (0.25% VDD and 0.28%
       VSS at SS in the SS record run, 0.25% and 0.29% at TT in the
       closure run)
   * - M6
     - 0.288 um every 10.8 um, the two nets alternating every 5.4 um from
       y = 2.7 um, and a 0.544 um strap through the middle of each tile row
     - crosses every tile stripe, carries the current to the M7 straps
   * - M7
     - 0.544 um every 21.6 um
     - carries it up to the nearest M8 strap
   * - M8, M9
     - 1.944 um every 6.048 um
     - spread it between the bumps

.. image:: images/top_grid.png
   :alt: The top's supply grid alone: the M8 and M9 mesh over the whole die, the tiles' outlines beneath it

The kit gives M8 and M9 0.4 ohm a square in the sign-off analysis, no
less than M7, so the upper mesh must be wide rather than thick. Both
layers carry no signals, so each net takes a third of each layer: straps
just under the kit's 2 um maximum width, with the 1.08 um spacing that
wide metal needs between VDD and VSS. That gives each net 1.25 ohm a
square in each direction. M6 and M7 stay as thin as before, since the top
routes its signals over the tiles on them. A strap loaded evenly along
its length and fed at both ends loses ``j L^2 R / 8``, which gives 1.2 mV
on M6 (fed every 21.6 um) and 0.1 mV on M7 (fed every 6 um).

The mesh is fed at fixed points that stand for the chip grid above the
block, and not along every strap. They are a checkerboard of VDD and VSS
bumps 43.2 um apart, centred on the die, each a 10.8 um pad that lands on
the M9 straps of its net beneath it: 17 columns by 9 rows from (49.14,
24.57) to (740.34, 370.17) um on the 789.48 x 394.74 um die, VDD at the
centre and at every position whose column and row, counted from the
centre, add up to an even number. That makes 77 VDD bumps of 4.31 mA and
76 VSS bumps of 4.37 mA on average at TT (4.19 and 4.24 mA at SS), with
VDD on all four corners of the array. The points furthest from a bump of
their net are the die's corners for VSS (83.7 um, from the corner at the
origin to the bump at (49.14, 67.77) um) and, for VDD, the west and east
edges level with the outer columns' VSS bumps (65.4 um). The bump pitch is
7.14 strap pitches, so a pad lies over one or two M9 straps of its net,
depending on its column. The configuration's feed points include each of
them, as five points along every strap under a pad.

The first grid had 45 VDD and 36 VSS points on an 86.4 um lattice (9
columns by 5 rows and 9 by 4), each on a single 1.6 um strap, with straps
every 43.2 um. Its sign-off run read 128 mV on VDD and 113 mV on VSS
(Runs, First full pass). The point at (723.6, 43.2) um sent 11.1 mA along
31.6 um of one M9 strap, which alone lost about 88 mV (Runs, Top power
grid), and the VSS points stood 86 um from the die's west and south edges.

``scripts/grid_budget.py`` solves the M8 and M9 mesh as a sheet, with each
tile's current spread over its outline, the top's own current over the
rest of the die and every bump pad held at the supply. It adds the M5, V5,
M6 and M7 drops for current drawn evenly along the tile's stripes, without
the centre pairs. It takes both powers from the recorded sign-off figures
(runs/signoff.csv) and the supply from the kit's Liberty at the power
corner of the top's sign-off configuration (SS, 0.63 V), and runs in
``make signoff-own``. Its worst points are the die's corners on VSS and
the west edge on VDD. The figures come from the closure run's own checks
at TT (each tile 18.8 mA, the top's own logic 31 mA), from the SS record
runs' figures at SS (each tile 18.2 mA, the top's own logic 30.5 mA) and,
for the first grid, from the rebuild (Runs, Top power grid):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - first grid (1.6 um every 43.2 um, points 86.4 um apart), TT
     - 77 mV (11.0%)
     - 95 mV (13.6%)
   * - this grid, TT
     - 5.1 mV (0.73%)
     - 6.1 mV (0.87%)
   * - this grid, SS
     - 5.0 mV (0.79%)
     - 5.9 mV (0.93%)

The sheet model reads low on a sparse mesh, where the current crowds onto
single straps (77 mV against the 128 mV measured, with the rails in the
other order). Since it spreads the current along the stripes, the centre
pairs are judged by the estimate and the sign-off analysis below. Short
M7 stubs from a pair up to the M8 straps were not tried.

The sign-off analysis does not know how a tile draws its current along
its stripes. It takes each tile's power as one current at the mid-point of
each M5 stripe, 1.0 to 1.7 mA a stripe, so the stripe's drop from that
point counts in the top's figure and not in the tile's. With the 10.8 um
straps alone, that current crossed 2.3 um of the 0.12 um stripe and then
gathered on the one 0.288 um M6 strap nearest the tile's middle, which
carried 10.2 of the tile's 18.8 mA to four M7 straps. That path lost
about 16 mV, and the analysis read 21.0 mV on VDD and 23.3 mV on VSS
(3.00% and 3.33%, closure run). So a pair of the widest M6 straps, VSS
below and VDD above with 0.096 um between them, runs across the die
through the middle of each tile row, with strap centres at y = 85.648 and
86.288 um and at 308.452 and 309.092 um. Each stripe's mid-point then
lies 0.32 um from a strap nearly twice as wide (1.89 times).

The nearest 0.288 um straps lay at y = 83.7 and 89.1 um and at 305.1 and
310.5 um on the outline of releases 1.0 and 1.1, so none overlapped a pair,
and the closest edges (309.364 and 310.356 um) were 0.99 um apart. That
held by chance. On the outline of the release 1.2 tile a plain VSS strap
stood 0.04 um from the VDD strap of the south row's pair, the grid
generator dropped that VDD strap, and the top's record run read 14.3 mV
(2.28%) on VDD at the middle of every south-row tile against 7 mV in the
north row (Runs, Release 1.2 tile work). The grid stage now searches the
plain straps' offset over one half pitch for the largest clearance from
both rows' pairs and from a 0.3 um band along each tile row's pin edge,
and fails below 0.2 um. On the release 1.2 outline the plain straps start
at 0.908 um and stand 0.464 um clear, both pairs are whole, and the
sign-off's ir check alone reads 1.26% on VDD and 1.17% on VSS (Runs,
Release 1.2 tile work). The DRC and LVS checks of the centre-strap
run (Runs, Top power grid) judge the spacing and the nets. The tile's
signal pins all lie on its south edge, the pairs pass clear of the SRAM,
and no top-level pin lies on M6 within 1.2 um of either pair in the
routed layout. The pairs take about 44 of the die's 6,170 M6 tracks
(0.064 um pitch).

Before the layout was rebuilt, we estimated both grids with the open power
analysis on the floorplan, with each tile
at 13.167 mW loaded at its stripes' mid-points, the kit's sheet
resistances and the configuration's feed points, at TT. The sign-off
figures are each rail's worst node at TT, from the closure run and from
the centre-strap run (Runs, Top power grid):

.. list-table::
   :header-rows: 1

   * - Grid
     - Estimate, VDD
     - Estimate, VSS
     - Sign-off, VDD
     - Sign-off, VSS
   * - 0.288 um M6 straps only
     - 17.2 mV
     - 19.8 mV
     - 21.0 mV (3.00%)
     - 23.3 mV (3.33%)
   * - with the centre pairs
     - 7.9 mV
     - 7.3 mV
     - 12.0 mV (1.71%)
     - 11.2 mV (1.61%)
   * - with the centre pairs, M7 every 10.8 um
     - 4.8 mV
     - 4.4 mV
     - not built
     - not built

At SS the released grid with the centre pairs measured 11.6 mV (1.84%) on
VDD and 10.9 mV (1.73%) on VSS, both at ``u_tile_14``, the node of the TT
figures (Runs, Power and static drop at SS).

The estimate read 0.82 and 0.85 of the sign-off figures without the
pairs and 0.66 and 0.65 with them, so it ranks grids but does not replace
the sign-off analysis. Denser M7 would take tracks from the top's signals and was left out.

The top's own cells sit on M1 and M2 rails with M5 stripes every 5.4 um,
as in the tile, at a fifth of its current density. Their drop below M6 is
in the sign-off figure, which measures every cell's pin, but not in the
sheet budget.

Via arrays keep within the kit's cut spacing and the cut count within
reason: M5 to M6 as the grid generator fills the 0.12 x 0.288 um
crossing, M6 to M7 cuts every 78 nm (28 a crossing), M7 to M8 every
0.22 um (27), and M8 to M9 every 0.432 um (25). A tile stripe meets its
strap of a pair with 16 V5 cuts (2 x 8). The sign-off analysis counts
every via's resistance, the sheet budget only that of V5.

The grid takes about 9% of the M6 tracks and 7% of the M7 tracks from
the top's signals, and all of M8 and M9.
