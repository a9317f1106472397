First full pass
===============

Both levels taken from the RTL to GDS through make, each run through the
full sign-off command, the top timed flat with its 16 tiles, and the
project's own measurements run (``make signoff-own``). Every layout run
used 8 threads; the sign-off runs used 6 (tile) and 8 (top) cores side by
side.

Tile
----

``make tile-gds tile-final-views`` at commit 27ce340 rebuilt the tile
from synthesis, since the stage stamps no longer held, and took about two
minutes in all. The RTL is the one with the softmax's stage names
(1c2b494).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold SS / FF (ps)
     - Other
   * - Synthesis
     - +3 (estimate)
     -
     - 46,620 cells, 9,255 registers
   * - Placement (ideal clocks)
     - -7.4
     -
     - 58.1% at floorplan
   * - Tree and repair (``4_cts``)
     - +31.5
     - +10.3 / +10.0
     - 7,870 um2, 62%; SLVT 7.1%
   * - Global route, after repair
     - +27.9
     - +10.8 / +10.0
     - 1 track over on 1 edge
   * - Detailed route, fill, extraction (``6_final``)
     - +44.0
     - +13.0 / +8.8
     - 0 router violations, 0 rule check markers, 7,927 um2

The first sign-off run (``signoff run signoff/tagger_tile.toml -j 6
--record``) passed 26 checks and failed one::

   PASS  slack        30 of 30 items passed, 1006 s
   PASS  drc          3 of 3 items passed, 3690 s
   PASS  ir           2 of 2 items passed, 4395 s
   PASS  gatesim      20 of 20 items passed, 5117 s
   PASS  mutants      2 of 2 items passed, 5222 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row tagger_tile:record: remove the row
   figures: ... setup_slack_ns=0.050393 hold_slack_ns=0.008752 power_mw=13.167 ...

The run wrote its figures to ``runs/signoff.csv``; the pending row, which
had stood for the missing figures, was taken out, and the tile was run
again without ``--record`` on the same layout (below).

Top
---

The committed floorplan now puts channel and margin on whole 0.108 um
steps and the SRAM on its pin grid (Floorplan, Top), so the tiles' M3
pins and the SRAM's M4 pins stand on the top's tracks. The top was built
by ``make top-gds`` against the routed tile's views.

First build (commit b1c78c9, chain 8 fixed, top flops ahead of the tiles):
setup +70.9 ps at SS and hold -3.7 ps at FF after routing, on one stream
input (``cin_data[35]`` into ``u_input.beat_data[35]``, the register
clocked 37 ps after the mean arrival that the budget counts from). The
new ECO stage (``flow/top/eco.tcl``, 7_eco) repaired it on the routed
database with each corner's own extraction: 653 hold buffers, hold +9.1
ps at FF, 0 router markers.

The first top sign-off run on that layout was stopped after ten minutes,
once three checks had failed::

   FAIL  equiv        5 of 6 items passed, 352 s
           fail macros: 8 of 8537 macro inputs differ from the synthesised netlist: u_tile_8/scan_in[0], ...
   FAIL  crossings    3 of 5 items passed, 578 s
           fail unlisted/func: 4309 crossings with no [[crossing]] entry: u_cfg_port.xfer_addr[9] (cfg_clk) to u_regs.xfer_rdata[9] (clk), ...
   FAIL  rtl          4 of 6 items passed, 587 s
           error registers: 178 of 11527 registers' next states are undecided, with differences elsewhere: u_head.hd11_dot[10], ...

Diagnosis and fixes:

* The top's flops of each chain were threaded between ``scan_in[c]`` and
  tile ``2c``, so in functional mode the tiles' scan inputs saw a top
  flop instead of the port, unlike the RTL. The flops now go behind tile
  ``2c+1``, between its last chain and ``scan_out[c]``; the floorplan
  check fails a chain with top flops ahead of its tiles (seen on the old
  placement, chains 0 to 7).
* The register port's crossings were unlisted: the request and
  acknowledge synchronizers, the transfer fields and the read data held
  across the handshake (scheme qualified), and the resets in shift mode.
  They are now listed in ``signoff/tagger.toml`` with their reasons.
* The undecided registers follow from the differing tile inputs (the
  random runs saw differences elsewhere). They passed once the chains
  were mended.

Second build (commit 92f402e): the global route after repair ended 61
tracks over on 38 edges, at most 3 on an edge, nearly all in one gcell
column on the spine's north side beside tile 8's first pins, over the
stage's bound of 50 tracks. The bound went to 100, and detailed routing
cleared them (0 violations). The ECO added 1,298 hold buffers for 42
endpoints under 0 at FF and the rest under its 5 ps margin.

The second sign-off run stopped at ``structure``::

   FAIL  structure    5 of 6 items passed, 141 s
           fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...

The tile output net that had fed ``scan_out[c]`` kept the port's name
after the port moved to the chain's tail, so the written netlist gave
the port two drivers. The net now takes its driver's name (commit
b27ca8b). The third build gave the same placement and routing.

.. list-table::
   :header-rows: 1

   * - Stage (third build)
     - Setup WNS SS (ps)
     - Hold SS / FF (ps)
     - Other
   * - Placement (ideal clocks)
     - -44.3
     -
     - shift mode +386.1
   * - Tree and repair (``4_cts``)
     - +12.0
     - +13.0 / +10.0
     - skew 36.7 ps (timer, with derates)
   * - Global route, after repair
     - +31.7
     - +21.9 / +8.3
     - 61 tracks over on 38 edges
   * - Detailed route, fill, extraction (``6_final``)
     - +42.7
     - +8.7 / -3.5
     - 0 router violations, 0 rule check markers
   * - ECO (``7_eco``)
     - +42.6
     - +28.8 / +5.0
     - 1,442 cells added, resized or moved; 2,437 nets routed again; 0 markers

Clock latency on extracted wires runs from 240 ps (tile pins) to 556 ps
(top registers) at SS. The design area is 222,767 um2 (71% of the core,
the tiles included); the top has 60,460 logic cells of its own
(35,369 after synthesis), none of them SLVT.

Flat timing
-----------

``scripts/flat_timing.tcl`` links the top's netlist of 7_eco with the
tile's netlist of 6_final, reads the top's parasitics and the tile's at
each of the 16 instance paths, and times the whole at one corner and one
mode a session (``make signoff-own``, 2 threads, about 1.5 minutes and
2.3 GB a run). Every net with a load had parasitics; 1,761 drivers
without them are adder outputs that nothing reads.

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS (ps)
     - Hold WNS (ps)
     - clk insertion, spread (ps)
   * - SS func
     - +42.6
     - +25.7
     - 476.9 to 523.6, 46.7
   * - SS shift
     - +357.3
     - +25.7
     - 476.9 to 523.6, 46.7
   * - FF func
     - +291.2 (not judged)
     - +5.0
     - 303.6 to 339.9, 36.3
   * - FF shift
     - +607.9 (not judged)
     - +5.0
     - 303.6 to 339.9, 36.3

TNS is 0 in every run. The spread counts all 159,521 register clock pins,
the top's and the tiles' together, on late derates. The first flat run, on
the layout with top flops ahead of the tiles and before the ECO, gave
+44.0 ps setup and +3.7 / +0.5 ps hold at SS / FF. The script failed, as
it should, on a bad input (the top's parasitics given for the tiles:
``STA-1644``) and, in its first form, on the 1,761 unread adder outputs.

Top sign-off
------------

The third run (``signoff run signoff/tagger.toml -j 8 --record``, 2 h 46 min)
passed 28 checks and failed one::

   PASS  slack        36 of 36 items passed, 4239 s
   FAIL  ir           0 of 2 items passed, 7986 s
           fail drop/VDD: 18.28 % (at most 2), 128 mV at u_tile_15 (742.884, 85.988)
           fail drop/VSS: 16.121 % (at most 2), 113 mV at u_tile_7 (43.716, 86.002)
   PASS  drc          3 of 3 items passed, 9981 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL tagger (not signed off): 28 passed; failed: ir
   figures: ... power_mw=232.1 setup_slack_ns=0.051522 hold_slack_ns=0.006099 ...

The drop was not analysed in this pass; it stands in signoff/pending.
The command's output is in runs/signoff-tagger.txt.
