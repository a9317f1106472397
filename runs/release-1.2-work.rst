Release 1.2 tile work and its record runs
=========================================

The tile's power breakdown of release 1.1 (Runs, Power of the tile by
class and unit) put 7.09 of its 11.50 mW at SS in registers, most of it
in the clock pins of stores that were clocked in every cycle behind a hold
multiplexer while their values changed in under 1% of cycles. The
testbench notes listed mutant survivors in datapath that no scheduled
operation uses. Three RTL changes take that out, each in its own commit,
after the design review's rows CG, LG and CL (Design review): clock gates
in place of the hold multiplexers (b983c7a), one gated copy of the operand
words in place of the per-group clones (5947196), and lane groups built
for the operations the schedule gives them (714cb46). A fourth commit
(1a7bc23) packs the newly gated stores, because the sign-off's RTL reader
took them as memories with a write port a clock, which its register
comparison and the mutant proofs cannot model, and the coverage build
refused a function call in a sensitivity list. Function, latency (271),
interval (50), clock, modes and every bar are those of release 1.1, and
the locked testbench passed unchanged after each commit.

Steps
-----

Each step was synthesized on its own, and its power measured at SS on the
workload by the sign-off command's power check on a routed layout of
that step. The layouts of the first two steps were built in separate
work trees on 2 and 4 threads, beside the record runs, so their outlines
follow their own cell areas.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Cells after synthesis
     - Flops
     - Tile die (um)
     - Power at SS (mW)
     - Run
   * - Release 1.1
     - c886d92
     - 46,620
     - 9,255
     - 81.432 x 162.864
     - 11.50
     - release 1.1 run
   * - Clock gates
     - b983c7a
     - 39,580
     - 9,255
     - 77.976 x 155.952
     - 7.14
     - ``--only power`` on that step's layout
   * - One copy of the operand words
     - 5947196
     - 38,444
     - 8,783
     - 76.896 x 153.792
     - 7.19
     - ``--only power`` on that step's layout
   * - Lane groups by operation
     - 714cb46
     - 34,166
     - 8,319
     - 73.224 x 146.448
     - 6.68
     - whole tile run, stopped at its rtl and coverage checks
   * - Packed stores
     - 1a7bc23
     - 34,275
     - 8,319
     - 73.224 x 146.448
     - 6.66
     - tile record run below

The clock gates bring most of the saving: the registers' power falls from
7.09 to 3.55 mW and the clock network's from 2.57 to 1.77 mW. The one copy
of the operand words removes 472 flops and 1,136 cells at a cost of
0.05 mW, because the copy is clocked whenever any group issues and each
idle group's operand multiplexers see its changes. It stays, since the
cell count is a target of its own and the cost is 0.7% of the tile's
power.

Power by unit
-------------

``make power-breakdown`` on the tile record run, against the same table
of release 1.1:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells 1.1
     - Cells 1.2
     - Flops 1.1
     - Flops 1.2
     - Power 1.1 (mW)
     - Power 1.2 (mW)
   * - ``g_group[*].u_group.g_lane[*].u_lane``
     - 12,636
     - 9,979
     - 2,256
     - 1,920
     - 1.75
     - 1.51
   * - ``u_pair``
     - 10,325
     - 8,598
     - 2,198
     - 2,198
     - 2.94
     - 1.26
   * - ``u_softmax``
     - 11,150
     - 8,358
     - 1,497
     - 1,497
     - 2.26
     - 0.56
   * - clock tree
     - 152
     - 128
     - 0
     - 0
     - 1.42
     - 0.79
   * - ``u_ports``
     - 3,863
     - 3,319
     - 1,487
     - 1,015
     - 1.19
     - 1.20
   * - ``u_state``
     - 4,961
     - 3,951
     - 938
     - 938
     - 0.81
     - 0.26
   * - ``g_group[*].u_group``
     - 7,627
     - 5,973
     - 471
     - 391
     - 0.58
     - 0.55
   * - ``u_ctrl``
     - 1,173
     - 1,001
     - 408
     - 360
     - 0.54
     - 0.53
   * - tile
     - 51,887
     - 41,307
     - 9,255
     - 8,319
     - 11.50
     - 6.66

The pair unit and the softmax lose most, since their stores are now
clocked only when written. What stays clocked in every cycle is 1,638 of
the 8,319 flops (1.84 mW): the port registers (``pt_w_word`` alone
0.30 mW, its value changing in 8% of cycles), the pair unit's pipeline
and the control registers.

Record runs
-----------

Both runs were made with ``--record`` from the working tree at the
release 1.2 RTL, into the command's default folders, the tile's first
(``-j 12``, 3,122 s) and then the top's (``-j 12``) with ``make
signoff-own`` beside it; the whole sequence took 10,464 s. Their figures
are in runs/signoff.csv, and their output in
runs/signoff-tagger_tile-1.2-work.txt and runs/signoff-tagger-1.2-work.txt
(the ir check on the mended grid in runs/signoff-tagger-ir-1.2-work.txt).

.. code-block:: text

   tile: SIGNOFF PASS tagger_tile: 27 passed
   setup/func/SS 0.048790 ns, hold/func/FF 0.007671 ns
   drop/VDD 0.20333 %, drop/VSS 0.17857 % (at most 1)
   total 6.66 mW on the run test=workload, mode func, corner SS
   mutants all 100 %, 30 of 30 caught; control 85 %, 17 of 20 caught
   goals 4 of 4 (synth_cells 34275, power_mw 6.659, die_area_um2 10724)

   top: SIGNOFF FAIL tagger: 27 passed; failed: mutants, ir
   setup/func/SS 0.043238 ns, hold/func/FF 0.009537 ns
   total 125.8 mW on the run test=workload, mode func, corner SS
     (each tagger_tile counts with the 6.659 mW of its own run)
   drop/VDD 2.2752 % (at most 2), 14.3 mV at u_tile_15 (681.756, 77.49)
   drop/VSS 1.5306 % (at most 2), 9.64 mV at u_tile_2
   mutants all 83.333 % (at least 85), 25 of 30 caught
   goals pass (power_mw 125.8, die_area_um2 261018)

``make signoff-own`` passed 23 of 23 on these layouts, among them the
top's equivalence proof, scan shift through every chain of both levels,
reset from X, the tile's clock tree at three corners (skew 24.7 ps at
SS), flat timing of the top with its tiles, the stage slack with the
clock gates (worst stage ``ln3_`` at +40.2 ps, worst gate enable
+367.1 ps) and the grid budget (0.88% on VDD, with the top's own power
still taken from release 1.1's record, since the top's run had not yet
written its figures). The cloning record and the
stage slack page in Runs were written again from these layouts with
``make records``. The tile now has 9 clone sets, all pairs of RTL
registers that compute the same value (the sign bits of ``ln2_offset``
and selects that coincide in a group's decode), where it had 353. The
record's search now asks that clones share their clock as well as their
data, because the entries of a gated store share their data and load in
different cycles.

The top's drop on VDD failed: every south-row tile read about 14 mV at
its middle and every north-row tile about 7 mV. The centre pair of M6
straps through the south tile row had lost its VDD strap, which the grid
generator dropped because a plain VSS strap stood 0.04 um from it on the
new outline (Floorplan, Power grid). Commit b872269 moves the plain
straps clear of both pairs and of the tiles' pin edges; with it the top
routes with no violation and both pairs are whole. With the clearance
bound raised to 3 um in a copy of the layout scripts, the top's floorplan
stage stops with "no M6 offset keeps the plain straps 3.000 um from the
centre pairs and pin edges (best 0.464 um)". ``signoff run
signoff/tagger.toml --only ir -j 4`` on that top, built from b872269 in a
work tree of its own with this run's routed tile and the tile's run
folder beside it (2,132 s, SIGNOFF PARTIAL, the power check run with it),
reads:

.. code-block:: text

   drop/VDD pass 1.2578 % (at most 2), 7.92 mV at u_wmem.u_sram (389.441, 237.312)
   drop/VSS pass 1.1714 % (at most 2), 7.38 mV at u_tile_3 (199.236, 77.49)

The top's whole sign-off run on that grid has not been made. The top's
figures in runs/signoff.csv are those of the run above, on the grid
without the fix.

The top's mutant check fell one short of its bar (Testbench notes,
Mutant survivors): four of its five survivors change no port under the
schedule and the fifth is not yet worked out. The bench and the cases are
locked, so the shortfall stands in tb/pending.

Set aside
---------

These were looked at and not done, with the figures that say why:

- The port registers (``pt_w_word``, ``pt_k_bus``, ``pt_v_bus``,
  ``pt_ctl``: 436 flops, 0.50 mW) take every bus in every cycle. Gating
  them needs a valid bit on the broadcast buses, which is an interface
  change at both levels.
- The pair unit's nine pipeline stages (614 of its 2,198 flops; the
  unit's registers draw 0.67 mW, most of it there) stay on the free
  clock (design review CG-4).
- Operand isolation of the lanes on NOP cycles: the lanes' input
  registers already sit behind the group's clock gate, and the lanes'
  combinational power is 0.47 mW for all 24.
- The Booth-recoded operand (the reference paper on Booth multiplier
  operand swapping by dynamic range): not measured; the lanes' value
  change share is 6.7%.
- The outlines are set by cells, not pins: the tile's 722 pins need 37 um
  of its south edge, and it has 73.2 um.
