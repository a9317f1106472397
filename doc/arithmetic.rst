Arithmetic
==========

This page fixes every operation of the network to the bit. The reference
model (``model/tagger_model.py``) implements it, and the RTL must match the
model exactly. All values are two's complement unless called unsigned.

Common functions
----------------

``sat8(x)``
   ``min(127, max(-128, x))``.

``sat16(x)``
   ``min(32767, max(-32768, x))``.

``rhu(x, s)``
   Round half up by an arithmetic right shift: ``x`` for ``s = 0``, else
   ``(x + (1 << (s - 1))) >> s`` with ``>>`` the arithmetic (floor) shift.
   Shifts are 4-bit fields, 0 to 15.

``msb(x)``
   For ``x > 0``, the index of the leading one (bit 0 is index 0).

``mant6(x)``
   For ``x > 0``, the six bits that follow the leading one, with zeros
   filled in below bit 0 where fewer than six exist:
   ``((x << 6) >> msb(x)) & 63``.

Constituent
-----------

A constituent is a 37-bit word: ``pt = c[13:0]`` (unsigned, 0.25 GeV),
``deta = c[23:14]`` and ``dphi = c[33:24]`` (signed 10-bit), and
``pid = c[36:34]``. A constituent with ``pt = 0`` is padding.

Embedding
---------

The input vector ``e`` has eight INT8 entries:

* ``e[0] = lpt``, where ``lpt = 0`` for ``pt = 0`` and otherwise
  ``lpt = 8 * msb(pt) + (mant6(pt) >> 3)`` (0 to 111),
* ``e[1] = sat8((deta + 2) >> 2)`` and ``e[2] = sat8((dphi + 2) >> 2)``,
* ``e[3]`` to ``e[7]`` are 0.

For each output row ``f`` (0 to 7),
``h[f] = sat8(rhu(sum_k We[f][k] * e[k], s_emb) + Bpid[pid][f])``.
``We`` is 8 x 8 INT8 (only columns 0 to 2 meet a nonzero input) and
``Bpid`` is 8 x 8 INT8, one row per particle ID.

Projections
-----------

Every projection row has eight INT8 weights ``W[f][0..7]`` and an INT8 bias
``b[f]``. With input vector ``x``:
``y[f] = sat8(rhu(sum_m W[f][m] * x[m], s) + b[f])``.
The output projection adds the residual before the one saturation:
``h'[f] = sat8(h[f] + rhu(sum_m Wo[f][m] * o[m], s_out) + bo[f])``.

Pair bias
---------

For query constituent ``i`` and key constituent ``j``:

* ``dr2 = (deta_i - deta_j)^2 + (dphi_i - dphi_j)^2`` (unsigned, below 2^21),
* ``ptp = pt_i * pt_j`` (28 bits), ``m2 = ptp * dr2`` (49 bits, exact),
* ``ln(x) = FLOOR`` for ``x = 0``, else ``22 * msb(x) + LNT[mant6(x)]``,
  where ``LNT[n] = round(32 * log(1 + (n + 0.5) / 64))`` (0 to 22) and
  ``FLOOR = -64``. Both logs use the same table, held twice.
* ``ldr = ln(dr2)``, ``lm = ln(m2)``,
* ``b_l(i, j) = sat16(a_l * ldr + c_l * lm)`` for layer ``l`` = 1, 2, with
  INT8 coefficients ``a_l`` and ``c_l``.

Round-to-nearest with ties away from zero is used only where a table is
built, never at run time, so Python's ``round`` is replaced by
``floor(v + 0.5)`` in the generator.

Attention layer
---------------

With layer input ``h`` in every constituent:

1. ``q``, ``k`` and ``v`` are projections of ``h`` with shifts ``s_q``,
   ``s_k``, ``s_v``.
2. Score ``s_ij = sum_m q_i[m] * k_j[m] + b_l(i, j)``, exact (20 bits).
3. Softmax over ``j`` for each ``i``, below.
4. Value sum ``o_i[f] = sat8(rhu(sum_j a_ij * v_j[f], s_o))`` with UINT8
   weights ``a_ij``.
5. Output projection with residual, as above, with shift ``s_out``.

Softmax
-------

The same function serves the tile's attention rows (input ``s_j``, 20-bit)
and the class head (input class scores, INT8). ``pad_j`` marks a padding
key. With shift ``s_sm``:

* ``M`` = the largest ``s_j`` over keys that are not padding. If every key
  is padding, every weight is 0 and the rest is skipped.
* ``t_j = min(63, (M - s_j) >> s_sm)``,
* ``e_j = 0`` for a padding key, else ``EXP[t_j]`` with
  ``EXP[t] = floor(255 * 2^(-t / 4) + 0.5)`` (``EXP[0] = 255``),
* ``S = sum_j e_j`` (at most 4080),
* ``p = msb(S)``, ``R = RT[mant6(S)]`` with
  ``RT[n] = floor(2^14 / (1 + (n + 0.5) / 64) + 0.5)``,
* ``a_j = min(255, (e_j * R + (1 << (p + 5))) >> (p + 6))``.

Class score and class head
--------------------------

Each tile forms ``c_i = sat8(rhu(sum_m u[m] * x_i[m], s_cls) + b_u)`` from
its layer-2 output ``x_i``. The head takes the sixteen ``c_j`` as softmax
input (shift ``s_hsm``, padding as in the tile), pools
``p[f] = sat8(rhu(sum_j a_j * x_j[f], s_pool))`` and projects
``z[k] = sat8(rhu(sum_m Wh[k][m] * p[m], s_head) + bh[k])`` for the four
classes ``k``.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Shape
     - Use
   * - ``We``, ``Bpid``
     - 8x8, 8x8
     - embedding weights (columns 0 to 2 used) and particle-ID bias rows
   * - ``Wq_l``, ``Wk_l``, ``Wv_l``, ``Wo_l`` and biases
     - 8x8 and 8, per layer
     - projections
   * - ``u``, ``b_u``
     - 8 and 1
     - class score
   * - ``Wh``, ``bh``
     - 4x8 and 4
     - head projection
   * - ``a_l``, ``c_l``
     - scalar, per layer
     - pair-bias coefficients
   * - shifts
     - 4 bits each
     - ``s_emb``, ``s_q1``, ``s_k1``, ``s_v1``, ``s_sm1``, ``s_o1``,
       ``s_out1``, the same for layer 2, ``s_cls``, ``s_hsm``, ``s_pool``,
       ``s_head``
