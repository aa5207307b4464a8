R1: routing and the flow's own extraction
=========================================

The first routing run stopped after its global-route repairs, because
``detailed_route`` here rejects ``-bottom_routing_layer``:

.. code-block:: text

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers now come from ``set_routing_layers`` alone, and the stage saves
the repaired global-route database first. Run R1 then routed the clock-tree
database of run C1 (``flow/route.tcl`` of commit ``f07ce10``, 12 threads, run
by hand outside make because the stitch fix had already changed the
placement stage's inputs). Global routing left no congestion report, and
repair on its parasitics ended at +2.5 ps setup at SS and +5.1 ps hold at FF.
Detailed routing converged in 24 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 386375 um.
   Total number of vias = 531712.
   [INFO ANT-0002] Found 0 net violations.

``flow/finish.tcl`` then placed fill, extracted with OpenRCX and the kit's
rules, and timed the result (SS for setup, FF for hold, ``func`` mode only):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Router violations
   * - C1, clock tree
     - -0.5
     - -7.0
     -
   * - R1, global route after repair
     - +2.5
     - +5.1
     -
   * - R1, routed and extracted
     - +10.2
     - -0.1
     - 0

The grid takes 14.1% of the M6 tracks and 6.3% of the M7 tracks of the final
database (limit 30% each). The routed netlist has 49,506 placed cells without
tap, fill and decap cells, 528 of them SLVT (1.1%), which confirms the depth
chosen in run S1.

These figures are the flow's own: the sign-off command, which extracts
again and times every mode and corner, has not been run on this database.
The reader also warned that SPEF pins of the macro clock taps were not found,
so those nets may be timed without parasitics here. The 0.1 ps hold miss is
left for the scripted ECO stage, which was not run. The routed database
predates the scan-stitch fix, so its ``scan_out`` nets still carry the stray
tie and buffer described in ``signoff/pending``.
