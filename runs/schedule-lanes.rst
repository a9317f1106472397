Schedule at 16 and 24 lanes
===========================

Run: ``sched/solve.py`` then ``sched/schedule.py --summary``, at commit
cdcfd04 (24 lanes) and 7920b2f (16 lanes, the same sched/ as cdcfd04),
with the pipeline depths of the Microarchitecture page. Only these two lane
counts were run. The generator takes only multiples of eight in 16 to 28,
because this implementation builds no partial group of lanes.

The first generator placed each step of a jet at the earliest free cycle
(list scheduling, then a random search over small delays). At 24 lanes it
gave LAT 301 to 348: the projections of one jet took every group in the
cycles where the next jets' value passes needed a whole group for 16
cycles, so the passes slid by up to 20 cycles each. We replaced it by a
constraint model (CP-SAT) of the same resources, which minimizes the cycle
of the x gather. The result is committed as ``sched/solution_24.json`` and
checked by the generator's own enumeration proof.

.. list-table::
   :header-rows: 1

   * - LANES
     - I
     - Solver status
     - Head result (cycles after frame start)
     - LAT
   * - 24 (list scheduling)
     - 50
     -
     - 246 to 293
     - 301 to 348
   * - 24
     - 50
     - optimal, 118 s on 12 workers
     - 216
     - 271
   * - 16
     - 75
     - optimal, 180 s on 4 workers
     - 244
     - 324

The solver minimizes the cycle of the x gather, and the head's result and
LAT follow from it, so "optimal" means that no schedule of this model has
a lower LAT at that lane count. The 16-lane solve was repeated on one
worker with ``solve.py`` as committed (unchanged since cdcfd04) and
ortools 9.15, and gave the same result (OPTIMAL in 84 s, head result 244,
LAT 324, no collision).

These runs show that at 24 lanes the constraint model meets the 280-cycle
bound (271) where list scheduling did not, and that at 16 lanes no
schedule of the model meets it (324). Nothing was run at 17 to 23 or 25 to
28 lanes, so the runs say nothing about those counts. The choice of 24
lanes rests on the interval (Jet tagger specification, Sizes and margins).

The proof was seen to fail on a table with a deliberately added second
key pass (``--collide``): three collisions (group 2, ``k_bus``, score
port).

The list scheduler was not committed, so the first row cannot be rebuilt.
The 16-lane solution was not committed either, and ``solve.py --lanes 16``
finds it again.
