X1: the kit's extraction rules on the seven-metal database
==========================================================

Run X1 compared the two extractions of the release's final database
(``build/flow/final/bseg.odb``) net by net. Each OpenROAD session read the
database as ``flow/finish.tcl`` does, ran ``define_process_corner
-ext_model_index 0 X`` and then ``extract_parasitics -ext_model_file`` and
``write_spef`` once for every rules file in its list, on 2 threads and in
about 20 s per extraction. The rules variants were scratch copies outside the
repository. The extraction with the trimmed rules is identical to the
hand-off SPEF of the final stage, apart from its date line.

.. code-block:: text

   [INFO RCX-0435] Reading extraction model file kit.rules ...
   [INFO RCX-0045] Extract 50764 nets, 498157 rsegs, 498157 caps, 683370 ccs
   [INFO RCX-0435] Reading extraction model file trim.rules ...
   [INFO RCX-0045] Extract 50764 nets, 498157 rsegs, 498157 caps, 680782 ccs

The 133 tables of the trimmed file equal the kit's tables of the same names.
Over the 50,627 nets in the SPEF the total rises from 59.86 to 62.59 pF, the
ground part by 7.8% and the coupling part by 1.9%. The median net rises by
3.0%, and by 4.6% among the 12,376 nets with more than 5 um of wire. The
layer split came from each net's wire length per layer in the final DEF. Nets
with at least 95% of their wire on one layer show where it comes from:

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets
     - Median change of total
     - Median change of ground
   * - M2
     - 56
     - 0.0%
     - 0.0%
   * - M3
     - 574
     - +9.9%
     - +19.6%
   * - M4
     - 213
     - +1.3%
     - +3.3%
   * - M5
     - 136
     - +2.3%
     - +10.0%
   * - M6
     - 232
     - +0.2%
     - +0.9%

A least-squares fit of each net's difference against its wire length per
layer puts 2.09 of the 2.73 pF on M3 (R2 0.82).

Cause
-----

OpenRCX keeps the tables of a wire between a lower and an upper layer
(``Metal m OVER i UNDER k``) in one list per metal. A table's position in
that list is computed from the layer count of the rules file, but the lookup
computes it from the smaller of that count and the database's number of
routing layers, which is seven. With the trimmed file both counts are seven,
so every lookup finds the table of its own name. With the kit's file the
positions are laid out for ten layers and read for seven, so on M3 to M6
every context whose lower layer is M2 or above reads another table. A wire on
M3 over M2 with M6 as the nearest layer above reads the kit's empty ``Metal 3
OVER 1 UNDER 10``, and one between M2 and M4 reads ``Metal 3 OVER 1 UNDER
8``. Contexts over M1 and the tables of a single neighbour (``OVER``,
``UNDER``, ``DIAGUNDER``) do not depend on the count, which is why M2 and M7
do not change. The kit's file is therefore the one that is read wrongly on
this database. The trimmed file gives the right parasitics, and
``flow/trim_stack.py`` is not at fault.

Two variants showed the mechanism exactly. The kit's file with its 20
affected tables moved to the positions that a seven-layer lookup reads gives
a SPEF identical to the trimmed file's. The trimmed file holding, in every
``OVER i UNDER k`` table, the kit's table that a seven-layer lookup reads
gives a SPEF identical to the kit's. Further variants of the trimmed file,
each misread like the kit's in one metal or one table only, split the
difference:

.. list-table::
   :header-rows: 1

   * - Rules file read
     - Wire capacitance (pF)
     - Share of the difference (pF)
   * - Trimmed file
     - 62.59
     -
   * - Kit's file
     - 59.86
     - 2.73
   * - Kit's file, tables moved for seven layers
     - 62.59
     - 0
   * - Trimmed file, M3 read as the kit's
     - 60.21
     - 2.38
   * - Trimmed file, ``Metal 3 OVER 2 UNDER 6`` read as the empty table
     - 60.54
     - 2.05
   * - Trimmed file, ``Metal 3 OVER 2 UNDER 4`` read as ``OVER 1 UNDER 8``
     - 62.21
     - 0.38
   * - Trimmed file, M4 read as the kit's
     - 62.42
     - 0.17
   * - Trimmed file, M5 read as the kit's
     - 62.43
     - 0.16
   * - Trimmed file, M6 read as the kit's
     - 62.57
     - 0.02
   * - Kit's file with M7's tables against upper layers emptied
     - 59.86
     - 2.73

The last row rules out the top layer. M7 never reads a table with a layer
above it on this database, with either file.

Timing
------

The flow's own timing session (``load_checkpoint`` and the final stage's
constraints, propagated clocks) read each SPEF in turn:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Ground (pF)
     - Coupling, summed over nets (pF)
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - Kit's file
     - 27.10
     - 32.76
     - +16.5
     - +8.5
   * - Trimmed file
     - 29.21
     - 33.38
     - +10.5
     - +8.6

With the kit's file the flow's timing gives sign-off's setup figure of run F8
(+16.5 ps), and with the trimmed file it gives the final stage's own summary
(+10.5 ps). Sign-off extracts with the kit's file, so its parasitics on the
seven-metal database are 2.73 pF (4.4%) low and its setup slack is about 6 ps
optimistic. The design still meets setup with the correct parasitics.

Not checked
-----------

The mechanism was read in the OpenRCX source of the OpenROAD project, whose
stored version need not be the installed one. The installed tool's behaviour
was shown only by the identical SPEFs above. Sign-off was not run, and the
timing above covers the ``func`` mode with worst slack over both corners. No
field solver was run, so the tables are taken as right by their names. The
copy of the trimmed file with the layer count set to 10 was not run again.
