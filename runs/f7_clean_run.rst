F7: make signoff from an empty folder with the partial ECO route
================================================================

Run F7 was ``make signoff THREADS=8 RECORD=--record`` in a fresh clone of
commit ``08304df`` with an empty build folder. It carried the chain-end rule
of reset flops with a clock enable and the ECO round of run F6, which
routed only the nets that it touched.

Synthesis to routing reproduced run F5: global route at +0.3 ps setup and
+4.6 ps hold, and the detailed router converged to 0 violations in eight
passes (about 50 minutes with the machine shared). The ECO round read the
routed design as run F6 had:

.. code-block:: text

   before  setup 2.6 ps, hold 3.4 ps, slew violations 0, capacitance violations 0
   158 cells new or changed, 0 removed, 319 nets to route again
   50281 nets keep their wires
   after   setup 12.2 ps, hold 7.9 ps, slew violations 0, capacitance violations 0

Sign-off then failed in two groups, while placement, structure, design, grid,
crossings, equivalence, electrical rules, slack in both modes at every
corner, bench, power, IR drop and the constraint checks passed:

.. code-block:: text

   FAIL  lvs          5 of 7 items passed, 222 s
           fail shorts: 206 shorts: net13609 to net7941 to net7944 to scan_in[4], ...
           fail opens: 14 of 50754 nets open: _24011_ (hold13596/A on M1 at 10.027 34.218 um does not reach _51212_/Y), ...
   FAIL  parasitics   0 of 3 items passed, 271 s
           fail SS: 14 of 50615 loaded nets have no or partial parasitics (unrouted or open?)

Every short and open is on a net of the round. In the final DEF the new net
``net13609`` (the output of hold buffer ``hold13619``) has a VIA23 at
1.809, 1.701 um, where the kept net ``net7944`` starts an M2 wire. The
detailed router had read the kept nets' wires as those of special nets, but it
did not keep the new wires clear of them and counted no violation against
them. The partial route is therefore not usable, and the ECO round went back
to routing the whole design again, with the wires removed before the global
router starts so that the overflow of run F5 does not return (commit
``d59f79b``). The run was stopped during the DRC group, after the
verdict-deciding failures were known, to give the machine to run F8.

The four-state reset check was run by hand on F7's final netlist, whose
logic (and scan chains) the ECO routing does not change:

.. code-block:: text

   PASS reset X check (bseg.v): PASS 4040 checks over 408 cycles

So the chain-end rule cures the miss on ``scan_out[4]`` of runs F3 and F4 on a
final netlist too. The other own checks were not run on F7.
