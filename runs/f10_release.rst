F10: release 1.0 from an empty build folder
===========================================

Run F10 is the release run. We cloned main at commit ``2d37df7`` into a new
folder, pointed ``build`` at an empty folder, and ran in that clone

.. code-block:: text

   make signoff THREADS=8 RECORD=--record
   signoff run signoff/bseg.toml --release -j 8 --out build/signoff/release

Every stage ran, from synthesis to the hand-off views. ``make signoff`` took
1 h 36 min (5,765 s) on 8 threads, and the release run 18 min (1,079 s), with
a proof job of about five solver processes on the other cores. Both passed,
and every own check passed, so release 1.0 is commit ``2d37df7``.

Runs repeat exactly at a pinned thread count. The routed database is the same,
byte for byte, as that of run F7, and the ECO and final databases are the
same as those of run F8 (SHA-256 ``0bbae2d8...`` for routing, ``0f566faf...``
for the ECO stage). Every figure below therefore equals F8's, and
``runs/signoff.csv`` did not change.

Sign-off
--------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 150 s
   PASS  slack        42 of 42 items passed, 99 s
   PASS  ir           2 of 2 items passed, 698 s
   PASS  mutants      2 of 2 items passed, 866 s
   PASS  drc          3 of 3 items passed, 906 s
           note: the deck ran on 104 of the die's 520 windows; --seed draws others
           note: 35306 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS bseg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The release run on the same database:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_packets_per_kilocycle=1000 synth_cells=41416 die_area_um2=51058 core_area_um2=50078 cell_area_um2=7699.8 wire_length_um=3.8795e+05 power_mw=83.922 period_ns=1.111 setup_slack_ns=0.016476 hold_slack_ns=0.006209 timed_endpoints=42524 exceptions=6 excepted_endpoints=16 max_delays_ns=1.111
   SIGNOFF PASS bseg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock group had nothing to compare in the clone, whose parent folder holds
no lock. ``signoff/bseg.limits.toml`` is the locked file unchanged, and the
same check passes in the project's own checkout.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - F10
   * - Setup slack, ``func`` at SS (ps)
     - +16.5 (``shift``: +5,510.9)
   * - Hold slack at FF / TT / SS (ps)
     - +6.2 / +13.6 / +18.7
   * - Clock skew at the registers, port skew, clock slew (ps)
     - 72.3, 27.6, 39.5
   * - Placed cells, cell area (um2)
     - 49,749, 7,699.8
   * - Die, utilization
     - 51,058 um2; 52.99% from the scan netlist, 55.5% final
   * - SLVT cells
     - 545 (1.1%)
   * - Workload power at TT (mW)
     - 83.9
   * - Static drop, VDD / VSS
     - 1.68% / 1.65%
   * - Coverage, mutants
     - 100% lines, 98.6% branches; 28 of 30, 20 of 20 control
   * - LVS, router, DRC
     - 0 opens, 0 shorts; 0 router violations; 0 markers beyond stock rules

Own checks
----------

.. code-block:: text

   PASS utilization: 52.99% of the core from the scan netlist
   PASS keep-out wires on M1 to M4: 0 shapes
   PASS pin edges: md_ west, col_ east below the keep-out, the rest south; 0 misplaced
   PASS core_clk chain balance: lengths differ by 1
   PASS scan coverage: 10080 of 10080 scan flops in chains
   PASS routing layers: 7 in the stack, the top one M7
   PASS reset X check (bseg.v): PASS 4040 checks over 408 cycles
   PASS scan shift (bseg.v, lengths 1383 1383 1383 1383 1383 1382 1382 401): PASS 8 chains
   PASS SLVT share 1.1% (545 of 49749 placed cells, limit 32%)
   PASS GDS layer audit: 39 layers, none on M8, M9 or V7 to V9 in bseg.gds

All 53 lines of the floorplan and scan target check passed. The layer audit of
``bseg.gds``, in part (layer, GDS layer and datatype, shapes):

.. code-block:: text

   M5               50/0       8722
   M5.PIN         50/251        127
   M6               60/0       2234
   V6               65/0          7
   M7               70/0        192
   M7.PIN         70/251         24

The grid track table of the final database (``grid_tracks.txt``):

.. code-block:: text

   layer    tracks    taken    share limit
   M6         3063      432    14.1% 30%
   M7         3992      252     6.3% 30%

The static drop of sign-off, fed over the 12 M7 strap pins of each rail, with
the workload's power and the macro power estimates of the specification:

.. code-block:: text

   drop/VDD  1.6776 % (at most 3), 11.7 mV at hist.histogram[1].ram.macro (96.534, 98.928)
   drop/VSS  1.6466 % (at most 3), 11.5 mV at hist.histogram[1].ram.macro (96.534, 98.928)

Port groups and hand-off views
------------------------------

``make paths`` (``scripts/path_report.tcl``, from commit ``b99e71a``) gave
the worst slack of each port group in ``func`` on sign-off's parasitics and
constraints, and the same report with the hand-off SPEF and SDC:

.. code-block:: text

   sign-off, SS max          hand-off views, SS max
   md_      in    339.6  out    308.4      md_      in    336.7  out    306.1
   col_     in     71.9  out    106.9      col_     in     70.5  out    105.6
   axil_    in    793.7  out    892.4      axil_    in    791.3  out    891.3
   scan_    in    420.0  out    303.1      scan_    in    419.3  out    297.6
   sign-off, FF min          hand-off views, FF min
   md_      in     16.9  out    122.1      md_      in     20.9  out    119.1
   col_     in     30.1  out     50.6      col_     in     34.8  out     46.1
   axil_    in     10.5  out     52.3      axil_    in     10.5  out     52.8
   scan_    in      6.2  out     93.2      scan_    in     10.3  out     90.2

Over all paths the hand-off views give +10.5 ps of setup at SS and +9.0 ps of
hold at FF, against sign-off's +16.5 and +6.2 ps. The integration notes carry
these figures and the Liberty models' port arcs of this run.

What this run did not show
--------------------------

The sign-off DRC deck ran on a draw of 104 of the die's 520 windows, as in
every earlier run. Two further draws on the release database, ``signoff run
--only drc --seed 2`` and ``--seed 3`` (4 threads each, about 15 minutes),
also passed, with 0 markers beyond the rules that stock blocks break (36,781
and 37,681 markers in 14 such rules). We did not measure how far the three
draws overlap, so the whole die has not been shown clean.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 891 s
           note: the deck ran on 104 of the die's 520 windows; --seed draws others
           note: 36781 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 875 s
           note: the deck ran on 104 of the die's 520 windows; --seed draws others
           note: 37681 markers lie in 14 rules that stock blocks break too, and are not judged
 The proof of the histogram's pending-carry bound (``signoff/pending``,
row ``formal_histogram``) is not part of sign-off and is recorded in run M6.
The ECO round still routes the whole design again (run F6).
