T1: sign-off timing group on the routed database
================================================

``signoff run signoff/bseg.toml --only timing`` on the final database of run
R1 (copied to ``build/flow/final/bseg.odb``; no GDS). The command extracted
parasitics itself and timed both modes at SS, TT and FF:

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed, 129 s
           fail SS: 11 of 50376 loaded nets have no or partial parasitics (unrouted or open?): macro_clock_tap_0, ...
   OPEN  electrical   11 of 13 items passed, 129 s
           fail slew/func/SS: 3 pins over; worst _57073_/B 0.3309 ns (at most 0.32)
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   figures: period_ns=1.111 setup_slack_ns=0.017429 hold_slack_ns=9.1e-05

Slack, corners and clocks had nothing failing and failed only because their
pending rows were still listed, so the rows were removed. The paths through
the SRAM macros rest on their typical-only views and are estimates.

Two faults remain. The 11 nets that hang the macro clock pins on the register
tree carry no or partial parasitics, so their delays in this run are not
extracted ones; the clock-tree stage connects them after the tree is built,
and the cause (a missing or open route) was not found in this session. Three
pins sit 11 ps over the 0.32 ns slew limit at SS in both modes. Neither has
been repaired.
