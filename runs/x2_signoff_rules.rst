X2: sign-off on the seven-layer extraction rules
================================================

Sign-off extracted both releases with the kit's ten-layer rules file, which
OpenRCX reads wrongly on the seven-layer database (run X1). Each locked corner
now takes the flow's trimmed rules from a second ``[[corner]]`` entry of the
same name in ``signoff/bseg.toml`` and ``signoff/bseg_size_bins.toml``:

.. code-block:: toml

   [[corner]]
   name = "SS"
   rcx = "$build/tech/rcx_patterns.rules"

TT and FF are alike. Both files validate with it. We then judged both
releases again on their unchanged final databases (release 1.0 ``a4fa8ad7...``,
release 1.1 ``ad53f563...``) in the dev build, side by side on 7 threads each:

.. code-block:: text

   signoff run signoff/bseg.toml -D build=build/flow -j 7 --record --out build/signoff/x2_bseg
   signoff run signoff/bseg_size_bins.toml -D build=build/flow -j 7 --record --out build/signoff/x2_size_bins

Both took about 28 minutes and passed. The lock group now compares the lock,
which holds the grade's limits beside the release's.

.. code-block:: text

   SIGNOFF PASS bseg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bseg_size_bins: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The total wire capacitance rises from 59.86 to 62.59 pF on release 1.0 (63.03 pF
on release 1.1), as run X1 found with the flow's own extraction. Every timing
check still passes. The figures that moved, against run F12 on the kit's
rules:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 1.0, F12
     - 1.0, X2
     - 1.1, F12
     - 1.1, X2
   * - Setup slack, ``func`` at SS (ps)
     - +16.5
     - +10.5
     - +15.3
     - +10.1
   * - Setup slack of ``core_clk``, ``shift`` at SS (ps)
     - +5,510.9
     - +5,509.5
     - +5,510.8
     - +5,509.5
   * - Hold slack at FF / TT / SS (ps)
     - +6.2 / +13.6 / +18.7
     - +5.8 / +14.1 / +20.2
     - +6.5 / +13.6 / +18.4
     - +6.1 / +14.0 / +20.2
   * - Clock skew, port skew, clock slew (ps)
     - 72.3, 27.6, 39.5
     - 73.2, 28.7, 40.3
     - 72.3, 27.5, 39.5
     - 73.3, 28.6, 40.3
   * - Workload power at TT (mW)
     - 83.92
     - 83.99
     - 83.93
     - 84.00

The static drop (1.68% on VDD, 1.65% on VSS), coverage, mutants, DRC, LVS and
the floorplan figures did not move. ``--record`` renewed the rows of both
configurations in ``runs/signoff.csv``: the setup slack, hold slack and power
of each.

The setup slack of release 1.0 on the corrected parasitics, +10.5 ps, equals
the flow's own timing of the same database with the trimmed rules in run X1.
``make paths`` on this run's parasitics and constraints gave the worst path
of each class (``build/signoff/x2_bseg/paths_SS.txt``), which the plan of the
1 GHz grade starts from (specification, 1 GHz grade):

.. code-block:: text

   macro to register                99.3  hist.histogram[0].ram.macro -> hist.update_value[0][59]
   register to register             10.5  bank[3].lane.compute_gap_limit[0] -> bank[3].lane.result_state[69]
   register to macro                42.5  bank[1].queue.read_pointer[2] -> bank[1].flow_state.macro
   input to register                70.5  col_tready -> collector.ready
   register to output              105.6  collector.rst_n_sync -> col_tvalid
   axi_clk register to register   1384.7  csr.read_address[3] -> axil_rdata[2]
   core_clk to axi_clk             422.5  csr.hist_rsp_tag[1] -> axil_rdata[6]
   axi_clk to core_clk             332.5  bank[0].lane.threshold[120] -> bank[1].lane.read_threshold[17]

   port groups, max: md_ in 336.7 out 306.1, col_ in 70.5 out 105.6, axil_ in 791.3 out 891.3, scan_ in 419.3 out 297.6
   port groups, min: md_ in 16.4 out 123.6, col_ in 30.3 out 50.6, axil_ in 10.9 out 52.4, scan_ in 5.8 out 94.7

This run was made in the dev build, not from an empty folder. The databases
are the ones that run F12 rebuilt, byte for byte, from an empty folder.
