M4: a second mutant draw
========================

The mutant check draws its mutants from a seed, so a second draw
(``signoff run signoff/bseg.toml --only mutants --seed 2``) shows what the
bench misses beyond the default draw. On the bench of commit ``be66450`` it
caught 25 of 30 mutants and 16 of 20 control mutants. Each survivor was traced
to the behaviour at the ports that it changes, and the bench was extended from
the specification (commit ``8520afe``):

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Test that catches it now
   * - 4
     - ``awready`` high while a taken write waits for its B response
     - The AXI monitor fails on ``awready``, ``wready`` or ``arready`` high
       before the previous response, as the interface specification states.
   * - 105
     - ``wready`` falls on the wrong condition
     - The same monitor check.
   * - 109
     - Bank 2 never closes on a duration overflow read from its macro
     - The ``edges`` run closes and joins at the 20-bit duration limit on
       every bank, from the macro behind a neighbouring flow and through the
       bypass, with and without the timestamp wrap.
   * - 16
     - One bit of a histogram's forwarding register inverted
     - The ``axi`` run reads counters whose carries are in flight, with the
       carries moved across both phases.
   * - 21
     - The carry flush of one histogram never granted
     - The ``saturate`` run makes each of the 192 counters carry while reads
       sweep them, then checks every counter.

After the change the second draw catches 28 of 30 and 18 of 20, and the
default draw is unchanged (28 of 30, 20 of 20, lines 100%, branches 98.6%).
The eight bench runs take about 2.1 s of simulation, against 2.0 s before.

Four mutants of the second draw still survive. None is forced by a change to
the design. They stand as known limits of the bench:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Why it survives
   * - 28
     - Bank 2's ``state_valid`` set during reset
     - No port can see it, by reasoning: the collector reloads its state
       capture in the first lane slot of every request, and no request is
       taken during reset or initialization. Not proved with a tool.
   * - 101
     - ``!collector_active`` dropped from the collector wait count
     - No port can see it, by reasoning: a request and an active collector
       operation on the same lane never meet, because the next request is
       taken only after the last beat of the previous response. Not proved
       with a tool.
   * - 102
     - The high-word capture loaded while no read is waiting
     - Visible only once a counter passes 2^32, which no simulation of
       practical length reaches.
   * - 0
     - Carry flush order of one histogram's pending bins
     - Flush order changes no read answer, since a read adds every pending
       carry. Only a wrapped two-bit pending count would show, and no input
       schedule at one packet a cycle was found that wraps it, but the margin
       is a few packets and this is not a proof.
