A3: the 1 GHz grade with a compact clock tree
=============================================

Run A3 starts from run A1's placement (the same netlist and placed database,
rebuilt byte for byte in ``build/1ghz_a2``) and changes what A1's sign-off
showed at fault. It ran as ``make GRADE=1ghz BUILD=build/1ghz_a2 THREADS=8
views`` in the dev build.

Run A2 came first in the same folder, with BUFx8 macro taps and the 150 ps
clock-path limit alone. Its tree put the collector's port registers 84 ps
after the mean at SS on estimated parasitics, as A1's had, so we stopped it
in routing.

The clock tree
--------------

A1's level-six tree buffers stood near the middle of the die and drove leaf
buffers up to 113 um away (``clkbuf_6_41__f`` at x = 130.9 um to
``clkbuf_leaf_412`` at x = 243.6 um). Those leaf buffers saw slow edges and
took 76 ps, where a leaf near its driver takes about 30, and the collector's
registers behind them came late. We built trees on A1's placed database in
scratch sessions, estimated parasitics, no repair:

.. code-block:: text

   options                                              collector max - mean   all registers skew   tree buffers
   release's                                            +64.2 ps              120.8 ps             1513
   -distance_between_buffers 50                         +50.2 ps               89.3 ps             1489
   ... -balance_levels                                  +50.2 ps               89.3 ps             1489
   -sink_clustering_max_diameter 30 -distance_ ... 50   +31.0 ps               65.2 ps              975

The grade builds its tree with the last set. After repair and routing the
collector's registers lie 41.4 ps after the mean at SS and the tree's mean
insertion is 314.2 ps, against 329.0 in run A1 and 344.4 in the release.

The ECO round
-------------

The round now moves the minimum input delays onto sign-off's FF reference
register before it judges the routed design. On A3 the two-corner reference
happened to lie 9.9 ps before sign-off's, so the round saw more hold to
repair than sign-off would:

.. code-block:: text

   minimum input delays on axi_clk: -2.5 ps earlier, from axil_rdata[24]$_SDFF_PP0_/CLK at FF
   minimum input delays on core_clk: -9.9 ps earlier, from bank[1].lane.list_record[26]$_DFF_P_/CLK at FF
   before  setup 3.1 ps, hold -12.2 ps
   217 cells new or changed, 48769 nets routed again
   after   setup -35.4 ps, hold 3.7 ps

Hold repair put RVT HB4 delay cells (179 ps at SS) on the ``col_tready``
fanout, and the whole design routed again came out 35.4 ps short of setup on
those paths. A first sign-off of that database passed hold at every corner
and port skew, and failed setup alone:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 330 s
     fail setup/func/SS: -0.046302 ns (at least 0), col_tready to collector.skid_data[20]$_DFFE_PP_/D; 17 of 21108 endpoints miss
   PASS  clocks       16 of 16 items passed, 1035 s

A further full round would route everything again and move other paths. The
grade therefore ends with a flavor-swap stage (``flow/vt_swap.tcl``) on the
routed database: on the worst path, the cell with the longest stage goes to
the next faster flavor of the same footprint (RVT to LVT, LVT to SLVT) if
setup improves and the paths through it keep 10 ps of hold, until setup has
15 ps. Sign-off's SS session read these paths 10.9 ps worse than the flow, so
5 ps would not have been enough. No wire changes.

.. code-block:: text

   before  setup -35.4 ps, hold 3.7 ps
   hold9993     HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L, setup 7.6 ps
   hold9459     HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L, setup 8.2 ps
   hold9420     HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L, setup 9.0 ps
   place3117    BUFx6f_ASAP7_75t_R -> BUFx6f_ASAP7_75t_L, setup 10.4 ps
   hold9433     HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L, setup 12.1 ps
   hold9477     HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L, setup 14.2 ps
   hold5108     HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L, setup 15.6 ps
   after   setup 15.6 ps, hold 3.7 ps, 7 cells swapped

OpenROAD's own ``repair_timing -setup -sequence vt_swap -match_cell_footprint``
crashed (signal 11) on this database, which is why the stage is a script of
its own.

Through the flow
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement (A1's)
     - +20.6
     -
     - ideal clocks
   * - clock tree
     - -1.9
     - -13.3
     - 78 setup and 4,309 hold endpoints repaired
   * - global route
     - +0.4
     - +1.8
     - 117 setup and 345 hold endpoints repaired
   * - detailed route
     -
     -
     - 0 violations
   * - ECO round (extracted)
     - +3.1 before, -35.4 after
     - -12.2 before, +3.7 after
     - FF reference for the minimum input delays
   * - flavor swap
     - +15.6
     - +3.7
     - 7 cells

The final database has 48,107 placed cells, 134 of them SLVT (0.3%).

Sign-off
--------

``signoff run signoff/bseg_1ghz.toml -D build=build/1ghz_a2 -j 3 --record`` on
the swapped database:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 641 s
   PASS  slack        42 of 42 items passed, 645 s
   PASS  clocks       16 of 16 items passed, 1282 s
   PASS  mutants      2 of 2 items passed, 2583 s
   PASS  drc          3 of 3 items passed, 2594 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS bseg_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 43 minutes on 3 threads beside the DRC draws below. ``--record``
wrote the grade's rows into ``runs/signoff.csv``. Coverage is 100% of lines
and 98.6% of branches, the mutants 28 of 30 and 20 of 20, the workload
1,000 packets per 1,000 cycles and 90.6 mW at TT, and 0 DRC markers lie
beyond the rules that stock blocks break (35,227 in those) in the default
draw.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run A1
     - Run A3
   * - Setup slack, ``func`` at SS (ps)
     - +15.4
     - +4.7 (``col_tready`` to ``collector.skid_data[45]``)
   * - Setup slack, ``shift`` at SS (ps)
     -
     - +5,497.1
   * - Hold slack at FF / TT / SS (ps)
     - -22.8 / -8.8 / +1.6
     - +7.2 / +12.1 / +12.2
   * - Clock skew, port skew (ps)
     - 112.5, 56.4 (over 50)
     - 87.7, 41.4
   * - Static drop, VDD / VSS
     - 1.86% / 1.83%
     - 1.86% / 1.82%

The sign-off setup slack is 10.9 ps below the flow's +15.6 ps, as on the
database before the swap, where sign-off read -46.3 ps against the flow's
-35.4 ps.

Own checks
----------

``make GRADE=1ghz BUILD=build/1ghz_a2 THREADS=8 -k verify_grade`` (11 minutes):

.. code-block:: text

   PASS release outline, keep-out, pins and M7 straps: 0 of 342 differ from bseg.odb
   NOTE utilization: 53.23% of the core from the scan netlist, not held on the release's outline
   PASS reset X check (bseg.v): PASS 4040 checks over 408 cycles
   PASS scan shift (bseg.v, lengths 1383 1383 1383 1383 1383 1382 1382 401): PASS 8 chains
   PASS SLVT share 0.3% (134 of 48107 placed cells, limit 32%)
   PASS GDS layer audit: 39 layers, none on M8, M9 or V7 to V9 in bseg.gds
   FAIL clock slew SS func : 12254 clock-tree pins, worst 160.1 ps at clkbuf_regs_0_core_clk/A, 2 over 150 ps
   FAIL clock slew SS shift: 12254 clock-tree pins, worst 160.1 ps at clkbuf_regs_0_core_clk/A, 2 over 150 ps
   PASS clock slew TT func : 12254 clock-tree pins, worst 133.9 ps at clkbuf_regs_0_core_clk/A, 0 over 150 ps
   PASS clock slew FF func : 12254 clock-tree pins, worst 127.7 ps at clkbuf_leaf_114_core_clk_regs/A, 0 over 150 ps

The two pins over the limit are the inputs of the two root buffers, both on
the ``core_clk`` port net. The pin sits on the south edge at x = 44.1 um,
and the net runs to ``clkbuf_regs_0_core_clk`` at (128.0, 89.9) um and
``clkbuf_0_core_clk`` at (19.3, 95.9) um, driven by the port's BUFx4 of the
specification. The macro taps, the pins that failed in run A1, are under the
limit as BUFx8. A buffer at the clock pin, as the ``axi_clk`` pin already
has, would shorten the port net; that needs the tree, routing and ECO stages
again and was not done in this run.

The abstract LEF equals release 1.1's, VDD and VSS included (integration
notes, 1 GHz grade). The grid takes 14.1% of the M6 tracks and 6.3% of M7.

DRC draws
---------

The twelve further draws of ``make drc_draws`` (one thread each) were started
on this database beside the sign-off run and stopped after about 17 of the
104 windows of each, since at that rate a draw would have taken over an hour.
Three draws then ran alone, ``signoff run signoff/bseg_1ghz.toml --only drc
--seed N -j 5`` for seeds 2, 3 and 4, 11 to 12 minutes each, and passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 658 s
           note: 35824 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 683 s
           note: 37100 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 694 s
           note: 37329 markers lie in 17 rules that stock blocks break too, and are not judged

``scripts/drc_windows.py`` placed each draw's windows on the die's 26 x 20
grid from their clipped via shapes (it fails on a folder without windows):

.. code-block:: text

   drc windows: 207 of 520 checked (39.8%) by 4 draws

Any two draws share 45 to 56 windows, where independent draws of a fifth
would share about 21, so the draws are not uniform and the union grows
slowly. The 313 windows that no draw reached are listed in
``build/signoff/a3b_1ghz_drc_windows.txt``. The grade's layout is therefore
not shown clean beyond these 207 windows, short of the 90% planned.

What this run did not show
--------------------------

The DRC union above covers 39.8% of the die. The run
was made in the dev build, in ``build/1ghz_a2``, and not from an empty
folder.
