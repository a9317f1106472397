Microarchitecture
=================

Time base
---------

All schedule times are *program time*, counted in ``clk`` cycles. Program
time equals the top's own cycle count, and a jet's frame starts at program
offset 0. An event "at cycle n" in a tile means that the decoded control
field is the output of ``tile_ctrl``'s register during cycle n. An event
"at cycle n" at the top means the same for the top unit's own decoded
field. The sequencer issues every field early enough for its pipeline, so
the schedule never has to know a unit's distance from the hub.

The tile
--------

Lanes and groups
~~~~~~~~~~~~~~~~

``LANES`` is a multiple of eight (16 or 24 in this implementation), in
``G = LANES / 8`` groups. Lane ``f`` of a group always handles feature
``f``. Each lane multiplies a 9-bit signed operand ``A`` by an 8-bit signed
operand ``B`` (radix-4 Booth recoding of ``B``). The group adds its eight
products in an adder tree, or each lane accumulates its own product alone.

A group operation issued at cycle ``n``:

.. list-table::
   :header-rows: 1

   * - End of cycle
     - Stage (register prefix)
     - Group mode (dot product)
     - Alone mode (value sum)
   * - n
     - ``ln1_``
     - lane operands A and B captured
     - the same
   * - n+1
     - ``ln2_``
     - Booth partial products compressed to sum and carry
     - the same
   * - n+2
     - ``ln3_``
     - group tree and final add: dot product ``D``
     - each lane's final add: product
   * - n+3
     - ``ln4_``
     - ``rhu(D, s)`` (projections) or ``D + b_l(i, j)`` into the score row
       (scores)
     - accumulator: product on the first term, sum after
   * - n+4
     - store
     - ``sat8(ln4 + bias [+ residual])`` written to its destination
     - ``ln5_``: ``rhu(acc, s_o)`` after the last term
   * - n+5
     - store
     -
     - ``sat8`` written to ``o[l]``

The bias, the residual and the shift of an operation are read in its
issue cycle and travel with it.

A projection result is readable as an operand from cycle n+5. A value sum
whose last term issues at ``m`` is readable from ``m+6``. A score for key
``j`` issued at ``n`` is in the score row from cycle ``n+4``.

Each group is built only for the operations that the schedule gives it.
The schedule generator writes into the schedule package the opcodes that
each group issues (``GROUP_OPS``) and, for every opcode and index, the
groups that issue it (``ROW_GROUPS``). ``tile_lane_group`` and
``tile_ctrl`` take their operand legs, their decode and their select and
flag registers from ``GROUP_OPS``, and ``tile_state`` takes each row's
write sources from ``ROW_GROUPS``. A new schedule regenerates the package,
and the groups are rebuilt to match it. At 24 lanes the groups issue:

.. list-table::
   :header-rows: 1

   * - Group
     - Opcodes
     - Not built
   * - 0
     - EMB, Q1, K1, V1, O1, Q2, K2, V2, O2, S1, S2
     - value sums (lane final adds, accumulators, ``ln5_`` requantization,
       weight and value operands), CLS
   * - 1
     - Q1, V1, O1, Q2, K2, V2, O2, CLS, S1, VS1
     - embedding operand and pid bias, layer-2 query operand
   * - 2
     - Q1, K1, Q2, V2, O2, S1, S2, VS2
     - embedding operand and pid bias, layer-1 output-row operand

Because the control word comes only from the sequencer's program, which
the same generator writes, a group never receives an opcode outside its
set. A tile built this way runs only the schedule it was built from
(Integration notes).

Operations
~~~~~~~~~~

Each group takes one operation a cycle from its field of the control word.
``slot g`` is the 72-bit field ``w_word[72g +: 72]`` of the weight word
seen by the tile in the issue cycle: byte ``f`` (``slot[8f +: 8]``) is the
weight for lane ``f`` and byte 8 is the bias. ``idx`` is the row ``f'``
written, or the key ``j``.

.. list-table::
   :header-rows: 1

   * - Code
     - Op
     - A (lane f)
     - B (lane f)
     - Result
     - Shift, bias, residual
   * - 0
     - NOP
     -
     -
     -
     -
   * - 1
     - EMB
     - slot byte f
     - ``e[f]``
     - ``h[bank][idx]``
     - ``s_emb``, ``pidb[idx]``
   * - 2, 6
     - Q1, Q2
     - slot byte f
     - ``h[bank][f]``
     - ``q[l][idx]``
     - ``s_ql``, slot bias
   * - 3, 7
     - K1, K2
     - slot byte f
     - ``h[bank][f]``
     - ``k_word[idx]``
     - ``s_kl``, slot bias
   * - 4, 8
     - V1, V2
     - slot byte f
     - ``h[bank][f]``
     - ``v_word[idx]``
     - ``s_vl``, slot bias
   * - 5, 9
     - O1, O2
     - slot byte f
     - ``o[l][f]``
     - ``h[bank][idx]``
     - ``s_outl``, slot bias, residual ``h[bank][idx]``
   * - 10
     - CLS
     - slot byte f
     - ``h[bank][f]``
     - ``cls``
     - ``s_cls``, slot bias
   * - 11, 12
     - S1, S2
     - ``q[l][f]``
     - ``k_bus[f]``
     - score row ``l``, entry ``idx``
     - adds ``b_l`` from pair bank ``bank``, entry ``idx``
   * - 13, 14
     - VS1, VS2
     - weight ``a`` of softmax row ``l``
     - ``v_bus[f]``
     - lane accumulator; ``o[l]`` after ``idx = 15``
     - ``s_ol``

``idx = 0`` starts an accumulation (VS) or a running maximum (S). EMB also
writes the padding bit of ``h[bank]`` (``pt = 0`` of the own constituent).
The INT8 weight is sign-extended to 9 bits, the UINT8 attention weight is
zero-extended.

Other fields
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - At cycle n
   * - ``cload``
     - the own-constituent register ``C`` takes ``c_own``, and the input
       vector ``e`` is formed from it, both at the end of n
   * - ``pidb0``, ``pidb1``
     - if ``C.pid`` is 0 to 3 (``pidb0``) or 4 to 7 (``pidb1``), ``pidb``
       takes bytes ``8 * (pid & 3)`` to ``8 * (pid & 3) + 7`` of the word
   * - ``constld``
     - the shift and coefficient registers take the constant word
   * - ``pv``, ``pj``, ``pbank``
     - ``c_bus`` holds constituent ``pj``. The pair unit writes
       ``b_1``, ``b_2`` and ``pad`` of pair bank ``pbank``, entry ``pj``, at
       the end of cycle ``n + D_PAIR - 1``; they are readable from
       ``n + D_PAIR``. ``D_PAIR = 10``.
   * - ``smx``, ``srow``
     - the softmax of row ``srow`` starts; the row must be complete
       (last score issued at ``n - 4`` or earlier). ``t`` at the end of n,
       ``e`` at n+1, ``S`` at n+2, ``R`` and ``p`` at n+3
   * - ``aw``, ``aj``, ``arow``
     - weight ``a_aj`` of row ``arow``: the product ``e * R`` at the end of
       n, ``a`` at the end of n+1, used by a VS op issued at n+2. First
       ``aw`` at ``smx + 4`` or later
   * - ``xload``, ``xbank``
     - ``x_word`` takes ``{pad, cls, h[xbank]}`` at the end of n

The score row keeps the pair bank that its first score used, so the
softmax reads the padding bits of the right jet. Because ``k_bus`` and
``v_bus`` carry one word a cycle, at most one S op and one VS op issue in
any cycle, so the score row, the pair store and the softmax each need one
port.

Stores
~~~~~~

.. list-table::
   :header-rows: 1

   * - Store
     - Banks
     - Selected by
   * - ``C``, ``e``, ``pidb``, constants
     - 1
     -
   * - pair store: ``b_1``, ``b_2`` (16 bits), ``pad`` (1 bit), 16 entries
     - ``NB_PAIR``
     - ``pbank``, ``bank`` of S ops
   * - ``h`` (8 bytes and the padding bit)
     - ``NB_H``
     - ``bank``, ``xbank``
   * - ``q``, ``o``
     - 2
     - layer
   * - score rows (16 x 20 bits, maximum, ``e``, ``R``, ``p``)
     - 2
     - layer
   * - ``k_word``, ``v_word``, ``x_word``, ``cls``
     - 1
     -

The schedule generator computes ``NB_PAIR`` and ``NB_H`` from the
lifetimes and proves that a bank is never reused while its jet still
needs it.

Every store loads through a clock gate (the kit's integrated clock gate
behind ``tagger_clock_gate``) whose enable is the store's write
condition, so a store that holds its value draws no clock power and has
no hold multiplexer. The gates are one for each pair-store entry (bank and
key, 48 at ``NB_PAIR = 3``), each score-row entry (row and key, 32, the
row's padding word with key 0), each ``h`` bank, each row of ``q`` (per
layer), ``k_word`` and ``v_word``, each ``o`` row, ``cls``, ``x_word``,
the own constituent, the pid bias and the constants. The softmax stages
load behind ``smx``, the valid bit of the stage before them or ``aw``,
and the value-sum accumulators of a group behind its accumulate enable.
The pair unit's pipeline, the last-score register and the running maximum
stay on the free clock. In shift mode ``scan_en`` opens every gate.

Control word
~~~~~~~~~~~~

``ctl_word`` is the packed struct ``ctl_word_t`` of
``rtl/tagger_sched_pkg.sv`` (generated), most significant field first:

.. code-block:: systemverilog

   typedef struct packed {
     logic [G-1:0][3:0] g_op;
     logic [G-1:0][3:0] g_idx;
     logic [G-1:0][1:0] g_bank;
     logic       pv;
     logic [3:0] pj;
     logic [1:0] pbank;
     logic       cload;
     logic       pidb0;
     logic       pidb1;
     logic       constld;
     logic       smx;
     logic       srow;
     logic       aw;
     logic [3:0] aj;
     logic       arow;
     logic       xload;
     logic [1:0] xbank;
   } ctl_word_t;

Group ``g`` uses index ``[g]`` of the group arrays. The tile registers the
word at its port, clones it once per group and decodes it, so the word on
the port leads the decoded field by ``CTL_LEAD = 3`` cycles.

Bus timing at the tile
~~~~~~~~~~~~~~~~~~~~~~

Every broadcast input (``w_word``, ``k_bus``, ``v_bus``, ``c_bus``,
``c_own``, ``ctl_word``) is registered at the tile's port (``pt_``) and
again in a second register (``cl_``). The value seen by an operation
issued at cycle ``n`` is on the tile's port during ``n - 2``. The weight
word, key and value have one second register each, clocked only in a
cycle before a group issues (and, for the weight word, before a state
load), and every group reads its slot of it. The control fields have one
copy per group or unit.

Weight word layout
------------------

The weight SRAM row read for program offset ``t`` (0 to I-1) is row ``t``.
A row holds one of three kinds of word, as the generated map
``sched/sram_map.json`` gives for each row:

* Slot word: three slots of nine bytes (byte ``9g + f``: weight for lane
  ``f`` of group ``g``; byte ``9g + 8``: bias). The map names the
  operation and row of each slot or leaves it empty.
* Particle-ID words ``PIDB0`` and ``PIDB1``: byte ``8p + f`` is
  ``Bpid[4h + p][f]``, for ``h`` = 0 and 1.
* Constant word: bytes 0 to 20 hold ``s_emb``, ``s_q1``, ``s_k1``,
  ``s_v1``, ``s_sm1``, ``s_o1``, ``s_out1``, ``s_q2``, ``s_k2``, ``s_v2``,
  ``s_sm2``, ``s_o2``, ``s_out2``, ``s_cls``, ``s_hsm``, ``s_pool``,
  ``s_head`` (low four bits of each byte), then ``a_1``, ``c_1``, ``a_2``,
  ``c_2``.

The engine never reads rows ``I`` to 63, bytes 27 to 31 of a slot word,
an empty slot, the bias byte of an EMB slot (EMB takes its bias from
``pidb``), bytes 21 to 31 of the constant word or the upper four bits of
a shift byte, so these may hold any value. The reference model's image
holds 0 in all of them.

Byte ``b`` of a row is bits ``[8b+7:8b]``. Note that slot bytes are 9
wide in the count but not aligned to 8-byte boundaries.

The top
-------

Exchange
~~~~~~~~

Each word kind (``k``, ``v``, ``x``) has two gather chains of eight 
registers, west (tiles 0 to 7) and east (tiles 8 to 15), with position 0
nearest the hub and tile ``8h + p`` at position ``p`` of half ``h``. On a
gather event at cycle ``n`` every chain register takes its tile's word.
The hub then takes west positions 0 to 7 in turn, then east positions 0 to
7, so word ``j`` leaves the hub in cycle ``n + 2 + j``.

* ``kgather`` at ``n``: the S op for key ``j`` issues at ``n + 5 + j``.
  The last K row must issue at ``n - 5`` or earlier.
* ``vgather`` at ``n``: the VS op for value ``j`` issues at ``n + 5 + j``.
* ``xgather`` at ``n``: ``x_j`` and ``c_j`` reach the head at the end of
  ``n + 1 + j``. ``xload`` must be at ``n - 1`` or earlier.

Constituent delivery
~~~~~~~~~~~~~~~~~~~~

* ``cpass`` at ``n``: ``c_bus`` carries constituent ``j`` of the jet
  admitted in this frame for the ``pv`` issued at ``n + 5 + j``.
* The jet admitted at frame start ``F`` is known from cycle ``F + 1``
  (``c_own_all`` of the input unit). One register near the input unit and
  one repeater per half bring it to the tiles' ``c_own`` ports in cycle
  ``F + 3``, where it stays until the next admission, so ``cload`` is at
  offset 5 or later.

Class head
~~~~~~~~~~

From ``xgather`` at ``n`` the head follows a fixed timeline: every ``x_j``
and ``c_j`` stored and the maximum formed by the end of ``n + 16``, the
softmax stages at ``n + 17`` to ``n + 20``, the pooling lanes issue term
``j`` at ``n + 23 + j``, the pooled vector is ready in cycle ``n + 44``,
projection row ``k`` issues at ``n + 44 + k`` with the weight slot that
the program's ``hop`` field names for that cycle, and all four scores
are ready in cycle ``n + 52``.

Latency and admission
~~~~~~~~~~~~~~~~~~~~~

Frames start every ``I`` cycles while the engine runs. A jet whose last
beat is sampled at clock edge ``b`` is admitted at the first frame start
``F >= b + 3``. Its result leaves the east port registers at edge
``b + LAT``. ``LAT = I + 2 + (H_DONE - 0) + 3``, with ``H_DONE`` the
program offset at which the head's scores are ready, as the generator
derives it.

Sequencer and program
---------------------

The schedule generator writes the frame program as the function
``program_entry(offset)`` of ``rtl/tagger_sched_pkg.sv``, one entry of type
``prog_entry_t`` for each offset 0 to ``I - 1``. Every field of the entry
for offset ``t`` describes an event at program time ``n`` with
``n mod I = t``, counted from the start of the current frame. Each event
belongs to the jet that started ``lag`` frames before the current one (the
field's ``*_lag``), and the sequencer keeps one valid bit per frame lag:

* an event is issued only if its bit is set and the frame ``lag`` frames
  back admitted a jet (``constld`` is issued in every frame while the
  engine runs; ``hop``, ``hslot`` and ``hrow`` are never masked);
* the bank of an event is ``(frame - lag) mod NB``, where ``frame`` counts
  frame starts and ``NB`` is ``NB_PAIR`` for S ops and ``pbank``, and
  ``NB_H`` for the other group ops and ``xbank``. VS ops carry bank 0;
* ``cload``, ``pidb0`` and ``pidb1`` share ``c_lag``.

The tile fields go out on ``ctl_word`` as ``ctl_word_t``, early enough to
be decoded in the tile at program time ``n``. The top fields (``cpass``,
``kgather``, ``vgather``, ``xgather``) act in the top at program time
``n``. The SRAM address for the word that the tiles use at program time
``n`` is ``n mod I``.
