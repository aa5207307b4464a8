F3: sign-off passes on the routed design
========================================

Run F3 continued the build of F2 from the ECO stage with the scripts of commit
``238a4b5`` (the database written before extraction, a repair round below
6 ps of hold), then ran ``make signoff RECORD=--record`` on it (8 threads, 8
jobs). The ECO stage found 158 endpoints under the 10 ps hold margin by its own
timing and fixed them with 5 hold buffers and 140 resized cells, then routed
the whole design again from the incremental global route (0 violations after
about 30 minutes):

.. code-block:: text

   before  setup 4.5 ps, hold 3.3 ps, slew violations 0, capacitance violations 0
   145 cells new or changed, 50426 nets routed again
   after   setup 10.6 ps, hold 8.1 ps, slew violations 0, capacitance violations 0

The sign-off command passed every group:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bseg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - F1
     - F2
     - F3
   * - Setup slack at SS, ``func`` (ps)
     - +21.9
     - +15.1
     - +21.9
   * - Hold slack at FF (ps)
     - +0.84
     - -3.8
     - +8.3
   * - Router violations, DRC markers beyond stock
     - 0, 0
     - 0, 20,120
     - 0, 0
   * - Hold buffers (tree, global route, ECO)
     - 13, 37, none
     - 6, 194, none
     - 6, 194, 5
   * - Placed cells
     - 49,452
     - 49,712
     - 49,856
   * - Static drop VDD / VSS
     - 1.68% / 1.65%
     - 1.68% / 1.65%
     - 1.68% / 1.65%

Hold at FF with its buffer count is the run that the review table asks for as
R15: the macro clock pins arrive 53 ps ahead of the register mean (clock
report), the tree and its repair needed 6 hold buffers, and 199 more came from
the global-route repair and the ECO round, most of them on scan paths. The
static drop is the run for R8.

The project's checks on the same database: floorplan and scan targets pass
(utilization 52.99%, frozen outline, keep-out, pin edges, 8 chains balanced to
one flop), scan shift passes on all 8 chains of the final netlist, SLVT share
1.1% (560 of 49,856 cells), grid tracks M6 14.1% and M7 6.3%, and the GDS
layer audit finds no shape on M8, M9 or V7 to V9. The four-state reset check
failed:

.. code-block:: text

   reset_x_tb: scan_out = 111x1111 first at 5.560 ns
   FAIL reset X check (bseg.v): FAIL 395 of 4040 checks unknown

Chain 4 ended on ``hist.record_address[26]``, which the synchronous reset
sets but which loads pipeline data in the next cycle, and that data is
unknown until traffic has flowed. Ending on any reset flop was not enough.
The stitch now ends each chain on a flop whose reset takes priority over a
clock enable (a queue pointer, an initialization counter, ``col_tlast``, a
threshold), which holds while the block is idle. Because ``make verify_netlist``
stopped at that first failure, the scan shift and SLVT checks were run by hand
on this database, and the own checks are now separate make targets.
