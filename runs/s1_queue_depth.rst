S1: first synthesis and the queue depth
=======================================

The plan set ``QUEUE_DEPTH`` after the first synthesis, to bring the placed
cell count nearest 50,000. We synthesized at the planned depth and at the top
of the range with the same script (``flow/synth.tcl``, LVT and RVT, prefix
carries):

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Cells
     - Flops
   * - 12
     - 39,403
     - 9,160
   * - 16
     - 41,427
     - 10,080

A step of depth costs about 500 cells, a quarter of the plan's estimate of
2,000, because a queue entry is 57 flops with a share of a read multiplexer
and one clock gate. The depth-12 netlist placed at 44,005 cells before the
clock tree (run P1). The tree, hold repair and post-tree timing repair add
more, so depth 12 would end near 47,500 placed cells and depth 16 near 49,500.
We set ``QUEUE_DEPTH`` = 16.

The depth-16 netlist then placed at 42,944 cells before the clock tree (run
P2), fewer than the depth-12 placement, because P2 used ABC's faster mapping
script (``noabc_speed``) where P1 used ``noabc_delay``. The estimate above
therefore mixed two scripts, and the final placed count of the routed design
is the check of the choice. With P2's figure, even depth 16 may end below
50,000, and no depth in range would come nearer.
