Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. A
second reading of the plan added R2-1 to R2-3. The power grid was
redesigned after the first full pass, and a reader given only the
specification and the new Power grid section added PG-1 to PG-6. A second
review of the Power grid section, given the specification and the revised
section with the centre straps, added PG-7 to PG-19. The testbench's
sweeps of resets across register transfers added RST-1. Every row names the
test or run in this repository that covers it. Test names are the testbench's runs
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
   * - PG-7
     - Every current and percentage in the section rests on 0.70 V without
       saying so, while the specification's targets hold at SS (0.63 V).
       The rail limit and its 1%/2% split have no source outside the
       section.
     - high
     - The section first stated that the sign-off analysis and all its
       figures were at TT (0.7 V) and derived SS by arithmetic (the
       tile's 13.17 mW about 11.3 mW at SS). Power and drop are now
       judged at SS at both levels: the tile measured 11.50 mW and the top
       1.84% on VDD and 1.73% on VSS, and the section gives these beside
       the TT figures. The limit and its split stay in the section.
     - Floorplan, Power grid; Runs, Power and static drop at SS
   * - PG-8
     - No measured drop was given for the grid with the centre pairs. The
       10 mV was the open estimate scaled by ratios taken on another grid
       (0.82 on VDD, 0.85 on VSS), and the run table was cited without a
       run.
     - high
     - The projection is gone. The section quotes both rails of the
       centre-strap run (Runs, Top power grid) beside the estimate. Its
       figure is the worst node of each rail, the tiles' pins and the
       top's own cells alike.
     - sign-off ``ir`` on the top, centre-strap run
   * - PG-9
     - The sheet budget gives 1.2 mV for M6 from an even load, while the
       sign-off analysis puts each tile's current at its stripes'
       mid-points, which the centre pair collects (about 9.4 mV on the
       pair by hand). The first grid's model also ranked the rails the
       other way round from the measurement.
     - high
     - The section says the sheet budget's M5 and M6 lines assume current
       spread along the stripes and leave the pairs out, notes the
       reversed rails, and judges the pairs by the estimate and the
       sign-off analysis. No hand figure for the pair is given, and short
       M7 stubs from the pair to the M8 straps were not tried.
     - sign-off ``ir`` on the top, centre-strap run
   * - PG-10
     - The die corner is 83.7 um from the nearest VSS bump, not 68 um (as
       PG-2 also said). VDD is furthest from a bump at 65.4 um on both the
       west and east edges. A VDD bump carries 4.31 mA and a VSS bump
       4.37 mA on average, not 4.3 mA each.
     - medium
     - Corrected from the section's own bump array: 83.7 um to the bump at
       (49.14, 67.77) um, 65.4 um on the west and east edges, 4.31 and
       4.37 mA.
     - Floorplan, Power grid (arithmetic)
   * - PG-11
     - The bump pitch (43.2 um) is 7.14 pitches of the M9 straps, so a pad
       lies over one or two straps of its net, while the sheet model holds
       every pad at the supply.
     - medium
     - The section states that a pad lies over one or two M9 straps of its
       net and that the configuration's feed points include each, as five
       points along every strap under the pad. The grid is left as is,
       since the sign-off analysis feeds the straps that lie under each
       pad.
     - sign-off ``ir`` on the top (its ``power.sources``)
   * - PG-12
     - The offsets of the 0.288 um M6 straps were not given. A strap at
       y = 86.4 um would overlap the lower pair's VSS strap and short it
       if it were VDD.
     - medium
     - The section gives the offsets. The 0.288 um straps stand at
       y = 2.7 um plus steps of 5.4 um, none at 86.4 um. The nearest lie
       at 83.7, 89.1, 305.1 and 310.5 um, none overlaps a pair, and the
       closest edges are 0.99 um apart.
     - sign-off ``drc`` and ``lvs`` on the top, centre-strap run
   * - PG-13
     - The pairs were said to take 42 M6 tracks, and the kit's spacing and
       width rules for 0.544 um M6 were not cited.
     - low
     - Corrected to about 44 of the die's 6,170 tracks (0.064 um pitch).
       The rules are not restated, since the sign-off DRC judges the
       layout against the kit's deck.
     - sign-off ``drc`` and ``routing`` on the top, centre-strap run
   * - PG-14
     - The pairs cross the whole die at two heights, and nothing showed
       that no tile pin, block pin or SRAM obstruction lies in their
       bands.
     - medium
     - The section states that no top-level pin lies on M6 within 1.2 um
       of either pair (read from the routed layout's DEF), that the tile's
       signal pins all lie on its south edge and that the pairs pass clear
       of the SRAM. No keep-out is declared.
     - routed layout's DEF; sign-off ``drc``, ``lvs`` and ``routing`` on
       the top, centre-strap run
   * - PG-15
     - The budget split left gaps: the analysis reads at the stripes'
       mid-points, so the M5 drop falls in the top's figure, the top's
       own cells had no limit, and the tile's own drop was not quoted.
     - medium
     - The section says the M5 drop from each mid-point counts in the
       top's figure, that the top's 2% applies to every node at the top,
       its own cells included, and quotes the tile's 0.25% VDD and 0.29%
       VSS from the closure run.
     - sign-off ``ir`` on the tile and on the top
   * - PG-16
     - The whole 3% is spent inside the block from ideal feed points, and
       the integrator lacked a feed requirement: the 153 points, the
       current per point and per rail, no chip wiring on M8 or M9 over
       the block and a connection above M9.
     - medium
     - The Integration page's Supply section already gave the bump array,
       its nets, the landing on M9 or above, 332 mA a rail, the average
       current a bump and the chip's own drop on top of the block's 3%, and
       its Placement section the M8 and M9 blockage. It now adds the
       current of two taggers (664 mA a rail). No peak current per bump is
       given, since no run has reported one.
     - Integration page, Supply
   * - PG-17
     - The die is 18.275 bump pitches wide and 9.14 high, so two abutted
       taggers do not share the chip's bump lattice, and no placement rule
       kept VDD on VDD bumps.
     - medium
     - The Integration page's Supply section states that two taggers'
       offset is a whole number of bump pitches in x and y with an even
       sum of steps, for example 20 pitches (864 um, 74.52 um apart) side
       by side.
     - Integration page, Supply
   * - PG-18
     - The pair's V5 and V6 cuts were not given, and no via resistance
       entered the budget.
     - low
     - The section gives the pair's V5 array (16 cuts, 2 x 8, where a tile
       stripe meets its strap) and says the sign-off analysis counts every
       via's resistance while the sheet budget counts V5 only. The pair's
       M6 to M7 cuts follow the 78 nm cut pitch of every M6 to M7 crossing
       and their count is not restated.
     - Floorplan, Power grid; sign-off ``ir`` on the top
   * - PG-19
     - Power figures lacked their runs, the 11 mA per point did not follow
       from 332 mA over 45 or 36 points, 81 points 86.4 um apart could not
       fit the die's height, and the pair was called twice as wide (1.89
       times).
     - low
     - Each figure names its run: the closure run for 13.167 and
       232.5 mW, the first full pass for 128 and 113 mV, and commit
       33b24d8 for the estimate. The 11.1 mA is the current of one point
       along one strap in the first full pass, not an average, and the
       text says so. The first grid's
       45 and 36 points stand, on an 86.4 um lattice of 9 by 5 and 9 by 4,
       which fits the die. "Twice" is now "nearly twice". The sheet
       budget's figures now match the script as the closure run ran it
       (0.73% and 0.87%) and as the grid's rebuild ran it on the first
       grid (11.0% and 13.6%).
     - Floorplan, Power grid; Runs, Closure run, First full pass and Top
       power grid
   * - RST-1
     - A write acknowledged just before or during a core reset (``rst_n``
       alone) is carried out a second time after it if the master still
       holds ``cfg_req`` when the core leaves the reset, because the core
       serves any request that is still up then. A ``CTRL`` write of
       ``enable`` then leaves the engine enabled after the reset.
     - medium
     - The register port ends its request to the core on the edge at which
       it takes the core's acknowledge and raises ``cfg_ack``, whatever the
       master then does with ``cfg_req``, so the request is down well before
       the core can leave a reset. ``cfg_ack`` stays up until ``cfg_req``
       falls, and a new transfer starts only after the synchronized
       acknowledge has fallen. The master may hold ``cfg_req`` for any
       time.
     - ``reset_core_xfer``: a master that samples ``cfg_ack`` and drives
       ``cfg_req`` on rising edges of ``cfg_clk`` holds a write 0 to 10
       cycles, a minimum-length ``rst_n`` starts in every ``clk`` cycle
       from the request to past the fall of ``cfg_ack``, a transfer counts
       as acknowledged before ``rst_n`` if ``cfg_ack`` rose first, and a
       write carried out twice fails the run

The release 1.2 tile change (clock gates in place of hold multiplexers,
lane groups built for the operations the schedule gives them, one copy of
the operand words) was reviewed before its RTL by a reader given the
requirements, the specification pages, the RTL as it stood and a
description of the change, who added CG-1 to CG-7, LG-1 to LG-5 and CL-1
to CL-3.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CG-1
     - As a gate enable, the running maximum's load condition (a 20-bit
       compare of the last score with the row's maximum) would have to
       settle before the gate's clock edge, earlier than a D pin, for a
       saving of 40 flops.
     - low
     - The running maximum stays on the free clock with its load enable.
     - RTL (``tile_softmax``)
   * - CG-2
     - The pair-store and score-row gates decode their enables from the
       tag and index registers, and the score index also selects the
       pair-store read, so these enables could limit the clock.
     - medium
     - Kept as a decode of one register stage (two gate levels) and
       timed: the enable pins are setup checks of the sign-off's timing
       at SS.
     - sign-off ``slack`` of the tile at SS; stage slack record,
       clock-gate rows
   * - CG-3
     - The padding word of a score row had a gate of its own with the
       same enable as the row's key-0 entry.
     - low
     - The padding word loads behind the key-0 entry's gate.
     - RTL; tile equivalence proof
   * - CG-4
     - Gates on registers that had no load enable (the pair unit's nine
       stages, the last-score register) only save power, so a mutant that
       holds their enable at 1 changes no output, and a proof through the
       m^2 multiplier may not decide it: an undecided survivor that no
       test can catch.
     - medium
     - Only registers that already had a load enable are gated; the pair
       pipeline (614 flops) and the last-score register stay on the free
       clock.
     - sign-off ``mutants`` of the tile
   * - CG-5
     - The stage slack record read only register D pins, so logic that
       now ends at a gate's enable pin dropped out of it and the stages
       looked better than they are.
     - low
     - The stage slack record also times every gate's enable and lists
       it under the stages of the registers behind the gate.
     - ``make signoff-own`` (stage slack)
   * - CG-6
     - About 150 gated branches instead of about 10 raise the skew
       between neighbouring flops of a scan chain, which shows as hold in
       shift mode at FF.
     - low
     - Every gate is the wrapper with its test enable on ``scan_en``. The
       flow leaves ``scan_en`` free while it repairs hold, so the shift
       paths are repaired with the functional ones.
     - sign-off ``slack`` in the shift mode at FF; scan shift through
       every chain (``make signoff-own``)
   * - CG-7
     - A newly gated register without reset must never reach an output
       or a control register before it is first written.
     - low
     - None needed: every gate enable is qualified by a flag that resets
       on the free clock, and every reader of a gated register is
       qualified by the same flags.
     - reset from X (``make signoff-own``); sign-off ``gatesim`` from
       random and all-ones starts
   * - LG-1
     - A pruned group output left undriven would make the equivalence
       proof take any value for it.
     - medium
     - Every output of hardware that a group does not build is tied to 0.
     - ``make tile-eqcheck`` (both netlists equivalent)
   * - LG-2
     - The reset-from-X check names control registers of ``tile_ctrl``;
       if the per-group build renamed or dropped them, the check could
       not run.
     - medium
     - The registers keep their names, and those a group does not build
       are tied to 0 under the same name.
     - reset from X (``make signoff-own``)
   * - LG-3
     - The h padding bit has no row in the issue table, every group's
       NOP bit is set, the VS first and last flags and the value-sum
       clock term must stay in the groups that issue VS, and S and VS
       indices run to 15 while projection rows stop at 7.
     - low
     - The padding write comes from the groups that issue EMB; the op
       sets ignore NOP; the VS groups keep both flags and the term.
     - ``workload``, ``offsets`` and ``edge`` (every lag pattern)
   * - LG-4
     - Where a group issues one layer of an op class only, its layer bits
       are constant under the schedule, so mutants there survive.
     - low
     - None: these sites were there in release 1.1 and the bars allow
       for them.
     - sign-off ``mutants`` of the tile; testbench notes
   * - LG-5
     - A tile built from its schedule works only with the program it was
       built from, and its views do not say so.
     - low
     - The Integration notes say that a new schedule needs a new tile, a
       new top and a new sign-off.
     - Integration notes, Bring-up
   * - CL-1
     - The description counted 481 copies for the operand merge; 9 of
       the cloning record's copies are elsewhere.
     - low
     - The merge removes 472 flops (216 slot, 128 key and 128 value
       bits); the own constituent's copy stays behind the state gate.
     - cell count by unit (``u_ports`` 1,487 to 1,015 flops)
   * - CL-2
     - The merged operand gates take their enable from an OR of
       comparators of the control clones, which the cloning record's
       merged run did not time.
     - medium
     - Kept and timed as an enable pin of the sign-off's timing at SS.
     - sign-off ``slack`` of the tile; stage slack record, clock-gate
       rows
   * - CL-3
     - Every reader of the merged registers must see the value loaded in
       the cycle before its op, with other jets in flight.
     - low
     - None needed: each reader's own enable is a term of the gate's
       enable, and every term is the only one open in some cycle.
     - ``workload``, ``offsets`` and ``edge``
