Bench on the RTL as synthesis reads it
======================================

Run: ``signoff run signoff/tagger.toml --only mutants`` at commit 8b0f362,
then again at the commit that follows this record.

The mutant check first runs every bench run on the RTL as the synthesis
front end (Yosys with ``read_slang``) reads it, with no mutant on. That
run failed, although the same bench passed on the RTL in Verilator and in
the project's simulator:

.. code-block:: text

   error run: with no mutant on, run test=workload of tagger_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL: 132 errors, after:
   ERROR edge 20997: jet 0 (vector 103 of set 0): tag_score e5e61511,
   expected d6e5fb12

Most jets were wrong, a few right, and every latency was still 271, so the
control was sound and the data path was read differently. We compared
each unit as the front end writes it with its RTL under random stimulus in
Verilator. Two constructs differed:

* ``tagger_input``: a beat written into the jet buffer with an indexed
  part-select on the middle dimension of a three-dimensional packed array
  (``buf_const[buf_write][4*beat_index +: 4]``). The front end kept only
  the first beat, so constituents 4 to 15 of every jet were zero.
* ``tile_pair``: the padding store, an unpacked array of 16-bit words
  written one bit at a time. Written as a packed array it reads the same
  in both.

After both changes all ten runs pass on the front end's reading, and the
mutant check ran to the end: 25 of 30 mutants caught over all modules
(bar 26) and the control-logic bar met. The survivors are listed in the testbench's README. The tile's netlists are proved equal to the changed RTL again by
``make tile-eqcheck`` in CI.
