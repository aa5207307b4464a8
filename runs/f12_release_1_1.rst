F12: release 1.1 from an empty build folder
===========================================

Run F12 is the release run of release 1.1 at commit ``86843a4``, the first
commit with the corner repair of run E2 and an empty ``signoff/pending``. We
cloned main into a new folder, pointed ``build`` at an empty folder, and ran in
that clone

.. code-block:: text

   make signoff THREADS=8 RECORD=--record
   signoff run signoff/bseg_size_bins.toml --release -j 12 --out build/signoff/release_size_bins

``make signoff`` built release 1.0 from synthesis to GDS and hand-off views,
then the ECO stages of release 1.1 on its final database, judged both
configurations side by side on 4 threads each, and ran the own checks and
``make formal`` beside them. It took 3 h 13 min (11,595 s) and passed. In its
first hour the machine also ran ``make formal_size_bins`` (run M10, 33 min on
5 threads) and a CI job (21 min on 4 threads).

Release 1.0's final database is the same, byte for byte, as that of runs F10
and F11 (SHA-256 ``a4fa8ad7...``), so ``make`` still rebuilds it. Release
1.1's repaired DEF and final database equal those of run E2 (``643e24fc...``
and ``ad53f563...``), so its figures are E2's.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS bseg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   PASS  frozen       7 of 7 items passed, 203 s
           note: placement: frozen.except allows 58 changes
   PASS  lvs          7 of 7 items passed, 302 s
   PASS  equiv        6 of 6 items passed, 534 s
   PASS  slack        42 of 42 items passed, 1117 s
   PASS  routing      6 of 6 items passed, 2031 s
   PASS  mutants      2 of 2 items passed, 3274 s
   PASS  drc          3 of 3 items passed, 3298 s
           note: the deck ran on 104 of the die's 520 windows; --seed draws others
           note: 35383 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  goals        7 of 7 items passed, 0 s
   figures: bench_packets_per_kilocycle=1000 synth_cells=41624 die_area_um2=51058 core_area_um2=50078 cell_area_um2=7702.2 wire_length_um=3.8995e+05 power_mw=83.93 period_ns=1.111 setup_slack_ns=0.015266 hold_slack_ns=0.00648 timed_endpoints=42524 exceptions=6 excepted_endpoints=16 max_delays_ns=1.111
   SIGNOFF PASS bseg_size_bins: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``--record`` wrote the rows of both configurations to ``runs/signoff.csv``;
those of ``bseg`` did not change. The release run of the ECO configuration
compared the figures with the new rows:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1069 s
   PASS  mutants      2 of 2 items passed, 1104 s
   PASS  ir           2 of 2 items passed, 1166 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bseg_size_bins: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

It took 19 min 37 s on 12 threads with the machine otherwise idle.

As in runs F10 and F11, the lock group had nothing to compare in the clone,
whose parent folder holds no lock. Both limits files are the locked file
unchanged (``signoff/bseg_size_bins.toml`` includes ``bseg.limits.toml``).
The release run of ``signoff/bseg.toml`` was not repeated; release 1.0's
database did not change.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0 (F10, F12)
     - Release 1.1 (F12)
   * - Setup slack, ``func`` at SS (ps)
     - +16.5
     - +15.3
   * - Worst setup slack of ``core_clk``, ``shift`` at SS (ps)
     - +5,510.9
     - +5,510.8
   * - Hold slack at FF / TT / SS (ps)
     - +6.2 / +13.6 / +18.7
     - +6.5 / +13.6 / +18.4
   * - Clock skew, port skew, clock slew (ps)
     - 72.3, 27.6, 39.5
     - 72.3, 27.5, 39.5
   * - Placed cells, cell area (um2)
     - 49,749, 7,699.8
     - 49,783, 7,702.2
   * - Cells added, removed, moved; nets rerouted
     -
     - 92, 58, 0; 246
   * - Workload power at TT (mW)
     - 83.9
     - 83.9
   * - Static drop, VDD / VSS
     - 1.68% / 1.65%
     - 1.68% / 1.65%
   * - Coverage (lines, branches), mutants (all, control)
     - 100%, 98.6%; 28 of 30, 20 of 20
     - 100%, 98.6%; 28 of 30, 20 of 20
   * - Router violations, DRC beyond stock rules, LVS
     - 0, 0, 0 opens and 0 shorts
     - 0, 0, 0 opens and 0 shorts

The two surviving mutants of the patched design are survivors 25 and 26 of the
default draw, the same as release 1.0's (run M5).

Own checks
----------

Every own check passed on both final databases. On release 1.1's:

.. code-block:: text

   PASS utilization: 52.99% of the core from the scan netlist
   PASS pin edges: md_ west, col_ east below the keep-out, the rest south; 0 misplaced
   PASS core_clk chain balance: lengths differ by 1
   PASS scan coverage: 10080 of 10080 scan flops in chains
   PASS reset X check (bseg.v): PASS 4040 checks over 408 cycles
   PASS scan shift (bseg.v, lengths 1383 1383 1383 1383 1383 1382 1382 401): PASS 8 chains
   PASS SLVT share 1.1% (545 of 49783 placed cells, limit 32%)
   M6         3063      432    14.1% 30%
   M7         3992      252     6.3% 30%
   PASS GDS layer audit: 39 layers, none on M8, M9 or V7 to V9 in bseg.gds

``make formal`` proved its 89 tasks and its 9 false twins and the two tasks
with mutant 0's flush order failed as they must. It proves release 1.0's RTL;
the same histogram proofs on the patched RTL are run M10, outside ``make
signoff``.

The abstract LEFs of the two releases compare equal (outline, 338 pins and
obstructions), and the Liberty models move by at most 4.0 ps, on the AXI4-Lite
and scan ports (integration notes, Release 1.1).

What was not checked
--------------------

The DRC deck ran on the same draw of 104 of the die's 520 windows as every
earlier run, so the whole die has not been shown clean. Two of the 11 corners
repaired in run E2 lie outside those windows and were checked only by the
router's checker.

The GDS of this run has the same size as run E2's, and all 1,212 bytes in
which they differ lie in the date fields of the library and structure
headers.
