F8: SIGNOFF PASS with the chain-end rule and the reworked ECO round
====================================================================

Run F8 was ``make signoff THREADS=8 RECORD=--record`` in a clone of commit
``b7d7b7e``. Its build folder held the stages up to routing of run F7, which
had built them from an empty folder at commit ``08304df``. The inputs of
those stages are the same at both commits (synthesis ran again because the
bench list in ``design.json`` changed, and gave the same netlist, so every
later digest matched). F8 redid the ECO stage and everything after it, in 55
minutes on 8 threads with the machine shared. The four-state reset check and
the scan shift simulation stopped in Icarus on the new macro model, and ran
again after the fix of commit ``c4eefb0``, which touches no stage.

The ECO round
-------------

.. code-block:: text

   before  setup 2.6 ps, hold 3.4 ps, slew violations 0, capacitance violations 0
   170 cells new or changed, 50458 nets routed again
   after   setup 10.5 ps, hold 8.6 ps, slew violations 0, capacitance violations 0

The incremental global route of the round, with the wires removed before it
starts, finished without overflow on the placement on which run F5 stopped.
The detailed router converged to 0 violations in eight passes. Hold buffers
were inserted at the tree (53), at global route (14) and in the round (169).

Sign-off
--------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 197 s
   PASS  slack        42 of 42 items passed, 147 s
   PASS  ir           2 of 2 items passed, 932 s
   PASS  drc          3 of 3 items passed, 1175 s
   PASS  goals        (die_area_um2 51058, at least 51000 and at most 51060)
   SIGNOFF PASS bseg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock group had nothing to compare in this clone, whose parent folder holds
no lock, and ``signoff/bseg.limits.toml`` is the locked file unchanged.
``runs/signoff.csv`` was renewed from this run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - F8
     - F3
   * - Setup slack, ``func`` at SS (ps)
     - +16.5
     - +21.9
   * - Hold slack at FF / TT / SS (ps)
     - +6.2 / +13.6 / +18.7
     - +8.3 / +13.8 / +18.2
   * - Clock skew, port skew, clock slew (ps)
     - 72.3, 27.6, 39.5
     - 66.5, 28.2, 42.2
   * - Placed cells, cell area (um2)
     - 49,749, 7,699.8
     - 49,856, 7,710.5
   * - Utilization, final
     - 55.5%
     - 55.5%
   * - SLVT cells
     - 545 (1.1%)
     - 560 (1.1%)
   * - Workload power at TT (mW)
     - 83.9
     - 83.9
   * - Static drop, VDD / VSS
     - 1.68% / 1.65%
     - 1.68% / 1.65%
   * - Wire length (um)
     - 387,946
     - 387,437

Worst paths
-----------

``scripts/path_report.tcl`` times the final database with sign-off's
extracted parasitics and its effective constraints of the ``func`` mode, one
corner a session. Its worst setup and hold slacks equal sign-off's (+16.5 ps,
+6.2 ps). Launch and capture are the clock arrivals at the two registers.

.. list-table::
   :header-rows: 1
   :widths: 16 26 26 9 23

   * - Class, corner
     - Start
     - End
     - Slack (ps)
     - Where the time goes (ps)
   * - Macro to register, SS
     - ``hist.histogram[0].ram.macro`` (read data)
     - ``hist.update_value[0][59]``
     - +103.0
     - launch 300.7, macro read 239.8, 20 gates of the carry add 772.6,
       capture 1448.2, setup 23.6
   * - Register to register, SS
     - ``bank[3].lane.compute_gap_limit[0]``
     - ``bank[3].lane.result_state[69]``
     - +16.5
     - launch 399.9, clock to QN 67.0, 22 cells of the gap compare and close
       select (two of them buffers) 924.1, capture 1435.6, uncertainty 30.0,
       setup 25.1
   * - Register to macro, SS
     - ``bank[2].queue.read_pointer[1]``
     - ``bank[2].flow_state.macro``
     - +52.7
     - launch 382.0, queue read and address select 894.3, macro clock
       1381.8, macro setup 50.0
   * - Input to register, SS
     - ``col_tready`` (550 ps budget)
     - ``collector.ready``
     - +71.9
     - input delay 550.0 from the reference register (363.2), port and
       input buffer 41.2, four cells of the ready logic 358.5 (two slow
       rising AND3 outputs of 66 and 106), capture 1419.5, setup 43.8
   * - Register to output, SS
     - ``collector.rst_n_sync``
     - ``col_tvalid`` (600 ps budget)
     - +106.9
     - launch 382.9, clock to QN 67.1, three buffers of the reset fanout
       177.9, the valid gate and output buffer 109.1, output delay 600.0
       before the reference register (1474.2)
   * - Any path, hold at FF
     - ``scan_in[1]`` (input delay at the mean register clock, 196.3)
     - ``bank[0].lane.compute_seg_en`` (scan input)
     - +6.2
     - port and input buffer 20.7, wire to the chain head 31.0, capture
       237.3, uncertainty 8.0, hold -3.6
   * - Register to macro, hold at FF
     - ``list.ram_write_data[132]``
     - ``pair[1].burst_list.high_half``
     - +13.6
     - macro clock tapped early on the register tree

The worst setup path is the lane compute cycle that the specification names
as the binding one. The worst hold path is a scan chain head next to its
input port, the same kind as in runs F2 and F3. Its capture clock arrives
41 ps after the register that the input delay is referenced to.

Own checks
----------

.. code-block:: text

   PASS utilization: 52.99% of the core from the scan netlist
   PASS keep-out cells: 0 inside
   PASS keep-out wires on M1 to M4: 0 shapes
   PASS chain 0: 1383 flops on core_clk, 0 on another clock
   PASS core_clk chain balance: lengths differ by 1
   PASS reset X check (bseg.v): PASS 4040 checks over 408 cycles
   PASS scan shift (bseg.v, lengths 1383 1383 1383 1383 1383 1382 1382 401): PASS 8 chains
   PASS SLVT share 1.1% (545 of 49749 placed cells, limit 32%)
   PASS GDS layer audit: 39 layers, none on M8, M9 or V7 to V9 in bseg.gds

Every line of the floorplan and scan target check passed (53 items). The
grid track table of the final database and the GDS layer audit, in part:

.. code-block:: text

   layer    tracks    taken    share limit
   M6         3063      432    14.1% 30%
   M7         3992      252     6.3% 30%

   M5               50/0       8722
   M6               60/0       2234
   V6               65/0          7
   M7               70/0        192
   M7.PIN         70/251         24

The static drop of sign-off, fed over the 12 M7 strap pins of each rail, with
the workload's power and the macro estimates of the specification:

.. code-block:: text

   drop/VDD  1.6776 % (at most 3), 11.7 mV at hist.histogram[1].ram.macro (96.534, 98.928)
   drop/VSS  1.6466 % (at most 3), 11.5 mV at hist.histogram[1].ram.macro (96.534, 98.928)

The clock report of the final database (``clock_report.txt``) puts the
macro clock pins 52.7 ps ahead of the register mean at SS (291.7 against
344.4 ps) and the collector registers within 36.3 ps of each other.

What this run did not show
--------------------------

The ECO round routes the whole design again, so it does not keep the routing
of the nets it did not touch (run F6). The run did not start from an empty
folder, as described above. The proof of the two-carry bound of the histogram
(``signoff/pending``, row ``formal_histogram``) is not part of sign-off and
stays undecided.
