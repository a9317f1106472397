Tile first route: clock tree to GDS and full sign-off
=====================================================

Run: ``make tile-gds tile-final-views`` at commit 6cb42d6, 8 threads, then
``signoff run signoff/tagger_tile.toml -j 8 --out build/signoff/tile_full``
on its layout. The make call started from synthesis, because the new
targets changed the stamps of the earlier stages, and took 2 min 30 s in
all. The clock tree step took 26 s, routing 40 s (detailed route 10 s),
fill and extraction 11 s, each under 1.4 GB. Sign-off took 70 minutes of
wall time next to other jobs, and the machine never had less than 13 GB
free.

We continue from the placement (49,334 cells, +33.9 ps at SS with ideal
clocks). The tree is built on ``clk`` alone with LVT buffers, a skew bound
of 30 ps and a clock-path slew of 60 ps. It has 353 buffers, and the
twelve gated branches are balanced with the rest. The SDC is read again
once the tree stands, so the port budgets count from the new mean
arrival, and setup is repaired at SS and hold at SS and FF with a 10 ps
hold margin. Most of the 1,726 hold buffers sit on scan paths, because
``scan_en`` is left free in the flow.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Cells
     - Utilization
     - Overflow
   * - Placement (ideal clocks)
     - +33.9
     - not timed
     - not timed
     - 49,334
     - 58.1% (floorplan)
     -
   * - Tree built, old port budgets
     - +16.6
     - -210.7
     - -122.3
     -
     -
     -
   * - After tree and repair
     - +31.8
     - +10.6
     - +10.0
     - 51,667
     - 62.2%
     -
   * - Global route
     - +25.6
     - +4.0
     - +5.9
     -
     -
     - 4 tracks on 4 edges
   * - Repair on global routes
     - +25.6
     - +11.3
     - +10.0
     - 52,319
     - 62.6%
     - 2 tracks on 2 edges
   * - Routed and filled, extracted
     - +33.6
     - +11.3
     - +8.0
     - 52,495
     - 62.6%
     -
   * - Sign-off, func
     - +44.3
     - +10.0
     - +7.9
     - 52,495
     - 62.6%
     -

TNS is 0 at every stage after the tree. The detailed router ended with no
violation and its checker found none on the filled layout. The kit states
no antenna rules, so the antenna check after global route found nothing to
repair. Global routing kept the platform's quarter of each layer's tracks
back (M2 to M5). A twentieth removed the overflow but left a tighter
worst spot, so the quarter stayed. Sign-off reads the tree at 18.7 ps of
skew, 209 ps of mean latency at SS, 33.5 ps of clock-pin slew at TT and
11.6 ps of port-register skew. Power is 13.2 mW in the workload and the
static drop 0.24%.

The routed views (LEF, Liberty at SS, TT and FF, each from its own
session) replace the placed ones under the same names. The top's
``make top-place`` ran on them in a scratch build folder and reached
+5.8 ps (func) at placement.

Sign-off verdicts::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  size         2 of 2 items passed, 60 s
   PASS  placement    4 of 4 items passed, 62 s
   FAIL  structure    5 of 6 items passed, 66 s
           fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": c_bus[34], c_bus[35], c_bus[36]
   PASS  design       14 of 14 items passed, 77 s
   PASS  grid         7 of 7 items passed, 109 s
   PASS  lvs          7 of 7 items passed, 270 s
   PASS  equiv        5 of 5 items passed, 355 s
   PASS  bench        13 of 13 items passed, 466 s
   PASS  parasitics   3 of 3 items passed, 686 s
   PASS  electrical   13 of 13 items passed, 686 s
   PASS  slack        30 of 30 items passed, 690 s
   PASS  corners      11 of 11 items passed, 690 s
   PASS  crossings    4 of 4 items passed, 730 s
   PASS  coverage     3 of 3 items passed, 824 s
   PASS  routing      6 of 6 items passed, 1072 s
   PASS  drc          3 of 3 items passed, 1175 s
   PASS  rtl          6 of 6 items passed, 1333 s
   PASS  exceptions   3 of 3 items passed, 1943 s
   PASS  clocks       10 of 10 items passed, 1944 s
   PASS  constrained  19 of 19 items passed, 1944 s
   PASS  sdc          20 of 20 items passed, 1945 s
   PASS  mutants      2 of 2 items passed, 3807 s
   PASS  gatesim      20 of 20 items passed, 3933 s
   PASS  power        3 of 3 items passed, 4054 s
   PASS  ir           2 of 2 items passed, 4188 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tagger_tile: run once with --record, and commit it
   SIGNOFF FAIL tagger_tile (not signed off): 25 passed; failed: structure, record

Two checks fail, neither on the layout. The particle-ID bits
``c_bus[36:34]`` are unread by design in the pair unit, and the sign-off
configuration at that commit did not list them; f09e0d6 has added them
since, and the run was not repeated. ``record`` wants a run with
``--record`` and its row in ``runs/signoff.csv``, which this run did not
write. The drc check covered 36 of the die's 153 windows. The rtl check
rests 12 of its 27,956 compare points on random simulation, not on a
proof (``u_softmax.last_score`` and ``sm2_part`` bits). Hold at FF
(+7.9 ps) is the tightest figure: flat timing at the top can read hold
inside a tile a few ps worse, so it should be watched there.
