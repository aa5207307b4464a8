E2: corner spacing of the partial route repaired by line ends
=============================================================

Run E1 left 11 corner-spacing misses on M3 between wires of the partial route
and held wires, which the scratch router does not check against special
wiring. Run E2 adds a stage after the splice that finds them with the
router's checker and lengthens the routed line end at each, and judges the
result with ``signoff/bseg_size_bins.toml``. It ran in the build folder of runs
F11 and E1 on 8 threads, with the route of E1 unchanged (same inputs, so the
stage was not redone).

Cause
-----

All 11 misses are one case. A routed M3 wire ends on a VIA34 pad (17 nm
beyond the M4 track), and on the next M3 track, 18 nm to the side, a held wire
ends on a VIA23 pad (14 nm beyond the M2 track). Where an M4 track lies 33 nm
from an M2 track the two pads stop 2 nm apart along the track, so their
corners stand 18.1 nm apart, under the 20 nm of M3.S.6. From E1's final DEF:

.. code-block:: text

   _02823_ (held)                M3 ( 119349 37035 ) to ( 119349 37611 ), VIA23 at ( 119349 37611 ): top 37625
   eco_size_bins__29541_ (routed) VIA34 at ( 119313 37644 ), M3 up to 37881: bottom 37627

The router's checker, run on the spliced DEF with every net regular
(``drt::check_drc``), lists exactly the 11 corners that sign-off found, with
the same nets. It also lists 241 markers that the release's own DEF shows as
well (239 there), at the checker's tile edges and on single nets, which
sign-off leaves out, so the stage uses only corner markers between two nets
of which one is routed.

Repair
------

``eco/size_bins/line_ends.py`` finds the routed net's wire or via pad whose
end and side touch each marker, and adds a patch rectangle on the same track
that carries the end 9 nm past the held end (11 nm longer). The two ends then
run side by side at the normal 18 nm, where no corner rule applies. The held
wire is not touched. A first version wrote the patches as paths with zero
extensions: they reached the database, but the GDS had none of them (sign-off
LVS, ``gds/wires``: 11 missing), so they are now rectangles, as the router
writes its own patches.

.. code-block:: text

   line_ends: eco_size_bins__29541_ on M3 runs on to 37.616 past the corner at 119.3220 37.6250
   ...
   line_ends: 11 line ends lengthened

The checker on the repaired DEF listed none of the 11 corners and no marker
that the spliced DEF did not have (252 before, 241 after, by kind: corner
spacing 36 to 25, end-of-line keep-out 149, end-of-line spacing 31 and metal
spacing 36 unchanged). Nine markers on the repaired DEF name a routed net
alone, on ``net5857`` (M3) and ``eco_size_bins__29354_`` (M4), each between two
via pads that one wire of the net joins. Sign-off's routing check did not
report them in run E1, and they were not traced further.

Sign-off
--------

The whole ``signoff run signoff/bseg_size_bins.toml`` on the repaired
database took 34 min on 6 threads (beside an 8-thread flow run). Routing and
DRC found nothing: their only fails were the two rows of ``signoff/pending``
that named the corner misses, which the command asks to remove once nothing
fails under them. LVS passed with the patches in the GDS.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 318 s
   FAIL  routing      6 of 7 items passed, 1221 s
           fail pending/rules/Corner_Spacing/M3: nothing fails under the pending row bseg_size_bins:routing:rules/Corner_Spacing/M3: remove the row
   FAIL  drc          3 of 4 items passed, 2030 s
           fail pending/rule/M3.S.6: nothing fails under the pending row bseg_size_bins:drc:rule/M3.S.6: remove the row
           note: the deck ran on 104 of the die's 520 windows; --seed draws others
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL bseg_size_bins (not signed off): 27 passed; failed: routing, drc; open: record; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - E1 (partial route)
     - E2 (repaired)
   * - router violations
     - 11 (Corner_Spacing/M3)
     - 0
   * - M3.S.6 in the deck's windows
     - 9
     - 0
   * - LVS ``gds/wires``
     - pass
     - pass (11 missing with the path form)
   * - setup slack, SS ``func``
     - +15.3 ps
     - +15.3 ps
   * - hold slack, FF
     - +6.5 ps
     - +6.5 ps
   * - cells added, removed, moved
     - 92, 58, 0
     - 92, 58, 0
   * - nets rerouted
     - 246
     - 246
   * - wire length
     - 389,949 um
     - 389,949 um

The patches add 11 rectangles of 18 x 20 nm on M3, which sign-off counts as
no wire length, and slack and hold did not move at the figures' precision. The
rows ``routing`` and ``drc`` were then removed from ``signoff/pending``, and
the ``record`` row with them, since the clean run of release 1.1 writes the
record with ``--record`` (run F12).

What was not checked
--------------------

The repair handles only corner markers on a routed line end; any other marker
kind between a routed and a held net would pass through the stage unrepaired
and be left to sign-off. The stage itself judges nothing. Of the 11 repaired
corners, 9 lie in the DRC deck's 104 windows; the other two were checked only
by the router's checker in sign-off's routing group.
