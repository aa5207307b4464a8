C1: clock tree at QUEUE_DEPTH 16
================================

The tree was built on the depth-16 placement of run P2 (database of 20:38,
``flow/cts.tcl``). The SRAM clock pins were taken off the tree builder's macro
tree and hung on the register tree, so that they arrive a little ahead of the
flops. The project's tap report:

.. code-block:: text

   flop mean arrival at SS: core_clk 387.1 ps, axi_clk 397.4 ps
   bank\[0\].flow_state.macro/clk                352.8 ps
   bank\[3\].flow_state.macro/clk                368.1 ps
   hist.histogram\[1\].ram.macro/rclk            340.1 ps
   pair\[1\].burst_list.low_half/clk             370.4 ps

The macros are clocked 17 to 47 ps before the flops' mean, against the plan's
40 ps, so the early tap of the review's hold finding is only partly reached
on the list macros.

.. code-block:: text

   Clock core_clk
     437.1 source latency ingress.packet_bank[0]$_DFF_P_/CLK ^
    -230.9 target latency bank[3].queue.entry[18].gate.gate/CLK ^
   ...
     236.2 setup skew

The 236 ps of reported skew is between a flop and a queue entry's clock gate,
whose output tree is counted separately; the flops' own spread was not
extracted in this run.

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold buffers
   * - tree and repair
     - -0.5
     - -7.0
     - 13

Repair stopped with ``RSZ-0064`` (unable to repair all hold checks within
margin), so hold at FF is left to the routing stage's repair, on global-route
parasitics. Hold was not checked at SS, and the ``shift`` mode was not
timed in this run.
