M6: the pending-carry proof in layers
=====================================

Run M5 left the pending-carry bound of the histogram unit without a tool
decision: abc pdr and k-induction on z3 with a 64-bin budget invariant ran for
hours and decided nothing. The solvers did not even finish one induction step
of the budget, because it adds up inequalities over 64 bins. In this run we
cut the invariant into layers and parts so that no single check adds more than
eight terms, and proved each layer with the layers below it assumed (bench
``formal/histogram_carry.sv``, tasks in ``formal/histogram_carry.sby``).

What the proof is
-----------------

The goal is the RTL's own assertion that no pending-carry count wraps (a
carry into a bin at 3 with no flush), which needs only that a bin never takes
a fourth carry. That leaves room for small weights (8 per count held, 2 per
increment taken since the first carry, 1 per low count), where the bound of
two carries of the specification needs 80, 27 and 5.

* ``links``: flops that the bench adds (the taken and queue weight of every
  bin, and held totals) equal what they track. Assumes only the read spacing
  that task ``spacing`` proves.
* ``prove_steps_*``: for each group of eight bins, how far one cycle moves its
  counts, low counts, taken increments and queue weight, plus two flush-select
  facts. Assumes ``links``.
* ``prove_totals_*``: the same over all 64 bins, the budget step, the idle
  budget, the queue-to-budget ratio, and that a bin holding two carries is
  flushed once the queue ahead of it is short. Assumes the two layers below.
* ``prove``: the RTL assertion, with the budget, queue and per-bin limits that
  make it inductive. Assumes all layers.

Each layer is proved by k-induction on smtbmc z3 (``links`` with
``--unroll z3 -- --noincr``, which relates a flop to the sum of its inputs in
seconds where incremental z3 took minutes). A lemma outside a part task is
left out, neither proved nor assumed, so no task assumes what it proves.

Results
-------

Every task ran on the committed bench, from ``make formal``'s commands, four
to eight at a time on the shared machine.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Task
     - Result
     - Time
   * - ``spacing`` (abc pdr)
     - PASS
     - 2 s
   * - ``links``
     - PASS
     - 10 s
   * - ``prove_steps_a`` (counts, idle groups, flush select)
     - PASS
     - 78 s
   * - ``prove_steps_b0`` to ``_b7`` (low counts, one group each)
     - PASS
     - 35 to 75 s each
   * - ``prove_steps_d`` (low count limit), ``_f`` (queue ratio)
     - PASS
     - 10 s, 18 s
   * - ``prove_totals_e`` (increments), ``_g`` (idle budget)
     - PASS
     - 13 s, 14 s
   * - ``prove_totals_i`` (flush of a bin holding two)
     - PASS
     - 111 s
   * - ``prove_steps_e0`` to ``_e7`` (queue weight, one group each)
     - PASS
     - 19 to 40 s each
   * - ``prove_steps_c0`` to ``_c7`` (increments taken, one group each)
     - no verdict, stopped
     - 39 min each
   * - ``prove_totals_a``, ``_b``, ``_c``, ``_d`` (counts, low counts,
       increments taken, queue weight over all bins), ``_f`` (budget step),
       ``_h`` (queue-to-budget ratio)
     - no verdict, stopped
     - 64 min each
   * - ``prove`` (the RTL assertion)
     - no verdict, stopped
     - 64 min

The deliberately false twins fail with a counterexample on the same bench, so
the layers do reach the states they speak of and the assumptions are not
contradictory:

.. code-block:: text

   false_links   DONE (FAIL, rc=2)  failed assertion ... at step 1
   false_steps   DONE (FAIL, rc=2)  failed assertion ... at step 3
   false_totals  DONE (FAIL, rc=2)  failed assertion ... at step 3
   false_prove   DONE (FAIL, rc=2)  failed assertion ... histogram_carry.sv:661.7-661.32 step 4
   false_bound   DONE (FAIL, rc=2)  failed assertion ... histogram_carry.sv:153.9-153.55 step 16

The proof is therefore not complete, and ``make formal`` still fails, on the
first undecided task (``prove_steps_c0``). Of its 39 histogram proof tasks,
24 passed and 15 got no verdict before we stopped them to land, and the five
false twins failed as they must. The lane and collector tasks and
``false_ring`` were not run again, since their bench did not change (run M5). The tasks of the last three rows ran on the
bench before the part of the group loop was made selectable for one group
(``GROUP_INDEX``). Without that define the loop is the same, but we did not run
those tasks again on the committed file.

What stays hard is the same kind of step as in run M5, now with eight terms
instead of 64: adding up eight bit-vector inequalities of a few bits each. The
low counts (a sum of the counters themselves) pass in about a minute a group,
while the increments taken (a weight of 16 per extra count over the low count)
got no verdict in 39 minutes on one group. A shorter step per check, such as a
lemma per bin for the taken weight and sums in a binary tree of pairs, is the
next thing to try. We also tried the group lemma of the taken weight on the
bins' own weights instead of the flops that hold them, and stopped it at 5
minutes without a verdict.

The bound therefore still rests on the counting argument of the
specification and on the RTL assertion in every bench run, and mutant 0 of
the second draw still survives. Row ``formal_histogram`` of
``signoff/pending`` stays.
