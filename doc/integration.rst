Arugula-BSEG integration notes
==============================

Arugula-BSEG is delivered as a hard block, one per 400G pipeline, routed on M1
to M7 only. Its GDS holds no shapes on M8, M9 or the vias that reach them. The
port behaviour is given in the interface specification, and the sizes and
budgets behind these notes in the specification. Measured figures come from
the final database of run F10, the run of release 1.0 from an empty build
folder at commit ``2d37df7``, unless a table names another run. Its
databases are the same, byte for byte, as those of run F8.

Outline
-------

The block is a rectangle with its origin at the lower left corner. It is
placed unrotated (R0), and the abstract states no symmetry, so a mirrored copy
would take the keep-out and the pin edges with it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - From (um)
     - To (um)
   * - Die
     - 0, 0
     - 257.634, 198.180
   * - Core (rows and cells)
     - 1.080, 1.080
     - 256.554, 197.100
   * - Northeast keep-out
     - 232.634, 173.180
     - 257.634, 198.180

Pins
----

Every signal pin is a rectangle of 0.024 by 0.084 um at the die edge, on M4
on the west and east edges and on M5 on the south edge. The north edge has no
pins, and the collector pins on the east edge all lie below the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 64

   * - Edge
     - Pins
     - Layer
     - Ports
   * - West
     - 66
     - M4
     - ``md_valid``, ``md_ready``, ``md_data[63:0]``
   * - East
     - 143
     - M4
     - ``col_req_valid``, ``col_req_ready``, ``col_req_flow[9:0]``,
       ``col_tvalid``, ``col_tready``, ``col_tdata[127:0]``, ``col_tlast``
   * - South
     - 127
     - M5
     - ``axil_`` ports, ``core_clk``, ``axi_clk``, ``core_rst_n``,
       ``axi_rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``

The position of every pin is listed at the end of these notes.

Keep-out
--------

The 25 x 25 um square at the northeast corner holds no cells of the block and
no wiring on M1 to M4, and the chip places its process and thermal monitor
there. The abstract LEF leaves the square open on M1 to M4 and obstructs it on
M5 to M7. The monitor's pins and wires must stay on M1 to M4 inside the square
or reach it from the north or the east. The block's grid crosses the square on
M5 to M7 as the table shows, and no signal wire of the block crosses it on any
layer.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Layer
     - Shapes of the block over the keep-out (run F10)
   * - M1 to M4
     - None.
   * - M5
     - 5 VDD and 5 VSS straps, 0.12 um wide, north to south between x = 233.520
       and 255.432 um. They end at y = 193.308 um.
   * - M6
     - 4 VDD and 4 VSS straps, 0.288 um wide, east to west between y = 176.436
       and 193.308 um.
   * - M7
     - One VSS strap (x = 243.808 to 244.352 um) and one VDD strap
       (x = 244.576 to 245.120 um), each over the whole height of the core.
   * - V5, V6
     - 40 via arrays between M5 and M6 and 8 between M6 and M7, where the
       straps cross.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V at SS, 0.70 V at TT
and 0.77 V at FF. Its supply pins are the M7 straps of its grid, which run
north to south over the whole core. The chip's M7 straps must land on every
one of them, at the same pitch and offset, so that they join the block's
straps along their whole length. The abstract leaves the column of every strap
open on M7 for this, and no other wire of the block lies in those columns.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - M7 straps (run F10)
     - VSS
     - VDD
     - Both
   * - Count
     - 12
     - 12
     -
   * - Width (um)
     - 0.544
     - 0.544
     -
   * - First centre, x from the die origin (um)
     - 6.480
     - 7.248
     -
   * - Last centre (um)
     - 244.080
     - 244.848
     -
   * - Pitch per net (um)
     - 21.600
     - 21.600
     -
   * - Extent in y (um)
     -
     -
     - 1.071 to 197.109

The first VSS centre is 5.400 um from the core's west edge, and each VDD strap
stands 0.768 um east of its VSS strap (0.224 um apart). A chip grid on a
21.6 um pitch per net with these offsets lands on every strap.

On the sustained workload the block takes 84.0 mW at TT (run X2). This
includes 34 mW of macro power at full load (4 mW for each of the four list
macros, 3 mW for each flow-state macro, 2 mW for each histogram macro), which
is an estimate because the macros carry no characterized power. Fed along every
M7 strap, the block's own static drop at that power is 1.68% on VDD and 1.65%
on VSS (runs F10 and X2), within its budget of 3% per rail. Fed only at the strap ends
the drop would be several times larger. The chip's drop up to the straps adds
to the block's, so it must be budgeted at the chip level.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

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
ordinary one-cycle paths without synchronizers. The block assumes that the
``core_clk`` and ``axi_clk`` pins arrive within 20 ps of each other in either
direction at every corner, and its constraints add this to the setup and hold
uncertainty of the paths between the clocks. A divider that drifts past the
limit, or a free-running ``axi_clk``, breaks the block. In scan shift both
clocks run at 10 ns.

The clock trees inside the block start at the pins. The table gives the
insertion delay to the registers as the Liberty models state it and the mean
arrival at the registers, from which the port budgets count. The chip should
clock the flops that talk to the block that much later than the block's pins.

.. list-table::
   :header-rows: 1
   :widths: 16 10 30 22 22

   * - Clock
     - Corner
     - Insertion delay, models (ps)
     - Mean register arrival (ps)
     - Pin load, SS model (fF)
   * - ``core_clk``
     - SS
     - 240 to 370
     - 303
     - 24.2
   * - ``core_clk``
     - TT
     - 182 to 286
     - 236
     -
   * - ``core_clk``
     - FF
     - 149 to 241
     - 197
     -
   * - ``axi_clk``
     - SS
     - 352 to 435
     - 364
     - 0.8
   * - ``axi_clk``
     - TT
     - 248 to 290
     - 258
     -
   * - ``axi_clk``
     - FF
     - 189 to 212
     - 197
     -

Port budgets
------------

The chip must meet these external delays, which the block was closed against.
Each is the share of the clock period taken outside the block, counted from
the mean clock arrival at the block's registers, with a ``BUFx4_ASAP7_75t_R``
driver and a 4 fF load at each pin. Minimum input and output delays are 0.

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

The Liberty models were checked against these budgets when they were written.
The table gives the worst slack of each group of ports in the model and in
sign-off (models of run F10; sign-off of run X2 on the seven-layer rules,
``func`` mode, ``scripts/path_report.tcl`` on sign-off's parasitics and
constraints). The model leaves out the input driver, so its input slack is
larger than sign-off's. Its output setup slack agrees with sign-off's within
6 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - Input setup at SS, model / sign-off (ps)
     - Output setup at SS, model / sign-off (ps)
     - Input hold at FF, model / sign-off (ps)
   * - ``md_``
     - 398.5 / 336.7
     - 311.6 / 306.1
     - 43.6 / 16.4
   * - ``col_``
     - 133.0 / 70.5
     - 105.9 / 105.6
     - 55.8 / 30.3
   * - ``axil_``
     - 854.9 / 791.3
     - 887.0 / 891.3
     - 33.3 / 10.9
   * - ``scan_``
     - 472.9 / 419.3
     - 299.6 / 297.6
     - 31.4 / 5.8

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asynchronous and active low, and each is
synchronized inside the block. They may come from one chip reset or from two.
Each may be asserted alone or with the other, in any cycle, so the chip needs
no order between them. The clocks must run during a reset.

When a reset pin falls, the ready and valid outputs of its domain fall at
once, before any clock edge. After the pin rises, the synchronizer releases on
the second rising edge of the domain's clock, and the domain's flops leave
reset one edge later. The core then clears its macros before it takes
traffic.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Reset
     - Minimum length
     - After release
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - ``md_ready`` and ``col_req_ready`` stay low and STATUS.``core_ready``
       reads 0 for at most 300 ``core_clk`` cycles.
   * - ``axi_rst_n``
     - 2 ``axi_clk`` cycles
     - The register block answers as soon as its domain leaves reset, with
       thresholds and enables at their reset values.

A reset of the AXI domain alone keeps traffic flowing with the reset values of
thresholds and enables, and a reset of the core domain alone keeps the
registers. Software should poll STATUS.``core_ready`` after a core reset
before it reads histograms. The receiver of the collector stream must be reset
with ``core_rst_n``, because a core reset ends a response without
``col_tlast``. The AXI master must likewise be reset with ``axi_rst_n``, since
its outstanding transactions are dropped.

Scan
----

Every flop of the block is a scan flop except the two reset synchronizers.
There are eight chains. The scan flops have only a QN output, so a chain can
invert its data, and the test patterns must follow the netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chain
     - Clock
     - Flops (run F10)
   * - 0 to 6 (``scan_in[6:0]``, ``scan_out[6:0]``)
     - ``core_clk``
     - 1,382 or 1,383 each
   * - 7 (``scan_in[7]``, ``scan_out[7]``)
     - ``axi_clk``
     - 401

``scan_en`` is high during shift and also enables every clock gate. Both
clocks shift at 100 MHz (10 ns), so one load of the longest chain takes about
13.8 us. The tester must switch ``scan_en`` within 4 ns after a shift-clock
edge, and no earlier than that edge, since the ``shift`` mode times it to
every SE pin and clock-gate test enable with a 4 ns input budget and an input
delay of 0 for hold. ``make scan_en_paths`` reads these paths on sign-off's
parasitics and constraints, and in run T2 it gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``scan_en`` to 10,080 SE pins and 80 clock-gate test enables
     - Release 1.0
     - Release 1.1
   * - Setup slack at SS (ps)
     - +2,570.6
     - +2,568.0
   * - Hold slack at FF (ps)
     - +31.2
     - +31.4

The ``scan_en`` tree is a buffer chain, 21 cells deep on its slowest path with
3.3 ns of insertion delay at SS, so a faster shift clock would need a balanced
tree. Both reset pins must be held high during shift and capture, because
the reset synchronizers are not on a chain. ``scan_out`` has a meaning only in
the ``shift`` mode. Each chain ends on a flop that reset clears and that holds
while the block is idle, so ``scan_out`` is known after reset (the four-state
reset check of run F10), but it carries no function, and the chip must not use
it outside test.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views/`` from the final
database.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``bseg.gds``
     - Layout, M1 to M7 only.
   * - ``bseg.odb``
     - Final OpenROAD database.
   * - ``bseg.v``
     - Gate netlist, with fill, decap and tap cells and without supply ports.
   * - ``bseg.spef``
     - Parasitics of every routed net.
   * - ``bseg_func.sdc``, ``bseg_shift.sdc``
     - Constraints of each mode as the block was closed, in ps and fF. The
       port delays name the register clock pin nearest the mean arrival as
       their reference pin.
   * - ``bseg.lef``
     - Abstract on M1 to M7, with the signal pins, the M7 supply straps as
       pins, and the obstructions described above.
   * - ``bseg_SS.lib``, ``bseg_TT.lib``, ``bseg_FF.lib``
     - Timing model of the ``func`` mode at each corner, each written in a
       session of its own.
   * - ``views_SS.txt``, ``views_TT.txt``, ``views_FF.txt``
     - Each model's port arcs against the budgets above.

The kit's extraction rules hold a single RC model, so there is no maximum or
minimum RC corner. Sign-off extracts once and times SS, TT and FF with the
same parasitics, and one SPEF, extracted with the flow's seven-metal rules,
serves SS and FF alike here. The chip must add its own RC margin. Run X1
found that these rules are the ones that the extractor reads correctly on the
seven-metal database, and that the kit's ten-layer file reads the wrong tables
on M3 to M6 (specification, Seven-metal stack). Sign-off extracts with the
same rules since run X2 (62.6 pF of wire on release 1.0, against 59.9 pF with
the kit's file), so the hand-off SPEF and sign-off agree. In run F10, with the
SPEF and ``bseg_func.sdc``, the worst setup slack at SS was +10.5 ps, as in
sign-off of run X2, and the worst hold slack at FF +9.0 ps, against +5.8 ps
in sign-off. The chip's hold check on the block should keep 4 ps of margin
over the hand-off views.

The Liberty models leave out these arcs:

* A minimum clock-to-output. Each output has one table, the late one, so a
  chip hold check on the block's outputs with the model is optimistic. In
  sign-off the outputs keep at least 52 ps of hold slack at FF with a minimum
  output delay of 0.
* The removal check of ``core_rst_n`` and ``axi_rst_n``. Their release is
  modelled as a setup check to ``core_clk``, and removal is not timed, because
  the synchronizers resolve a late release.
* Every arc of ``scan_en``, which the ``func`` mode holds low, and the whole
  ``shift`` mode. Test timing is checked with the netlist, the SPEF and
  ``bseg_shift.sdc``, which leaves ``scan_en`` free, so its switch is timed as
  well.
* The unread inputs ``axil_araddr[1:0]``, ``axil_awaddr[1:0]`` and
  ``md_data[63:59]``, and the constant outputs ``axil_bresp[1:0]`` and
  ``col_tdata[127:99]``, which have no timing path.
* The 20 ps relation between the two clock pins, which Liberty cannot state.

Release 1.1
-----------

Release 1.1 moves the size histogram to offset 10 and adds CONFIG.REVISION
(interface specification, Histograms and Registers). It was made as an ECO
on release 1.0's final database (specification, Release 1.1: size-histogram
ECO), so the block's outline, pins, obstructions, clock tree and every placed
cell of release 1.0 stay where they were. ``make eco_views`` writes the views
of release 1.1 into ``build/flow/size_bins/views/``, with the same files as
above.

``scripts/abstract_diff.py`` compares the two abstract LEFs with their pins
taken in name order, since the supply pins are written in another order from
a database that was read from DEF.

.. code-block:: text

   python3 scripts/abstract_diff.py build/flow/views/bseg.lef build/flow/size_bins/views/bseg.lef
   PASS abstract: outline, 338 pins and obstructions the same

The only textual difference is the order of the ``VDD`` and ``VSS`` pins. A
copy of the ECO's LEF with one strap 0.1 um wider fails the same comparison.

``scripts/liberty_diff.py`` lists the timing tables of the Liberty models
that moved between the releases.

Only the changed nets were routed again, so few arcs moved. At SS 47 of the
1,174 tables moved by more than 1 ps (16 at TT, 5 at FF), all on the AXI4-Lite
and scan ports, by at most 4.0 ps. The cell area of the models grows from
27,301.3 to 27,309.0 um2. These figures compare the views of release 1.0 and
release 1.1 that run F12 built from an empty build folder. The abstract LEF
comparison above passes on the same views.

.. list-table::
   :header-rows: 1
   :widths: 24 24 22 30

   * - Ports
     - Arc
     - Change at SS (ps)
     - Largest
   * - ``axil_*``
     - clock to output
     - -1.0 to +4.0
     - ``axil_rdata[0]`` +4.0, ``axil_rdata[26]`` +3.6
   * - ``axil_*``
     - setup, hold
     - -2.0 to +2.1
     -
   * - ``scan_out[7]``
     - clock to output
     - up to +1.1
     -

The ``md_*`` and ``col_*`` arcs and the clock tree paths move by less than
1 ps. The models of release 1.1 also carry ``pg_pin`` groups for ``VDD`` and
``VSS``, because its database was read back from DEF with its supply nets.

1 GHz grade
-----------

The 1 GHz grade has release 1.1's behaviour at ``core_clk`` 1.000 ns and
``axi_clk`` 2.000 ns (interface specification), on the same outline,
keep-out and pins, so it drops into release 1.1's place on the chip. ``make
GRADE=1ghz views`` writes its views into ``build/1ghz/views/`` with the same
files as above, and ``bseg_func.sdc`` and ``bseg_shift.sdc`` carry its
periods and its 150 ps clock-path slew limit. The figures below come from
run A4, except the port slack table, which comes from run A3's models and was
not redone. The grade's release run is still to rebuild the database.

.. code-block:: text

   python3 scripts/abstract_diff.py build/flow/size_bins/views/bseg.lef build/1ghz/views/bseg.lef
   PASS abstract: outline, 338 pins and obstructions the same; VDD 12 shapes on M7, VSS 12 shapes on M7 the same

The M7 straps are the block's ``VDD`` and ``VSS`` pins, 12 a rail at a
21.6 um pitch, so the chip's grid lands on the grade exactly as on release
1.1. The same comparison fails on a copy of the grade's LEF with one ``VSS``
strap 0.1 um wider.

The ``core_clk`` pin drives one BUFx16f just inside the pin (run A4), so the
grade's SS model gives the pin 2.5 fF, where release 1.1's gives 24.5 fF.

The Liberty models of the grade time its ports at 1 GHz. Their worst slack
against the port budgets, which keep the release's values in ps, with the
release 1.1 models (run F12) for comparison:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - Input setup at SS, 1.1 / grade (ps)
     - Output setup at SS, 1.1 / grade (ps)
     - Input hold at FF, grade (ps)
   * - ``md_``
     - 398.5 / 277.2
     - 311.7 / 162.8
     - 60.6
   * - ``col_``
     - 133.0 / 68.5
     - 105.9 / 55.0
     - 48.9
   * - ``axil_``
     - 854.7 / 560.9
     - 887.2 / 639.2
     - 27.1
   * - ``scan_``
     - 472.8 / 325.5
     - 299.2 / 170.0
     - 45.6

The collector's port paths lose about 50 ps each way, less than the 111 ps
that the period falls, because the grade's logic is LVT.

At 1 GHz the macro power estimates of the specification scale by 10/9 (4.45,
3.34 and 2.23 mW), and the sustained workload takes 90.6 mW at TT. Fed along every M7 strap as for the releases, the grade's
static drop in sign-off is 1.86% on VDD and 1.82% on VSS (run A4), within the
3% of each rail, and the chip's share of the budget shrinks by the same
0.2 points against release 1.1.

Estimates
---------

The macros have abstract models with a typical view only and carry no
characterized power, so every figure that rests on them is an estimate. These
are the setup and hold slack of the paths into and out of the macros, which
sign-off times with twice the usual derate, the 34 mW of macro power, the
84.0 mW in total and the static drop. The block's worst setup path (+10.5 ps
at SS in run X2) runs between flops in an update lane and does not rest on
the macro models. Neither do the port figures, since every port is registered
next to its pins.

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

Pin positions
-------------

.. include:: integration_pins.rst
