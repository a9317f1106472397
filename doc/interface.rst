Interface
=========

The tagger has three ports: the constituent stream on the west edge, the
tag stream on the east edge and the register port on the north edge. The
first two run on ``clk``, the register port on ``cfg_clk``. Every input is
sampled on the rising edge of its clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cin_valid``
     - in
     - 1
     - ``clk``
     - a beat is present
   * - ``cin_first``
     - in
     - 1
     - ``clk``
     - the beat is the first of a jet
   * - ``cin_data``
     - in
     - 148
     - ``clk``
     - four constituents; beat ``k`` carries constituent ``4k + m`` in
       bits ``[37m +: 37]``
   * - ``tag_valid``
     - out
     - 1
     - ``clk``
     - a result is present for one cycle
   * - ``tag_jet``
     - out
     - 8
     - ``clk``
     - jet number
   * - ``tag_score``
     - out
     - 32
     - ``clk``
     - class score ``k`` (INT8) in bits ``[8k +: 8]``
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to ``clk``, may stop
       while no transfer is in progress (the engine needs only ``clk``)
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - request
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - write when 1, read when 0
   * - ``cfg_addr``
     - in
     - 16
     - ``cfg_clk``
     - register address (one address per 32-bit register)
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid while ``cfg_ack`` is 1
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     -
     - scan chain inputs (chains 0 to 7 on ``clk``, chain 8 on ``cfg_clk``)
   * - ``scan_out``
     - out
     - 9
     -
     - scan chain outputs

Constituent stream
------------------

A jet is four beats in consecutive cycles. The first beat has
``cin_first = 1`` and the other three have ``cin_first = 0``, all with
``cin_valid = 1``. Constituents are sorted by pT, so constituent 0 is the
hardest. There is no backpressure.

Every jet that starts (a beat with ``cin_valid = 1`` and ``cin_first = 1``
while the engine is enabled) takes the next jet number, counted from 0
after ``rst_n`` and wrapping at 256, whether it is later dropped or not.

A jet is dropped whole, and never produces a result, when:

* it starts fewer than ``I`` cycles after the start of the last *accepted*
  jet (overrun). The overrun count increments and the sticky overrun flag
  is set. A dropped jet does not move the reference, so with ``I = 50``
  jets starting at cycles 0, 10 and 50 give accepted, dropped, accepted.
* its beats are not consecutive: a cycle without ``cin_valid`` before the
  fourth beat, or a new first beat before the fourth (protocol error). The
  protocol-error count increments and the sticky protocol-error flag is
  set. A new first beat that cuts a jet short starts a new jet.

A jet that starts too early and then breaks counts once, as an overrun
drop, and also sets the protocol-error flag. While the engine is enabled,
a beat with ``cin_valid = 1`` and ``cin_first = 0`` outside a jet is
ignored and sets the protocol-error flag without counting a jet.

Tag stream
----------

Each accepted jet gives exactly one result: ``tag_valid`` is 1 for one
cycle, with the jet's number and its four scores. The result appears
exactly ``LAT`` cycles after the clock edge that sampled the jet's last
beat. Results leave in the order the jets arrived, at least ``I`` cycles
apart. ``tag_jet`` and ``tag_score`` are 0 when ``tag_valid`` is 0.

Register port
-------------

A transfer is a four-phase handshake on ``cfg_clk``. The master drives
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``. It holds
all four until ``cfg_ack`` rises, then lowers ``cfg_req`` at once or any
number of cycles later. ``cfg_ack`` falls after ``cfg_req`` has fallen,
and the master starts the next transfer only after it has seen
``cfg_ack`` at 0. While ``cfg_ack`` is 1, ``cfg_rdata`` holds the read
data of a read and 0 for a write. It is 0 while ``cfg_ack`` is 0.

While the core is in reset (``rst_n`` low, or its synchronizer and reset
pipeline not yet released) a request is held, not lost, and is
acknowledged after the core reset ends.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``CAP``
     - read
     - ``[7:0]`` LANES, ``[15:8]`` I, ``[24:16]`` LAT
   * - 0x0001
     - ``CTRL``
     - read, write
     - ``[0]`` enable; reset value 0
   * - 0x0002
     - ``STATUS``
     - read, write 1 to clear
     - ``[0]`` busy (read only), ``[1]`` overrun, ``[2]`` protocol error,
       ``[3]`` load refused
   * - 0x0003
     - ``DROPS``
     - read, write clears
     - ``[15:0]`` overrun drops, ``[31:16]`` protocol-error drops, both
       saturating at 0xFFFF
   * - 0x1000 + 8r + w
     - ``WMEM``
     - read, write
     - word ``w`` (0 to 7) of SRAM row ``r`` (0 to 63), bits
       ``[32w +: 32]`` of the row

Bits outside the fields read 0 and ignore writes, and so does any other
address.

Engine enable and busy
~~~~~~~~~~~~~~~~~~~~~~

The engine runs while ``CTRL.enable`` is 1 or a jet is still in flight.
Clearing ``enable`` stops new jets from starting but lets every jet that
has started finish and produce its result. While ``enable`` is 0, a first
beat starts no jet. It and the rest of its beats are ignored, like any
other beat outside a started jet, and none of them takes a number or sets
a flag. After ``enable`` is set, the first frame runs without a jet while
the constants are read, so a jet may start at any time but is admitted no
earlier than the second frame start.

``STATUS.busy`` rises one ``clk`` edge after the edge that samples a
jet's first beat. It stays 1 while a jet arrives, waits in the buffer, is
in flight or waits for release, and a dropped jet keeps it at 1 only
until it is dropped. A jet whose last beat is sampled at edge ``b`` is
admitted at the first frame start ``F`` at or after ``b + 3``, and the
engine keeps busy at 1 up to the end of the jet's fifth frame, edge
``F + 5I``. For the last jet, busy falls one edge after the later of that
edge and the edge ``b + LAT`` at which its result leaves. At ``I = 50``
that is 1 to 32 ``clk`` cycles after the result. For example, with
``enable`` set, one jet whose last beat is sampled at edge ``b`` and then
``enable`` cleared, the jet is admitted at ``b + 48``, its result leaves
at edge ``b + 271`` and busy falls at edge ``b + 299``. A weight read
that reaches the core in between is refused.

Weight memory
~~~~~~~~~~~~~

Writes to words 0 to 6 of ``WMEM`` only fill a 256-bit staging register.
A write to word 7 fills the last word and writes the whole staged row to
SRAM row ``r``. A read returns word ``w`` of row ``r`` read from the SRAM.

The SRAM is shared with the running engine, so an access is refused when
``CTRL.enable`` is 1 or ``STATUS.busy`` is 1 at the moment it reaches the
core: a refused commit leaves the SRAM unchanged, a refused read returns
0, and both set ``STATUS.load_refused``. The transfer is still
acknowledged. Staging writes are never refused. SRAM contents survive both
resets, and the staging register is cleared by neither.

Where two events meet:

* a flag set and a write-one-to-clear in the same cycle: the flag stays
  set;
* a drop and a write to ``DROPS`` in the same cycle: the count becomes 0
  and that drop is not counted;
* ``CTRL.enable`` cleared in the cycle a jet starts: the jet starts,
  because the write takes effect at the end of that cycle.

Resets
------

Both resets are asynchronous inputs that are synchronized inside, so all
internal state changes on clock edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - the engine, the tiles, ``CTRL``, ``STATUS``, ``DROPS``, the jet
       number and the ``clk`` side of the register port
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - the ``cfg_clk`` side of the register port

``rst_n`` takes effect at the fourth ``clk`` edge after it falls and
``cfg_rst_n`` at the third ``cfg_clk`` edge after it falls, or one edge
later if the synchronizer misses the first edge. Until then each side runs
on, so a result due before then still leaves and the port can still
acknowledge a transfer.

``rst_n`` alone drops every jet in flight, and no result appears after it
takes effect. Because ``CTRL.enable`` is 0 after the reset, no jet starts
until it is set again.

A transfer on the register port that meets ``rst_n`` alone is
acknowledged once, and is carried out either before the reset or after
it. A request that the port first samples while ``rst_n`` is low is
carried out after the reset, and a transfer acknowledged before ``rst_n``
falls was carried out before it. In between either can occur, but a
transfer that comes before a reset starting in some cycle also comes
before any reset that starts later. A write to ``CTRL``, ``STATUS`` or
``DROPS`` that came before the reset is cleared by it, a read returns the
value from before or after the reset, and a weight commit lands in either
case. For example, a write that sets ``CTRL.enable`` as ``rst_n`` falls
may leave the engine enabled or not, so the master reads ``CTRL`` after a
core reset.

``cfg_rst_n`` alone ends a transfer in progress: ``cfg_ack`` goes to 0,
and a write that had already reached the core has taken effect, otherwise
it has not. The master repeats any transfer that was not acknowledged.
After ``cfg_rst_n`` rises, the port accepts a request once the core side
has returned to idle, at most 8 ``cfg_clk`` cycles later.

When both resets are asserted at the same time, a transfer in progress
ends as with ``cfg_rst_n`` alone and is never carried out after the reset.
A request that the port first samples while the resets are low is not
carried out at all. Because the core reset clears ``CTRL``, ``STATUS`` and
``DROPS``, only a write to ``WMEM`` can keep its effect, and an
acknowledged one always does.

Capability
----------

``CAP`` gives the values that the testbench needs: ``LANES``, the interval
``I`` and the latency ``LAT``. Jets started exactly ``I`` cycles apart are
all accepted.
