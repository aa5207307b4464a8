A4: the 1 GHz grade with a buffer at the core_clk pin
=====================================================

Run A3 passed sign-off at 1.000 ns, but the grade's own clock-slew check
failed at SS in both modes, on the two root buffers of the ``core_clk``
tree:

.. code-block:: text

   FAIL clock slew SS func : 12254 clock-tree pins, worst 160.1 ps at clkbuf_regs_0_core_clk/A, 2 over 150 ps
   FAIL clock slew SS shift: 12254 clock-tree pins, worst 160.1 ps at clkbuf_regs_0_core_clk/A, 2 over 150 ps

These are the misses ``bseg_1ghz:electrical:slew/func/SS`` and
``bseg_1ghz:electrical:slew/shift/SS`` (``clkbuf_regs_0_core_clk/A``
160.1 ps, ``clkbuf_0_core_clk/A`` 151.0 ps, limit 150 ps). Sign-off's own
slew check does not see them, since it judges the Liberty limits. The tree
builder places the two root buffers near the middle of their sinks, at
(128.0, 89.9) and (19.3, 95.9) um, and the pin sits on the south edge at
x = 44.1 um. The chip's ``BUFx4_ASAP7_75t_R``, the constraints' driving cell,
drove that whole net. Run A4 was built in ``build/1ghz``, a new build folder,
with the files of commit ``7d9f4a3``.

Buffer ahead of the tree
------------------------

We first put a ``BUFx16f_ASAP7_75t_L`` at the pin in a stage between
placement and the tree. The tree builder then took the buffer's output as
the clock's root net and no longer moved the clock gates next to their
registers. Bank 1's gates stayed at x = 61 to 63 um, 40 um from their trees
at x = 22 to 24 um, and the tree builder added 19 delay buffers where it had
added 9. On estimated parasitics at the tree stage:

.. code-block:: text

   clkbuf_0_bank\[1\].queue.entry\[15\].gate.gated_clk/A   169.4 ps   (gate at 63.3 um, tree root at 23.1 um)
   clkbuf_0_bank\[1\].queue.entry\[7\].gate.gated_clk/A    160.4 ps
   ... 15 gated-tree roots of bank 1 over 150 ps

On the same placement without the buffer, the gates were moved to
x = 24.2 um and those roots stayed under 121 ps. We dropped this version at
the tree stage.

Buffer after the tree
---------------------

``flow/cts.tcl`` now inserts ``CLOCK_ROOT_BUFFER`` at the ``core_clk`` pin
right after ``clock_tree_synthesis``, 2 um inside the core, and gives the new
root net the root's double-spacing rule. The grade sets it to
``BUFx16f_ASAP7_75t_L`` in ``grades/1ghz/config.mk``; the releases leave it
unset. The tree itself is A3's: the same 9 delay buffers, the same clock
gate moves, and the macro taps and ``axi_clk`` delay stages chosen after the
buffer. At the tree stage, on estimated parasitics:

.. code-block:: text

   without the buffer (A3's tree)   clkbuf_regs_0_core_clk/A 233.0 ps   clkbuf_0_core_clk/A 214.5 ps
   with the buffer                  clkbuf_regs_0_core_clk/A 159.5 ps   clkbuf_0_core_clk/A 136.5 ps

The estimate reads this net about 45% high: A3's 233.0 ps came out at
160.1 ps routed.

The buffer also makes ``core_clk`` faster at its root, so its mean register
arrival at SS fell from 366.0 to 343.1 ps at the tree stage. The ``axi_clk``
loop still added 7 delay stages, and its mean lands 23.4 ps after
``core_clk``'s at SS and 21.6 ps before it at FF, where A3's means were within
1 ps at SS. The loop reads each stage before legalization moves the delay
buffers apart. With the last stage taken out of the final tree, ``axi_clk``'s
mean is 335.1 ps, 8.0 ps before ``core_clk``'s, so the loop must have read
that stage more than 10 ps early. Hold repair covered the paths between the
clocks (below).

The flavor swap
---------------

The first database of this run, swapped as in A3, had +15.4 ps of setup in
the swap session and -0.4 ps in sign-off:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 147 s
     fail setup/func/SS: -0.000439 ns (at least 0), col_tready to col_tdata[39]$_DFFE_PP_/D; 1 of 21108 endpoints miss, by 0.000439 ns in all

Sign-off counted ``col_tready``'s 550 ps budget from
``bank[1].lane.result_state[77]$_DFFE_PP_/CLK``, the register nearest the SS
mean, and the two-corner swap session from a register 16.0 ps earlier. The
ECO round's move of the minimum input delays onto sign-off's FF register is
now a procedure in ``flow/port_reference.tcl``, and the swap stage uses it to
take the maximum input delays from sign-off's SS register:

.. code-block:: text

   maximum input delays on core_clk: -16.0 ps earlier, from bank[1].lane.result_state[77]$_DFFE_PP_/CLK at SS
   before  setup -12.9 ps, hold 3.8 ps
   ...
   after   setup 16.4 ps, hold 3.8 ps, 13 cells swapped

All 13 swaps are ``HB4xp67`` hold cells from RVT to LVT. Sign-off then read
+16.6 ps. The ECO round gave the
same database as before the move, and the releases never take it.

Through the flow
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement
     - +20.6
     -
     - ideal clocks, as run A3
   * - clock tree
     - -1.6
     - -13.3
     - 72 setup and 4,323 hold endpoints repaired
   * - global route
     - 0.0
     - -12.9
     - 94 setup and 347 hold endpoints repaired
   * - detailed route
     -
     -
     - 0 violations
   * - ECO round (extracted)
     - +4.3 before, +3.1 after
     - -8.0 before, +3.8 after
     - 244 cells new or changed
   * - flavor swap
     - -12.9 before, +16.4 after
     - +3.8
     - SS reference for the maximum input delays, 13 cells

The global route's hold miss, ``bank[1].lane.read_threshold[0]`` from the
``axi_clk`` threshold registers, was repaired by the ECO round. The final
database has 48,153 placed cells, 132 of them SLVT (0.3%).

The clock slew
--------------

``make GRADE=1ghz -k -j 3 verify_grade THREADS=8`` on the final database:

.. code-block:: text

   PASS clock slew SS func : 12256 clock-tree pins, worst 129.8 ps at clkbuf_regs_0_core_clk/A, 0 over 150 ps
   PASS clock slew SS shift: 12256 clock-tree pins, worst 129.8 ps at clkbuf_regs_0_core_clk/A, 0 over 150 ps
   PASS clock slew TT func : 12256 clock-tree pins, worst 127.2 ps at clkbuf_regs_0_core_clk/A, 0 over 150 ps
   PASS clock slew TT shift: 12256 clock-tree pins, worst 127.2 ps at clkbuf_regs_0_core_clk/A, 0 over 150 ps
   PASS clock slew FF func : 12256 clock-tree pins, worst 127.1 ps at clkbuf_regs_0_core_clk/A, 0 over 150 ps
   PASS clock slew FF shift: 12256 clock-tree pins, worst 127.1 ps at clkbuf_regs_0_core_clk/A, 0 over 150 ps

At SS, on the final parasitics (a session of our own with the check's reads):

.. code-block:: text

   core_clock_root/A            slew 19.4 ps
   core_clock_root/Y            slew 14.7 ps
   clkbuf_regs_0_core_clk/A     slew 129.8 ps
   clkbuf_0_core_clk/A          slew 101.7 ps

The worst pin is still the register tree's root buffer, 84 um east and 90 um
north of the pin, and the wire to it sets most of its edge: it reads
127.1 ps at FF, nearly as much as at SS.

The other own checks passed as in run A3: the outline, keep-out, pins and M7
straps equal release 1.1's (0 of 342 differ), the four-state reset check
(4,040 checks over 408 cycles), scan shift through all 8 chains, the SLVT
share, the GDS layer audit, and the grid's 14.1% of the M6 tracks and 6.3%
of M7. The histogram proofs were not run again, since the RTL is A3's.

Sign-off
--------

``signoff run signoff/bseg_1ghz.toml -D build=build/1ghz -j 8 --record``,
beside the own checks:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 144 s
   PASS  slack        42 of 42 items passed, 146 s
   PASS  clocks       16 of 16 items passed, 364 s
   PASS  ir           2 of 2 items passed, 956 s
   PASS  mutants      2 of 2 items passed, 1066 s
   PASS  drc          3 of 3 items passed, 1088 s
   SIGNOFF PASS bseg_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It is the grade's first run with the ``shift`` constraints of run T2, which
time ``scan_en``: 52,684 endpoints timed, where A3 had 42,524, and 5 timing
exceptions, where A3 had 6. ``--record`` renewed the grade's rows in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run A3
     - Run A4
   * - Own clock slew, worst pin at SS (ps)
     - 160.1 (2 pins over 150)
     - 129.8
   * - Own clock slew, worst pin at TT / FF (ps)
     - 133.9 / 127.7
     - 127.2 / 127.1
   * - Setup slack, ``func`` at SS (ps)
     - +4.7
     - +16.6 (``col_tready`` to ``collector.skid_data[84]``)
   * - Setup slack, ``shift`` at SS (ps)
     - +5,497.1 (``scan_en`` untimed)
     - +3,186.8 (``scan_en`` to the SE pins)
   * - Hold slack at FF / TT / SS (ps)
     - +7.2 / +12.1 / +12.2
     - +7.4 / +13.7 / +13.4
   * - Clock skew, port skew in ``func`` (ps)
     - 87.7, 41.4
     - 81.2, 34.0
   * - Mean register arrival at SS, ``core_clk`` / ``axi_clk`` (ps)
     -
     - 310.8 / 340.4 (198.0 / 183.8 at FF)
   * - Static drop, VDD / VSS
     - 1.86% / 1.82%
     - 1.86% / 1.82%
   * - Placed cells, SLVT
     - 48,107, 134
     - 48,153, 132

The releases
------------

Both changes touch scripts that the releases run, so release 1.0 and the ECO
of release 1.1 were rebuilt in a new build folder beside the grade (``make
eco_views THREADS=8``), and release 1.0's ECO round ran again after the
second change. Both final databases are the same, byte for byte, as
those of runs T2 and B1:

.. code-block:: text

   a4fa8ad7eb7957f11c4a38b895f8a758c3bc67c2557fbb662b2f2704bb25ccf9  build/flow/final/bseg.odb
   ad53f563ac47f90b200a4697e8cfe43338549c526425c1eec8bbbf3c3bd4c2d7  build/flow/size_bins/final/bseg.odb

Their sign-off was therefore not run again.

What this run did not show
--------------------------

Only sign-off's default DRC draw (104 of 520 windows) was run on this
database. The grade was built in a new build folder, but its stages were
redone as the scripts changed during the run, so no single ``make`` built it
from an empty folder. The ``axi_clk`` tree lands 29.6 ps after ``core_clk``
at SS in sign-off and 14.2 ps before it at FF, against the loop's 10 ps aim.
The grade's views were written, and the abstract LEF still equals release
1.1's, but its port slack at the Liberty level was not compared again.
