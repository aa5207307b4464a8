M9: the pending-carry bound with the flush order of mutant 0
=============================================================

Mutant 0 of the second draw flushes histogram 1 in plain lowest-first order
(``flush_bin = lowest_index(pending_any)``) where the design takes a bin that
carried again first. Runs M5 to M8 proved the bound for the design's order
only. In this run the proof bench takes the mutant's order as a define, so we
could ask whether the bound depends on the order at all. It does. With
lowest-first order bin 63 of the bench reaches three pending carries at step
323 and wraps at step 331. The ports cannot give that schedule, and by our
count no port schedule wraps the pending count either, though with little
margin, so mutant 0 stays a survivor. The RTL did not change.

The order on the bench
----------------------

The RTL has no parameter for the order and stays as it is, so a task with
``LOWEST_FIRST`` cuts ``hist.histogram[1].flush_bin`` from the RTL's select (Yosys
``cutpoint``), and the bench assumes that the free wire equals the lowest
pending bin. The flush grant, the macro address and the flushed amount all
read that wire, so the histogram flushes exactly as the mutant does, and the
rest of the histogram and the RTL assertion are unchanged. We ran histogram 1,
the mutant's own. The flush select is the same code in all three histograms,
and on the bench every bin of every histogram is a free choice of the close
inputs, so the other two would give the same result.

The layered proof does not carry over. Task ``bound_select_h1``, run once
with the mutant's order, failed its induction step in 9 s, with the flush taking bin 16,
which held one carry, while bins 32, 36 and 48 held two. That lemma (a bin
holding two is flushed first) is what every layer above it builds on, so we
checked the bound from reset instead.

An open search did not get there. abc bmc3 on the bench with free inputs,
asserting that no bin holds three carries, had no answer after 24 minutes
checking from step 175, nor after 47 minutes at step 205, and we stopped both.
The low bits start at 0 after reset, so a bin needs 16 increments before its
first carry, and lowest-first order needs about 20 bins carrying in a row
before bin 63 can wait long enough. In a cycle model that puts the first
failure near step 185 even on the best schedule we found. The tasks therefore
fix the close inputs (``CLOSE_SCHEDULE``), and bmc3 checks only the steps
after the first carry (``-S``). Checking every step of a first schedule with
40 bins took 26 minutes, and the last steps of this one take under 3.

The counterexample
------------------

Both record slots close in every cycle. Steps count cycles of the bench, and a
close appears in the record slots one cycle after the inputs carry it.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Steps
     - Both record slots
     - Effect
   * - 3 to 287
     - Bins 0 to 36 and then bin 63, 15 counts each
     - No carry, every low count of these bins at 15
   * - 288 to 306
     - Bins 0 to 36 in order, two a cycle, then bin 63 in slot 1 at 306
     - 37 carries in 19 cycles, 22 bins pending at step 307
   * - 306 to 330
     - Bin 63 in both slots
     - Bin 63 carries at steps 306, 314, 322 and 330
   * - 294, 303, 312, 321, 330
     - Histogram read of bin 0 of histogram 1, every nine cycles
     - No flush in these cycles

From step 307 every flush goes to a lower bin, bins 16 to 36 in turn. Bin 63
holds three carries from step 323, and at step 329 the flush takes bin 36, the
last lower bin. The read at step 330 stalls the flush in the same cycle in
which bin 63 takes its fourth carry, and the count wraps. With the design's
order the same schedule passes. A task outside ``make formal`` checked both
properties on it from step 315 to step 340 in 4 min 21 s, and the bound tasks
prove them for every schedule.

.. code-block:: text

   lowest_first_bound_h1  failed assertion ... histogram_carry.sv:209.9-209.64 step 323
   lowest_first_bound_h1  DONE (FAIL, rc=2)
   lowest_first_wrap_h1   failed assertion ... bseg_hist.sv:261.11-261.75 step 331
   lowest_first_wrap_h1   DONE (FAIL, rc=2)

Can the ports give it
---------------------

No. Each close comes from a packet that a lane issues, the block accepts one packet a
cycle, and a bank issues one packet every two cycles, so two closes in one
cycle need all four banks busy. Over any n cycles the histograms therefore
see at most n closes plus the packets already waiting in the queues and the
ingress register. The counterexample takes 86 closes in the 43 cycles from
step 288 to step 330, so it needs 43 waiting packets at step 288, and it reads
a counter every nine cycles, the register block's rate on the core clock of
the bench, where the block leaves at least 14 core cycles between two macro
reads (specification, Histograms).

No other schedule of the ports wraps the count either, by the following count,
which is not a proof. To wrap, bin 63 takes four carries without a flush, 49
increments from 15 counts. While it waits, every cycle but a read flushes a
lower bin, and each such flush needs a carry of its own, which costs at least
one close if the bin was filled to 15 beforehand (at most 63 bins) and 16
otherwise. Over a busy period of n cycles with reads 14 cycles apart that
comes to at least 43 closes beyond one a cycle, at n of about 69 with five
reads. A cycle model of lowest-first order agrees, with E packets waiting at
the start and one packet a cycle after that. The best schedule that we found
in it first wraps at E = 43 with reads 14 cycles apart, 40 with reads 9 or 10
apart and 32 with reads 5 apart.

The queues hold fewer. Each holds ``QUEUE_DEPTH`` + 4 = 20 packets, and
``md_ready`` falls before any of them could overflow. A queue whose lane is free
sends one packet a slot, and the collector holds only one lane at a time, so
once three queues hold packets at least two drain a slot and the waiting
packets no longer grow. At most two queues fill, so about 40 packets wait, plus
one in the ingress register, against the 43 that a wrap needs. The margin is
two or three packets, and the queue side is our count, not a tool's, so mutant
0 is not shown invisible. Since no port schedule that we can build wraps the
count, no bench test follows, and the mutant stays a survivor.

Results
-------

``make formal -j 4`` on the bench of this record, beside other jobs on the
machine (load 13 to 22 on 15 cores). The task script's list of expected
counterexamples (``--list false``) now holds the two new tasks, so the target
requires a counterexample from each without a change to the Makefile.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Tasks
     - Result
   * - lane and collector (``wait_count``, ``state_capture``)
     - PASS
   * - histograms 0 to 2, 87 tasks
     - PASS
   * - seven false twins
     - each fails with a counterexample
   * - ``lowest_first_bound_h1``, ``lowest_first_wrap_h1``
     - each fails with a counterexample, 139 s and 164 s
   * - whole target
     - passes, 39 min 26 s (``rc=0``)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mutant 0 (second draw)
     - M8
     - M9
   * - Bound with its order
     - not checked
     - fails on the bench, three carries at step 323, wrap at step 331
   * - Schedule of the counterexample at the ports
     - 
     - not possible, 43 waiting packets and reads nine cycles apart
   * - Any wrap at the ports
     - 
     - needs 43 waiting packets, about 41 possible, by count
   * - Verdict
     - survives
     - survives

The slowest tasks were again the per-bin limits (``limits_*`` 1,090 to
1,146 s, ``bound_limits_*`` 573 to 879 s). The false twins failed at the same
steps as in run M8.

Not run: a proof at the ports of the count above, which would need the
queues, the collector and the histogram unit in one bench. The mutant check of
the sign-off command was not run again, since neither the RTL nor the
testbench changed.
