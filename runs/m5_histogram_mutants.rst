M5: the survivors of the second mutant draw
===========================================

Run M4 left four mutants of the second draw (``--seed 2``) standing: 0, 28,
101 and 102. We answered 102 with a test, 28 and 101 with proofs, and 0 with
the worst case of the pending-carry count and a proof attempt that did not
finish.

Mutant 102
----------

The mutant loads the high-word capture whenever no read waits and the answer
tag matches, instead of when the answer arrives. After an AXI reset both tags
are 0 and the core side still holds the last answer, so the capture takes that
answer's high word again instead of reading 0, as the interface specification
requires. Only a counter past 2^32 has a high word other than 0.

The new run ``high_word`` starts bin 0 of class 5 at 2^32 - 48 in all three
histograms and carries it across 2^32 with 100 one-packet bursts, reading the
counters meanwhile. It then reads the halves in both orders, after an AXI
reset and after a core reset. The read check of the bench now follows 64-bit
counters: a low word is matched to the one value in the model's window that
has those bits, and a high word must equal the capture of the most recent
low-word read, 0 after an AXI reset, and is not judged after a low-word read
that answered SLVERR or was cut by a core reset.

We wanted to load the counter by a hierarchical reference into the macro
model's array, but the sign-off's design check refuses a bench that reaches
inside ``dut``, and the mutant and gate-level runs simulate a flattened or
synthesized design in which that path does not exist. The macro model reads a
package of the bench instead (``hist_word_load`` and its address and word in
``bseg_model_pkg``) and writes that word into every histogram macro at the next
clock edge. This works the same on the RTL, on the mutants and on the netlists.

.. code-block:: text

   102,control,caught,test=high_word,"rtl/bseg_csr.sv:207: csr.read_wait inverted as the condition of 'if (!core_ready) begin', in the logic of csr.hist_high"

Mutants 28 and 101
------------------

Both are proved invisible at the ports with ``make formal``, on a proof bench
of the whole block with free inputs. The macros return free read data, the
register block runs on the core clock and the resets are free after both have
been held for four cycles. Every flop in the cone of the properties is on
``clk``, so the queue entries behind clock gates are not part of it.

Mutant 101 drops ``!collector_active`` from the wait-count condition. Task
``wait_count`` proves that a lane never holds a collector operation while a
request for that lane waits, so the dropped term is always 1 where it counts.
Mutant 28 sets ``state_valid`` of bank 2 during reset, which differs from the
design only in the cycle after a reset cycle. Task ``state_capture`` proves
that the collector writes a ring entry into its buffer, or sends the state
beat, only after a state capture outside such cycles. The capture registers
of both designs are then equal wherever they are used.

.. code-block:: text

   [wait_count] summary: Elapsed clock time [H:MM:SS (secs)]: 0:01:30 (90)
   [wait_count] summary: engine_0 (abc pdr) returned PASS
   [state_capture] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:06 (6)
   [state_capture] summary: engine_0 (abc pdr) returned PASS
   [false_ring] summary: engine_0 (abc pdr) returned FAIL
   [false_ring] summary:   failed assertion lane_collector._witness_.check_6993 at lane_collector.sv:118.7-118.42 step 272

Task ``false_ring`` asserts that the collector never reads a ring entry. It
fails with a trace that reaches the first ring read at step 272, after the
256-cycle clear, so the proof bench does reach the cycles that the two
proofs are about. The sign-off's own prover still lists both mutants as survivors, since
it gives up after about a minute. These are property proofs on the original
design, not a miter of the two designs.

Mutant 0
--------

The mutant makes a bin with one pending carry count as one that holds two,
which turns the flush order of histogram 1 into plain lowest-first. Flush
order changes no read answer. It shows only if a count wraps, and then a
counter reads 16 low with no error. Coverage gives the same picture: the
``|pending_again`` arm of the flush select (``rtl/bseg_hist.sv`` line 236) is
one of the three branches that no run reaches, so no run ever has a bin with
two pending carries.

The specification now derives the worst case (Histograms): two carries per
bin, with the third count value as margin. A throwaway cycle model of one
histogram (not kept), with both record slots closing in every cycle and an AXI
read every 14 cycles, agreed on one schedule: with every low count brought to
15, bins 0 to 61 fired two a cycle and then bin 63 fed twice a cycle, bin 63
reaches two carries with the RTL's order and wraps at cycle 535 with plain
lowest-first order. That schedule needs two closes a cycle for about 90
cycles, which the ports do not give at one packet a cycle, so we did not build
a port-level test for the mutant. Survivor 26 of the default draw (bit 22 of
``pending_again`` in histogram 1 stuck at 0) is of the same kind and stays for
the same reason.

The RTL assertion "pending count never wraps" is compiled into every bench
run on the RTL. A copy of ``bseg_hist.sv`` whose assertion fires on a carry
into an empty count failed both runs that we tried it on, ``axi`` and
``saturate``:

.. code-block:: text

   [8397000] %Error: bseg_hist.sv:261: Assertion failed in bseg_tb.dut.hist.histogram[1].unnamedblk9: 'assert' failed.

The proof did not finish. Tasks ``prove`` (the RTL assertion) and ``bound``
(no bin holds three carries) ran on abc pdr without a decision, first on all
three histograms (43 and 38 minutes, with 14 of 194 and 25 of 386 properties
decided) and then on histogram 0 alone, which cuts the model from 1,498 to 578
latches. The properties of the lowest bins fall in seconds, and the rest stay
open. After 47 minutes on histogram 0, ``prove`` had decided 7 of its 66
properties and ``bound`` 12 of 130 when we stopped them:

.. code-block:: text

   [prove_first] engine_0: 19 : ... 8352 8081 5337 2375 1147 429 140 80 32 8 -2144 ~10493   0   408   1371.96 sec  T/O = 59  PRV =  7
   [bound_first] engine_0: 19 : ... 3361 3663 2721 2574 2881 3773 1533 415 99 -1186 ~6342    37   413   1191.99 sec  T/O = 93  PRV = 12

On the same model abc's ``dprove`` ended undecided after 69 s, and ``pdr`` on
all properties merged into one output went no faster before we stopped it. A
bounded search from every idle state (task ``idle_bound``, abc bmc3) cleared 18
cycles and then stalled, short of the roughly 80 cycles that a busy period can
last (the low bits hold at most 960 counts when it starts, and every flush
takes 16 or more out while at most two come in a cycle). Task
``false_bound``, which asserts that no bin ever holds a carry, fails in 8 s
with a trace of 16 steps, so the proof bench does reach a carry. So
``make formal`` fails on ``prove``, as an undecided proof must, and mutant 0
stays a survivor. The counting argument of the specification and the
assertion in every bench run are what we have. A proof needs either an inductive invariant written by hand
(the number of bins that hold two carries, or one carry with 15 counts, bounded
by the increments that built them) or an engine that finds one.

We then wrote such an invariant and tried k-induction. Task ``spacing``
first shows what the register block gives the histogram unit on this bench.
Two macro reads of histogram 0 are at least five cycles apart. It passes on abc
pdr in 1 s. Five is exact, because a copy of the bench that asks for six fails
at step 73, where a one-cycle AXI reset in the cycle of a read lets the next
read come five cycles later. The bench leaves the AXI reset free and runs the
register block on the core clock, so this is well under the 14 core cycles
that the specification gives for the block.

Task ``induction`` assumes that spacing and asserts three invariants on
histogram 0, which by our count are inductive in one step:

- A budget of 5 per count held in a bin (16 per pending carry plus the low
  bits), 27 per count that a pending bin took since its first carry, and 16
  per cycle since the last read, up to four, stays at most 4,901. Two
  increments add at most 64 and a flush removes at least 80, so the budget
  never rises while a carry is pending, and a read resets the cycle count,
  which pays for the 64 of its cycle. With no carry pending it is at most
  4,864.
- A queue weight of 5 per bin with two carries, 3 per bin with one carry and
  15 counts, 1 with 14 counts, plus the cycles since the last read, stays at
  most 34. No increment adds more than 2, and while any bin holds two carries
  every cycle but a read flushes one, taking off 5. When no bin holds two, the
  budget leaves room for at most eight bins at one carry and 15 counts (560
  each), so the weight is at most 28 and one cycle adds at most 5.
- For every bin with two carries, twice its counts since the second carry plus
  the queue weight is at most 36. It holds when the bin takes its second carry
  with at most one count left, and it never rises while the bin waits. A third
  carry needs 16 counts, which with the bin's own 5 makes 37.

The argument is ours, and the tool did not confirm it. The base case passed,
but z3 gave no answer on the induction step in 47 minutes, and on the budget
alone in 30 minutes. The sums over 64 bins are what z3 cannot handle, as it
bit-blasts them. Just the identity that a cycle changes the budget only in the
bins it touches took 24 s for two bins and did not finish in 5 minutes for
four. abc pdr on task ``induction`` timed out in frame 1 on every property. We
also gave abc pdr a smaller cone on a copy of the bench (not kept), with free
histogram requests in place of the register block under the spacing of task
``spacing`` (492 latches instead of 578). After 46 minutes it had decided 11
of its 130 properties, against 12 of 130 for ``bound`` before:

.. code-block:: text

   [spacing] summary: engine_0 (abc pdr) returned PASS
   [spacing] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:01 (1)
   [induction] engine_0.induction: ##   0:30:22  waiting for solver (30 minutes)
   [free_requests] engine_0: 19 : ... 5440 4942 4271 4289 3045 2314 1412 933 744 -300 ~5437     68   391   1182.23 sec  T/O = 91  PRV = 11

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Time
     - Result
   * - ``spacing``
     - abc pdr
     - 1 s
     - PASS
   * - ``spacing`` with six cycles
     - abc pdr
     - 2 s
     - FAIL at step 73
   * - ``false_bound``
     - abc pdr
     - 7 s
     - FAIL at step 16
   * - ``induction``
     - smtbmc z3
     - 47 min, stopped
     - base case passed, step undecided
   * - ``induction``
     - abc pdr
     - 2 min, stopped
     - no property decided
   * - ``bound`` with free requests
     - abc pdr
     - 46 min, stopped
     - 11 of 130 decided

So the two-carry bound and the no-wrap assertion are still not proved, and
mutant 0 stays a survivor. Task ``induction`` is not part of ``make formal``.
A solver that handles the sums, or invariants rewritten as counters that
change only in the touched bins, is the next thing to try. The open proof
stands in ``signoff/pending`` as ``formal_histogram``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - M4
     - M5
   * - Second draw, all modules
     - 28 of 30
     - 28 of 30
   * - Second draw, control logic
     - 18 of 20
     - 19 of 20
   * - Default draw, all modules
     - 28 of 30
     - 28 of 30
   * - Default draw, control logic
     - 20 of 20
     - 20 of 20
   * - Lines, branches
     - 100%, 98.6%
     - 100%, 98.6%
   * - Bench runs, simulation time
     - 8, about 2.1 s
     - 9, 2.5 s

The runs were ``signoff run signoff/bseg.toml --only mutants --seed 2``, the
same without ``--seed`` and ``--only design,bench,coverage``, all passing:

.. code-block:: text

   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   PASS  bench        13 of 13 items passed, 1055 s
   PASS  coverage     3 of 3 items passed, 1057 s

The first two lines are of the second draw. Not run: gate-level simulation of
the new bench, which the sign-off's gatesim check does on the next whole run.
