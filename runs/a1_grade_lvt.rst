A1: the 1 GHz grade with its logic in LVT
=========================================

Run A1 is the first implementation of the 1 GHz grade: release 1.1's RTL
exactly, release 1.0's floorplan and scripts, the 1,000 ps constraints, and
synthesis mapping the logic to LVT alone (``SYNTH_MAP_VT = L``). It ran as
``make GRADE=1ghz THREADS=8 views`` in the dev build, 88 minutes from
synthesis to views.

Synthesis
---------

A first try with ``SYNTH_VT = L`` stopped in elaboration, because the clock
gate wrapper instantiates the RVT ICG. With the RVT library read and only the
LVT files given to ABC, ABC failed with status B. ABC drops the first
liberty file of a list when it holds fewer than three cell classes, and the
LVT buffer and inverter file comes first, so the mapping had no buffer or
inverter at all. The release's mapping loses the same file, which is why its
netlist buffers in RVT alone (21 RVT and no LVT buffer or inverter cells in
its merged library). The grade's list puts the buffer file last.

.. code-block:: text

   release 1.1 at 1,111 ps:  Gates = 31056  Delay = 1157.28 ps   41,635 cells
   grade at 1,000 ps, LVT:   Gates = 32290  Delay =  917.38 ps   42,869 cells

Release 1.0's netlist from the changed script is the same, byte for byte.

Through the flow
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement (ideal clocks)
     - +20.6
     -
     - 49 endpoints repaired; the worst is ``col_tvalid``
   * - clock tree
     - -6.2
     - -0.3
     - queue read pointer to ``read_ts``; ``col_tready`` to the skid register
   * - global route
     - +0.5
     - -4.3
     - 211 setup endpoints repaired
   * - detailed route
     -
     -
     - 0 violations
   * - ECO round (extracted)
     - +12.6 before, +11.9 after
     - -1.2 before, +8.1 after
     - 296 hold buffers, every net routed again

The flow's timing uses the same seven-layer rules as sign-off. The placement
met every class of the plan at 1 GHz. The worst setup paths of the final
database are ``col_req_valid`` to ``collector.ready`` (+11.9 ps) and a lane
compute path (+15.4 ps). 167 of 49,460 placed cells are SLVT (0.3%).

Sign-off
--------

``signoff run signoff/bseg_1ghz.toml -D build=build/1ghz -j 6`` (30 minutes)
passed setup at SS (+15.4 ps, the lane compute cycle from ``read_data[16]`` to
``result_state[98]``) and failed hold and port skew, both on the collector's
port registers:

.. code-block:: text

   FAIL  slack        38 of 42 items passed, 627 s
     fail hold/func/TT: -0.008822 ns (at least 0), col_tready to collector.skid_data[42]$_DFFE_PP_/D; 7 of 21108 endpoints miss
     fail hold/func/FF: -0.022771 ns (at least 0), col_tready to collector.skid_data[42]$_DFFE_PP_/D; 89 of 21108 endpoints miss
   FAIL  clocks       14 of 16 items passed, 1113 s
     fail port_skew/func/SS/core_clk: 0.056437 ns (at most 0.05), collector.skid_data[17]$_DFFE_PP_/CLK at 0.3854, mean 0.329; 117 of 293 port registers over
     fail port_skew/func/TT/core_clk: 0.051011 ns (at most 0.05), collector.skid_valid$_SDFF_PP0_/CLK at 0.297, mean 0.246; 25 of 293 port registers over
   ERROR record       0 of 1 items passed, 0 s
     error run: runs/signoff.csv has no row for bseg_1ghz: run once with --record, and commit it
   SIGNOFF FAIL bseg_1ghz (not signed off): 26 passed; failed: slack, clocks, record

The bench on RTL and netlists, coverage (100% lines, 98.6% branches),
mutants (28 of 30, 20 of 20), equivalence, crossings, electrical, routing,
DRC in the default draw, LVS, grid and IR drop (1.86% at 93.2 mW) passed.
The record fails until a run with ``--record`` gives the grade its rows.

Every failing endpoint is a skid register behind ``col_tready``. Setup repair
had made that input path SLVT (a BUFx2, an OR2x6 and a BUFx6f), and the skid
registers are clocked 78 ps after the register that sign-off's FF session
counts the input delay from. The flow's round had read this hold as +16.4 ps.
Its session holds SS and FF, and the port budgets count from the register
nearest the clock mean at both corners. That register
(``list.ram_write_data[106]``) is clocked 42 ps from the SS mean and 44 ps
from the FF mean, while sign-off at FF counts from ``list.ram_write_data[115]``
at the FF mean:

.. code-block:: text

   means                       SS 329.0 ps   FF 195.3 ps
   list.ram_write_data[106]    SS 378.3 ps   FF 237.5 ps   (the flow's reference)
   list.ram_write_data[115]    SS 317.0 ps   FF 193.7 ps   (sign-off's at FF)

With the minimum input delays moved 43.8 ps earlier on the same reference pin,
the flow reads -27.5 ps on the same path, 4.7 ps below sign-off. The ECO
round of a grade now does that before it judges the routed design
(``ECO_HOLD_CORNER = FF``), and the skid paths have +66 ps of setup at SS in
sign-off to take the hold buffers. The release's round is unchanged.

The clock-slew check
--------------------

The clock trees of run A1 reach 163.1 ps at SS at the outputs of the three
histogram macro taps, each a BUFx4 driving a read and a write clock pin:

.. code-block:: text

   over SS func  macro_clock_tap_4/Y   162.6 ps
   over SS func  macro_clock_tap_5/Y   163.1 ps
   over SS func  macro_clock_tap_6/Y   162.7 ps
   FAIL clock slew SS func : 13328 clock-tree pins, worst 163.1 ps at macro_clock_tap_5/Y, 3 over 150 ps

The grade's constraints limit every clock-tree pin to 150 ps, and the taps
are BUFx8 from run A2 on. This run is also the failing input on which the
check was seen to fail. The next worst pins at SS are the root buffer's
input (147.2 ps, fed by the port's BUFx4 driver) and the histogram macros'
own clock pins (122.8 ps).

What this run did not show
--------------------------

Its finishing stages ran after the constraints had gained the clock-path
slew limit, which none of them acts on. The own checks other than the clock
slew and the SLVT share were not run on it. The run was not repeated from an
empty build folder.
