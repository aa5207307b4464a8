F9: the release bars on run F8's database
=========================================

Run F9 was ``signoff run signoff/bseg.toml --release -j 8`` at commit
``c4eefb0``, in the folder of run F8 after its own checks had passed. The flow
scripts of ``c4eefb0`` are those of F8's commit ``b7d7b7e``, so no stage was
stale. It took 20 minutes on 8 threads.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_packets_per_kilocycle=1000 synth_cells=41416 die_area_um2=51058 core_area_um2=50078 cell_area_um2=7699.8 wire_length_um=3.8795e+05 power_mw=83.922 period_ns=1.111 setup_slack_ns=0.016476 hold_slack_ns=0.006209 timed_endpoints=42524 exceptions=6 excepted_endpoints=16 max_delays_ns=1.111
   SIGNOFF PASS bseg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every figure agreed with the row of ``runs/signoff.csv`` that F8 wrote. The
static drop of the release run, with the workload's power and the macro
estimates of the specification:

.. code-block:: text

   drop/VDD  1.6776 % (at most 3), 11.7 mV at hist.histogram[1].ram.macro (96.534, 98.928)
   drop/VSS  1.6466 % (at most 3), 11.5 mV at hist.histogram[1].ram.macro (96.534, 98.928)

The track table and the layer audit of the same database are in the record of
run F8. The mutant check noted the two survivors of the default draw, 25 and
26, which the record of run B1 explains.

The lock group had nothing to compare, since the clone's parent folder holds
no lock. ``signoff/bseg.limits.toml`` is the locked file unchanged.

Release 1.0 was not named on this run. The release asks for ``make signoff``
from a fresh clone with an empty build folder, followed by this command, and
F8 reused the routing that run F7 had built from an empty folder at an earlier
commit. That run of about two and a half hours was not made, so the release
waits for it (``signoff/pending``, row ``release_from_empty``).
