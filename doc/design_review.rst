Design review
=============

The plan of the block was reviewed against its requirements before design
work, by working concrete cases through it. Each finding below shows a failing
case, and the plan was corrected for every one. Later changes to the
architecture were reviewed in the same way and follow R19. Testbench runs are
named by their ``+test`` name.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - Ref
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The kit's macro models OR write data into the stored word. A state word
       cleared after reset stays unknown, and a 64-byte burst followed by a
       100-byte packet stores 228 bytes instead of 164.
     - Serious
     - Plain-write models of all three macros with a defined read during
       write, used in every simulation.
     - ``edges`` (packets of one flow back to back), ``collector`` (ring
       wrap)
   * - R2
     - A fused 34-bit compare of ``ts - last - threshold`` is negative across
       the timestamp wrap, so a 2,048 ns gap does not close against a
       1,000 ns threshold.
     - Serious
     - Gap taken modulo 2^32 and compared unsigned, with the borrow computed
       beside the compare and selected late. Gaps of 2^32 ns or more alias,
       as specified.
     - ``edges``
   * - R3
     - With a close on every packet each histogram macro reads in every
       cycle, so AXI histogram reads either cost packet slots or never finish.
     - Serious
     - Low four bits of every counter in flops, the macro updated only on a
       carry, AXI reads ahead of carries.
     - ``workload`` with all 192 counters read over AXI during the run, and
       ``make formal`` (run M7): the pending-carry count of a bin never wraps
       and never exceeds two
   * - R4
     - Latency counted from lane issue: a closing packet on an idle bank is
       written nine cycles after its acceptance.
     - Serious
     - Packets for an empty queue issue from the ingress register. A record
       is written six cycles after issue and within eight of acceptance when
       uncontended.
     - RTL latency assertions in every run, ``single_bank``
   * - R5
     - Collector requests that go ahead of queued packets starve a bank, and
       a request every five cycles on one bank stops its packets for good.
     - Serious
     - A request takes the lane only when no packet of the bank is ready or
       after waiting 16 lane slots.
     - ``single_bank``, ``collector`` (request flood on a busy bank)
   * - R6
     - A histogram read held for one ``axi_clk`` cycle is seen at two core
       edges, and after an AXI reset a pending answer goes to the next read.
     - Serious
     - Toggle and tag detected once by edge, answer taken only on a matching
       tag, core side cleared by the AXI domain's reset.
     - ``resets`` (AXI reset in each step of a read), ``axi``
   * - R7
     - ``md_ready`` registered high before a reset is still high in the
       cycle the core flops clear, so a packet is accepted and lost. The AXI
       ready outputs behave alike.
     - Serious
     - Every ready and valid output of a port is forced low by the reset
       synchronizer's output.
     - ``resets``, RTL assertion in every run
   * - R8
     - The grid was sized on macro power alone. With cell power added the
       drop reaches about 4.3% against 3%.
     - Serious
     - Grid sized with the cell power of the sustained workload, M5 kept at
       the kit's stock density, and the chip connects along every M7 strap.
     - Sign-off ir check at the workload's power, per-layer track table
       (run F8: 1.68% on VDD, 1.65% on VSS at 83.9 mW, M6 14.1%, M7 6.3%)
   * - R9
     - A single-bank run starting on the bank's off phase had its 23rd packet
       refused.
     - Minor
     - Direct issue from the ingress register (R4).
     - ``single_bank`` in both phases
   * - R10
     - A collector request in the slot after a packet of the same flow reads
       the macro before that packet's write.
     - Minor
     - The collector's state read goes through the lane's bypass.
     - ``collector``
   * - R11
     - Ring beats beyond the fill count carry stale or unknown data, since the
       list macros are not cleared.
     - Minor
     - Beats at or beyond the fill count are sent as zero.
     - ``collector``, ``resets`` (request after a core reset)
   * - R12
     - A core reset drops held beats of a response without ``col_tlast``.
     - Minor
     - Kept, because the response cannot be completed from cleared state.
       The receiver is reset with ``core_rst_n``, as the integration notes
       require.
     - ``resets`` (core reset in mid-response)
   * - R13
     - Three-bit bins cannot hold an unclamped log2. A 100 kB burst landed
       with bursts of 256 to 511 bytes.
     - Minor
     - A clamped log2 with an offset per histogram, the top bin taking
       everything above it.
     - ``edges`` (bursts at every bin edge)
   * - R14
     - Pending assertions were judged weakly at any reset, so a core reset
       excused a missing AXI answer.
     - Minor
     - Weak view only at a reset of the obligation's own domain, strong view
       for obligations that span both domains.
     - ``resets``
   * - R15
     - At FF the macros' 50 ps hold time needs two or three buffers on each
       of about 1,000 macro inputs.
     - Minor
     - Macro clock pins tapped about 40 ps early, paid from the setup slack
       into the macros.
     - Sign-off hold check at FF after the clock tree, with the buffer count
       (run F8: +6.2 ps, the worst path into a macro +13.6 ps, macro pins
       53 ps early, 53 hold buffers at the tree and 183 after it)
   * - R16
     - Cell count and utilization rested on unstated counting rules.
     - Minor
     - Placed cells counted as the sign-off figure counts them. Outline set
       from the scan netlist's cells and macros at 53%, final figure reported
       beside it.
     - Floorplan target check, sign-off cell count (run F8: 52.99% from
       the scan netlist, 55.5% final, 49,749 placed cells)
   * - R17
     - The logic budget of 950 ps left out setup time and clock-to-output.
     - Minor
     - Budget restated as about 920 ps.
     - Sign-off setup check at SS (run F8: +16.5 ps on the lane compute
       cycle)
   * - R18
     - At a core height of 192 um the east-facing list macro's top pins come
       within 2.3 um of the keep-out, and moving histogram macros into the
       25 um strips fails.
     - Minor
     - East strip of 25 um plus the halo, that macro flush with the south
       edge, the fallback dropped, and pin-edge clearance checked by the
       floorplan script.
     - Floorplan target check (run F8: the macro 0.024 um above the core's
       south edge)
   * - R19
     - A flow idle for 2^32 ns or more sees its gap modulo 2^32.
     - Minor
     - None. It is the specified aliasing limit of R2, and a wider timestamp
       would cost every queue entry and state word.
     - ``edges`` (aliasing case as specified)
   * - L1
     - A collector operation on a bank during a single-bank run of twice the
       queue depth takes four slots, and ``md_ready`` falls.
     - Serious
     - Four spill entries per queue beyond ``QUEUE_DEPTH``.
     - ``single_bank`` with one collector operation at each offset
   * - L2
     - Skew between the ``core_clk`` and ``axi_clk`` pins comes from outside
       the block, so it shifts every path between the clocks by an amount
       that no constraint covered, and hold between the clocks can fail.
     - Serious
     - A pin-to-pin skew limit in the integration notes, added to the
       setup and hold uncertainty of paths between the clocks.
     - Sign-off setup and hold checks in ``func`` (run F8)
   * - L3
     - An AXI read during a carry flush misses the carry and reads a counter
       16 short.
     - Serious
     - Carries in flight are forwarded to reads.
     - ``axi``, ``workload``
   * - L4
     - With a threshold near 2^32 and a gap of nearly 2^32 ns, the modular
       duration wraps to a small value, and a packet seconds later joins the
       burst.
     - Serious
     - A gap of 2^20 ns or more closes the burst.
     - ``edges``

Size-histogram ECO (release 1.1)
--------------------------------

The ECO moves the size histogram to offset 10 and adds a REVISION field to
CONFIG, on release 1.0's routed database. It was reviewed by working the bin
edges, the CONFIG read after a reset and during traffic, the timing of the
changed cones and the other users of the size bins through the patched RTL.
Timing figures come from release 1.0's sign-off timing (run F10). E1 and E2
need changes beyond the RTL patch, and the ECO's bench patch is the fix of E2.
The other rows were worked and showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - Ref
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The interface specification still gives offset 6 and says that CONFIG
       bits above 7:0 read 0. A 9,000-byte burst of class 0 is expected in
       bin 7 at 0x838, but the ECO counts it in bin 3 at 0x818, and CONFIG
       reads 0x0000_0110 where 0x0000_0010 is specified.
     - Serious
     - The Histograms section now gives offset 10 (bin 0 from 0 to 2,047
       bytes, bin 7 from 131,072) and the Registers section the REVISION
       field in bits 15:8. Both say that REVISION 0 means the offset-6 bins
       of release 1.0, so that software can tell the counters of the two
       releases apart.
     - ``size_bins`` (9,000 bytes, CONFIG value)
   * - E2
     - Release 1.0's testbench fails on the patched RTL. CONFIG reads
       0x0000_0110 where it expects 16 and a value from 8 to 16, and in
       ``edges`` the size counter at 0x800 reads 3 where the model, still at
       offset 6, allows 1.
     - Serious
     - The ECO's bench patch moves the model to offset 10, checks CONFIG as
       REVISION 1 above ``QUEUE_DEPTH``, puts every size edge from 2,047 to
       131,072 into ``edges`` and adds ``size_bins``. With it all ten tests
       passed on the patched RTL in the review's simulation, and
       ``size_bins`` failed on release 1.0's RTL.
     - All ten tests in the ECO sign-off run
   * - E3
     - Case worked: bin edges. Bursts of 0, 1 and 2,047 bytes fall in bin 0,
       2,048 and 4,095 in bin 1, 4,096 in bin 2, 9,000 in bin 3, 65,535 in
       bin 5, 65,536 and 131,071 in bin 6, and 131,072 and 262,143 in bin 7.
       The loop reads bits 11 to 16 and the clamp bits 17 to 19 of the 20-bit
       argument, whose top two bits are always 0. In a simulation of the
       patched module, every byte value from 0 to 262,143 on each of the four
       lanes was binned as msb - 10, clamped.
     - None
     - No fault found.
     - ``edges``, ``size_bins``
   * - E4
     - Case worked: CONFIG read after an AXI reset of 2 ``axi_clk`` cycles,
       with ``arvalid`` held from the release. The synchronizer output rises
       at the second edge after the pin, the register block leaves reset at
       the third and ``axil_arready`` rises after the fourth, so the first AR
       handshake falls at the fifth edge. The R response follows at the
       seventh edge with 0x0000_0110 (REVISION 1, ``QUEUE_DEPTH`` 16) and
       OKAY. Reads during traffic and during a core reset return the same
       value with OKAY, because CONFIG does not depend on the core.
     - None
     - No fault found. The read path is release 1.0's, and only bit 8 of the
       value changes.
     - ``size_bins`` (CONFIG after each reset), ``axi``
   * - E5
     - Case worked: timing of the changed cones. The six bin registers are
       fed through the combinational slot select from the lanes'
       ``list_write`` and byte bits of ``list_record``, with no register in
       between. Setup at SS has +449.9 ps (slot 1) and +549.0 ps (slot 0),
       both from ``list_write``, and +603 ps or more from byte bits 11 to 17.
       Hold at FF has +42.2 ps. The offset-10 cone reads fewer bits (11 to 17
       instead of 7 to 17) through the same select, so it is no deeper.
       ``axil_rdata[15:8]`` have +428.5 to +444.7 ps from the core-side tag
       compare, and +1,404 ps or more from the address decode, and only bit 8
       changes, because ``QUEUE_DEPTH`` 16 sets bit 4 in both releases.
       These slacks use sign-off's parasitics. With the flow's own parasitics
       of the same database they are at most 11.2 ps lower.
     - None
     - No fault found. The margins are several gate delays, and every path
       from the cones' start registers has at least +343.8 ps, so a few added
       loads leave them far from failing.
     - ECO sign-off run (setup and hold at SS and FF)
   * - E6
     - Case worked: proofs and other users of the size bins. The carry proofs
       leave the byte inputs free, and every bin is reachable under both
       offsets, so the address sequences that they cover are the same. They
       read release 1.0's RTL, and their result holds for the patch. The
       lane and collector proofs do not involve the bins, and the collector
       and the ring carry raw byte counts.
     - None
     - No fault found.
     - ``make formal`` (runs M7 and M8), ``collector``
   * - E7
     - Case worked: the CONFIG value. ``{16'd0, REVISION, 8'(QUEUE_DEPTH)}``
       is 32 bits wide. Each part of a concatenation keeps its own width, so
       nothing is sign-extended, and the depths of 8 to 16 fit in 8 bits. The
       high-word capture and the histogram window decode are unchanged.
     - None
     - No fault found.
     - ``size_bins``, ``high_word``, ``axi``

1 GHz grade
-----------

The plan of the 1 GHz grade was worked against its limits and the release's
path report, floorplan and grid before the work began. Each finding was fixed
in the plan. The grade keeps release 1.1's RTL, so no RTL change was reviewed.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - Ref
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The budget left out the reset-gated collector outputs.
       ``collector.rst_n_sync`` to ``col_tvalid`` had +106.9 ps at
       1.111 ns and carries 374 ps after its launch, and at 1 GHz only
       370 ps remain after the 600 ps output budget and 30 ps of
       uncertainty, so it fails by about 4 ps (10 ps on the corrected
       extraction), and ``col_req_ready`` alike. ``axi_clk`` paths and
       ``axil_`` port paths lose 222 ps, not 111.
     - Serious
     - The plan carries every class at its own loss and treats the
       reset-gated outputs as a class (specification, Timing budget at
       1 GHz).
     - The grade's placed, routed and signed-off path reports (runs A1,
       A3 and A4)
   * - G2
     - If three attempts miss 1 GHz, the setup row stands in
       ``signoff/pending``, so the grade's release run fails by
       construction and a ``make signoff`` that requires PASS everywhere
       cannot pass.
     - Serious
     - ``make signoff`` requires PASS for both releases and accepts OPEN
       for the grade only while its setup row is the only row of
       ``signoff/pending``. The grade's release run is made and recorded
       either way, and the README says when the grade is not signed off.
     - ``make signoff`` (its check of the grade's verdict and pending
       rows) and the grade's release run, which is still to be made
   * - G3
     - The locked row ``*`` lets any item be listed, so an RTL change that
       broke a bench run could be listed and land.
     - Serious
     - Only the grade's setup item may be listed, after three attempts. A
       bench, coverage, mutant or equivalence failure after an RTL change
       is cured by changing the RTL back. The bench also fixes the
       histogram macros' word layout (``high_word``).
     - The locked bench, coverage and mutants in the grade's sign-off on its
       RTL, which is release 1.1's unchanged (runs A1, A3 and A4)
   * - G4
     - The M7 straps are the block's VDD and VSS pins (12 a rail at a
       21.6 um pitch), so a free grid would change the abstract LEF's
       supply pins, which the drop-in must keep.
     - Serious
     - The M7 straps are fixed with the signal pins, and the grid may
       change below M7 only.
     - The floorplan check against release 1.1's final database (outline,
       keep-out, pins, M7 straps), and the LEF diff of the integration
       notes, which names VDD and VSS (runs A3 and A4)
   * - G5
     - Each DRC draw checks 104 of 520 windows, so two more draws leave
       about 41% of a new layout unchecked.
     - Minor
     - Further draws with other seeds until their union covers at least
       90% of the windows; the union is recorded and the rest listed.
     - ``make drc_draws`` on the grade's final database; four draws
       covered 39.8% of run A3's database, and run A4's has sign-off's
       default draw only (20%)
