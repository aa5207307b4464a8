F11: make signoff with the proofs among the own checks
======================================================

Run F11 repeats the release run of F10 at commit ``1b1094c``, where
``make signoff`` also runs ``make formal`` (runs M7 and M8) after the
sign-off command. We cloned main into a new folder, pointed ``build`` at an
empty folder, and ran in that clone

.. code-block:: text

   make signoff THREADS=8 RECORD=--record
   signoff run signoff/bseg.toml --release -j 8 --out build/signoff/release

A first start at commit ``c057760`` (proofs of histogram 0 only) was stopped
during routing to run at the commit with the proofs of all three histograms.
The RTL, constraints and flow are those of release 1.0.

``make signoff`` took 2 h 46 min (9,946 s) on 8 threads and passed, against
1 h 36 min in F10. The own checks at its end took about 30 minutes, most of it
``make formal``. For its first two hours the machine also ran a CI job and
four more DRC draws on the F10 database (below).

Runs repeat exactly at a pinned thread count. The routed, ECO and final
databases are the same, byte for byte, as F10's (SHA-256 ``0bbae2d8...``,
``0f566faf...`` and ``a4fa8ad7...``), so every figure equals F10's and
``runs/signoff.csv`` did not change. The README's table stands as it is.

Sign-off
--------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1317 s
   PASS  mutants      2 of 2 items passed, 1492 s
   PASS  drc          3 of 3 items passed, 1520 s
           note: the deck ran on 104 of the die's 520 windows; --seed draws others
           note: 35306 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS bseg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: bench_packets_per_kilocycle=1000 synth_cells=41416 die_area_um2=51058 core_area_um2=50078 cell_area_um2=7699.8 wire_length_um=3.8795e+05 power_mw=83.922 period_ns=1.111 setup_slack_ns=0.016476 hold_slack_ns=0.006209 timed_endpoints=42524 exceptions=6 excepted_endpoints=16 max_delays_ns=1.111

The release run on the same database took 24 min (1,451 s) and passed:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bseg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

As in F10, the lock group had nothing to compare in the clone, whose parent
folder holds no lock, and ``signoff/bseg.limits.toml`` is the locked file
unchanged.

Own checks
----------

.. code-block:: text

   PASS outline: 257.634 x 198.180 um, ratio 1.3000
   PASS utilization: 52.99% of the core from the scan netlist
   PASS core_clk chain balance: lengths differ by 1
   PASS scan coverage: 10080 of 10080 scan flops in chains
   PASS routing layers: 7 in the stack, the top one M7
   PASS reset X check (bseg.v): PASS 4040 checks over 408 cycles
   PASS SLVT share 1.1% (545 of 49749 placed cells, limit 32%)
   PASS GDS layer audit: 39 layers, none on M8, M9 or V7 to V9 in bseg.gds
   PASS scan shift (bseg.v, lengths 1383 1383 1383 1383 1383 1382 1382 401): PASS 8 chains

All 54 lines of the floorplan, scan and netlist checks passed. ``make formal``
ran its 96 tasks in about 28 minutes beside them: 89 proofs passed (the lane
and collector pair, and 29 tasks for each histogram) and the 7 false twins
failed with a counterexample, as in run M8. The longest task was
``limits_h0`` (1,217 s).

.. code-block:: text

   [.../formal/limits_h2] DONE (PASS, rc=0)
   [.../formal/bound_h2] DONE (PASS, rc=0)
   [.../formal/false_prove] summary:   failed assertion histogram_carry._witness_.check_21762 at  step 4
   [.../formal/false_prove] DONE (FAIL, rc=2)

``signoff/pending`` is empty at this commit.

More DRC draws
--------------

The deck runs on a draw of 104 of the die's 520 windows. Beside this run we
drew four more on the release database of F10, which F11 reproduced byte for
byte (``signoff run --only drc --seed N -j 3``). All passed, with no marker
beyond the rules that stock blocks break:

.. code-block:: text

   seed 4   PASS  drc  3 of 3 items passed, 1438 s   37413 stock markers in 15 rules
   seed 5   PASS  drc  3 of 3 items passed, 1393 s   36616 stock markers in 14 rules
   seed 6   PASS  drc  3 of 3 items passed, 1558 s   36321 stock markers in 14 rules
   seed 7   PASS  drc  3 of 3 items passed, 1616 s   37012 stock markers in 15 rules

With the default draw and seeds 2 and 3 of run F10 that makes seven draws. We
did not measure how far they overlap, so the whole die has still not been
shown clean.

What this run did not change
----------------------------

Mutant 0 of the second draw survives (runs M5, M7). The ECO round still
routes the whole design again (run F6).
