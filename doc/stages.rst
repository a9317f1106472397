Tile pipeline stages
====================

Every register of the tile is named after its stage, so that a timing
report of the routed tile can be grouped by the prefix of the register
that ends each path. The table gives the prefixes and what each stage
holds. Cycle numbers count from the issue cycle ``n`` of the operation.

.. list-table::
   :header-rows: 1

   * - Prefix
     - Unit
     - Holds
   * - ``pt_``
     - ``tile_ports``
     - every input bus as it arrives at the tile edge
   * - ``cl_``
     - ``tile_ports``
     - the second register of the buses: one copy of the operand words for
       every group and the stores, the pair unit's constituent, and the
       control fields per group or unit
       read, and of the control word
   * - ``ct_``
     - ``tile_ctrl``
     - decoded operand selects, strobes and clock-gate enables for cycle
       ``n``
   * - ``ln1_``
     - ``tile_lane``
     - lane operands A and B (end of ``n``)
   * - ``ln2_``
     - ``tile_lane``
     - Booth partial products compressed to sum and carry (``n + 1``)
   * - ``ln3_``
     - ``tile_lane_group``
     - dot product after the group tree and final add, or each lane's
       product (``n + 2``)
   * - ``ln4_``
     - ``tile_lane_group``
     - rounded and shifted projection, score plus pair bias, or the lane
       accumulator (``n + 3``)
   * - ``ln5_``
     - ``tile_lane_group``
     - rounded value sum (``n + 4`` after the last term)
   * - ``pr1_`` to ``pr9_``
     - ``tile_pair``
     - coordinate distances, dR^2 and pT product, m^2 partial products,
       m^2 final add and ln dR^2, leading-one normalization, ln m^2, the
       two bias products and their final add with saturation
   * - ``sm0_``
     - ``tile_softmax``
     - the last score written, one cycle behind the write, for the running
       maximum
   * - ``sm1_`` to ``sm4_``
     - ``tile_softmax``
     - distances from the maximum, exp and partial sums, the sum, the
       reciprocal
   * - ``aw1_`` to ``aw2_``
     - ``tile_softmax``
     - the weight product, and the weight after its shift and clamp
   * - ``st_``
     - ``tile_state``, ``tile_pair``, ``tile_softmax``
     - stores: features, queries, value sums, pair biases, score rows,
       output words

A projection result is written from the ``ln4_`` register into its store
at the end of ``n + 4``, so it is readable from ``n + 5``. A value sum
writes ``o`` from the ``ln5_`` register at the end of ``n + 5`` after its
last term.

Balanced paths
--------------

Two long paths are split into stages in the RTL so that they keep pace
with the MAC pipeline: the pairwise mass path (the chained multiplies and
the log tables of ``tile_pair``) and the softmax sum and reciprocal. The
margin of each is the worst setup slack of its stages on the routed tile,
at SS in the functional mode, as the stage slack page in Runs gives it
(``make stage-slack-record`` on the tile of the first full pass, layout
stamp ``bfe6156f31392f99``). The lane stages are given for comparison.

.. list-table::
   :header-rows: 1

   * - Path
     - Stages
     - Worst stage
     - Margin (ps)
   * - Pairwise mass
     - ``pr1_`` to ``pr9_``
     - ``pr5_`` (+55.5), then ``pr7_`` (+56.9) and ``pr3_`` (+74.7)
     - +55.5
   * - Softmax sum and reciprocal
     - ``sm2_`` to ``sm4_``
     - ``sm2_`` partial sums (+47.8); the sum ``sm3_`` has +192.5 and
       the reciprocal ``sm4_`` +175.2
     - +47.8
   * - MAC lane
     - ``ln1_`` to ``ln5_``
     - ``ln3_`` (+44.0), then ``ln4_`` (+49.4)
     - +44.0

Both paths have more margin than the lane's worst stage. Note that the
softmax's worst path starts at ``sm1_shift[0]``, a register with 587 loads
on the routed tile (see the cloning record in Runs).
