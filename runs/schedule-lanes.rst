Schedule at 16 and 24 lanes
===========================

Run: ``sched/solve.py`` then ``sched/schedule.py --summary``, at commit
cdcfd04 (24 lanes) and 7920b2f (16 lanes), with the pipeline depths of the
Microarchitecture page.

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

So 16 lanes cannot meet the 280-cycle bound, and 24 is the only lane count
of this implementation that can. The proof was seen to fail on a table
with a deliberately added second key pass (``--collide``): three
collisions (group 2, ``k_bus``, score port).
