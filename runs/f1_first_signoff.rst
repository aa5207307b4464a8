F1: the first whole sign-off run
================================

Run F1 is the first ``signoff run signoff/bseg.toml`` with every check, on a
database that make built from synthesis to GDS with the scripts of commit
``be66450`` (8 threads; the clock-tree script with the macro taps named apart
from their cells, and the scan stitch without the stray tie and buffer). The
run used 8 jobs and took 15 minutes, most of it in DRC and the mutants.

Every check that judges the design passed. The verdict was still a failure,
for three reasons that are all bookkeeping:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 148 s
           fail pending/*: nothing fails under the pending row bseg:lvs: remove the row
   OPEN  structure    4 of 6 items passed, 32 s
           fail constant_output: 31 constant outputs not listed under [[allow]] what = "constant_output": axil_bresp[0], axil_bresp[1], col_tdata[100], ...
           fail unread_input: 9 unread inputs not listed under [[allow]] what = "unread_input": axil_araddr[0], axil_araddr[1], axil_awaddr[0], axil_awaddr[1], md_data[59] and 4 more
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL bseg (not signed off): 12 passed; failed: gatesim, equiv, rtl, crossings, ...

The pending rows written before the layout existed no longer had anything
under them, and the command fails a row that covers nothing. The constant
outputs and unread inputs are the ones the interface specification states:
write responses are always OKAY, bits 127:99 of every collector beat are zero,
register addresses ignore bits 1:0 and metadata bits 63:59 are reserved. They
are now listed under ``[[allow]]`` with that reason. The record had no row
because no whole run had been made.

The two items that run T1 had left open are closed on this database. The
macro clock-tap nets are extracted now that their nets are named apart from
the tap cells, and no pin is over the slew limit after the new routing:

.. code-block:: text

   parasitics | SS | pass | 0 of 50330 loaded nets have no or partial parasitics
   electrical | slew/func/SS | pass | 0 pins over; worst list.first_record[53]$_DFF_P_/D 0.3052 ns (at most 0.32)
   ir | drop/VDD | pass | 1.6777 % (at most 3), 11.7 mV at hist.histogram[1].ram.macro (96.534, 98.928)
   ir | drop/VSS | pass | 1.6467 % (at most 3), 11.5 mV at hist.histogram[1].ram.macro (96.534, 98.928)

.. list-table::
   :header-rows: 1

   * - Figure
     - T1 (database of R1)
     - F1
   * - Setup slack, worst mode and corner (ps)
     - +17.4
     - +21.9 (func, SS)
   * - Hold slack, worst mode and corner (ps)
     - +0.09
     - +0.84 (FF)
   * - Nets without parasitics
     - 11
     - 0
   * - Pins over the slew limit
     - 3
     - 0
   * - Placed cells
     - 49,506
     - 49,452
   * - Power on the workload, TT (mW)
     -
     - 83.9
   * - Static drop, VDD / VSS
     -
     - 1.68% / 1.65%
   * - DRC markers beyond the stock block's
     -
     - 0
   * - LVS opens and shorts
     -
     - 0 and 0

The drop run is the one that the review table asks for as R8: the grid is
judged at the power of the sustained workload on the final netlist (100% of
182,156 pins annotated), with the macros' estimated power added, and the
worst point is at the middle histogram macro. The macro power is an estimate,
because the macros carry no characterized power.

The project's own checks on the same database: the scan shift simulation
passed on all 8 chains of the final netlist (lengths 1,383 to 401). The
four-state reset check failed on that netlist:

.. code-block:: text

   reset_x_tb: scan_out = 1xxxx111 first at 5.560 ns
   FAIL reset X check (bseg.v): FAIL 404 of 4040 checks unknown

Chains 3 to 6 ended on queue data flops, which no reset clears, so their
``scan_out`` was unknown in functional mode after reset. The stitch now ends
every chain on the last flop of its run that a synchronous reset clears
outright (register names from Yosys carry the cell type, and a reset that
needs the clock enable does not count). On the placed database of this run
that moves one flop per chain, for example ``collector.core_ready`` to the
end of chain 0. The new ends are judged in the next whole run.
