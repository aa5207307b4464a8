F5: chains ending on reset flops that hold
==========================================

Run F5 was ``make signoff RECORD=--record`` in an empty folder with the chain-end
rule of commit ``889c98a``: every chain ends on a flop whose synchronous reset
takes priority over a clock enable. The stitch then ended the chains on

.. code-block:: text

   chain 0 1383 csr.hist_rsp_tag\[1\]$_SDFFE_PP0P_
   chain 3 1383 col_tlast$_SDFFE_PP0P_
   chain 4 1383 hist.init_address\[4\]$_SDFFE_PP0N_
   chain 7 401 bank\[0\].lane.threshold\[47\]$_SDFFE_PP0P_

and so on, with the lengths of F3. Placement, the clock tree and routing went as
in F3 (0 router violations; global route at +0.3 ps setup and +4.6 ps hold).
The four-state reset check, run by hand on the netlist of the routed database,
passed:

.. code-block:: text

   PASS reset X check (f5_route.v): PASS 4040 checks over 408 cycles

The ECO stage found 164 endpoints under its 10 ps hold margin (3.4 ps worst by
its own timing) and inserted 3 hold buffers, but the incremental global route
then stopped:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

A second attempt with the routing stage's layer adjustment of 0.25 (commit
``8ccbac2``) stopped in the same way, so F5 has no final database and no
sign-off run. The cause was not found: the same round passed on the databases
of F1 and F3, and the congestion map of the failed route was not read.

Both changes were reverted (commit ``67e3b83``), so the flow is again the one
of runs F3 and F4, which passed sign-off. The four-state check's miss on
``scan_out[4]`` therefore stands, and it is listed in ``signoff/pending`` with
the chain-end rule that F5 showed to cure it. Taking the rule back needs an
ECO stage whose incremental global route does not fail on that placement.
