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
