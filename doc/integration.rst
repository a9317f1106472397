Integration notes
=================

The tagger reaches the chip as one hardened macro, ``tagger``, of 789.48 x
394.74 um. It holds its 16 tiles and the weight SRAM, and the chip places
two of them, one per event stream. These notes give what the chip team
needs to place, connect, time and test it. Figures come from the routed
layouts of the closure run (Runs, Closure run) unless a run is named.
Release 1.0 (Runs, Release 1.0) has the same tile layout and the
centre-strap top (Runs, Top power grid) byte for byte in its DEFs, so
the figures of those runs stand for it; release 1.1 (Runs, Release 1.1)
has release 1.0's DEFs and GDS files byte for byte. The hand-off views
of each release were built by ``make handoff`` from its release run's
layouts.

Hand-off views
--------------

``make handoff`` writes every view of both levels from the final
databases (the tile's ``6_final``, the top's ``7_eco``) into
``build/handoff/tile/`` and ``build/handoff/top/``. It depends on the GDS
targets of both levels, so after ``make signoff`` it builds nothing
upstream. Each view is then checked against its level's netlist, and a
missing view or a failed check fails the target (the results are in
``build/handoff/logs/check.txt``).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tagger.gds``
     - Layout with the 16 tiles merged in. The SRAM stays a black box with
       its LEF shapes, since the kit has no GDS for it, so the chip's merge
       must supply its layout.
   * - ``tagger.lef``
     - Abstract: the 297 signal pins and the two supply pins, with every
       layer from M1 to M9 blocked over the whole area outside the pins.
   * - ``tagger_SS.lib``, ``tagger_TT.lib``, ``tagger_FF.lib``
     - Timing model of each corner with the clock trees propagated.
   * - ``tagger.v``
     - Gate-level netlist without the physical-only cells (taps, fill,
       decap). The tiles are instances of ``tagger_tile``, the SRAM of
       ``fakeram7_64x256``.
   * - ``tagger.spef``
     - Parasitics of the top's own nets.
   * - ``tagger_func.sdc``, ``tagger_shift.sdc``
     - Constraints of the functional and the scan shift mode.

The tile's folder holds the same set under ``tagger_tile``. Its LEF and
Liberty views are the ones the top was built against, and its netlist and
SPEF complete the top's for flat timing. The tile has 722 signal pins, all
on its south edge on M3 and M5.

Each timing model is written in a session of its own with one corner's
libraries loaded, because with several corners loaded the fast model took
the slow clock-to-output. The top's models read the tiles' model of the
same corner and the SRAM's only view. They are written from the
functional SDC without the port driving cell, which would add its delay
to every arc, and without the case analysis on ``scan_en`` and the false
path to ``scan_out``, so that the shift arcs stay in. The model tool
leaves out path exceptions with ``-to`` or ``-through``, so each reset
keeps an ordinary setup arc to its own clock in place of its 1 ns bound.

The SDC files are the project's constraints as they stand on the routed
database, written out by the timing tool. Each port budget names the
register clock pin nearest the mean clock arrival as its reference pin,
so they need no project script. Times are in ps and loads in fF.

Placement in the chip
---------------------

Data flows west to east: the constituent stream enters on the west edge,
centred on the spine, and the tag stream leaves on the east edge, so the
clustering block should sit west of the tagger and the trigger sorter
east of it. The register port, both clocks and both resets enter on the
north edge over the hub, and the scan ports on the south edge.

The block uses M1 to M7 for signals. M8 and M9 carry its supply mesh
over the whole die, so the chip routes nothing on M8 or M9 over the
block.

Supply
------

VDD and VSS enter only through the chip grid's bumps above the block. The
block's static drop analysis assumes them at these positions, and the
chip must provide them as stated (Floorplan, Power grid):

.. list-table::
   :header-rows: 1

   * - Requirement
     - Value
   * - Bump array
     - 17 columns by 9 rows, 43.2 um apart, centred on the die: from
       (49.14, 24.57) to (740.34, 370.17) um in the block's coordinates
   * - Nets
     - VDD at the centre and wherever column and row numbers add up to an
       even number (77 bumps, all four corners); VSS at the others (76)
   * - Landing
     - each bump a pad of at least 10.8 um on M9 (or a layer above it),
       joined to every M9 strap of its net beneath it, with at least two
       cuts to each strap
   * - Current
     - 322 mA a rail at 203.2 mW at SS (0.63 V, the SS record runs, Runs,
       Power and static drop at SS, and the release 1.1 run), 4.2 mA a
       bump on average; at TT
       (0.7 V) 331 mA at 232.0 mW in release 1.0
   * - Drop
     - the block's analysis holds each bump at the supply: the chip's own
       drop up to the bumps comes on top of the block's 3%

The exact point list is ``power.sources`` in the top's sign-off
configuration, which the grid stage writes and checks (``make
top-floorplan``). The array is symmetric about both centre lines, so a
mirrored block keeps it. The block must be placed with its array on the
chip's bump lattice and VDD on VDD bumps.

Two taggers on one chip draw 644 mA a rail at SS (663 mA at TT). Their offset must be a whole
number of bump pitches (43.2 um) in x and in y, and the two step counts
must add up to an even number, so that both blocks' VDD bumps land on the
chip's VDD bumps. The die is 18.275 pitches wide, so two blocks side by
side at the same height stand at least 20 pitches (864 um) apart, the
first even count that clears the die, which leaves 74.52 um between them.

Pins
----

Positions are the pin centres along their edge, from the block's
south-west corner (x on the north and south edges, y on the west and
east edges). The table is generated from the hand-off LEF by
``python3 scripts/pin_table.py build/handoff/top/tagger.lef --macro tagger``.

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Count
     - Edge
     - Layers
     - Position (um)
   * - ``cin_data[147:0]``
     - input
     - 148
     - west
     - M4, M6
     - 169.548 to 226.000
   * - ``cin_first``
     - input
     - 1
     - west
     - M6
     - 169.168
   * - ``cin_valid``
     - input
     - 1
     - west
     - M4
     - 168.780
   * - ``cfg_ack``
     - output
     - 1
     - north
     - M5
     - 398.220
   * - ``cfg_addr[15:0]``
     - input
     - 16
     - north
     - M5
     - 379.788 to 385.548
   * - ``cfg_clk``
     - input
     - 1
     - north
     - M5
     - 378.252
   * - ``cfg_rdata[31:0]``
     - output
     - 32
     - north
     - M5
     - 398.604 to 410.508
   * - ``cfg_req``
     - input
     - 1
     - north
     - M5
     - 379.020
   * - ``cfg_rst_n``
     - input
     - 1
     - north
     - M5
     - 378.636
   * - ``cfg_wdata[31:0]``
     - input
     - 32
     - north
     - M5
     - 385.932 to 397.836
   * - ``cfg_we``
     - input
     - 1
     - north
     - M5
     - 379.404
   * - ``clk``
     - input
     - 1
     - north
     - M5
     - 410.892
   * - ``rst_n``
     - input
     - 1
     - north
     - M5
     - 411.276
   * - ``tag_jet[7:0]``
     - output
     - 8
     - east
     - M4, M6
     - 190.096 to 192.780
   * - ``tag_score[31:0]``
     - output
     - 32
     - east
     - M4, M6
     - 193.168 to 205.068
   * - ``tag_valid``
     - output
     - 1
     - east
     - M4
     - 189.708
   * - ``scan_en``
     - input
     - 1
     - south
     - M5
     - 391.308
   * - ``scan_in[8:0]``
     - input
     - 9
     - south
     - M5
     - 391.692 to 394.764
   * - ``scan_out[8:0]``
     - output
     - 9
     - south
     - M5
     - 395.148 to 398.220

Clocks and resets
-----------------

``clk`` and ``cfg_clk`` are asynchronous to each other. Both clock trees
are built inside the block, so the chip balances each clock pin as one
sink with the insertion delay below. The figures are without the on-chip
variation derates. They were measured at SS and FF on the top's
``7_eco`` database with the centre straps (commit 33b24d8, the layout of
the centre-strap sign-off run) and the tile's ``6_final`` by
``scripts/insertion_delay.tcl``, which runs in the layout tool
(``LAYOUT``) with ``CORNER``, ``DATABASE``, ``SPEF``, ``SDC_FILE`` and,
at the top, ``MACRO_LIBS`` (the tile's view of the corner and the
SRAM's). A tile's registers see the arrival at its clock pin plus the
tile's own tree (221.2 ps at SS, 135.8 ps at FF, over its 9,255
registers), which brings them level with the top's registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (functional, shift)
     - Uncertainty (setup, hold)
     - Insertion at SS, mean and range
     - Insertion at FF, mean and range
   * - ``clk``, top's 11,440 registers
     - 1 ns, 10 ns
     - 30 ps, 8 ps
     - 493.9 ps, 467.4 to 516.2
     - 303.2 ps, 292.8 to 314.2
   * - ``clk``, registers inside the tiles
     -
     -
     - 491.4 ps (270.2 at the tile pins)
     - 308.4 ps (172.6 at the tile pins)
   * - ``clk`` at the SRAM's clock pin
     -
     -
     - 517.3 ps
     - 315.1 ps
   * - ``cfg_clk``, 87 registers
     - 10 ns, 10 ns
     - 30 ps, 8 ps
     - 146.9 ps, 145.4 to 148.0
     - 92.7 ps, 91.5 to 93.4

Both resets are active low and asynchronous. Each enters a two-flop
synchronizer in its own clock domain, and every register resets
synchronously behind it. Each reset must stay low for its minimum length
(Interface, Resets):

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 16 ``clk`` cycles
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles

Timing at the boundary
----------------------

Every budget counts from the mean clock arrival at the block's registers,
which is the insertion delay above. Inputs are driven by a
``BUFx2_ASAP7_75t_L`` in the block's constraints, and every output drives
4 fF unless the table gives a load. In shift mode the functional ports keep
their budgets, so capture cycles are timed with the same margins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block (max, min)
   * - ``cin_*``
     - ``clk``
     - input 400 ps, 0 ps
   * - ``tag_*``
     - ``clk``
     - output 450 ps, 0 ps, 10 fF load
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_clk``
     - input 4 ns, 0 ns
   * - ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - output 4 ns, 0 ns
   * - ``rst_n``, ``cfg_rst_n``
     - own clock
     - asynchronous (inside, at most 1 ns from the pin to the
       synchronizer, no hold check)
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``, shift mode
     - 4 ns, 0 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``cfg_clk``, shift mode
     - 4 ns, 0 ns

In functional mode ``scan_en`` is held at 0, ``scan_in`` keeps the
stream's 400 ps and the scan outputs are not timed.

Bring-up
--------

1. Release ``cfg_rst_n`` and ``rst_n`` after their minimum lengths.
2. Read ``CAP`` for ``LANES``, ``I`` and ``LAT``.
3. With ``CTRL.enable`` at 0, write the weight image, row by row, words 0
   to 7 of each row (word 7 commits the row). The image is the reference
   model's packing of the trained weights by the schedule's row map
   (``model/sram_image.py``); the rows follow the frame offsets of the
   schedule, so an image is tied to one schedule.
4. Set ``CTRL.enable``. The first frame reads the constants, and the first
   jet is admitted from the second frame start on.

An image built for a different lane count or schedule is not compatible.
The tile is also built for its schedule: each lane group has only the
hardware of the operations that the schedule gives it (Microarchitecture,
Lanes and groups), so a new schedule means a new tile, a new top and a
new sign-off, not only a new program.

After ``rst_n`` alone the register port's master reads ``CTRL`` again,
because a write in flight at the reset may have landed before or after it
(Interface, Resets).
The macros of releases 1.0 and 1.1 carry a write acknowledged before a
core reset out a second time after it if the master still holds
``cfg_req`` when the core leaves the reset (design review RST-1); with
them, the master lowers ``cfg_req`` at the first rising ``cfg_clk`` edge
at which it sees ``cfg_ack`` at 1. The RTL from a6e82b8 on takes any
hold.

Scan
----

There are nine chains, shifted at 10 ns with ``scan_en`` high. Chain
``c`` (0 to 7) runs on ``clk`` from ``scan_in[c]`` through the four
chains of tile ``2c``, then those of tile ``2c+1``, then the top's own
flops to ``scan_out[c]``. Chain 8 holds the ``cfg_clk`` flops. The
lengths are counted from the chain lists that scan stitching writes
(``build/top/scan_chains.txt``, ``build/tile/scan_chains.txt``).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 7, each
     - ``clk``
     - 19,940, of which 2 x 9,255 in the tiles and 1,430 in the top
   * - 8
     - ``cfg_clk``
     - 87

A tile's four chains hold 2,313, 2,314, 2,314 and 2,314 flops. Each flop
passes its inverted output to the next, so a pattern leaves chains 0 to 7
true and chain 8 inverted (measured by the project's scan shift check on
the routed netlists, closure run). No chain ends on a synchronizer's
first stage.

The SRAM's timing
-----------------

The kit gives the weight SRAM (``fakeram7_64x256``) a typical view only.
The same view stands in at SS and FF, with its delays derated by 10% in
both directions in every mode. Every figure that rests on it is therefore
an estimate: the slack of paths into and out of the SRAM, its clock-pin
arrival above, and the top's SS and FF models where they include it.
