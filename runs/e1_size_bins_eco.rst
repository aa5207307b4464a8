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

Routing every net
-----------------

As a fourth attempt the patched database lost the wires of all 50,473 signal
nets and was routed again in one session on 8 threads, as release 1.0's
timing ECO round does. The detailed router converged in seven iterations (36
minutes, 18,403 violations after the first, then 2,842, 2,190, 84, 8, 8 and
0), with no antenna violation. Its net ``_17580_`` (a NAND2x1 driving ten
gates) came out 7% over the slew limit at SS, which the ECO database stage
now repairs by giving the driver the SLVT flavor of the same cell (same
footprint and pins). That took one cell. The sign-off of this database,
however, failed in more places than the partial route:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 346 s
           fail gds/wires: 22 wires, vias or pins of the database are missing from the GDS: on M2 at 70.674 24.723 um, ...
   FAIL  routing      5 of 16 items passed, 1210 s
           fail rules/Corner_Spacing/M2: 21 in .../routing/violations.txt: _01658_ and net6565 at 118.539 157.815 um, ...
           fail rules/Corner_Spacing/M3: 31 in .../routing/violations.txt: _00270_ and net6945 at 125.415 57.342 um, ...
           fail rules/Corner_Spacing/M4: 24 in .../routing/violations.txt: _00087_ and _03809_ at 111.360 98.052 um, ...
   FAIL  drc          2 of 7 items passed, 1281 s
           fail rule/M2.S.6: 7 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (63.75, 52.32) in bseg, ...
           fail rule/M3.S.6: 21 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (63.50, 53.02) in bseg, ...
   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 41049 (at most 1000)
   figures: ... setup_slack_ns=0.015253 hold_slack_ns=0.002084 ...

Release 1.0's own whole-design ECO round routes clean in sign-off, so the
difference lies in how this session routed, which was not found in the time
of the run: it read the database after the patch with most fill in place and
without the release flow's layer adjustment and pin access step. The wires
missing from the GDS were not traced either.

The release 1.1 database
------------------------

The partial route of attempt 2 is the best result: it meets every ECO target
(92 cells added, 58 removed, 0 moved, 246 nets rerouted by sign-off's count),
and sign-off fails only its 11 corner-spacing misses on M3 against held
wires, 9 of which the DRC deck's windows show as M3.S.6. The route stage is
that single partial round, and the misses stand in ``signoff/pending`` with
their cause. The attempts with more rounds, the marked corners and the whole
route are in the history of the flow (commits ``b3fe381`` and ``793dc83``).

Rebuilding with the final scripts
---------------------------------

The route stage was then rebuilt by ``make`` with the final scripts, and gave
the same route (the router's violations ran 804, 81, 79, 5, 5, 0 as before)
and the same flow timing (``core_clk`` setup +10.1 ps, hold +6.9 ps). A
sign-off run on that database (stopped after 8 minutes) failed LVS on 25 M2
wires of the database missing from the GDS, as the whole route had with 22,
while the first database of attempt 2 had none. The one difference between
the two was the ECO database stage, which by then extracted the design and
saved the database afterwards for the slew repair. It now saves the
database before the extraction, and again only if a cell was swapped, which
for the partial route it was not.

The rebuilt database then passed the groups run again, with the same
figures as the first database of attempt 2 (the goals group stops only on the
bench figure, which a run without the bench does not measure):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 128 s
   PASS  electrical   13 of 13 items passed, 175 s
   PASS  slack        42 of 42 items passed, 178 s
   PASS  frozen       7 of 7 items passed, 182 s
   PASS  lvs          7 of 7 items passed, 251 s
   ERROR goals        6 of 7 items passed, 0 s
           error bench_packets_per_kilocycle: this run measured no figure bench_packets_per_kilocycle; ...
   figures: ... setup_slack_ns=0.015266 hold_slack_ns=0.00648
   cells_added 92, cells_removed 58, cells_moved 0, nets_rerouted 246

The own checks passed on it: the floorplan and scan target check (54 lines),
the four-state reset check (4,040 checks over 408 cycles), the scan shift
simulation of all 8 chains, the SLVT share (545 of 49,783 cells, 1.1%), the
grid tracks (M6 14.1%, M7 6.3%) and the GDS layer audit.

What was not done
-----------------

- Release 1.1 was not built by ``make signoff`` from an empty build folder,
  and its release run was not made. The ECO stages ran in the build folder of
  run F11.
- The whole sign-off of the final database was not repeated. Its DRC,
  routing, IR, power, mutants, coverage and bench figures come from the run
  on the first database of attempt 2, which has the same patch and route.
- The corner-spacing misses were not repaired, and the whole route's extra
  misses were not diagnosed. Why a database saved after extraction loses
  wires in the GDS was not traced.

Run E2 later repaired the 11 corners by lengthening the routed line ends, and
run F12 built and signed off release 1.1 from an empty build folder.
