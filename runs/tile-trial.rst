Tile trial: synthesis to placement at 24 lanes
==============================================

Run: ``make tile-place tile-check tile-eqcheck`` at commit cddb288 (RTL) with
the flow of commit 1991e6b, 8 threads.

This is the first synthesis of the full tile, and it sets ``LANES``. The
tile holds three lane groups, the pair unit, the softmax unit and the
stores for up to four jets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 46,544 (9,255 flops, 12 clock gates)
   * - SLVT share after synthesis, after placement
     - 4.8%, 7.6%
   * - Area after synthesis
     - 6,714 um2
   * - Die at 58% with scan flops counted
     - 81.432 x 162.864 um
   * - Pins
     - 722 on the south edge, M3 and M5
   * - Scan
     - 4 chains of 2,313 to 2,314 flops
   * - WNS, TNS at placement (SS, OCV, ideal clocks)
     - +10.2 ps, 0
   * - Cells after placement
     - 49,053 (716 port buffers added)

Worst paths at placement: ``u_pair.pr2_dr2_sum`` to ``u_pair.pr3_dr2``
(+10.2 ps), then the lane partial products to the group tree
(``ln2_sum``/``ln2_carry`` to ``ln3_dot``, +27.5 to +30.7 ps). Clock-gate
enables have 353 ps, the inputs 465 ps and the outputs 502 ps.

Sizing. The plan estimated 26,000 cells at 24 lanes. The measured count
is 46,544, 79% over the estimate (under the ceiling of 52,000). By unit,
from a generic synthesis of the same RTL: the three lane groups about
30,000 generic cells, the pair unit 15,100, the softmax 8,900, the stores
5,100. The pair store alone is 1,584 flops (three banks of sixteen pairs
of 16-bit biases and a padding bit). ``LANES`` stays at 24, because 16
lanes miss the latency bound (Schedule at 16 and 24 lanes), and this
implementation builds no partial group, so 24 is the only admissible
value. The estimate is corrected rather than the function cut.

Equivalence. The synthesized and the placed netlist (scan enable held at
0, scan outputs removed) were proved equal to the RTL. The proof treats an
unknown of the RTL as free, because the RTL leaves the value of
``u_pair.pad_bits``, one memory read and ``u_softmax.sum_mant`` open in
some cycles.

Not run here: clock tree, routing, hold, the shift mode's timing and the
scan flush simulation.
