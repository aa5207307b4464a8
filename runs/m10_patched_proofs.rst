M10: histogram proofs on the patched RTL of release 1.1
=======================================================

``make formal`` proves the histogram pending-carry properties on release
1.0's RTL. Release 1.1 changes the size histogram's bin address (offset 10)
and the CONFIG read data, which the proofs leave free, so run M10 repeated
them on the patched copy that ``make`` builds in the build folder, with the
new target ``make formal_size_bins`` (histogram tasks and their false twins,
``formal/histogram_tasks.py --rtl`` pointing at the patched RTL). It ran with
``-j 5`` beside an 8-thread flow run at commit ``d921348``.

All 87 proofs passed (the read spacing, every layer and the top of the no-wrap
proof and of the two-carry bound, for each of the three histograms), and all 8
false twins failed with a counterexample, as they must. It took 32 min 41 s.

.. code-block:: text

   [.../prove_h0] DONE (PASS, rc=0)
   [.../bound_h0] DONE (PASS, rc=0)
   [.../false_bound] summary:   failed assertion histogram_carry._witness_.check_4702 at histogram_carry.sv:220.9-220.64 step 12
   [.../lowest_first_bound_h1] summary:   failed assertion histogram_carry._witness_.check_5074 at histogram_carry.sv:209.9-209.64 step 323
   [.../lowest_first_wrap_h1] summary:   failed assertion histogram_carry._witness_.check_3192 at bseg_hist.sv:261.11-261.75 step 331

The two tasks with mutant 0's flush order fail at the same steps as on release
1.0's RTL (run M9). The lane and collector proofs of ``make formal`` were not
repeated, since the patch does not touch their RTL. ``make signoff`` does not
run ``make formal_size_bins``; it runs only ``make formal`` on release 1.0's
RTL.
