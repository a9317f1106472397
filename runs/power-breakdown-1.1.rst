Power of the tile by class and unit, release 1.1
================================================

The tile draws 11.50 mW at SS on the workload in the release 1.1 run
(runs/release-1.1), sign-off power check of the tile at SS on the
workload. This record splits that figure by the classes of the power
report and by RTL unit, and shows which registers are clocked in every
cycle while their value rarely changes, as a guide to clock gating.

Nothing was run again. The figures come from that run's folder: the power
check's table of every leaf instance, the register and clock-network
groups it formed, the workload's activity on every pin and the routed
netlist that the run exported from the layout. That layout is byte for
byte build/tile/6_final.def (sha256 beginning f520f43e24ec7d90).

Attribution
-----------

Registers, clock gates and the tie cells named after registers carry
their RTL path, and they go with the unit it names, by the rules of
the cell count by unit (scripts/cell_units.py, whose netlist reader and
unit rule the script imports). A clock gate goes with the unit that holds
it. Logic cells, both the synthesized ones and those that placement and
routing added (hold, rebuffer, remap, input and output buffers), go with
the nearest register that they feed. The 369 that feed only ports go with
the nearest cell that drives them. A clock buffer goes with a unit when
every register and clock gate behind it belongs to that unit, which holds
for 128 of the 280 buffers. The other 152, the root and every branch that
reaches more than one unit, form the clock tree row. Unit names drop
indices, so one row holds all 24 lanes and another the three groups.

The class columns of the unit table hold internal and switching power,
and the leakage of every class has its own column, so a row adds up to
its total. Note that the register class contains the internal power of
each flop's clock pin, which is most of it.

The value change share of a unit is the mean, over its registers, of the
transitions per cycle on the register's output pin (QN), so it is the
share of the unit's registers whose value changes in an average cycle. A
register that loads the value it already holds shows no change, so this
is a lower bound of the share of registers that load. Clock gate enables
were not read.

Results
-------

The cells add up to report.json's figures to within 1e-6% in every
class and in total.

===================  =====  ===========  ============  ==========  ========  =========  ==========
class                cells  internal mW  switching mW  leakage mW  total mW  report mW  difference
===================  =====  ===========  ============  ==========  ========  =========  ==========
clock network          292       0.8219        1.7302      0.0183    2.5704     2.5704   -9.8e-07%
registers             9255       6.6460        0.1984      0.2427    7.0871     7.0871   +2.3e-08%
combinational logic  42340       0.5652        0.6673      0.6058    1.8383     1.8383   +3.4e-08%
tile                 51887       8.0331        2.5959      0.8668   11.4959    11.4959   -2.0e-07%
===================  =====  ===========  ============  ==========  ========  =========  ==========

===================================  =====  =====  ========  ============  ================  ==========  ========  ======  ============
unit                                 cells  flops  clock mW  registers mW  combinational mW  leakage mW  total mW   share  value change
===================================  =====  =====  ========  ============  ================  ==========  ========  ======  ============
u_pair                               10325   2198    0.4998        2.2350            0.0619      0.1463    2.9430   25.6%          0.5%
u_softmax                            11150   1497    0.4059        1.5241            0.1151      0.2121    2.2571   19.6%          0.5%
g_group[*].u_group.g_lane[*].u_lane  12636   2256    0.0512        0.9199            0.5663      0.2163    1.7538   15.3%          6.4%
clock tree                             152      0    1.4148        0.0000            0.0000      0.0079    1.4227   12.4%             -
u_ports                               3863   1487    0.1232        0.8897            0.1142      0.0659    1.1929   10.4%          5.0%
u_state                               4961    938    0.0243        0.6141            0.0936      0.0741    0.8061    7.0%          0.2%
g_group[*].u_group                    7627    471    0.0166        0.1890            0.2563      0.1191    0.5810    5.1%          6.1%
u_ctrl                                1173    408    0.0164        0.4727            0.0252      0.0250    0.5392    4.7%          4.5%
tile                                 51887   9255    2.5521        6.8444            1.2325      0.8668   11.4959  100.0%          3.1%
===================================  =====  =====  ========  ============  ================  ==========  ========  ======  ============

Registers take 62% of the tile's power, the clock network 22% and
combinational logic 16%. On average 3.1% of the registers change value in
a cycle of the workload, and in u_pair, u_softmax and u_state fewer than
one in a hundred do.

Registers clocked in every cycle
--------------------------------

A register is clocked in every cycle when its clock pin carries the
clock's full activity (2e9 transitions per second). That holds for 5,302
of the 9,255 registers, which draw 5.63 mW. Of these, 5,254 registers
under 149 of their 152 names change value in fewer than 10% of the cycles
on average and draw 5.57 mW. The 25 names with the most register power
are below. Names drop bit and instance indices, and register power is the
whole power of the flops themselves, so the clock buffers and logic in
front of them are not in it.

======================  =====  ========  ============
register                flops  power mW  value change
======================  =====  ========  ============
u_pair.st_bias           1536    1.5638         0.07%
u_softmax.st_row_score    640    0.6491         0.23%
u_softmax.sm1_gap         320    0.3326         0.38%
u_ports.pt_w_word         256    0.3004         8.38%
u_softmax.sm2_e           256    0.2654         0.19%
u_state.st_q              128    0.1311         0.21%
u_state.st_o              128    0.1308         0.24%
u_ports.pt_k_bus           64    0.0704         5.08%
u_ports.pt_v_bus           64    0.0703         5.15%
u_state.st_k_word          64    0.0659         0.52%
u_state.st_pidb            64    0.0658         0.21%
u_state.st_v_word          64    0.0656         0.47%
u_ports.pt_ctl             52    0.0588         5.84%
u_state.st_shift           56    0.0574         0.00%
u_pair.pr4_m2_sum          49    0.0541         1.58%
u_pair.pr5_m2              49    0.0532         1.59%
u_pair.pr4_m2_carry        49    0.0532         0.20%
u_softmax.sm2_part         48    0.0510         0.28%
u_pair.st_pad              48    0.0496         0.05%
u_pair.pr8_bias_sum        42    0.0466         1.62%
u_pair.pr8_bias_carry      42    0.0465         0.54%
u_softmax.st_row_max       40    0.0462         0.61%
u_ports.pt_c_own           37    0.0379         0.25%
u_state.st_c               37    0.0379         0.25%
u_ports.cl_pair_c_bus      34    0.0371         2.33%
these 25                 4167    4.3407
======================  =====  ========  ============

The ``u_pair.st_bias`` registers alone draw 1.56 mW, 14% of the tile, and
change value in 0.07% of the cycles. Of the ``u_state.st_shift``
registers, 27 never change and the other 29 change exactly as often as
``rst_n`` does.

Command
-------

From the working tree, on the release run's folder, in 7 s:

.. code-block:: text

   make power-breakdown POWER_RUN=/var/cache/rel11/build/signoff/tagger_tile

The output goes to build/records/power_breakdown.txt. Its first lines:

.. code-block:: text

   tagger_tile: 51887 cells with power in /var/cache/rel11/build/signoff/tagger_tile, 9255 registers, clock clk at 1 GHz
   logic cells 42166, 41797 charged by what they feed, 369 by what drives them
   clock buffers 280, 128 with every sink in one unit, 152 shared (clock tree)

The figures rest on these lines of the run:

.. code-block:: text

   report.json  power_mw 11.4959, internal 8.0331, switching 2.5959, leakage 0.8668
                clock 2.5704, sequential 7.0871, combinational 1.8383 (mW), workload_ns 28690
   tile         total pass 11.5 mW on the run test=workload, mode func, corner SS
   clocks.log   CLOCK clk 9.999999717180685e-10 9255
                9255 GROUP sequential lines, 292 GROUP clock lines (280 buffers, 12 clock gates)
   power.log    PINS 216186, with unannotated.txt empty
   activity     set "::so::activity(clk)" {2e+09 0.5}

The script stops with exit 1 on any line of the four inputs that it cannot
parse, on a cell with power that is not in the netlist, on a netlist cell
missing from the power table, on a cell that no rule attributes and on a sum that misses
report.json's by more than 0.5%. We saw it fail on three bad copies of the
run folder:

.. code-block:: text

   instances.tsv cut at 5,000,000 bytes, mid-line:
     power units: .../power/instances.tsv:99073: unparsed line FILLER_411_
   instances.tsv cut at 150,000 lines:
     power units: 51887 cells of .../layout/final.v are missing from the power table, first _050039_
   report.json's clock figure raised by 1%:
     power units: clock_power_mw: the cells sum to 2.5704 mW and report.json gives 2.5961 mW

Not measured
------------

The activity comes from a run without cell delays, so glitch power is left
out, as in the sign-off figure. Only the SS corner was split, and only the
tile. The saving that clock gating would bring was not estimated, and the
enables of the existing clock gates and the registers' load conditions
were not read. A logic cell that feeds several units is charged to one of
them by the nearest register rule, and the script does not count how many
do. Lanes and groups are summed over their indices and not split one by
one.
