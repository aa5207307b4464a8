P0: first placement at the real clock
=====================================

The first placement of the full design (``QUEUE_DEPTH`` = 12, LVT and RVT in
synthesis) missed setup at SS by 121 ps after timing repair. Every failing
endpoint was a bit of ``hist.update_value``, the add of a pending carry to a
histogram word just read from its macro. The timing repair log:

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -229.499 |   -43433.7 |    -9831.3 |    436 | hist.update_value\[1\]\[59\]$_DFF_P_/D
        final |       0 |     809 |       43 |      5 |    82 |    +0.0% | -121.487 |   -10772.7 |    -1335.0 |     28 | hist.update_value\[1\]\[59\]$_DFF_P_/D

The worst path ran from the macro's ``rdata_out`` (240 ps with the 10%
derate on the typical-only view, an estimate) through 40 alternating NAND3 and
NOR3 gates to bit 59, a ripple carry chain. Yosys lowers the carry of ``$alu``
to a ripple chain by default, and ABC's mapping script keeps that structure.

Fix: synthesis maps carry chains through Yosys's Kogge-Stone prefix network
(``-extra-map +/choices/kogge-stone.v``). No RTL change was needed.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - P0, ripple carries
     - -121.1
     - -1,331
     - 28
   * - P1, prefix carries
     - +21.3
     - 0
     - 0

The placed figures use ideal clocks. Hold was not judged at this stage.
