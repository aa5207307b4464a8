T2: scan_en timed in the shift mode
===================================

The flow leaves ``scan_en`` free for hold repair and removes its setup check
with ``set_false_path -setup -from [get_ports scan_en]``, whose comment said
that the shift mode checks it. It did not. ``bseg_shift.sdc`` held
``scan_en`` at 1 by case analysis and ``bseg_func.sdc`` holds it at 0, so in
sign-off no path from ``scan_en`` was timed in either mode. That left the
``scan_en`` tree to 10,080 SE pins and the test enables of 80 clock gates
unchecked, and the 4,000 ps input delay of ``scan_en`` in the shift
constraints acted on nothing.

Fix
---

Commit ``618d6e0`` drops the case analysis from ``bseg_shift.sdc`` and from
the grade's ``bseg_1ghz_shift.sdc``. The shift mode now times the switch of
``scan_en`` at the 10 ns shift clock with its 4 ns input budget, setup at SS
and hold at FF, and the capture paths through D as well. The false path in
the flow is unchanged, and its comment now says what is true. The 400 ps
input delay of ``scan_en`` in ``bseg_func.sdc`` still serves the flow's hold
repair only, since sign-off's ``func`` mode holds the pin at 0.

``make scan_en_paths`` (``scripts/scan_en_paths.tcl``, commit ``a749c43``)
traces the ``scan_en`` net through its buffers to every sink and reads one
path to each sink from the sign-off run's parasitics and effective shift
constraints. It fails when a sink has no path or a slack is negative.
``make signoff`` runs it after both sign-offs. On a copy of the FF
constraints with ``set_case_analysis 1 [get_ports scan_en]`` appended it
failed, as it should:

.. code-block:: text

   FAIL scan_en FF hold: 10080 SE pins of scan flops, 80 clock-gate test enables, 0 other, 10160 untimed, no path

Its first version missed 10,127 of the sinks, because the database and the
timer escape brackets in names differently. It now compares names without
the escapes.

Rebuild
-------

The comment change in ``flow/common.tcl`` is an input of every OpenROAD
stage, so we rebuilt both releases from an empty build folder at commit
``72f3434`` on a new machine, with ``make -j 2 views eco_views THREADS=8``
(about 1 h 40 min). The final databases are the same, byte for byte, as those
of runs F11, F12 and X2:

.. code-block:: text

   a4fa8ad7eb7957f11c4a38b895f8a758c3bc67c2557fbb662b2f2704bb25ccf9  build/flow/final/bseg.odb
   ad53f563ac47f90b200a4697e8cfe43338549c526425c1eec8bbbf3c3bd4c2d7  build/flow/size_bins/final/bseg.odb

The layout is therefore unchanged. No ECO or metal change was needed, and the
ECO of release 1.1 still applies as it was.

Sign-off
--------

Both releases were judged side by side on 4 threads each, with
``--record``, beside the own checks (``make -k -j 3 check_floorplan
verify_netlist verify_gds verify_size_bins THREADS=8``, all passing):

.. code-block:: text

   signoff run signoff/bseg.toml -D build=build/flow -j 4 --record --out build/signoff/flow
   signoff run signoff/bseg_size_bins.toml -D build=build/flow -j 4 --record --out build/signoff/flow_size_bins

   SIGNOFF PASS bseg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bseg_size_bins: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   port_skew/shift/SS/core_clk: 0.036751 ns (at most 0.5), bank[3].queue.entry[18].word[2]$_DFF_P_/CLK at 0.3077, mean 0.3444; 0 of 9680 port registers over

Then ``make scan_en_paths THREADS=8`` on both sign-off runs:

.. code-block:: text

   flow: PASS scan_en SS setup: 10080 SE pins of scan flops, 80 clock-gate test enables, 0 other, 0 untimed, worst +2570.6 ps at bank[3].queue.entry[1].word[34]$_DFF_P_/SE
   flow: PASS scan_en FF hold: 10080 SE pins of scan flops, 80 clock-gate test enables, 0 other, 0 untimed, worst +31.2 ps at bank[0].lane.read_data[5]$_DFF_P_/SE
   flow_size_bins: PASS scan_en SS setup: 10080 SE pins of scan flops, 80 clock-gate test enables, 0 other, 0 untimed, worst +2568.0 ps at bank[3].queue.entry[1].word[34]$_DFF_P_/SE
   flow_size_bins: PASS scan_en FF hold: 10080 SE pins of scan flops, 80 clock-gate test enables, 0 other, 0 untimed, worst +31.4 ps at bank[0].lane.read_data[5]$_DFF_P_/SE

Before and after, release 1.0 (before: run X2):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - X2
     - T2
   * - ``scan_en`` sinks timed in sign-off
     - 0
     - 10,160
   * - Timed endpoints, exceptions (sign-off figures)
     - 42,524, 6
     - 52,684, 5
   * - Setup slack of ``core_clk``, ``shift`` at SS (ps)
     - +5,509.5
     - +2,570.6 (``scan_en``)
   * - ``scan_en`` hold slack, ``shift`` at FF (ps)
     - not timed
     - +31.2
   * - Hold slack at FF, both modes (ps)
     - +5.8
     - +5.8
   * - Port skew, ``func`` / ``shift`` at SS (ps)
     - 28.7 / not recorded
     - 28.7 / 36.8 (9,680 port registers)
   * - Setup slack, ``func`` at SS (ps)
     - +10.5
     - +10.5

Release 1.1 moved alike: 52,684 timed endpoints and 5 exceptions, ``core_clk``
setup in ``shift`` +2,568.0 ps (``scan_en``), ``scan_en`` hold +31.4 ps at
FF, port skew 36.8 ps in ``shift``, and its ``func`` figures (+10.1 ps setup,
+6.1 ps hold at FF) as in run X2. ``--record`` renewed the rows of both
releases in ``runs/signoff.csv``.

What we found and what was not run
----------------------------------

The slowest ``scan_en`` path runs through a chain of 19 BUFx5 behind a delay
cell and a BUFx16f, 21 cells deep, with 3.3 ns of insertion delay at SS. The
placement-stage repair built it so, because the flow's false path gives
``scan_en`` no setup target. It meets the 10 ns shift clock with 2.57 ns to
spare, but a faster shift clock would need a balanced tree. The layout was
not changed for it.

The 1 GHz grade was not rebuilt or judged again. Its shift constraints lost
the same case analysis, so its rows in ``runs/signoff.csv`` and the figures
of run A3 predate this change. ``make formal`` was not run again, since no
RTL changed. The whole ``make signoff`` was not run; its parts were run by
hand as above.
