F6: an ECO round that routes only what it touches
==================================================

Run F6 took the ECO stage apart on the routed databases of two placements: run
F3's (chains ending on any reset flop) and run F5's (chains ending on reset
flops with a clock enable, whose round had stopped with GRT-0116). Every
session ran the flow's scripts directly on those databases, with 4 to 8
threads.

Why the incremental global route overflowed
-------------------------------------------

With no edits at all, ``global_route -start_incremental`` and
``-end_incremental`` on F5's routed database routed nothing and reported no
overflow. With the round's edits (1 resized cell and 157 hold buffers) it
rerouted 320 nets and stopped:

.. code-block:: text

   [INFO GRT-0009] rerouting 151 nets.
   M2              596309           461            0.08%             1 /  0 /  1
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow was one track of M2 in the horizontal direction. The session
wrote no congestion report and no congestion markers, so the region was not
found, and which of the new buffers drove the net through it is not known.
The report of that table counts only the rerouted nets, so the overflow sat
on top of resources that the session had already taken. The global router's
source shows how. On a database with detailed routes, ``-start_incremental``
initializes the router from the database, and every routed net's wires are
applied as blockages of the tracks they cross. When it is then asked for
routes during the repair (``haveRoutes``), it also loads every net's guides
from the database (``loadGuidesFromDB``) and adds them as usage. Each routed net therefore
counts twice, once by its wires and once by its guides. The same session with
the database's guides cleared first routed the same 320 nets with no
overflow on any layer. The routing stage's layer adjustment of 0.25 is not in
effect in the ECO session, and it is not needed there, because the wires
themselves take the place of the margin. The clock layers (M4 to M7) are set
as in the routing stage, and the keep-out's routing blockages and the macro
obstructions are read from the database in every session. The earlier
attempt with the adjustment set (commit ``8ccbac2``) stopped the same way,
since it left the double count in place.

The round now clears the guides before ``-start_incremental``.

Why routing only the touched nets met 1.44 million violations
--------------------------------------------------------------

The detailed router has no incremental mode across sessions. In a session
that did not route the database itself, it reads every net's wires as that
net's initial routing and routes every regular net from its guide, ripping up
all nets of a region in the first pass. On F5's routed database with no
change at all, it assigned tracks to every guide again and started a full
first pass:

.. code-block:: text

   [INFO DRT-0184] Done with 233019 vertical wires in 10 frboxes and 171480 horizontal wires in 7 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.

With only the touched nets' wires removed, the first pass reached 658,619
violations at 50% (the routing stage's own first pass ends at 13,069), which
matches the 1.44 million that run F2 saw. That trial was stopped.

The router takes a special net's wires as fixed shapes and routes only
regular nets. The round therefore marks every net that keeps its wires as
special for the route and clears the mark afterwards. When the router writes
its result back it deletes the wires of special nets, so each kept wire is
first copied to a free wire of the block and attached to its net again after
the route. The router also crashed in ``dbITerm::setAccessPoint`` when it
computed pin access itself with the nets marked this way, so ``pin_access``
runs in the repair session, which saves ``placed.odb``, and the routing
session (``flow/eco_route.tcl``) uses ``detailed_route -no_pin_access``. A
third session, ``flow/extract.tcl``, extracts the routed database for the
repair, because extraction in the editing session drops the router's patches
(run F2).

Before and after
----------------

The DEF of each database was written before and after the round and the
routing of every net compared. Slack is the flow's own, at SS for setup and FF
for hold, from its extraction after routing.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - 
     - F3 placement, whole reroute (run F3)
     - F3 placement, this round
     - F5 placement, this round
   * - Before the round (setup / hold, ps)
     - 4.5 / 3.3
     - 4.5 / 3.3
     - 2.6 / 3.4
   * - Cells new or resized
     - 145
     - 145
     - 158
   * - Nets routed again
     - 50,426
     - 292
     - 319
   * - Nets whose routing is unchanged
     - none
     - 50,427
     - 50,281
   * - Detailed router violations left
     - 0
     - 0
     - 0
   * - Detailed routing time
     - 26 min
     - 1.5 min
     - 1.5 min
   * - After the round (setup / hold, ps)
     - 10.6 / 8.1
     - 9.7 / 8.4
     - 12.2 / 7.9

The whole round on F5's placement took about 11 minutes at 6 threads, most
of it in loading, pin access and the two extractions.

What sign-off found
------------------

These trials were not followed by sign-off, and the router's report of 0
violations turned out not to cover the kept wires. Run F7, the first clean
run with this round, failed LVS with 206 shorts and 14 opens, all on nets of
the round. The new nets were routed straight over wires of kept nets, for
example a VIA23 of a new hold buffer's net on the M2 wire of ``net7944`` at
1.809, 1.701 um. The router reads the wires of a special net but did not keep
its new wires clear of them, and it counts no violation against them. The
round therefore went back to routing the whole design again (commit
``d59f79b``), keeping the fix of the global route: every signal wire is
removed before ``global_route -start_incremental``, so each net counts once,
by its guide. Run F8 carries that round through sign-off.

Routing only the touched nets would need the kept wires as fixed shapes that
the router respects. Making the kept nets special does not do it, and the
flow's Tcl has no access to the wire shapes needed to turn them into special
wiring, so we did not take it further here.

The round as it stands
----------------------

The round of commit ``d59f79b`` removes every signal wire before the global
router starts and routes the whole design again. Its incremental global
route finished without overflow on both placements, and the detailed router
converged to 0 violations. The F5 placement's round is the one of run F8 (its
routing stage is the same); the F3 placement's was run directly on run F3's
routed database, with the scripts of the landed commit and 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - F3 placement
     - F5 placement (run F8)
   * - Before the round (setup / hold, ps)
     - 4.5 / 3.3
     - 2.6 / 3.4
   * - Cells new or resized
     - 160
     - 170
   * - Nets routed again
     - 50,590
     - 50,458
   * - Global route overflow
     - 0
     - 0
   * - Detailed router violations left
     - 0
     - 0
   * - After the round (setup / hold, ps)
     - 14.5 / 9.0
     - 10.5 / 8.6

Only F8's result went through sign-off (SIGNOFF PASS, LVS with 0 opens and 0
shorts). The F3 placement's result was not signed off.
