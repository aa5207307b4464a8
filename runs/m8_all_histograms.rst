M8: the pending-carry proof for all three histograms
====================================================

Run M7 proved the pending-carry bound on histogram 0 and dropped the
assertions of the other two, which are copies of the same logic fed from other
fields of the closed record. In this run every histogram gets its own tasks.
The bench takes the histogram under proof from a define (``HISTOGRAM``), and
``formal/histogram_tasks.py`` writes the task file with the 29 tasks of M7 for
each histogram (suffixes ``_h0`` to ``_h2``). Each task keeps the assertions
of its histogram and removes those of the other two. ``make formal`` writes the
file into the build folder and runs every task, so the task file is no longer
kept in ``formal/``. The RTL did not change.

Results
-------

``make formal -j 6`` at the commit of this record, beside run F11 on eight
threads and a CI run on four:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Tasks
     - Result
   * - lane and collector (``wait_count``, ``state_capture``)
     - PASS
   * - histogram 0, 29 tasks
     - PASS
   * - histogram 1, 29 tasks
     - PASS
   * - histogram 2, 29 tasks
     - PASS
   * - seven false twins
     - each fails with a counterexample
   * - whole target
     - passes, 27 min 12 s (``rc=0``)

The slowest tasks were the per-bin limits (``limits_h0`` to ``_h2`` 1,021 to
1,038 s, ``bound_limits_*`` 535 to 824 s), and the bins with the tight
weights (238 to 383 s). Every other task took under 90 s. The false twins
failed as in run M7:

.. code-block:: text

   false_ring    failed assertion ... lane_collector.sv:118.7-118.42 step 272
   false_links   failed assertion ... step 1
   false_bins    failed assertion ... step 3
   false_tree    failed assertion ... step 1
   false_select  failed assertion ... step 11
   false_prove   failed assertion ... step 4
   false_bound   failed assertion ... histogram_carry.sv:145.9-145.64 step 16

With this run the RTL assertion that no pending-carry count wraps, and the
bound of two pending carries per bin, are proved for all 192 bins. Mutant 0
of the second draw still survives, for the reason given in run M7.
