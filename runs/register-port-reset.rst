Register port under a core reset
================================

The Interface page (Resets) says that a transfer on the register port that
meets ``rst_n`` alone is acknowledged once and carried out either before
the reset or after it, that one acknowledged before ``rst_n`` falls was
carried out before it, and that the reset clears a write to ``CTRL``,
``STATUS`` or ``DROPS`` that came before it. Until a6e82b8 the page made
these rules depend on the master lowering ``cfg_req`` within four
``cfg_clk`` cycles of seeing ``cfg_ack``, and the bench run
``+test=reset_core_xfer`` passed with a hold of four.

What the run missed
-------------------

That run's master sampled ``cfg_ack`` and lowered ``cfg_req`` on falling
edges of ``cfg_clk``, so its hold of four reached the port on the same
rising edge as a hold of three from a master that works on rising edges,
as the block samples its own inputs. It also dated the acknowledge by the
time its master saw it, half a cycle after ``cfg_ack`` rose, so a reset
that started in that half cycle was judged "in between, either order".

The run now uses a master on rising edges, dates the acknowledge by the
edge at which ``cfg_ack`` rose, sweeps the start of a 16-cycle ``rst_n``
over every ``clk`` cycle from the request to past the fall of ``cfg_ack``
at holds of 0 to 10 cycles, and fails on a ``CTRL`` write carried out
twice (testbench notes, Resets in transfers). On the port from before
a6e82b8 it fails at each of the 13 ``cfg_clk`` phases (``+seed=1`` to
``13``, in the simulator): hold 0 passes, and at a hold of ``h`` from 1
to 10 the write is carried out again for ``10h - 5`` reset starts, 500 in
all. At ``+seed=1``:

.. code-block:: text

   ERROR edge 58251: CTRL write held 2 cycles, rst_n at 24, CTRL then reads 1: cfg_ack rose during rst_n, but the transfer took effect after the reset
   ERROR edge 92711: CTRL write held 3 cycles, rst_n at 40, CTRL then reads 1: cfg_ack rose before rst_n fell, but the transfer took effect after the reset
   rst_n in a CTRL write held 3 cycles (100 clk cycles): starts 0 to 140, write before the reset from 41, 25 starts failed (16 to 40)

The run of the old bench passes on the same port (115,890 cycles).

Cause and fix
-------------

The port (``tagger_cfg_port``) kept its request to the core up until the
master lowered ``cfg_req``, long after it had taken the core's
acknowledge. The core's register file (``tagger_regs``) keeps no trace
across its reset of having served a request: 32 cycles after the core
leaves its reset it serves any synchronized request that is up. A request
served before or during the reset and still held then was served again.

Commit a6e82b8 lowers the request on the edge at which the port takes the
acknowledge and raises ``cfg_ack``. ``cfg_ack`` still waits for
``cfg_req`` to fall, and a new transfer still waits for the synchronized
acknowledge to fall. The request is then down before the core can settle
after a reset, whatever the master does. A transfer whose
acknowledge the reset cuts before the port has taken it is served again
after the reset and acknowledged then, which the page's "either" allows.
The tile's RTL is unchanged. The Interface page, the integration notes
and design review RST-1 no longer state a hold limit.

After the fix
-------------

``reset_core_xfer`` passes at all 13 phases, in 517,710 ``clk`` cycles at
``+seed=1`` (3.4 s in the simulator with its compile); ``reset_both_xfer``
prints what it printed before the fix (89,640 cycles). A transfer ends one
``cfg_clk`` cycle sooner, so the bench's load of the main weight image
takes 17,040 ``clk`` cycles in place of 19,880, and the workload run
25,740 cycles in place of 28,690 (both ports run in the simulator on
``+test=workload``).

Both levels were built again from a6e82b8 in a new build folder and signed
off with ``--record`` (tile at 10 threads, top at 12 with ``make
signoff-own`` beside it at 2; excerpts in signoff-tagger_tile-a6e82b8.txt
and signoff-tagger-a6e82b8.txt). The tile's layout gave the same figures
as the record run on 1a7bc23 (runs/release-1.2-work) in every item but
power. Its power rose from 6.66 to 6.94 mW because the workload is
shorter by the load's idle cycles; its energy, power times the workload's length, fell from 191.0 to
178.7 nJ.

The top was laid out from the synthesized netlist of a6e82b8 (35,294
cells, 11,527 flops; the port 284 cells in place of 291) on the grid
mended in b872269, and its run is the first whole top run on that grid.
Against the top's record run on 1a7bc23, on the grid before the mend:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1a7bc23, grid before b872269
     - a6e82b8
   * - Verdict
     - SIGNOFF FAIL: ir, mutants
     - SIGNOFF OPEN: mutants (pending), 28 checks passed
   * - Setup slack (SS)
     - +43.2 ps
     - +40.7 ps
   * - Hold slack (FF)
     - +9.5 ps
     - +9.2 ps
   * - Static drop at SS
     - 2.28% VDD
     - 1.26% VDD (7.96 mV at the SRAM), 1.22% VSS (7.69 mV at ``u_tile_3``)
   * - Power at SS on the workload
     - 125.8 mW, tiles at 6.66 mW
     - 131.3 mW, tiles at 6.94 mW (3,380 nJ over 25,740 ns)
   * - Cell area of the top's own cells
     - 8,116 um2
     - 8,582 um2 (59,382 cells placed)
   * - Wire length
     - 1.188 m
     - 1.199 m
   * - Mutants, all and control
     - 25 of 30, 19 of 20
     - 25 of 30 (bar 85%), 19 of 20

The mutant check draws the same 30 mutants and leaves the same five
survivors. None of them can change an output: tile_pair.sv:385 is
equivalent because the row it meets is 0 at that bit for any weights, and
four change no port under the frame schedule (testbench notes, Mutant
survivors). The check tries no survivor for equivalence at this size, so
the top stays open on it (tb/pending). ``make signoff-own`` beside the
top's run passed 23 of 23: flat timing of the top with its tiles +27.6 ps
setup at SS, +24.0 ps hold at SS and +7.7 ps at FF in the functional mode;
the grid budget (which read the top's power from runs/signoff.csv before
this run wrote it) 0.68% on VDD and 0.62% on VSS. A second ``make
signoff-own`` at 4 threads after the top's run, with ``make mutant-proof``
added to its checks (commit 1fd6fa0), passed 24 of 24; its grid budget at
the new 131.3 mW reads 0.69% on VDD and 0.63% on VSS, and the mutant
proof took 13 s. ``make handoff`` on these layouts wrote 9 views of each
level, and each passed its check. The layout picture of the routed top
(doc/images) is this run's layout.
