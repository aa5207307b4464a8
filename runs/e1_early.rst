E1: early sign-off of the placed database
=========================================

``signoff run signoff/bseg.toml --early build/flow/place/bseg.odb`` on the
depth-16 placement of run P2, with ideal clocks and no parasitics:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 8 s
   PASS  constrained  19 of 19 items passed, 68 s
   PASS  exceptions   3 of 3 items passed, 68 s
   PASS  sdc          21 of 21 items passed, 68 s
   figures: timed_endpoints=42524 exceptions=6 excepted_endpoints=16 max_delays_ns=1.111
   SIGNOFF PARTIAL bseg (not signed off): 5 passed

The floorplan and scan target check (``scripts/check_floorplan.tcl``) held all
49 targets on the same database: utilization 52.99%, ratio 1.30, keep-out
clear, pins on their edges, macro orientations, eight chains (1,383 or 1,382
flops on each ``core_clk`` chain, 401 on the ``axi_clk`` chain), no layer
above M7. Slack, clocks and everything after placement were not judged here.
