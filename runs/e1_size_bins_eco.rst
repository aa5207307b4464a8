E1: the size-histogram ECO on release 1.0's final database
==========================================================

Run E1 built the ECO of release 1.1 (specification, Release 1.1:
size-histogram ECO) in the build folder of run F11, whose release databases
equal F10's byte for byte, and judged it with ``signoff/bseg_size_bins.toml``
on 8 threads. Each stage was run by ``make`` or by its script directly, while
other jobs shared the machine.

The patch
---------

The resynthesized netlist has 41,635 cells against release 1.0's 41,427, and
ABC chose a different structure almost everywhere, so only the cones of the
seven changed registers are taken from it. They hold 114 cells. A cone cell
whose function and inputs equal those of a cell of the database is not copied
(22 cells, most of them in the read path's address decode), and 92 cells are
added. The sweep removed 58 gates of the old cones. Legalization moved only
the new cells, by 12.3 um at most from the mean of the cells that they
connect to.

.. code-block:: text

   cones: 7 registers, 114 cells, 173 nets
   patch: 92 cells added, 22 cone cells found in the database, 58 cells removed
   patch: 188 nets to route

Why run F7's partial route shorted
----------------------------------

Run F7 held the kept wires by marking their nets special in the database,
with the wires left as regular wiring. Its 206 shorts were all between nets
of the round and kept nets, on M2 and V2, for example a VIA23 of a new hold
buffer's net on the M2 wire of ``net7944``. The router takes the shapes of a
special net from its special wiring, so those kept wires were not obstacles
to it, and it counted no violation against them. In this run the kept nets
were written as special nets with their shapes as special wiring, in a DEF
for a scratch session, and the router did see them: its reports name kept
nets in every violation below, and LVS of the result found no short.

Routing only the changed nets
-----------------------------

Three placements of the new cells and sets of routed nets were tried. Each
round reads the patched DEF with every kept net special, routes globally and
in detail on 8 threads, and writes the routed nets back.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Attempt
     - Nets routed
     - Violations left
     - Outcome
   * - 1: new cells in any fill site
     - 188
     - 29 to 40
     - stopped after 46 iterations, M2 shorts with kept nets over the new cells
   * - 1b: as 1, and every kept net with an M1 or M2 shape over a new cell
     - 427
     - 162
     - stopped after 16 iterations, end-of-line keep-out on M2 and M3
   * - 1c: as 1, and the 20 kept nets that attempt 1's violations name
     - 207
     - 50
     - stopped after 8 iterations
   * - 2: new cells only in fill sites with no signal wire on M1 or M2
     - 188
     - 0
     - clean after 5 iterations

With the new cells under free M1 and M2 tracks their pins are reached
without touching a kept wire. 43,214 of the release's 103,715 fill cells have
no signal wire over them, so every cell found such a site near its cone.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 804.
   [INFO DRT-0199]   Number of violations = 81.
   [INFO DRT-0199]   Number of violations = 79.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

A database read back from the release's own DEF counted 0 cells added,
removed or moved and 0 nets rerouted in the frozen check, so building the
ECO database from the spliced DEF changes nothing that the frozen table
holds.

First sign-off of the ECO design
--------------------------------

The ECO design of attempt 2 went through the whole sign-off on 8 threads
(42 min). Equivalence with the resynthesized netlist, the frozen table,
timing, LVS, the bench, coverage and mutants of the patched design passed.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 234 s
   PASS  slack        42 of 42 items passed, 249 s
   PASS  frozen       7 of 7 items passed, 285 s
           note: placement: frozen.except allows 58 changes
   PASS  lvs          7 of 7 items passed, 481 s
   FAIL  routing      5 of 6 items passed, 2194 s
           fail rules/Corner_Spacing/M3: 11 in .../routing/violations.txt: _02823_ and eco_size_bins__29541_ at 119.331 37.626 um, ...
   FAIL  drc          3 of 4 items passed, 2522 s
           fail rule/M3.S.6: 9 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (104.57, 47.69) in bseg, ...
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... setup_slack_ns=0.015266 hold_slack_ns=0.00648 ...

Its figures were 92 cells added, 58 removed, 0 moved and 246 nets rerouted.
All 11 corner-spacing misses lie between a routed net and a kept net on M3,
and the deck's M3.S.6 markers are the same spots. The scratch router had
reported none of them, so it does not check corner spacing against the
special wires of kept nets, while it does report shorts, spacing and
end-of-line rules against them.

Closing the corners
-------------------

A round after a clean route lists every kept net with a convex corner closer
than 20 nm, diagonally, to a convex corner of a routed net on the same metal,
with the gap outside both (polygons merged per net). On attempt 2's route
that named 40 kept nets, among them the kept net of each of the 11 misses.
Routing those too, and then the kept nets that each round's violations
named, did not settle:

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Round
     - Nets routed
     - Result
   * - 1
     - 188
     - clean, 40 kept nets at a corner
   * - 2
     - 228
     - 29 violations left, mostly end-of-line keep-out between the released
       nets and other kept nets
   * - 3
     - 239
     - 12 left
   * - 4
     - 243
     - 4 left
   * - 5
     - 244
     - clean, 20 more kept nets at a corner
   * - 6
     - 264
     - 22 left

Two changes to the rounds fared worse. Releasing, besides the named nets,
every kept net with a shape on M1 to M4 within 300 nm of each violation
(round 7, 369 nets) stuck at 96 violations. Marking every convex corner of
the kept wires within 1 um of a routed net's cells with a 6 nm square, so
that the router's own spacing from the square covers the corner spacing
(107,000 squares), stuck at 167 violations on M2 and M3 in its first round.

The partial route therefore stays as the first try of the route stage, with
three rounds, and when they do not close the stage routes every signal net
of the patched database again (``eco/size_bins/route_all.tcl``), as release
1.0's timing ECO round does. The ``nets_rerouted`` target is then missed.

Routing every net
-----------------

The fallback took the patched database, removed the wires of all 50,473
signal nets and routed them again on 8 threads, while other jobs ran. The
detailed router converged in seven iterations (36 minutes), with no antenna
violation:

.. code-block:: text

   route_all: 50473 nets lose their wires
   [INFO DRT-0199]   Number of violations = 18403.
   [INFO DRT-0199]   Number of violations = 2842.
   [INFO DRT-0199]   Number of violations = 2190.
   [INFO DRT-0199]   Number of violations = 84.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.

The route stage's output was taken from this session and the stages after it
ran under ``make``. The partial rounds that ``make`` runs first were not
repeated in this build folder, since they read only the patched database and
do not feed the fallback.

Timing in the flow's own session on the final databases, with the flow's
extraction (worst endpoint of each path group, setup at SS and hold at FF):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group
     - Release 1.0
     - Attempt 2 (partial route)
     - Release 1.1 (full route)
   * - ``core_clk`` setup
     - +10.5 ps
     - +10.1 ps
     - +4.1 ps
   * - ``core_clk`` hold
     - +8.6 ps
     - +6.9 ps
     - +2.7 ps
   * - ``axi_clk`` setup
     - +422.5 ps
     - +417.9 ps
     - +408.9 ps
   * - ``axi_clk`` hold
     - +10.4 ps
     - +10.4 ps
     - +10.1 ps

The paths into the seven changed registers keep at least +205.9 ps of setup
and +31.5 ps of hold.

A sign-off run on this database (stopped after 26 minutes, before its DRC and
LVS groups, to judge the repaired database below) passed routing, equivalence,
frozen, timing, the bench, coverage, gate simulation, power and IR drop, and
failed one group:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 162 s
           fail slew/func/SS: 10 pins over; worst _44075_/A2 0.3414 ns (at most 0.32), _44042_/A2 0.3413 ns (at most 0.32)
   PASS  routing      6 of 6 items passed, 1196 s

All ten pins are loads of net ``_17580_`` (a NAND2x1 driving ten gates), which
the new route made longer. The ECO database stage now extracts the routed
design, and gives each driver of a net over the slew limit at SS the SLVT
flavor of the same cell, which has the same footprint and pins, so no cell
moves and no wire changes. That took one cell (``_43928_``) and left no slew
violation in the flow's own extraction.
