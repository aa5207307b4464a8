Arugula-BSEG specification
==========================

Arugula-BSEG is the per-flow burst segmenter of the traffic-analytics switch,
one block per 400G pipeline and sixteen per switch. It watches the packets of
1,024 monitored flows and cuts each flow's stream into bursts. A burst ends
when the gap since the flow's last packet is larger than the threshold of the
packet's traffic class. For every flow we keep a state word, append every
closed burst to a four-deep ring for that flow, and count closed bursts in
log2-binned histograms per class. A collector reads a flow's state and ring on
request, and software sets thresholds and reads histograms over AXI4-Lite.

The block is one flat level with top module ``bseg``, hardened on ASAP7 with
metal layers M1 to M7 only. The core clock runs at 900 MHz at the SS corner
(0.63 V, 100 C). It holds about 50,000 placed cells and 11 SRAM macros, and it
is built at full size from its first synthesis. What is seen at the ports and
registers, including the exact burst rule, is specified in the interface
specification. This document is the plan of the implementation.

Units
-----

A packet enters at the west edge, is steered by bank into a queue, and is
processed by the update lane of its bank. Closed bursts go east to the burst
lists and to the histograms. The bank of a flow is ``flow[1:0]`` and its
bank-local index is ``flow[9:2]``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Unit
     - Module
     - Job
   * - Ingress
     - ``bseg_ingress``
     - Registers ``md_data`` next to the west pins, steers each packet into
       its bank's queue or straight to an idle lane, and drives ``md_ready``.
   * - Bank queue (4)
     - ``bseg_queue``
     - FIFO of ``QUEUE_DEPTH`` + 4 packets for one bank, built from flops with
       one clock gate per entry.
   * - Update lane (4)
     - ``bseg_lane``
     - Reads the flow's state, compares the gap, accumulates or closes, and
       writes the state back, on the bank's own flow-state macro.
   * - List writer
     - ``bseg_list``
     - Carries closed-burst records to the two list pairs and reads rings for
       the collector.
   * - Histogram unit
     - ``bseg_hist``
     - Bins each closed burst, increments three 64-bit counters, and answers
       histogram reads from the register block.
   * - Collector
     - ``bseg_collector``
     - Takes ``col_req_flow``, gathers state and ring, and sends five 128-bit
       beats.
   * - Register block
     - ``bseg_csr``
     - AXI4-Lite slave on ``axi_clk`` holding enables, thresholds, status and
       the histogram window.
   * - Wrappers
     - ``flow_state_ram``, ``burst_list_ram``, ``histogram_ram``,
       ``clock_gate``, ``reset_sync``
     - The only places that name kit macros or cells.

Every port is registered next to its pins, and every unit boundary and macro
output is registered. Long wires get one pipeline register per
crossing, and these registers are counted in the latency budgets below.

Lane pipeline
-------------

A flow-state macro is single-ported, so a bank can read once and write once
every two cycles. We call these two cycles a lane slot. A free-running phase
bit, cleared by the core reset, gives banks 0 and 2 their read cycle when the
phase is 0 and banks 1 and 3 when it is 1. The other cycle of each slot is the
bank's write cycle. The table follows one packet issued in cycle t and the next
packet of the same bank, issued in t+2.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - Cycle
     - Flow-state macro of the bank
     - Packet issued in t
     - Record path and next packet
   * - t
     - Samples the read address of the packet at the end of the cycle.
     - Issue from the queue head or the ingress register. The class threshold
       and ``seg_en`` are looked up.
     -
   * - t+1
     - Write cycle. Stores the state of the packet issued in t-2.
     - Read data is registered in ``rd_q``. The flow match with the previous
       packet of the bank is registered.
     -
   * - t+2
     - Samples the read address of the next packet.
     - Compute cycle: bypass select, gap compare and close select. The new
       state and any closed record are registered.
     - Next packet issues.
   * - t+3
     - Write cycle. Stores the new state of the packet.
     -
     - Record pipeline register 1. Next packet's read data in ``rd_q``.
   * - t+4
     -
     -
     - Record pipeline register 2. Next packet computes, taking the state
       from the result register when its flow matches.
   * - t+5
     -
     -
     - The list macro samples the record at the end of the cycle.

The next packet reads the macro in t+2, one cycle before the write of t+3, so
it can see a stale word. When its flow equals the previous packet's flow, it
takes the state from the result register instead. A packet issued in t+4 reads
after the write of t+3, so one level of bypass is enough. The flow match is
registered in t+1 to keep the compare out of the compute cycle.

The compute cycle is the binding path of the block. The gap is
``ts - last`` modulo 2^32 compared unsigned with the threshold. To keep this
within the cycle, the threshold is looked up at issue, and the compare
``ts - last - threshold`` is computed as a three-operand sum for both values of
the borrow of ``ts - last``, with the borrow itself computed beside it and
selected last. The compare, the overflow tests and the close select are
computed for both bypass sources (``rd_q`` and the result register) in
parallel, and the registered flow match picks one late. The byte and packet
adders are not on this path.

Record latency
--------------

Closed records travel from the lane channel across the middle of the block to
the list macros, so the record path has two pipeline registers after the
lane's record register. The list macro samples the record at the end of t+5,
so a record takes six cycles from issue. This latency is fixed and holds for
every record.

Pair p of list macros holds banks 2p and 2p+1, at address
{``bank[0]``, bank-local index, ring slot} (11 bits). The two banks of a pair
read in opposite phases, so their records reach the pair in opposite cycles,
and each pair takes at most one write a cycle without arbitration.

Acceptance is the ``md`` handshake in cycle a. The packet is in the ingress
register in a+1. If its bank's queue is empty and no collector operation is
ahead of it, it issues straight from the ingress register in the bank's next
read cycle, which is a+1 or a+2. The record is therefore sampled by the list
macro at the end of a+6 or a+7, seven cycles after acceptance at most, against
the limit of 8. A packet that waits in its queue is contended, and its record
still follows its issue by the fixed six cycles.

Queues
------

A bank takes one packet per lane slot, which is one every two cycles. The
block sustains one packet per cycle when flows spread over the banks, and each
queue absorbs a run of packets to a single bank at full rate.

Consider a run of 2 x ``QUEUE_DEPTH`` packets to one bank at one per cycle,
starting with empty queues. During the run the bank issues one packet per slot,
so when the last packet arrives about half the run, ``QUEUE_DEPTH`` packets,
still waits. Counting cycle by cycle in both phases gives a peak occupancy of
exactly ``QUEUE_DEPTH`` entries. A collector operation on the same bank takes
four lane slots in which no packet of that bank issues (see Collector), and if
it starts at any offset in the run the peak rises by four. Each queue therefore
holds ``QUEUE_DEPTH`` + 4 entries. The four spill entries cover one collector
operation per run. A second operation on the bank cannot start within the run,
because a request has to wait for an empty queue or for 16 lane slots, and the
collector holds only one request.

``md_ready`` is a register, so it falls one cycle ahead of need. Because a
packet's flow is unknown until it is accepted, ``md_ready`` falls when any
queue could be unable to take the next packet.

Histograms
----------

Two lanes share each phase, so up to two records close in one cycle.
Sustained closes can reach one per cycle, for example 1,024 flows in rotation
with a short threshold close a burst on every packet. A read-increment-write
of a histogram macro per close would occupy its read port in every cycle and
leave no bounded slot for AXI reads.

We keep the low four bits of every counter in flops (3 x 64 x 4 = 768 flops)
and touch the macro word only when the low bits carry. The flops take two
increments a cycle, including two in one bin. A bin carries once in sixteen of
its own increments, so each macro sees at most one carry per eight cycles on
average, leaving at least seven of eight read cycles free. Pending carries are
held per bin, with room for a bin that carries again before its flush. An AXI
read takes the macro's read port ahead of the carries. A carry is read, added
and written back two cycles later, with forwarding when the same bin carries
again in that window. The answer to an AXI read is the macro word plus any
pending or in-flight carry of that bin, joined with the flop bits, so a read
never misses a flushed carry. Histogram updates never stall a lane.

Each histogram macro holds 8 classes x 8 bins of 64-bit counters at address
{class, bin}. Bits 63:4 of a counter are in the macro word and bits 3:0 in
flops.

Each bin counts its pending carries in two bits, so it holds up to three. A
count that wrapped would lose a carry and the counter would read 16 low with no
error, so the count is sized from the worst case. The flush takes the lowest
bin that holds two or more carries, and only when there is none the lowest bin
that holds one. An AXI read takes the read port instead in its cycle. The
register block sends one low-word read to the core at a time and the next one
only after the R handshake of the previous one, which puts at least 7
``axi_clk`` cycles (14 core cycles) between two macro reads, also when the
reads repeat one counter.

A carry needs 16 increments of its bin. After a carry the low bits hold 0 or
1, so the next carry of the same bin needs at least 15 more increments, which
take at least 8 cycles at two closes a cycle. A bin reaches two carries only
if it waits those 8 cycles unflushed, behind lower bins or bins that hold two.
It reaches three only if it then waits 8 more cycles while it holds two, and
in that time every cycle but at most one AXI read must flush a lower bin that
also holds two. Take bin 63, which waits longest. Over the 16 cycles its own
increments take at least 30 of the 32 close slots, so at most two other bins
can carry, and about a dozen lower bins must already hold two carries when
its first carry comes, since the first 8 flushes also go to them. A slower
schedule gives other bins more increments but needs one more flush of a lower
bin for every extra cycle. Every bin that holds two got there by waiting with
one carry while 15 increments refilled its low bits. All bins together gain at
most two increments a cycle and lose one pending bin a cycle to the flush, so
even from every low count at 15 only a few bins hold two carries at once. The
worst case is therefore two carries, and the third count value is margin.
``make formal`` proves this bound and the RTL assertion that no count wraps
(see Verification), with both record slots closing in every cycle, which is
twice the rate that the ports allow. Every bench run on the RTL also checks the
assertion.

Collector
---------

A collector request takes its bank's lane at the first slot in which no
packet of that bank is ready to issue, or after it has waited 16 lane slots,
and then holds the lane for four consecutive slots. In the first slot it reads
the flow's state word through the lane's bypass, so it sees a packet of the
same flow issued in the slot before. In the list cycle of each of the four
slots (issue cycle + 5) it reads one ring entry. These are exactly the list
cycles that the bank's own records would use, so the collector never delays a
record write, and it sees every record closed by packets issued before it.

With this rule a busy bank loses at most four slots in every twenty to the
collector, keeping at least 80% of its slots for packets, and a request waits
at most 16 slots. The response leaves through a buffer that holds one whole
five-beat response, and ``col_req_ready`` is high only when that buffer is
empty.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 18 32 20

   * - Macro
     - Count
     - Size (um)
     - Use
     - Pins
   * - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - Flow state, one per bank, 256 words of 128 bits
     - Left edge, M4
   * - ``fakeram7_2048x39``
     - 4
     - 20.33 x 166.6
     - Burst lists, two pairs, each pair 2048 words of 78 bits
     - Left edge, M4
   * - ``fakeregfile_64x64``
     - 3
     - 8.36 x 28.0
     - Histograms of size, packets and duration, 1R1W
     - Left edge, M4

Every macro clock pin is on ``core_clk``. The kit's simulation models OR the
write data into the stored word, and the model of ``fakeregfile_64x64`` has
the wrong ports. We therefore simulate with plain-write models of all three,
under the kit's module and port names. A write replaces the word (the
register file honours its bit mask), and a read in the same cycle as a write to
the same address returns the old word. The list macros are never cleared, so
ring entries are only meaningful below the fill count of their flow.

After a core reset the lanes write zero to all 256 state words of their macros
and the histogram unit writes zero to its 64 words of each histogram macro.
Ports stay closed until this is done.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - ``func``
     - ``shift``
     - Use
   * - ``core_clk``
     - 1.111 ns
     - 10 ns
     - Every unit except the register block, and every macro.
   * - ``axi_clk``
     - 2.222 ns
     - 10 ns
     - Register block only. Divided by two outside the block, with a rising
       edge on every other rising edge of ``core_clk``.

The two clocks have a fixed phase relation, so the paths between them are
ordinary timed paths of one ``core_clk`` period and need no synchronizers. The
register block's outputs (thresholds, ``seg_en``, ``hist_en``) are registers
on ``axi_clk`` that the core reads directly. A signal from the core to the
register block is held for at least two core cycles so that an ``axi_clk``
edge samples it. A histogram read is passed to the core as a toggle with a
tag, detected by edge once on the core side, and answered after a fixed
latency with the same tag. The register block takes only the answer whose tag
matches its outstanding read. The clock pins can arrive with some skew
between them, which the integration notes bound. We add that limit to the
setup and hold uncertainty of every path between the two clocks.

``core_rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each passes
through a two-stage ``reset_sync`` of plain flops with asynchronous clear,
because no ASAP7 scan flop has an asynchronous reset. The synchronizer output
``rst_n_sync`` goes low at once when the pin falls and forces every ready and
valid output of that domain's ports low. One more register on the domain's
clock turns it into the synchronous reset that clears the domain's flops on
the following edge. No handshake can therefore complete while its logic is in
reset. After the pin rises, ``rst_n_sync`` rises on the second edge and the
synchronous reset ends one edge later.

A reset of the core domain alone clears flow state, ring fill counts,
histograms, queues and the collector, and restarts the phase bit. Packets that
are queued or in the lane are lost, and a collector response is cut short
without ``col_tlast``. The core then initializes its macros, during which
``md_ready`` and ``col_req_ready`` stay low and histogram reads answer SLVERR.
Thresholds and enables are kept, and the register block goes on answering.
After the core reset the core side of the histogram read handshake loads the
current toggle, so it sees no false request.

A reset of the AXI domain alone returns enables and thresholds to their reset
values while traffic goes on, and drops the outstanding AXI transactions,
whose master must be reset with it. The AXI domain's synchronous reset also
clears the core side of the histogram read handshake, so an answer pending in
the core is never given to a later read. Flow state and histograms are kept.

The minimum length of each reset is set by the last thing it has to clear
while the pin is still low. Counting rising edges of ``core_clk`` after the pin
falls, the table gives the core reset's sequence.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Core reset step
     - ``core_clk`` edge
   * - ``md_ready``, ``col_req_ready`` and ``col_tvalid`` forced low
     - at once
   * - Synchronous reset register set
     - 1
   * - Core flops cleared, macro enables and ``core_ready`` low
     - 2
   * - Last macro access launched before the clear has been sampled, macros
       idle
     - 3
   * - ``core_ready`` low sampled by the next ``axi_clk`` edge, which comes at
       most two ``core_clk`` edges after the clear
     - 4

So ``core_rst_n`` must stay low for at least 4 ``core_clk`` cycles. The AXI
reset sets its synchronous reset register at the first ``axi_clk`` edge and
clears the register block at the second. The core side of the handshake samples
the AXI reset register at the first ``core_clk`` edge after the first
``axi_clk`` edge, which is no later than the second ``axi_clk`` edge. So
``axi_rst_n`` must stay low for at least 2 ``axi_clk`` cycles, which is also 4
``core_clk`` cycles. Both lengths assume running clocks.

Test modes
----------

The modes are ``func`` and ``shift``. Every flop except the two reset
synchronizers is a scan flop (ASAP7 SDFH, which has only a QN output, so the
chains invert). There are eight chains. Chains 0 to 6 are on ``core_clk`` and
chain 7 is on ``axi_clk``. They are stitched by placement after global
placement, with lengths balanced within a clock domain. ``scan_en`` drives the
test enable of every ``clock_gate``. The ``func`` mode holds ``scan_en`` at 0.
The ``shift`` mode leaves it free, so its switch is timed at the 10 ns shift
clock with a 4 ns input budget to every SE pin and clock-gate test enable
(setup at SS, hold at FF), and so are the capture paths through D. The scan
ports stand in the RTL with ``scan_out`` tied low, and the flow connects the
chains. Each chain ends on a
flop whose synchronous reset takes priority over a clock enable, so it holds
its reset value while the block is idle, and no chain ends on a synchronizer
stage. ``scan_out`` is defined only in the ``shift`` mode. In functional mode
it follows the chain's last flop, which is known after reset but carries no
function.

Floorplan
---------

The floorplan follows the data from west to east. Pin edges are fixed:
metadata on the west, collector on the east, AXI4-Lite, clocks, resets and
scan on the south. A 25 x 25 um square at the northeast corner is kept free of
cells and of routing on M1 to M4 for the chip's process and thermal monitor.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Column, west to east
     - Width (um)
     - Contents
   * - Ingress and queues
     - 20
     - Against the west pins. The 64 queue entries dominate.
   * - Flow-state macros of banks 0 and 1
     - 16.7
     - Stacked, mirrored (MY) so that their pins face east.
   * - Lane channel
     - 25
     - All four lanes, beside the pins of their macros.
   * - Flow-state macros of banks 2 and 3, histogram macros
     - 25.1
     - Flow-state macros stacked, R0, pins west into the lane channel. The
       histogram macros stand at their back, MY, pins east.
   * - Middle region
     - about 30
     - Histogram unit, record pipeline, collector gather logic, and the
       register block at its south end by the AXI pins.
   * - List macros 0 and 1
     - 40.7
     - Back to back. Macro 0 faces west into the middle region (R0), macro 1
       faces east into the list channel (MY).
   * - List channel
     - about 18
     - Record pipeline and ring read registers of the two macros facing it.
   * - List macros 2 and 3
     - 40.7
     - Back to back. Macro 2 faces west into the list channel (R0), macro 3
       faces east into the east strip (MY).
   * - East strip
     - 25 + halo
     - Collector output registers and pins, below the keep-out.

Macro halos are 2 um and leave pin access on each pin edge. Soft blockages
keep the placer out of narrow channel mouths. The widths add up to about
257 um with the halos, which is the planned width below. The list macros are
166.6 um tall against a core about 197 um high, so the strips above and below
the centred list macros are about 15 um each, too low for a histogram macro (28 um). If the width
budget does not close at the real cell area the channels are reworked, and no
macro is moved into those strips.

The east-facing list macro sits flush with the south edge of the core. Its
pins reach 164.7 um from its base, while the keep-out begins 25 um below the
top, at about 172 um for the planned height, so every pin of that macro keeps
clear of the keep-out. The floorplan script checks the column widths, the
keep-out clearance of every pin edge and the macro orientations.

Clock tree
----------

``core_clk`` enters at the south edge and drives one tree for the core flops,
the clock gates and the 11 macros. ``axi_clk`` drives a small tree for the
register block at the south end of the middle region. The macros' hold time is
50 ps in the abstract model (55 ps with derating). With 8 ps hold uncertainty
against 29 to 40 ps of flop clock-to-output at FF, a normal tree would need two
or three hold buffers on each of about 1,000 macro inputs. We instead tap the
macro clock pins about 40 ps early on the tree, which the setup slack into the
macros allows, and which also gives the macro read path 40 ps more.

Size and outline
----------------

Queue depth moves the size more than anything else. ``QUEUE_DEPTH`` may lie
between 8 and 16, and it is set after the first synthesis to bring the placed
cell count nearest 50,000. Placed cells are counted as the sign-off figure
counts them, without fill, decap or tap cells.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Flops by unit, ``QUEUE_DEPTH`` = 16
     - Flops
   * - Ingress
     - 70
   * - Queues, 4 x 20 entries x 57 bits
     - 4,560
   * - Lanes
     - 2,200
   * - Histogram low bits
     - 770
   * - Histogram carries, list writer and record pipeline
     - 1,000
   * - Collector, including the five-beat buffer
     - 900
   * - Register block
     - 450
   * - Total
     - about 10,000

A queue entry holds the timestamp, bank-local index, length and class
(57 bits). The first synthesis measured what a step of depth costs: 39,403
cells at ``QUEUE_DEPTH`` = 12 and 41,427 at 16, so one step adds about 500
cells (one entry in each of the four queues), a quarter of the plan's
estimate. The placed design at depth 12 held 44,005 cells before the clock
tree, 12% more than its netlist, and the clock tree, hold repair and timing
repair add several thousand more. Depth 12 therefore lands near 47,500 placed
cells and depth 16 near 49,500, so we set ``QUEUE_DEPTH`` = 16, the top of the
range and the depth nearest 50,000.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Netlist
     - Synthesized cells
     - Placed cells
     - ``QUEUE_DEPTH``
   * - Plan estimate
     - 35,000 to 40,000
     - about 50,000
     - 12
   * - First synthesis
     - 39,403
     - 44,005 before the clock tree
     - 12
   * - Trial synthesis
     - 41,427
     - not placed
     - 16
   * - Chosen
     - 41,427
     - see the run table
     - 16

The macros take 19,868 um2. About 9,000 scan flops at 0.36 um2 take about
3,300 um2, and about 41,000 other cells at about 0.09 um2 take 3,700 um2, so we
expect 6,000 to 8,000 um2 of cells. Utilization counts cells and macros over
the core, as the floorplan sets it from the scan netlist, and the final figure
is reported beside it. At 53% the core area is (19,868 + cell area) / 0.53,
about 48,800 to 52,600 um2. A rectangle 1.3 times as wide as tall then
measures sqrt(1.3 x area) by sqrt(area / 1.3), about 257 x 197 um for 7,000
um2 of cells.

The outline was fixed at RTL freeze from the scan netlist of that day, which
holds 6,670.2 um2 of cells beside the 19,868.1 um2 of macros. At 53% this
asks for a core of 50,072 um2. The core sits 1.08 um inside the die, and the
row height (0.270 um) and site width (0.054 um) snap it:

.. list-table::
   :header-rows: 1

   * -
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 257.634
     - 198.180
     - 51,057.9
   * - Core
     - 255.474 (4,731 sites)
     - 196.020 (726 rows)
     - 50,078.0

The die is 1.3000 times as wide as tall, and the scan netlist fills 52.99% of
the core. The floorplan uses this outline as a fixed setting and no longer
derives it, and the floorplan check reports the utilization that the current
scan netlist gives beside it.

RTL freeze
----------

The RTL was frozen at commit ``8b27d82``, the last change to ``rtl/``, after
the first whole sign-off run on the routed design had asked for no RTL change.
From freeze on, an RTL change needs a reason from a report, a review or a
failing test, written in its commit message and in the run records, and
coverage (at least 90% of lines and of branches) runs in CI with the bench and
mutants.

Timing budget
-------------

The binding path is the lane compute cycle from ``rd_q`` or the result
register to the result and record registers. At SS the budget is as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - ``core_clk`` period
     - 1,111
   * - Setup uncertainty
     - -30
   * - Clock-to-output of an LVT scan flop
     - about -80
   * - Setup time of the capturing flop
     - about -35
   * - Left for logic and wire before derating
     - 966
   * - Logic and wire after 5% OCV (966 / 1.05)
     - about 920

Within the 920 ps the three-operand compare is the longest part, at about
350 ps with its borrow select. The fanout of the registered flow match and of
the close select into the 128-bit state register take most of the rest. This
allocation is checked by synthesis and by the routed timing at SS.

The macro read into ``rd_q`` takes 218 ps in the abstract model, 240 ps with
10% derating, which is an estimate because the macros carry no characterized
timing. It uses about a third of the cycle. The paths into the macros carry
the abstract model's 50 ps setup time, and they give up about 40 ps to the
early macro clock. Synthesis uses LVT and RVT freely and SLVT only where a
path needs it, within 32% of cells.

Hold is checked at FF with 8 ps uncertainty. Paths between ``core_clk`` and
``axi_clk`` carry the skew allowance in addition (see Clocks and resets).

Seven-metal stack
-----------------

The product drops M8 and M9. The flow writes its technology views from the
installed kit at build time with ``flow/trim_stack.py``, into the build
folder, and the repository holds no copy of a kit file. The script removes M8,
M9 and the vias that reach them (V7, V8 and V9). It removes the kit's Pad
layer too, which sits on V9 and would otherwise become a routing layer
directly above M7.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Kit view
     - What the script removes
   * - Technology LEF
     - The layers V7, M8, V8, M9, V9 and Pad, the vias VIA78, VIA89 and
       VIA9Pad, and the via rules M8_M7, M9_M8 and Pad_M9.
   * - RC data of the placer and resizer
     - The via resistances of V7 and V8. The kit gives M8 and M9 no wire
       values.
   * - Extraction rules
     - The layer count falls from 10 to 7. Every table of metals 8 to 10 and
       every table of a lower metal against a layer above M7 is dropped, and
       so are M7's tables with layers both below and above it. M7's tables
       against layers above it are left empty, as the kit writes its own top
       metal.
   * - Routing tracks
     - The tracks of M8, M9 and Pad.
   * - KLayout layer map
     - The drawing, label and pin layers of M8 and M9, the cut layers V7, V8
       and V9, their connections and their symbols. The paths are pointed at
       the installed kit, and the LEF list at the trimmed technology LEF and
       the cell and macro LEFs.

Everything else passes unchanged: the layers up to M7 and V6 with their
widths, spacings, pitches and resistances, their vias and via rules, the RC
values of M1 to M7 and V1 to V6, and every extraction table among M1 to M7.
The cell and macro views and the kit's DRC and LVS decks are read in place,
so the stock decks still apply. The script stops if the LEF still names a
removed layer, if the rules hold a table above M7, or if the layer map still
holds M8, M9, V7, V8 or V9. The routing range of M2 to M7 is a flow setting
and not part of the trim, and the GDS layer audit checks the result.

The extraction tables are copied unchanged, and OpenRCX finds 4.6% more wire
capacitance with the trimmed rules than with the kit's own file on the same
layout. The trimmed file is the one that is read correctly. OpenRCX keeps the
tables of a wire between a lower and an upper layer (``Metal m OVER i UNDER
k``) in one list per metal, at a position computed from the layer count of the
rules file, and it looks them up with the smaller of that count and the
database's seven routing layers. With the trimmed file both counts are seven,
so every lookup finds the table of its own name. The kit's file lays the list
out for ten layers, so on M3 to M6 every such context whose lower layer is M2
or above reads another table. The largest share is on M3. A wire on M3 over
M2 with M6 as the nearest layer above reads the kit's empty ``Metal 3 OVER 1
UNDER 10`` table, and one between M2 and M4 reads ``Metal 3 OVER 1 UNDER 8``.
Wires over M1, the single-neighbour tables and M7 are not affected.

Run X1 showed this on the release's final database. The kit's file with its
20 affected tables moved to the positions that a seven-layer lookup reads
gives a SPEF identical to the trimmed file's (62.59 pF, against 59.86 pF for
the kit's file as it stands). Of the 2.73 pF, 2.38 pF is on M3 (2.05 pF from
the empty table alone), and M4, M5 and M6 add 0.17, 0.16 and 0.02 pF.
Emptying M7's tables against upper layers in the kit's file changes nothing.
With the kit's file the wire capacitance is 4.4% low and the setup slack
optimistic. In the flow's own timing of that database the worst setup slack is
+10.5 ps with the trimmed rules and +16.5 ps with the kit's file, which was
sign-off's figure of run F8. The script is not at fault, and the flow's timing
and the hand-off SPEF rest on the correct parasitics. Sign-off therefore
extracts every corner with the trimmed rules, which each configuration names
for SS, TT and FF, and on them release 1.0 has +10.5 ps of setup at SS and
release 1.1 +10.1 ps (run X2).

Power grid
----------

The grid has M1 and M2 follow-pin rails, M5 vertical straps, M6 horizontal
straps and M7 vertical straps. The M5 straps run over the macros too and reach
their M4 supply pins. M5 stays at no less than the kit's stock density of
0.12 um straps at a 5.4 um pitch per net. The block's supply pins are its M7
straps, and the chip connects along every one of them.

The grid is sized for the static drop limit of 3% per rail, which is 21 mV at
0.7 V. The load is the macro power at full load, 34 mW (four list macros at
4 mW, four flow-state macros at 3 mW, three histogram macros at 2 mW), plus
20 to 35 mW of cells under the sustained workload, so up to 69 mW or 99 mA.
The macro figures are estimates, since the macros carry no characterized power.
The planned straps are M6 at 0.288 um with a 5.4 um pitch per net and M7 at
0.544 um with a 10.8 um pitch per net. The table estimates the drop at a hot
spot of three times the average cell current density, with the sources along
the M7 straps.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Stage
     - Estimated drop (mV)
   * - M1 and M2 rails between M5 straps
     - 0.3
   * - Via stacks from M2 to M5
     - 0.8
   * - M5 straps between M6 straps
     - 0.4
   * - M6 straps between M7 straps
     - 0.5
   * - Total, against a limit of 21
     - about 2

The margin is large only because the chip feeds every M7 strap along its
length. If the straps were fed only at their two ends, the drop along an M7 strap of
about 197 um would reach about 75 mV at the average current density, more than
three times the limit. This is why the supply connection is an integration
rule. The sign-off ir check measures the drop on the final database.

A strap of width w blocks every track whose centre lies within w plus, on each
side, the spacing and half a wire width. So an M6 strap of 0.288 um blocks 6 tracks of 0.064 um and
an M7 strap of 0.544 um blocks 10. With a VDD and a VSS strap per pitch the
planned grid takes about 14% of the M6 tracks and 12% of the M7 tracks, within
the limit of 30% on each layer. The per-layer track table is reported from the
final database.

Verification
------------

A transaction-level reference model in SystemVerilog and a self-checking
testbench, both written from the interface specification, check the RTL and
the netlists. The testbench runs, selected by ``+test``, are ``workload``
(sustained traffic over all banks, printing the figure
``packets_per_kilocycle`` and giving the activity for power), ``single_bank``,
``edges``, ``collector``, ``axi``, ``saturate``, ``resets``,
``reset_transfer`` and ``high_word``.

No run of practical length counts past 2^32, so ``high_word`` starts a counter
there directly. The simulation model of ``fakeregfile_64x64`` writes a word
named in the reference model's package at the next clock edge, into every
histogram macro. The run loads bin 0 of class 5 to 48 counts below 2^32 in all
three histograms, closes 100 one-packet bursts of class 5 while it reads the
counters, and then reads both halves in both orders, after an AXI reset and
after a core reset. The bench never names a signal inside the design, so the
same run works on the netlists.

The RTL carries latency assertions: a record is written exactly six cycles
after its packet's issue, an uncontended packet issues within two cycles of
acceptance, consecutive packets of one flow take the bypass, and no handshake
completes while the core is in reset or initializing. An obligation that is
still pending is judged under the weak view at a reset of its own domain and
under the strong view at the end of a run, after the testbench has drained the
traffic, following "Temporal Reasoning on Incomplete Paths", section 2. An
obligation that spans both domains, such as an AXI histogram read, stays strong
at a core reset. The histogram unit also asserts that no pending-carry count
wraps, and every bench run on the RTL checks it.

``make formal`` runs SymbiYosys on the proof benches in ``formal/``. Both
benches give the design free inputs and let the register block run on the
core clock, so it can raise histogram reads and register writes at least as
often as in the block. Macro read data is free, since no stored word reaches
the properties. The lane and collector tasks run on abc pdr, with z3 to
replay a counterexample.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Task
     - Property
   * - ``wait_count``
     - On the whole block, no lane holds a collector operation while a request
       for that lane waits.
   * - ``state_capture``
     - On the whole block, the collector writes a ring entry into its buffer
       or sends the state beat only after a state capture since the last core
       reset, not counting the cycle right after a reset cycle.
   * - ``spacing``
     - On ``bseg_hist`` and the register block, two macro reads of one
       histogram are at least five cycles apart, also across a one-cycle AXI
       reset.
   * - ``links``
     - A flop loaded with the sum of the bins' next budget weights equals the
       sum of their budget weights in the following cycle, and the same for
       the queue weight.
   * - ``bins``
     - For each bin, how far one cycle can move its budget and queue weight,
       what its increments and its flush count for, and that its slack terms
       are not negative.
   * - ``level1`` to ``level6``
     - The same bounds for each node of a binary tree of sums over the bins,
       level by level, from the two nodes below it.
   * - ``identity``
     - Each slack term of the root equals the difference of the sides of its
       inequality, an identity of sums over the 64 bins.
   * - ``select``
     - The root inequalities, the flush select facts, and that a bin holding
       two carries is flushed once the queue weight and read gap are small.
   * - ``budget``, ``queue``, ``limits``
     - The budget and the queue weight stay within their limits, and so does
       the per-bin limit of every bin holding two carries.
   * - ``prove``
     - The RTL assertion that no pending-carry count wraps, with both record
       slots free to close in every cycle.
   * - ``bound_links`` to ``bound``
     - The same layers with the tight weights, ending in the bound that no
       bin ever holds three pending carries.

The pending-carry proof is k-induction on smtbmc z3 in layers. Each task
proves one layer and assumes only layers below it and the read spacing, each
proved by a task of its own on the same bench, so no task assumes what it
proves. The budget weighs every count held, every increment that a pending bin
took since its first carry and every low count. A flush frees more than the
two increments of a cycle can cost, so the budget grows only while nothing is
pending or in a cycle that an AXI read takes, which a term of the read gap
covers. The queue weight counts the bins holding two carries and those one or
two increments from a second carry, and limits how long such a bin waits. The
wrap alone allows small weights (8, 2 and 1), and the bound of two carries
needs the tight ones (80, 27 and 5).

Sums over 64 bins are what the solver finds hard, so every inequality of a bin
is carried to the root as a slack term in a binary tree of sums. A level's task
proves constant bounds of each node from the two nodes below it, and the
task script cuts the level below from its drivers (Yosys ``cutpoint``), so
that those nodes are free values that only their proved bounds constrain.
Over-approximating them this way can only make a check harder to pass. Task
``identity`` then shows, on the uncut tree, that each slack of the root equals
the difference of its sides, which Z3 settles by rewriting the sums. The tasks
above the root cut the root in the same way. Every histogram has its own
tasks (suffixes ``_h0`` to ``_h2``), each keeping the assertions of its
histogram and dropping those of the other two. ``formal/histogram_tasks.py``
writes the task file.

Tasks ``false_ring``, ``false_links``, ``false_bins``, ``false_tree``,
``false_select``, ``false_prove`` and ``false_bound`` hold deliberately false
properties on the same benches (the histogram ones on histogram 0), and ``make
formal`` requires each to fail with a counterexample. The proof tasks have a
three-hour limit, and a task that ends undecided fails the target like a
failed proof. In run M8 all 89 proof tasks passed and every false twin
failed, in 27 minutes with six jobs.

Tasks ``lowest_first_bound_h1`` and ``lowest_first_wrap_h1`` take the flush
order of mutant 0 of the second mutant draw (lowest pending bin first). They
cut the RTL's ``flush_bin`` of histogram 1 and let the bench drive it in that
order, on a fixed schedule of closes, and ``make formal`` requires both to
fail. With that order bin 63 reaches three carries and then wraps, which the
design's order prevents on the same schedule (run M9). The schedule needs 86
closes in 43 cycles and a histogram read every 9 cycles, more than the ports
give, so the mutant is not shown visible at the ports either.

Release 1.1: size-histogram ECO
-------------------------------

Release 1.0 binned the size histogram at offset 6, so bin 7 took every burst
of 8,192 bytes or more. A burst of six 1,500-byte packets already landed
there, while bursts reach 262,143 bytes. Release 1.1 moves the size histogram
to offset 10 (bin 0 holds 0 to 2,047 bytes, bin 7 every burst of 131,072 bytes
or more) and adds the read-only field REVISION to CONFIG bits 15:8, 0 in
release 1.0 and 1 in release 1.1 (interface specification, Histograms and
Registers). Nothing else changes at the ports or registers.

The change was made as an ECO on release 1.0's final database. Release 1.0's
RTL, testbench, constraints and flow scripts are not edited, ``make`` still
rebuilds its final database and ``signoff/bseg.toml`` still judges it. The RTL
change and the model and bench change are patches in ``eco/size_bins/``, which
``make`` applies to a copy in the build folder. Seven registers get a new next
state: the three bin bits of the size histogram's record address in both
record slots (``hist.record_address`` bits 0 to 2 and 18 to 20) and bit 8 of
the AXI read data. REVISION is 1, and ``QUEUE_DEPTH`` (16) fills bits 7:0 as
before, so bit 8 is the only bit of CONFIG that moves.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Stage
     - Script
     - Work
   * - sources, synthesis
     - ``Makefile``, ``flow/synth.tcl``
     - Patched copy of the RTL and bench, synthesized by release 1.0's script.
   * - cones
     - ``eco/size_bins/cones.tcl``
     - Fan-in cones of the seven registers in the new netlist, back to
       register and macro outputs and input ports.
   * - patch
     - ``eco/size_bins/patch.tcl``
     - On release 1.0's final database: copies the cones, connects the
       registers to them, sweeps the gates left without loads, and legalizes
       the new cells with every other cell locked.
   * - route
     - ``eco/size_bins/route.tcl``, ``eco/size_bins/def_routing.py``
     - Routes the nets whose pins changed in a scratch session from DEF, with
       every other net made special, and splices the routed nets into the
       patched DEF.
   * - corners
     - ``eco/size_bins/markers.tcl``, ``eco/size_bins/line_ends.py``
     - Lists the router's markers on the spliced DEF and lengthens each
       routed line end that stops at a corner of a held wire.
   * - database, finish
     - ``eco/size_bins/load.tcl``, ``flow/finish.tcl``
     - ECO database from the repaired DEF, then fill, netlist, SPEF and
       reports, as for release 1.0. GDS and hand-off views follow.

A cone cell is not copied where the database already holds a cell of the same
function with the same inputs, and the new cone takes that cell's output
instead. The register block's read path shares most of its decode between the
bits, so this keeps the new gates to those that differ. New cells take only
fill sites with no signal wire on M1 or M2 above them. Fill is not a cell of
the release in this sense, so it is taken out of those sites and put back
around the new cells by the finishing stage. Where new cells were allowed into
every fill site, their pins lay under the kept wires and the router could not
reach them without shorts (run E1).

Routing only the changed nets needs the other wires held. The router keeps
routed wires clear of special wiring for shorts, spacing and end-of-line
rules, but it does not check corner spacing against it. In run E1 the 188
changed nets routed clean in the scratch session and sign-off then found 11
corner-spacing misses on M3 against held wires (9 of them in the DRC deck's
windows). Each was the same case: a routed M3 line end on a VIA34 pad stopped
2 nm short of a held line end on a VIA23 pad on the next track, 18 nm to the
side, so the corners stood 18.1 nm apart where 20 nm is the rule. Routing the
held nets at such corners too moved the misses to other held wires in each
round, and routing every net again gave misses on M2 to M4 across the die.

The corners stage therefore repairs the spliced DEF by geometry. The router's
checker lists the corner markers that name a routed net, and the routed line
end at each is lengthened by a patch rectangle on its own track until it runs
9 nm past the held end. The two ends then lie side by side at the normal
spacing of 18 nm, which no corner rule covers. On run E2's route the
router's checker lists none of the 11 corners after the repair and no new
marker. A held wire is never touched, so the count of rerouted nets does not
change.

The ECO has its own sign-off configuration, ``signoff/bseg_size_bins.toml``,
with release 1.0's limits. It points at the patched RTL and bench, takes the
resynthesized netlist as ``files.synth`` for the equivalence check, and
freezes ports, pins, pin order, outline, clock tree and placement against the
final database that ``make`` rebuilds for release 1.0. The gates swept by the
patch are listed as exceptions. The ECO's own targets are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Target
   * - ``cells_moved``
     - 0
   * - ``cells_added``
     - at most 100
   * - ``cells_removed``
     - at most 100
   * - ``nets_rerouted``
     - at most 1,000 (about 2% of the nets)

1 GHz grade
-----------

The switch's next pipeline clocks its core at 1 GHz, so the block has a grade
that closes at 1.000 ns at SS with release 1.1's function, on release 1.0's
outline, keep-out and pin positions. It drops into the same place on the
chip. The grade is a new implementation of the same design, not an ECO. Its
limits are the release's with ``core_clk`` at 1.000 ns, ``axi_clk`` at
2.000 ns (still the core clock divided by two outside the block), the same
uncertainties and the same port budgets in ps, and macro power scaled by 10/9.
Its sources are release 1.1's RTL and bench exactly (release 1.0's files with
the patches of ``eco/size_bins/``), and its settings are kept by stage in
``grades/1ghz/config.mk``. ``make GRADE=1ghz`` runs the release's scripts on
them in ``build/1ghz``, and ``signoff/bseg_1ghz.toml`` judges the result.

Timing budget at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~

The lane compute cycle stays the binding path. Derived as for the release:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - ``core_clk`` period
     - 1,000
   * - Setup uncertainty
     - -30
   * - Clock-to-output of an LVT scan flop
     - about -80
   * - Setup time of the capturing flop
     - about -35
   * - Left for logic and wire before derating
     - 855
   * - Logic and wire after 5% OCV (855 / 1.05)
     - about 814

The release's path took 924 ps of logic and wire at SS (run F8), so the grade
needs that path about 12% faster with the same logic. Each path class of the
release's report is carried to 1 GHz below at its own loss. ``core_clk``
paths, the ``md_`` and ``col_`` port paths and the crossings between the two
clocks lose 111 ps. ``axi_clk`` paths and the ``axil_`` port paths lose
222 ps, since that period falls from 2,222 to 2,000 ps. The slacks are those
of release 1.0's final database on sign-off's corrected extraction (run X2),
which are up to 10 ps below run F8's.

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 12 12

   * - Class
     - Worst path at 1.111 ns
     - Slack (ps)
     - Loss (ps)
     - At 1 GHz (ps)
   * - Lane compute cycle
     - ``bank[3].lane.compute_gap_limit[0]`` to ``result_state[69]``
     - +10.5
     - 111
     - -100.5
   * - Register to macro
     - ``bank[1].queue.read_pointer[2]`` to ``bank[1].flow_state.macro``
     - +42.5
     - 111
     - -68.5
   * - ``col_tready`` input
     - ``col_tready`` to ``collector.ready``
     - +70.5
     - 111
     - -40.5
   * - Macro to register
     - ``hist.histogram[0].ram.macro`` to ``hist.update_value[0][59]``
     - +99.3
     - 111
     - -11.7
   * - Reset-gated collector outputs
     - ``collector.rst_n_sync`` to ``col_tvalid`` (``col_req_ready`` alike)
     - +105.6
     - 111
     - -5.4
   * - ``axi_clk`` to ``core_clk``
     - ``bank[0].lane.threshold[120]`` to ``bank[1].lane.read_threshold[17]``
     - +332.5
     - 111
     - +221.5
   * - ``core_clk`` to ``axi_clk``
     - ``csr.hist_rsp_tag[1]`` to ``axil_rdata[6]``
     - +422.5
     - 111
     - +311.5
   * - ``md_`` outputs, inputs
     - ``md_ready``, ``md_valid`` and ``md_data``
     - +306.1, +336.7
     - 111
     - +195.1, +225.7
   * - ``axil_`` inputs
     - to the AXI4-Lite registers
     - +791.3
     - 222
     - +569.3
   * - ``axil_`` outputs
     - from the AXI4-Lite registers
     - +891.3
     - 222
     - +669.3
   * - ``axi_clk`` register to register
     - ``csr.read_address[3]`` to ``axil_rdata[2]``
     - +1,384.7
     - 222
     - +1,162.7

Five classes fail at 1 GHz on the release's implementation, all on
``core_clk``. Each needs its own source of speed:

- The lane compute cycle needs about 100 ps. Most of its cells were RVT: ABC
  maps with the LVT and RVT libraries and takes RVT wherever it meets the
  clock (18 of its 22 cells). The grade maps its logic to LVT alone, which is
  not limited, and leaves SLVT to setup repair within 32% of cells.
- Register to macro needs about 70 ps. The address path is the same kind of
  logic as the lane's and gains the same way. The early macro clock of the
  release (40 ps ahead of the flops' mean) is taken from this class, so it
  is the setting that trades these paths against hold at the macro inputs.
- ``col_tready`` and the reset-gated outputs have only the 550 ps and 600 ps
  port budgets to share with their own logic, which do not shrink with the
  clock. They need LVT gates and buffers close to the east edge, and the
  reset fanout of ``collector.rst_n_sync`` split so that the output gates sit
  on a short branch.
- Macro to register needs about 12 ps, from the carry adder behind the
  histogram read in LVT.

Corrected extraction costs about 6 ps more on each of them, which the X2
figures above already contain.

Implementation of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade runs the release's stage scripts, with its settings in
``grades/1ghz/config.mk`` and its constraints in
``constraints/bseg_1ghz_func.sdc`` and ``constraints/bseg_1ghz_shift.sdc``.
These are the release's constraints with the new periods and the reset bound
of one core cycle (1,000 ps). Every exception keeps the release's reason.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Stage
     - Setting
     - Reason
   * - sources
     - release 1.0's RTL and bench with ``eco/size_bins/*.patch``
     - Release 1.1's function and bench, unchanged.
   * - synthesis
     - ``CLOCK_PERIOD_PS`` 1000, ``SYNTH_MAP_VT`` L
     - Logic maps to LVT alone. The flow still reads RVT (clock gates, taps,
       the ``axi_clk`` delay buffers and the port driver) and SLVT (setup
       repair only), in the release's order.
   * - floorplan, grid
     - release 1.0's script and settings
     - The outline, keep-out, pins, macros and M7 straps come out equal to
       the release's, which the floorplan check holds against release 1.1's
       final database.
   * - placement, routing
     - release 1.0's scripts and settings
     - Repair at each stage against the 1,000 ps constraints.
   * - clock tree
     - sink clusters within 30 um, a buffer every 50 um, BUFx8 macro taps
     - With the tree builder's defaults the level-six buffers stood near the
       middle and drove leaf buffers up to 113 um away. The collector's port
       registers were then clocked 56 ps after the mean at SS in sign-off,
       over the 50 ps port-skew bar, and BUFx4 taps gave the histogram
       macros' two clock pins 163 ps edges (run A1).
   * - clock pin
     - a BUFx16f at the ``core_clk`` pin, inserted once the tree is built
     - The tree builder places the two root buffers near the middle of their
       sinks, up to 130 um from the pin, and the chip's BUFx4 gave their
       inputs 160 ps edges at SS over that wire (run A3). Inserted before the
       tree, the buffer kept the tree builder from moving the clock gates
       next to their registers (run A4).
   * - ECO round
     - minimum input delays from sign-off's FF reference register
     - The two-corner session counts the port budgets from the register
       nearest the mean at both corners, which the grade's tree put 44 ps
       after the FF mean. Hold on ``col_tready`` then read +16.4 ps in the
       flow and -22.8 ps in sign-off (run A1).
   * - flavor swap
     - cells on failing paths to a faster flavor of the same footprint,
       maximum input delays from sign-off's SS reference register
     - The full round routed everything again and put RVT delay cells on
       the ``col_tready`` fanout 35 ps over at SS (run A3). A swap changes
       no wire, keeps 10 ps of hold on the cell's paths and goes on to
       15 ps of setup. Sign-off read those port paths 10.9 ps (run A3) and
       15.8 ps (run A4) worse than the two-corner session, which counts the
       budgets from another register.

The grade's constraints also limit every clock-tree pin to 150 ps of slew,
15% of the cycle, and ``make signoff`` measures it at each corner and mode.

Synthesis showed why the release's lane was mostly RVT. ABC drops the first
liberty file that it is given when that file holds fewer than three cell
classes, and the release's list starts with the LVT buffer and inverter file.
The release's netlist therefore buffers in RVT alone, and its logic takes RVT
wherever the timing allowed it. With LVT alone the mapping would have had no
buffer or inverter at all, so the grade's mapping list puts the buffer file
last. ABC's own delay estimate fell from 1,157 ps to 917 ps, for 42,869 cells
against 41,635.

In runs A3 and A4 the grade needed no RTL change. In run A4 sign-off passed
at 1.000 ns with +16.6 ps of setup at SS, on ``col_tready`` to the
collector's skid registers, the class that the plan gave the least room, and
+7.4 ps of hold at FF. The lane compute cycle, which the plan put 100 ps
short on the release's implementation, had +15.7 ps in LVT in run A3, and its
worst path into ``result_state`` has +24.4 ps in run A4. With the
pin buffer the two root buffers' inputs see 129.8 and 101.7 ps at SS, where
run A3's saw 160.1 and 151.0 ps, and every clock-tree pin is within the
150 ps limit at every corner and mode.
