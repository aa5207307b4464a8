Arugula-BSEG integration notes
==============================

Arugula-BSEG is delivered as a hard block, one per 400G pipeline, routed on M1
to M7 only. Its GDS holds no shapes on M8, M9 or the vias that reach them. The
hand-off views are the GDS, LEF, Liberty, gate netlist, SPEF and SDC of the
signed-off database. The port behaviour is given in the interface
specification, and the sizes and budgets behind these notes in the
specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 1.111 ns
     - Chip core clock, 900 MHz.
   * - ``axi_clk``
     - 2.222 ns
     - ``core_clk`` divided by two outside the block. Its rising edges must
       coincide with every other rising edge of ``core_clk``.

The two clocks are related, and the block times the paths between them as
ordinary one-cycle paths without synchronizers. The chip must therefore keep
the skew between the ``core_clk`` and ``axi_clk`` pins of the block within
20 ps in either direction, at every corner. The block's constraints add this
limit to the setup and hold uncertainty of the paths between the clocks. A
divider that drifts past the limit, or a free-running ``axi_clk``, breaks the
block. In scan shift both clocks run at 10 ns.

Port budgets
------------

The chip must meet these external delays, which the block was closed
against. Each is the share of the ``core_clk`` or ``axi_clk`` period taken
outside the block, with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load at each
pin.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
     - Note
   * - ``md_``
     - ``core_clk``
     - 400
     - 400
     - The classifier abuts the block.
   * - ``col_req_``, ``col_t``
     - ``core_clk``
     - 550
     - 600
     - The collector is across the die.
   * - ``axil_``
     - ``axi_clk``
     - 1,000
     - 1,000
     -
   * - ``scan_`` in ``shift``
     - 10 ns
     - 4,000
     - 4,000
     - Tester budget.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asynchronous and active low, and each is
synchronized inside the block. They may come from one chip reset or from two,
and their minimum lengths are given in the interface specification. A reset
of the AXI domain alone keeps traffic flowing with the reset values of
thresholds and enables, and a reset of the core domain alone keeps the
registers. Software should poll STATUS.``core_ready`` after a core reset
before it reads histograms.

The receiver of the collector stream must be reset with ``core_rst_n``. A
core reset ends a response without ``col_tlast``, and a receiver that is not
reset would join the cut response to the next one. The AXI master must
likewise be reset with ``axi_rst_n``, since its outstanding transactions are
dropped.

Supply
------

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the M7
straps of its grid, which run north to south over the whole block. The chip
must connect to every M7 strap along its whole length. The block's static drop
budget of 3% per rail assumes this connection, and fed only at the strap ends
the drop would be several times larger. That 3% is the block's own share,
measured from its M7 straps, so the chip's drop up to the straps must be
budgeted at the chip level on top of it. The block takes at most 30% of the
M6 and M7 tracks for its grid.

The macros carry no characterized power. The grid was sized with 34 mW of
macro power at full load and 20 to 35 mW of cell power under sustained
traffic, and these figures are estimates.

Floorplan
---------

The outline was fixed at RTL freeze from the scan netlist at 53% utilization:
the die is 257.634 um wide and 198.180 um tall (51,057.9 um2), and the core
sits 1.08 um inside it. The block's views are the abstract LEF, a Liberty
model for each of SS, TT and FF, the netlist, SPEF, SDC and GDS, all written
by ``make views`` from the final database.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Pins
   * - West
     - ``md_valid``, ``md_ready``, ``md_data``.
   * - East
     - ``col_req_``, ``col_t`` ports, all below the northeast keep-out.
   * - South
     - ``axil_`` ports, ``core_clk``, ``axi_clk``, ``core_rst_n``,
       ``axi_rst_n``, ``scan_`` ports.
   * - North
     - None.

A 25 x 25 um square at the northeast corner of the block holds no cells of
the block and no routing on M1 to M4, and the chip places its process and
thermal monitor there. The block's grid straps on M5 to M7 cross it. The
monitor's own pins and wires must stay on M1 to M4 inside the square or reach
it from the north or east.

Scan
----

Every flop of the block is a scan flop except the two reset synchronizers.
There are eight chains with ``scan_in[i]`` and ``scan_out[i]``: chains 0 to 6
on ``core_clk`` and chain 7 on ``axi_clk``. The scan flops have only a QN
output, so a chain can invert its data, and the test patterns must follow the
netlist. ``scan_en`` is high during shift and also enables every clock gate.
Both reset pins must be held high during shift and capture, because the reset
synchronizers are not on a chain.

Chains 0 to 6 hold 1,383 or 1,382 flops each and chain 7 holds 401 (run F4),
so one load takes about 13.8 us at 10 ns. ``scan_out`` has a meaning only in
the ``shift`` mode. In functional operation after reset it can be unknown in
simulation (``scan_out[4]`` of run F4 is), so the chip must not observe it
outside test.

Using the block
---------------

A few properties of the block matter to the chip and its software, and the
interface specification gives their exact rules:

* The bank of a flow is ``flow[1:0]``. Traffic spread over the four banks runs
  at one packet per cycle, while traffic aimed at one bank can hold
  ``md_ready`` low.
* Only one collector request is in progress at a time, and a request to a
  busy bank waits for its lane.
* A gap of 2^20 ns or more always closes a burst, so thresholds above that
  have no further effect.
* Timestamps are 32 bits, so a flow idle for about 4.3 s or longer sees its
  gap modulo 2^32.
* A 64-bit histogram counter is read low word first, and the next read of the
  high word completes the same snapshot.
* Histogram reads answer SLVERR while the core is in reset or initializing.
