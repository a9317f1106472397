Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. A
second reading of the plan added R2-1 to R2-3. The power grid was
redesigned after the first full pass, and a reader given only the
specification and the new Power grid section added PG-1 to PG-6. Every row names the test or
run in this repository that covers it. Test names are the testbench's runs
(``+test=NAME``) and the schedule generator's proof.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One constituent a cycle on ``c_bus`` makes tile 15 wait 15 cycles
       before it can embed, which the latency budget left out (LAT 279 to
       282 at 24 lanes).
     - high
     - Each tile gets its own constituent whole on ``c_own``, so the
       embedding starts at the frame boundary, and ``c_bus`` feeds only the
       pair unit. LAT is derived by the schedule generator (271).
     - ``workload`` and ``offsets`` (latency of every jet, every frame
       alignment), goal ``bench_max_latency``, generator's LAT
   * - DR-2
     - A score has eight products but the lanes had no adder across them,
       so each score pass finished seven cycles late (LAT about 297).
     - high
     - Lanes in groups of eight behind a carry-save tree with its register
       stage; the pair bias is added at the tree output.
     - bit-exact comparison in every run; worst slack per stage (stage
       ``ln3``)
   * - DR-3
     - At I = 50 a jet's projections on all lanes met the previous jets'
       value and key passes (40 lanes asked of 24).
     - medium
     - Modulo reservation table built by the generator: key projection
       first, query inside the exchange, value projection during the key
       pass; proof by enumeration of every admissible spacing.
     - ``sched/schedule.py`` proof (seen to fail with ``--collide``);
       ``workload`` at spacing exactly I
   * - DR-4
     - Per-jet state was sized for fewer jets than are in flight (pair
       biases of jet n+1 overwrote jet n's ``b_2``).
     - medium
     - Every store sized from its lifetime in the table: pair store 3
       banks, features 4, the rest one frame or less; banks follow the
       frame count.
     - ``offsets`` (spacing I + k for every k), ``workload``, generator's
       bank check
   * - DR-5
     - The head's lanes were busy about 50 cycles a jet, which does not fit
       I = 43 to 48.
     - medium
     - Each tile computes its own class score; the head only pools and
       projects. Its timeline overlaps the next jet's gather without
       sharing a register.
     - ``workload`` at the chosen LANES; the head rows are resources of
       the generator's proof
   * - DR-6
     - ln of a zero dR^2 or m^2 (every diagonal pair, padding, coincident
       constituents) had no leading one.
     - medium
     - Zero detected before normalization and given the floor code -64.
     - ``edge`` (coincident constituents, padding); diagonal pairs of
       every jet
   * - R2-1
     - A constituent pass that starts at the first beat runs ahead of the
       last beat, and one ``c_own`` register is needed by two jets at once
       at some frame alignments.
     - high
     - The constituent pass runs inside the frame (offsets 6 to 21), after
       admission, so every beat has arrived. The own-constituent register
       is loaded at offset 5 and read until offset 21, within one frame.
       Both are resources of the generator's proof.
     - ``offsets`` and ``workload``; generator proof (register ``C``,
       ``c_bus`` and ``pv``)
   * - R2-2
     - The drop rule did not say whether a dropped jet resets the spacing
       reference.
     - medium
     - The spacing is measured from the last accepted jet (Interface,
       Constituent stream).
     - ``overrun`` (jets at 0, 10 and 50; an early jet and one exactly I
       after the accepted jet)
   * - R2-3
     - Gaps in ``cin_valid`` inside a jet, or an early first beat, broke
       admission and the fixed latency.
     - medium
     - A jet is four consecutive beats; a gap or an early first beat drops
       it with the protocol-error flag and count.
     - ``protocol``
   * - R3-1
     - With 24 lanes a greedy placement of the frame gave LAT 301 to 348,
       over the bound, because projections met other jets' passes.
     - high
     - The schedule is solved by constraint programming
       (``sched/solve.py``) for the lowest latency, 271.
     - generator proof and ``workload``
   * - R3-2
     - At 16 lanes the frame is 75 cycles and the latency exceeds 280.
     - low
     - ``LANES = 24`` is the only admissible value of those built.
     - Specification, Sizes and margins
   * - PG-1
     - The power grid section said the tiles draw two thirds of the
       332 mA; 16 tiles at 18.9 mA draw 302 mA (91%), and at the stated
       1.4 uA per um2 a tile would need 13,500 um2.
     - medium
     - The text now gives 91% over the tiles, which cover two thirds of
       the die. The budget script already loads each tile's outline with
       18.9 mA.
     - ``scripts/grid_budget.py``; sign-off ``ir`` on the top
   * - PG-2
     - The drop depends on the die outline, the bump origin and the tile
       positions, which the section did not give; the worst point is a die
       corner on VSS, 68 um from the nearest VSS bump.
     - medium
     - The section gives the outline and the bump array's first and last
       positions, and names the corners as the worst VSS points (3.9 mV in
       the mesh model).
     - ``scripts/grid_budget.py``; sign-off ``ir`` on the top
   * - PG-3
     - Nothing stated what chip integration must provide: 153 connections
       on a 43.2 um checkerboard with a fixed parity, 332 mA a rail, no
       chip wiring on M8 or M9 over the block. At 86.4 um bumps each would
       carry about 17 mA and the 14 mV budget would be at risk.
     - high
     - The Integration page's supply section states the bump array, its
       parity and pad size, the current a rail and a bump, and the M8 and
       M9 blockage as requirements on the chip.
     - Integration page, Supply
   * - PG-4
     - The top's own cells and the SRAM had no budget from M6 down to the
       rails.
     - medium
     - They draw a fifth of the tile's density on the tile's rail and
       stripe pattern. Their drop is left out of the budget model and is
       inside the sign-off figure, which measures every cell's pin.
     - sign-off ``ir`` on the top
   * - PG-5
     - M6 and M7 strap pitches (10.8 and 21.6 um) are not whole numbers of
       tracks (0.064 um).
     - low
     - No change: these straps are those of the first grid, which passed
       the sign-off rule deck and the router's check.
     - sign-off ``drc`` and ``routing`` on the top
   * - PG-6
     - The section's "16 to 25 cuts a crossing" did not match the pitches
       (28, 27 and 25 cuts), and V5 was not described.
     - low
     - The section lists each via array with its cut count.
     - Floorplan, Power grid
