F2: the routed design through the new ECO stage
================================================

Run F2 built the design in an empty folder (``make place route``, then ``make
signoff RECORD=--record``, 8 threads) with the scripts of commits ``3bee636`` to
``7e079e7``: the frozen outline, scan chains that end on reset-cleared flops, a
hold margin of 10 ps at global route, and the new ECO stage between routing and
fill.

Global route and its repair placed 194 hold buffers (37 at the old margin of
5 ps) and ended at +0.6 ps setup and +10.0 ps hold. Detailed routing converged
to 0 violations. The ECO stage read the routed, extracted design as

.. code-block:: text

   before  setup 4.5 ps, hold 3.3 ps, slew violations 0, capacitance violations 0
   nothing to repair; the routed database is passed on unchanged

and sign-off then failed in four groups:

.. code-block:: text

   FAIL  slack        40 of 42 items passed
           hold/func/FF: -0.003817 ns (at least 0), scan_in[2] to bank[2].lane.result_state[68]$_DFFE_PP_/SI
   FAIL  routing      5 of 14 items passed
           rules/Min_Area/M2: 24352 ...
   FAIL  drc          2 of 7 items passed
           rule/V1.M2.EN.2: 20083 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
   FAIL  lvs          6 of 7 items passed
           gds/wires: 25 wires, vias or pins of the database are missing from the GDS: on M2 at 46.734 26.343 um, ...

The routing, DRC and LVS failures have one cause. The ECO stage saved the
database after ``extract_parasitics``, which drops the detailed router's patches,
so tens of thousands of M2 minimum-area and via-enclosure patches were missing.
Run F1, whose database came straight from the router, had none of these. The
stage now writes the routed database before it extracts, and a repair round
writes its database before it extracts for its report.

The hold miss is on a chain head that sits right behind its input port. Its
clock arrives at 229.4 ps at FF, and sign-off references the port's input delay
to the register nearest the clock mean at that corner (196.5 ps), so the
path reads 7 ps worse in sign-off than in the flow, which loads both corners in
one session. The ECO stage therefore starts a round when the flow reads less
than 6 ps of hold, and repairs hold to 10 ps.

A trial of a repair round on the routed database of F1 showed how a round has
to route. With only the nets of the 4 new hold buffers unrouted, the first pass
of the detailed router met 1.44 million violations, because the router routes
every net from its guide and sees the old wires as obstacles. That trial was
stopped. With every signal wire removed and the whole design routed again from
the incremental global route, the trial converged (4 threads, about 45 minutes
beside other runs):

.. code-block:: text

   before  setup 17.8 ps, hold 0.0 ps, slew violations 0, capacitance violations 0
   4 cells new or changed, 50326 nets routed again
   after   setup 16.5 ps, hold 3.5 ps, slew violations 0, capacitance violations 0
   [INFO DRT-0199]   Number of violations = 0.

Other figures of F2, which did not depend on the patches: power 83.9 mW on the
workload at TT, static drop 1.68% on VDD, setup +15.1 ps at SS, 49,712 placed
cells, and every check of function, equivalence, crossings, structure, grid,
placement, parasitics and electrical rules passed. The clock report of the
final database:

.. code-block:: text

   group                  clock     corner  count    min_ps   mean_ps    max_ps   skew_ps
   metadata registers     core_clk  SS         62     363.1     366.9     374.4      11.3
   collector registers    core_clk  SS        219     331.3     348.5     367.8      36.4
   register_port registers axi_clk   SS         99     362.1     367.5     373.1      10.9
   macro clock pins       core_clk  SS         14     283.8     290.7     307.7      23.8
   all registers          core_clk  SS       9681     308.3     344.2     375.3      67.1
   all registers          core_clk  FF       9681     180.3     205.9     230.6      50.3

The macro clock pins arrive 53 ps ahead of the register mean at SS, a little
more than the 40 ps planned.
