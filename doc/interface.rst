Arugula-BSEG interface
======================

The block takes packet metadata from the flow classifier on the west edge,
answers collector requests with a stream on the east edge, and has an
AXI4-Lite register port on the south edge. The metadata, collector and
histogram logic run on ``core_clk`` (900 MHz) and the register port on
``axi_clk``, which is ``core_clk`` divided by two outside the block. Every
handshake is a valid/ready pair that completes at a rising edge of its clock
when both are high. A transfer is said to happen in the cycle that ends with
that edge.

The 1 GHz grade of the block has release 1.1's behaviour, cycle for cycle at
every port, with REVISION 1 in CONFIG. Only its clocks are faster:
``core_clk`` at 1.000 ns and ``axi_clk`` at 2.000 ns. Every latency below is
counted in cycles and holds for the grade unchanged.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.111 ns (1.000 ns in the 1 GHz grade).
   * - ``axi_clk``
     - in
     - 1
     -
     - Register clock, 2.222 ns (2.000 ns in the 1 GHz grade), rising with
       every other rising edge of ``core_clk``.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low.
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - Register domain reset, active low.
   * - ``md_valid``
     - in
     - 1
     - core
     - Packet metadata valid.
   * - ``md_ready``
     - out
     - 1
     - core
     - Block takes a packet. Registered.
   * - ``md_data``
     - in
     - 64
     - core
     - Packet metadata word.
   * - ``col_req_valid``
     - in
     - 1
     - core
     - Collector request valid.
   * - ``col_req_ready``
     - out
     - 1
     - core
     - Block takes a request.
   * - ``col_req_flow``
     - in
     - 10
     - core
     - Flow index of the request.
   * - ``col_tvalid``
     - out
     - 1
     - core
     - Response beat valid.
   * - ``col_tready``
     - in
     - 1
     - core
     - Collector takes a beat.
   * - ``col_tdata``
     - out
     - 128
     - core
     - Response beat.
   * - ``col_tlast``
     - out
     - 1
     - core
     - Last beat of a response.
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``
     - in, out, in
     -
     - axi
     - Write address channel.
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``,
       ``axil_wstrb[3:0]``
     - in, out, in, in
     -
     - axi
     - Write data channel.
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``
     - out, in, out
     -
     - axi
     - Write response channel.
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr[11:0]``
     - in, out, in
     -
     - axi
     - Read address channel.
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``,
       ``axil_rresp[1:0]``
     - out, in, out, out
     -
     - axi
     - Read data channel.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Must be 0 in functional operation.
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs. Ignored in functional operation.
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs. No functional meaning.

Every output is driven from a register. The ready and valid outputs are
additionally forced low while their domain is in reset (see Resets).

Metadata
--------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``md_data`` bits
     - Field
   * - 31:0
     - Timestamp in ns. It wraps modulo 2^32.
   * - 41:32
     - Flow index 0 to 1,023. Bits 33:32 select the bank, bits 41:34 are the
       bank-local index.
   * - 55:42
     - Length in bytes.
   * - 58:56
     - Traffic class.
   * - 63:59
     - Reserved, ignored.

A packet is accepted when ``md_valid`` and ``md_ready`` are both high. The
block takes at most one packet per cycle and never depends on ``md_valid``
being held. Packets of one bank, and so of one flow, are processed in
acceptance order.

``md_ready`` is low during reset and initialization. Beyond that it can fall
whenever some bank's queue might not take the next packet, because the flow of
a packet is unknown before it is accepted. It is guaranteed to stay high in
these cases:

* from a point at which every queue is empty and no collector request is in
  progress, while every bank is offered at most one packet in any two
  consecutive cycles and no collector request is taken,
* during a run of 2 x ``QUEUE_DEPTH`` packets to one bank at one per cycle that
  starts with all queues empty, even when one collector operation on that bank
  overlaps the run at any offset.

The first case covers traffic spread over the banks, where the block takes one
packet per cycle. A collector operation can leave four packets of its bank
queued, and a bank that is offered one packet every two cycles does not drain
them.

Burst rule
----------

Each flow has a state word (see Collector). For every accepted packet, in
acceptance order of its flow, the block computes the following with the
packet's timestamp ``ts``, length ``len`` and class ``cls``, the state ``s`` of
its flow, and ``thr``, the threshold of class ``cls``.

1. If ``seg_en`` is 0 for the packet, the packet is dropped, and the state and
   the histograms are unchanged.
2. Let ``gap = (ts - s.last) mod 2^32`` and
   ``duration = (ts - s.start) mod 2^32``, both unsigned.
3. The burst closes if ``s.open`` is 1 and any of these holds:
   ``gap > thr``, ``gap >= 2^20``, ``duration >= 2^20``,
   ``s.bytes + len >= 2^18``, or ``s.packets = 255``.
4. On a close, the record (start ``s.start``, duration
   ``(s.last - s.start) mod 2^20``, bytes ``s.bytes``, packets ``s.packets``)
   is written to ring slot ``s.head`` of the flow, ``head`` becomes
   ``(s.head + 1) mod 4`` and ``fill`` becomes ``min(s.fill + 1, 4)``. If
   ``hist_en`` is 1 for the packet, the record is counted in the three
   histograms in class ``s.class``.
5. On a close, or if ``s.open`` is 0, a new burst opens: ``start`` and
   ``last`` become ``ts``, ``bytes`` becomes ``len``, ``packets`` becomes 1,
   ``class`` becomes ``cls`` and ``open`` becomes 1.
6. Otherwise the packet joins the burst: ``last`` becomes ``ts``, ``bytes``
   grows by ``len`` and ``packets`` by 1.

The overflow tests in step 3 close a burst before any record field could
overflow, so records never saturate. Note that a gap of 2^20 ns or more always
closes, so every threshold from 0xFFFFF upwards behaves like 0xFFFFF. The
examples use a threshold of 1,000 ns unless stated.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Case
     - Example
     - Outcome
   * - Timestamp wrap, short gap
     - ``last`` 0xFFFF_FF00, ``ts`` 0x0000_0100
     - gap 512, joins
   * - Timestamp wrap, long gap
     - ``last`` 0xFFFF_FC00, ``ts`` 0x0000_0400
     - gap 2,048, closes
   * - Gap over 2^20 with a large threshold
     - threshold 0xFFFF_FFFF, gap 0x10_0000
     - closes
   * - Duration field full
     - ``start`` 0, ``last`` 0xF_FFF0, ``ts`` 0x10_0000
     - closes, record duration 0xF_FFF0
   * - Byte field full
     - ``bytes`` 0x3_FF00, ``len`` 0x100
     - closes, new burst of 0x100 bytes
   * - Packet field full
     - ``packets`` 255
     - closes, new burst of 1 packet
   * - Timestamp going backwards
     - ``last`` 0x1000, ``ts`` 0x0FFF
     - gap 0xFFFF_FFFF, closes
   * - Aliasing
     - flow idle for 2^32 + 500 ns
     - gap seen as 500, joins

The last row is the aliasing limit of the block: a gap of 2^32 ns (about
4.295 s) or more is seen modulo 2^32. When that remainder does not close the
burst by the rule above, the burst goes on as if the gap had been the
remainder.

Collector
---------

A request carries a flow index in ``col_req_flow`` and is accepted when
``col_req_valid`` and ``col_req_ready`` are both high. ``col_req_ready`` is
high only outside reset and initialization and while no request is in
progress. It falls with the request handshake, stays low until the handshake of
the response's last beat, and returns high within 4 ``core_clk`` cycles after
it. The block never depends on ``col_req_valid`` being held.

The response is five beats on ``col_tdata``, with ``col_tlast`` high on the
fifth. ``col_tdata`` and ``col_tlast`` stay stable while ``col_tvalid`` is high
and ``col_tready`` is low. Beats need not be consecutive. With ``col_tready``
held high, the last beat is sent within 64 ``core_clk`` cycles of the request
handshake. That bound includes up to 16 lane slots of waiting behind a busy
bank. When no packet of the bank is accepted from 2 x ``QUEUE_DEPTH`` + 24
``core_clk`` cycles before the request handshake to 4 cycles after it, the last
beat is sent within 36 ``core_clk`` cycles. With back-pressure, both bounds
grow by the number of cycles in which ``col_tvalid`` is high and
``col_tready`` is low.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Beat
     - Contents
   * - 0
     - State word of the flow.
   * - 1 to 4
     - Ring records oldest first in bits 77:0, zero in bits 127:78. The
       oldest record is in slot ``(head - fill) mod 4``. Beats beyond the fill
       count are all zero.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - State bits
     - Field
     - Meaning
   * - 31:0
     - ``last``
     - Timestamp of the last packet of the open burst.
   * - 63:32
     - ``start``
     - Timestamp of the first packet of the open burst.
   * - 81:64
     - ``bytes``
     - Bytes of the open burst.
   * - 89:82
     - ``packets``
     - Packets of the open burst.
   * - 91:90
     - ``head``
     - Ring slot that the next closed record goes to.
   * - 94:92
     - ``fill``
     - Records held in the ring, 0 to 4.
   * - 95
     - ``open``
     - A burst is open.
   * - 98:96
     - ``class``
     - Class of the first packet of the open burst.
   * - 127:99
     -
     - Zero.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Record bits
     - Field
     - Meaning
   * - 31:0
     - ``start``
     - Timestamp of the first packet of the burst.
   * - 51:32
     - ``duration``
     - ``last - start`` in ns.
   * - 69:52
     - ``bytes``
     - Bytes of the burst.
   * - 77:70
     - ``packets``
     - Packets of the burst.

After initialization every state word is zero, so a flow's first packet opens
a burst and its ring is empty.

The state word and the ring of one response are taken at the same point in
the flow's packet sequence. They equal the flow's state after a prefix of its
bank's accepted packets, and that prefix contains every packet of the bank
accepted before the request handshake. There is one exception: a request
waits at most 16 lane slots (32 ``core_clk`` cycles) for its bank, and if the
bank had a packet ready to issue in every one of them, the packets still
queued at that point are not included, at most ``QUEUE_DEPTH`` - 10 packets
accepted before the request handshake (none when ``QUEUE_DEPTH`` is 10 or
less). Whether a packet of the same flow
accepted in the same cycle as the request, or later, is included is free.

Histograms
----------

Three histograms count closed bursts: h = 0 by size in bytes, h = 1 by
packets, h = 2 by duration in ns. Each has 8 classes by 8 bins of 64-bit
counters, and a burst is counted in the class of its first packet. For a
value v the bin is ``msb(v) - offset`` limited to 0 to 7, where ``msb(v)`` is
the index of the highest set bit and ``msb(0) = msb(1) = 0``.

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 28 20

   * - Histogram
     - Offset
     - Bin 0
     - Bin k, 1 to 6
     - Bin 7
   * - 0, bytes
     - 10
     - 0 to 2,047
     - 2^(k+10) to 2^(k+11) - 1
     - 131,072 and more
   * - 1, packets
     - 0
     - 1
     - 2^k to 2^(k+1) - 1
     - 128 to 255
   * - 2, duration
     - 8
     - 0 to 511
     - 2^(k+8) to 2^(k+9) - 1
     - 32,768 and more

A burst of 9,000 bytes, for example, has ``msb = 13`` and lands in size bin 3.
Release 1.0 binned the size histogram at offset 6 (bin 0 held 0 to 127 bytes
and bin 7 every burst of 8,192 bytes or more). Release 1.1 moved it to offset
10 by an ECO, and software tells the two apart by the REVISION field of
CONFIG.

Counters start at zero after a core reset and wrap modulo 2^64. Up to two
bursts close in one cycle, and both are counted, also when they fall in the
same bin (that bin grows by 2). Histogram counting never holds back packets.

Registers
---------

The register port is AXI4-Lite with 32-bit data and 12-bit byte addresses.
``araddr[1:0]`` and ``awaddr[1:0]`` are ignored. One read and one write can be
outstanding at once, independently. AW and W are taken in either order, and a
new write is taken only after the B handshake of the previous one, a new read
only after the R handshake of the previous one. ``axil_awready`` and
``axil_wready`` are high from the first ``axi_clk`` edge after the previous B
handshake until their own handshake, and ``axil_arready`` likewise after the
previous R handshake. After an AXI reset they rise at the fourth ``axi_clk``
edge after the pin rises. Responses are OKAY (0b00) except the SLVERR (0b10)
cases below.

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 16 46

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4253_4547
     - "BSEG".
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0003
     - Bit 0 ``seg_en``: lanes update flow state. Bit 1 ``hist_en``: closed
       bursts are counted. Other bits read 0.
   * - 0x008
     - STATUS
     - RO
     -
     - Bit 0 ``core_ready``: the core is out of reset and initialized. Other
       bits read 0.
   * - 0x00C
     - CONFIG
     - RO
     - 0x0000_0100 + ``QUEUE_DEPTH`` (0x0000_0110 at 16)
     - Bits 7:0 ``QUEUE_DEPTH``. Bits 15:8 REVISION: 1 in release 1.1
       (size histogram at offset 10), 0 in release 1.0 (offset 6). Other bits
       read 0.
   * - 0x040 + 4c
     - THRESH_c, c = 0 to 7
     - RW
     - 0x0000_03E8
     - Gap threshold of class c in ns, 32 bits.
   * - 0x800 to 0xDFF
     - HIST
     - RO
     -
     - Histogram counters, see below.

Unmapped reads return 0 with OKAY. Writes to RO or unmapped addresses are
ignored with OKAY. ``wstrb`` selects the bytes written in RW registers. A
write takes effect at the ``axi_clk`` edge that raises ``axil_bvalid``.
Packets accepted at that edge or later, and reads whose AR handshake is at
that edge or later, see the new value. Earlier ones may see either. A register
read answers within 8 ``axi_clk`` cycles of the AR handshake, and the B
response comes within 8 ``axi_clk`` cycles of the later of the AW and W
handshakes.

A counter of histogram h, class c and bin b is read at byte address
0x800 + h x 0x200 + c x 0x40 + b x 8, low word first, and its high word at the
next address (+4). For example the duration counter of class 5, bin 3 has its
low word at 0xD58. A read of a low word goes to the core and returns bits 31:0
of the counter, and the block captures bits 63:32 of the same value. A read of
a high word returns that capture from the most recent low-word read, without a
core access, and 0 after an AXI reset. The high word after a low-word read
that answered SLVERR is undefined. A low-word read answers within 32
``axi_clk`` cycles of its AR handshake.

A low-word read answers SLVERR with ``rdata`` 0 when its AR handshake falls
while STATUS.``core_ready`` is 0, or when a core reset cuts it short.

Resets
------

Both resets are asserted asynchronously and released synchronously inside
the block. While a reset pin is low, and until its domain is ready again,
every ready and valid output of that domain is low, so no handshake completes
at any edge after the pin falls.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Clears flow state, rings, histograms, queues and the collector. Queued
       packets are lost, and a response in progress ends without
       ``col_tlast``. ``md_ready`` and ``col_req_ready`` stay low, and
       STATUS.``core_ready`` reads 0, until initialization ends, at most 300
       ``core_clk`` cycles after the pin rises. ``md_ready`` and
       ``col_req_ready`` rise together when initialization ends. A STATUS read
       whose AR handshake follows the fall of ``core_rst_n`` returns
       ``core_ready`` 0, and one whose AR handshake comes two ``core_clk``
       cycles before ``md_ready`` rises, or later, returns 1. CTRL and
       thresholds are kept.
   * - ``axi_rst_n``
     - 2 ``axi_clk`` cycles
     - Returns CTRL and thresholds to their reset values while traffic goes
       on, clears the high-word capture, and drops outstanding AXI
       transactions, whose master is reset with the block. Flow state and
       histograms are kept.

Both lengths hold with running clocks, and the pins may be asserted together
or alone, in any cycle. A receiver of the collector stream must be reset with
``core_rst_n``, because a response cut short carries no ``col_tlast``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Two packets of one flow in consecutive cycles
     - The second sees the state left by the first, as in the burst rule.
   * - A packet and a collector request for one flow
     - The response follows the prefix rule of the Collector section. For a
       packet accepted in the same cycle as the request, or later, inclusion
       is free.
   * - Two bursts close in one cycle
     - Both are counted, in one bin or in two. Each goes to its own flow's
       ring.
   * - An AXI read of a counter and an increment of that counter
     - The read returns the counter's value at some cycle between the AR
       handshake and the R response, with every carry already in flight
       included. Whether an increment in that window is included is free.
       A read includes every burst closed by a packet accepted
       2 x ``QUEUE_DEPTH`` + 56 or more ``core_clk`` cycles before its AR
       handshake. Successive reads of one counter never decrease.
   * - A threshold or CTRL write during traffic
     - Packets accepted at the ``axi_clk`` edge that raises ``axil_bvalid``, or
       later, use the new value. Packets accepted earlier may use either
       value, since they can still be queued.
   * - A write and a read of one register
     - A read whose AR handshake is at the ``axi_clk`` edge that raises
       ``axil_bvalid``, or later, returns the new value. An earlier read may
       return either.
   * - A collector request and packets of the same bank
     - The request takes the bank's lane when no packet of the bank is ready,
       or after 16 lane slots, and then holds it for four slots. Packets wait
       meanwhile, and none is lost.

Reset during a transfer between the clocks
------------------------------------------

A histogram low-word read crosses from ``axi_clk`` to ``core_clk`` and back.
The read passes these steps: the AR handshake, the request raised to the
core, the request seen by the core, the answer raised, the answer taken by the
register block, and the R handshake. Thresholds and enables also cross, as
levels.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Reset
     - Outcome
   * - ``core_rst_n`` falls at any step before the R handshake
     - The read always completes. If the register block had not taken the
       answer yet it answers SLVERR with ``rdata`` 0, otherwise OKAY with the
       counter's value before the reset. The step is not visible at the ports,
       so either outcome is correct, and OKAY data must match the counter at
       some cycle between the AR handshake and the reset.
   * - ``axi_rst_n`` falls at any step before the R handshake
     - The read is dropped and no R response follows. The core side of the
       transfer is cleared, so the first read after the reset gets its own
       answer, never the dropped one.
   * - Both fall in the same cycle
     - The read is dropped. Reads after the AXI reset answer SLVERR until
       STATUS.``core_ready`` is 1, then normally.
   * - ``axi_rst_n`` falls during traffic
     - Packets accepted more than 4 ``core_clk`` cycles after the pin falls
       use the reset values of CTRL and thresholds until the next write.
       Packets accepted earlier may use either.
