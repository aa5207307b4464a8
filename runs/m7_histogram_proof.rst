M7: the pending-carry proof completed
=====================================

Run M6 left 15 of the 39 histogram proof tasks without a verdict. Every one
of them had to add up inequalities of several bins in one step, and smtbmc on
Z3 did not finish that in an hour even for eight bins. In this run we found
why, rebuilt the proof bench around it (``formal/histogram_carry.sv`` and
``formal/histogram_carry.sby``), and ``make formal`` passed for the first
time. The RTL did not change.

Cause
-----

Z3 decides bit-vector inequalities by bit-blasting, and adding two of them is
hard for it. We took the smallest case out of the bench into plain SMT-LIB:
from ``a + 8c <= e + 2g + i`` and ``b + 8d <= f + 2h + j`` (21-bit terms with
small bounds), conclude the same for the sums. Z3 needed 25 s for this one
step, and the M6 tasks asked for eight such terms at once over the whole
design. Bounds against constants are easy (``a <= K`` and ``b <= K`` give
``a + b <= 2K`` in 0.03 s), and so are identities of plain sums, which Z3
settles by rewriting: the step above written as an equality with a slack term
took 0.02 s. The form matters. The same step written as an equation of sums
that Z3 had to use as an assumption took 84 s, and on the bench, level 1 of
the tree with the equality in the tree took 15 s without Yosys ``wreduce`` and
had no verdict after 5 minutes with it, since ``wreduce`` narrows the adders
whose upper input bits are zero and the sums no longer have one width.

Fix
---

The new bench carries every inequality of a bin up a binary tree of sums as a
slack term, the right side minus the left side, with a constant bound on every
term of every node:

* ``bins`` proves, for each bin, the step of its budget and queue weights,
  what its increments and flush count for (as range facts over the two record
  slots and the flush select), and that its slack terms are not negative.
* ``level1`` to ``level6`` prove the same bounds for each node of a level from
  the two nodes below. The task script cuts that lower level from its drivers
  (``cutpoint``), so its nodes are free values that only their proved facts
  constrain, and each check adds two terms against constants.
* ``identity`` proves on the uncut tree, without ``wreduce``, that each slack
  of the root equals the difference of its sides.
* ``select`` turns the root facts into inequalities and proves the flush
  select facts; ``budget``, ``queue`` and ``limits`` prove the limits on the
  root, which is cut as well; ``prove`` proves the RTL assertion.

The weights and the argument are M6's. The same layers with the tight weights
(tasks ``bound_*``) end in ``bound``: no bin ever holds three pending carries,
the worst case that the specification derives. A cut only frees values, so a
property proved with a cut also holds without it.

Results
-------

``make formal -j 6`` on the committed bench, all tasks in one run of 13 min 41 s
(the longest task, ``limits``, took 13 min of it):

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Task
     - Result
     - Time
   * - ``spacing`` (abc pdr)
     - PASS
     - 1 s
   * - ``links``, ``bound_links``
     - PASS
     - 14 s, 17 s
   * - ``bins``, ``bound_bins``
     - PASS
     - 79 s, 208 s
   * - ``level1`` to ``level6``, ``bound_level1`` to ``bound_level6``
     - PASS
     - 7 to 22 s each
   * - ``identity``, ``bound_identity``
     - PASS
     - 13 s, 16 s
   * - ``select``, ``budget``, ``queue`` and their ``bound_`` twins
     - PASS
     - 8 to 10 s each
   * - ``limits``, ``bound_limits``
     - PASS
     - 786 s, 391 s
   * - ``prove`` (the RTL no-wrap assertion)
     - PASS
     - 18 s
   * - ``bound`` (no bin holds three carries)
     - PASS
     - 27 s
   * - ``wait_count``, ``state_capture`` (lane and collector, abc pdr)
     - PASS
     - 38 s, 5 s

Every deliberately false twin failed with a counterexample, the false
histogram twins on abc bmc3 with the trace replayed on Z3:

.. code-block:: text

   false_ring    failed assertion ... lane_collector.sv:118.7-118.42 step 272
   false_links   failed assertion ... step 1
   false_bins    failed assertion ... step 3
   false_tree    failed assertion ... step 1
   false_select  failed assertion ... step 11
   false_prove   failed assertion ... step 4
   false_bound   failed assertion ... histogram_carry.sv:141.9-141.55 step 16

``false_select`` fails at the first flush of a bin holding one carry, so the
flush select layer does reach carries. ``false_tree`` fails at once because
its level is cut, which shows only that the check is live.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - M6
     - M7
   * - histogram proof tasks passed
     - 24 of 39
     - 29 of 29
   * - undecided
     - 15 (39 to 64 min each, stopped)
     - none
   * - ``make formal``
     - fails
     - passes, 13 min 41 s with six jobs
   * - bound proved
     - none
     - no wrap, and at most two carries a bin

What the proof covers
---------------------

The bench drives ``bseg_hist`` and the register block from free inputs, both
record slots may close in every cycle (twice what the ports allow at one
packet a cycle), and the register block runs on the core clock, so it can
start histogram reads at least as often as in the block. Macro read data is
free. The histogram tasks keep the assertions of histogram 0 and drop those
of the other two, which are copies of the same logic with inputs of the same
kind. Row ``formal_histogram`` is removed from ``signoff/pending``.

Mutant 0 of the second draw still survives. It makes a bin with one pending
carry count as one holding two, so the flush order becomes plain lowest-first.
The proof is of the design's order, not of the mutant's. Run M5's cycle model
wrapped the mutant's count only with two closes a cycle for about 90 cycles,
which the ports do not give, so no bench run can show it and we did not prove
it invisible either.
