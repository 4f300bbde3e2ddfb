Hexham-MTU interface
====================

This document gives what is seen at the ports and registers of ``mtu_top``
and of the hardened tile ``mtu_tile``. It is written to verify from. Times
are in cycles of the clock named. A registered output is driven straight
from a flip-flop, except ``ahb_hreadyout`` and ``ahb_hresp``, which are
driven from flip-flops of the AHB-Lite slave through a few gates and from
no input. A registered input reaches only flip-flops, through no
more logic than a load enable or an address decode, and never reaches an
output without passing a flip-flop.

Records and ordering
--------------------

A record is 64 bits. The key is bits 63:32 and the row ID is bits 31:0.
Records are sorted by unsigned key, ascending. Records with equal keys may
leave in either order, so a checker must compare the output's keys for
non-decreasing order and the output's records as a multiset against the
input. Row IDs are carried unchanged.

In every 512-bit beat, record ``j`` (0 to 7) occupies bits ``64j+63:64j``
and lies at byte address ``base + 8j``. In the tile's 256-bit output, record
``j`` (0 to 3) occupies bits ``64j+63:64j``.

Top level ports
---------------

All channel ports are on ``core_clk`` and are packed over the four channels,
channel ``c`` in the ``c``-th slice (for example ``rd_req_addr[40c+39:40c]``).
Every top port is registered inside ``mtu_top``, as the opening of this
document defines it.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - description
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 0.8 GHz
   * - ``fabric_clk``
     - 1
     - in
     -
     - AHB-Lite clock, 400 MHz, asynchronous to ``core_clk``
   * - ``scan_clk0`` to ``scan_clk3``
     - 1 each
     - in
     -
     - shift and capture clocks of groups 0 to 3, used when ``test_mode`` is 1
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``fabric_rst_n``
     - 1
     - in
     - async
     - fabric reset, active low
   * - ``rd_req_valid``, ``rd_req_ready``
     - 4, 4
     - out, in
     - core
     - read request handshake per channel
   * - ``rd_req_addr``
     - 4 x 40
     - out
     - core
     - byte address of a 64-byte beat, bits 5:0 zero
   * - ``rd_req_tag``
     - 4 x 7
     - out
     - core
     - request tag (leaf of the channel 6:3, page 2, beat 1:0)
   * - ``rd_ret_valid``, ``rd_ret_ready``
     - 4, 4
     - in, out
     - core
     - read return handshake per channel
   * - ``rd_ret_tag``
     - 4 x 7
     - in
     - core
     - tag of the request that this beat answers
   * - ``rd_ret_data``
     - 4 x 512
     - in
     - core
     - eight records
   * - ``wr_valid``, ``wr_ready``
     - 4, 4
     - out, in
     - core
     - write handshake per channel
   * - ``wr_addr``
     - 4 x 40
     - out
     - core
     - byte address of the beat, bits 5:0 zero
   * - ``wr_mask``
     - 4 x 8
     - out
     - core
     - bit ``j`` set when record ``j`` is written
   * - ``wr_data``
     - 4 x 512
     - out
     - core
     - eight records
   * - ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     -
     - in
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     -
     - out
     - fabric
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - 1
     - out
     - fabric
     - interrupt, active high, level
   * - ``scan_in``, ``scan_out``
     - 32, 32
     - in, out
     - shift
     - scan chain ends, chain ``c`` on bit ``c``
   * - ``scan_en``
     - 1
     - in
     - shift
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     - static
     - selects the scan clocks and bypasses the reset synchronizers

All valid/ready channels follow the usual rules: a transfer takes place in
a cycle in which both valid and ready are high; once valid is high, it and
the payload stay unchanged until the transfer; ready may change at any time.

Read request channel
~~~~~~~~~~~~~~~~~~~~

Each request asks for one 64-byte beat. The tag names the leaf of the
channel (0 to 15), the page (0 or 1) and the beat within the page (0 to 3).
Tags of requests that are outstanding at the same time are all different.
Each SRAM of a channel presents new requests only in its own slot, the
cycles in which a free-running count of ``core_clk`` cycles modulo 8 equals
the SRAM's index in the channel (``(leaf / 2) mod 8``); a request that is not
accepted in its slot stays valid until it is accepted. At most 64 requests
are outstanding on a channel.

Read return channel
~~~~~~~~~~~~~~~~~~~

The memory side must return the beats of each channel in the order in which
their requests were accepted on that channel, with the tag of the request,
and no later than 512 ``core_clk`` cycles after the request was accepted.
The design accepts no other order. A return whose tag is not that of the
oldest outstanding request of its channel is a protocol error: the beat is
accepted and dropped, the error is flagged (event ``TAG_ERROR``), and the
oldest request stays outstanding, so the job cannot complete until a core
reset.

``rd_ret_ready`` is high in normal operation. It falls only when a beat
finds the staging buffer of its SRAM still busy with the previous beat,
which can happen when requests wait for ``rd_req_ready`` or when the return
latency varies. The fill unit then holds the beat, and one more beat that
arrives in the cycle in which ``rd_ret_ready`` falls is kept in a skid
register, so no accepted beat is ever lost.

Write channel
~~~~~~~~~~~~~

A write beat carries up to eight records of one tile's merged output at
consecutive addresses. Tile ``t`` (0 to 7) writes its output from
``dst_base + 64 x run_length x t`` upwards, in order. Every beat but the
tile's last carries eight records; the last may carry one to eight, always
records ``0`` to ``n-1`` of the beat. A tile whose runs hold no records
writes nothing. The order of beats between the two tiles of a channel is
free (they write to disjoint ranges). While ``wr_ready`` is low the beat is
held, and the tiles behind it stall; no record is dropped.

A channel writes up to one beat per cycle, and keeps that rate while
``wr_ready`` is high and its tiles deliver. A write beat is presented on
``wr_valid`` two ``core_clk`` cycles after the output transfer of the
tile's second beat of the pair, unless earlier beats of the channel hold it
back. Up to two completed beats wait behind the one on the port.

AHB-Lite slave
--------------

Out of reset the slave adds no wait states and ends every transfer with
OKAY. While the fabric domain is in reset its registers take no transfer,
so a transfer whose data phase is open at a ``fabric_clk`` edge in reset
ends with the two-cycle ERROR response and nothing is written (section
Resets). IDLE and BUSY transfers end at once with OKAY, in reset too. A
transfer is taken when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high in its address phase. Only
word accesses (``ahb_hsize`` = 2) are defined; other sizes are treated as
word accesses. ``ahb_hburst`` and ``ahb_hprot`` are ignored. The register
is addressed by ``ahb_haddr[7:2]``; bits 31:8 and 1:0 are ignored. Read
data is returned in the data phase. A read of an unmapped offset returns 0,
and a write to one has no effect. A read in the data phase right after a
write to the same register returns the new value. Bits that the table does
not name read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``SRC_LO``
     - RW
     - 0
     - source base, bits 31:0
   * - 0x04
     - ``SRC_HI``
     - RW
     - 0
     - source base, bits 39:32 in 7:0; bits 31:8 read 0
   * - 0x08
     - ``DST_LO``
     - RW
     - 0
     - destination base, bits 31:0
   * - 0x0C
     - ``DST_HI``
     - RW
     - 0
     - destination base, bits 39:32 in 7:0
   * - 0x10
     - ``RUN_LENGTH``
     - RW
     - 0
     - records per run, bits 23:0
   * - 0x14
     - ``RUN_COUNT``
     - RW
     - 0
     - number of runs, bits 7:0
   * - 0x18
     - ``SUBMIT``
     - W
     -
     - a write with bit 0 set queues the descriptor held in 0x00 to 0x14; reads 0
   * - 0x1C
     - ``STATUS``
     - R
     - 0
     - bit 0 queue full, bits 2:1 queued descriptors (0 to 2), bit 3 job running
   * - 0x20
     - ``EVENTS``
     - RW1C
     - 0
     - bit 0 ``DONE``, 1 ``REFUSED``, 2 ``ABORTED``, 3 ``TAG_ERROR``, 4 ``DROPPED``
   * - 0x24
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 4:0 enable the events of the same bits onto ``ahb_irq``
   * - 0x28
     - ``DONE_COUNT``
     - R
     - 0
     - jobs completed since the fabric reset, bits 15:0, wrapping
   * - 0x2C
     - ``ID``
     - R
     - 0x4D545501
     - identification

A read returns the value that the register holds in the data phase, which
includes a write in the previous data phase and an event set in the same
cycle. ``ahb_hrdata`` keeps the last read value between reads.

``ahb_irq`` is the registered OR of ``EVENTS & IRQ_ENABLE``, so it changes
one ``fabric_clk`` edge after either register does. An event that is set in
the same cycle as a write of 1 clears it stays set. ``TAG_ERROR`` is set
when the core's sticky tag error rises as seen in the fabric domain; after a
fabric reset it is set again if the core still holds the error.

Descriptor queue and jobs
~~~~~~~~~~~~~~~~~~~~~~~~~

The queue holds two descriptors. A ``SUBMIT`` write while two descriptors
are queued is dropped and sets ``DROPPED``, also when the core takes the
head in the same cycle. The staging registers 0x00 to
0x14 can be written at any time, also while a job runs; ``SUBMIT`` copies
them. The core takes the oldest queued descriptor once it is idle.
``STATUS`` bit 3 is set from the cycle in which the core's acknowledgement
of a descriptor reaches the fabric domain until that job's outcome does; a
descriptor leaves the queue at the same moment.

The core checks every descriptor before it issues any request. A
descriptor is refused, with ``REFUSED`` and no memory traffic, when either
base has a nonzero bit in 5:0, when the run length is 0 or not a multiple
of 8, or when the run count is 0 or more than 64. Otherwise run ``r``
(0 to run count - 1) starts at byte ``src_base + 8 x run_length x r`` and
is merged by leaf ``r mod 8`` of tile ``r / 8``; tile ``t`` writes its
merged run from ``dst_base + 64 x run_length x t``. Each run must already
be sorted. When every tile has written its last beat and had it accepted,
the job is done: ``DONE`` is set and ``DONE_COUNT`` counts up. Addresses
wrap at 2^40.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asynchronous, active low. Each is
synchronized inside the design to its own clock. The table gives the
minimum length of each and its effect when it is asserted alone.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles, and 16 ``fabric_clk`` cycles
     - aborts the running job; clears the tiles, the page state, the
       channel handshakes and the core side of the descriptor and outcome
       handshakes; keeps the descriptor queue
   * - ``fabric_rst_n``
     - 16 ``fabric_clk`` cycles, and 32 ``core_clk`` cycles
     - clears the queue, ``STATUS``, ``EVENTS``, ``IRQ_ENABLE``,
       ``DONE_COUNT`` and the staging registers; a running job finishes and
       its outcome is not reported

The flops that drive ``rd_req_valid``, ``rd_ret_ready`` and ``wr_valid``
are cleared asynchronously as their reset pin falls, through the reset
synchronizer, so they are low at every clock edge while the pin is low, and
no channel takes a transfer while the logic behind it is in reset. The flop
that lets ``ahb_hreadyout`` end a transfer's data phase is cleared the same
way. As with any asynchronous reset, an edge that comes within the
clear path's own delay after the fall (pin, synchronizer, port flop,
output) can still see the old value. The channels' logic takes its reset
only at the second ``core_clk`` edge after the fall, so such a transfer is
taken by running logic and abandoned with the job.

While ``core_rst_n`` is low, ``rd_req_valid``, ``rd_ret_ready`` and
``wr_valid`` are low. A request or write that was not accepted is
abandoned. ``rd_ret_ready`` changes back to 1 at the fourth ``core_clk``
rising edge after ``core_rst_n`` rises, so a return is first taken at the
fifth, and a return or write offered right after the reset waits on its
handshake. Every return that arrives in the 512 ``core_clk`` cycles after
that is accepted and dropped, because returns of the aborted job may still
be in flight, and no descriptor is taken and no request is issued in that
window. After it, a queued descriptor starts as usual.

The fabric domain is in reset from the fall of ``fabric_rst_n`` up to and
including the second ``fabric_clk`` rising edge after it rises. Its
registers take their reset at every edge in that time and drop any transfer,
so the slave ends each of its data phases that is open at such an edge with
the ERROR response. That covers two cases:

* a data phase that the reset meets. Its address phase was taken before the
  fall, ``ahb_hreadyout`` goes low as the pin falls, and the data phase does
  not end at the first edge after the fall;
* an address phase taken while the domain is in reset. Outside a
  transfer's data phase the slave's ``ahb_hreadyout`` is high in reset, so
  a transfer that a master presents in reset is taken, on a bus with this
  slave alone as under a multiplexor.

The response starts at the first edge in reset at which the data phase is
open. In the first cycle ``ahb_hresp`` is 1 and ``ahb_hreadyout`` is 0, in
the second both are 1, and the data phase ends at the edge after the
second. A write that ends with ERROR changes no register, and the read data
of a read that ends with ERROR is not defined. A fall of ``fabric_rst_n``
within the synchronizer's own delay before an edge can start the response
one cycle later. No transfer ends with OKAY after the reset dropped it, and
a reset with no open data phase gives no response at all.

Outside an ERROR response ``ahb_hresp`` is 0, and ``ahb_hreadyout`` is 1
except in a transfer's data phase that the reset meets, from the fall to the
response. An IDLE or BUSY data phase of the slave, like a cycle with no data
phase, ends at once with OKAY at every edge, in reset too, as AHB-Lite
requires. A multiplexor that leaves the slave selected by an IDLE, and a
bus with this slave alone, where ``ahb_hready`` is ``ahb_hreadyout``,
therefore go on while the fabric domain is in reset. An address phase taken
at the third ``fabric_clk`` rising edge after ``fabric_rst_n`` rises or
later is a normal transfer.

The four flops of the error response have no reset, because the data phase
that the reset meets must survive the reset's first edge. At power-up they
settle in the first four ``fabric_clk`` edges of the reset, so
``ahb_hreadyout`` and ``ahb_hresp`` are not defined until the fifth edge,
where they are 1 and 0. A master must present no transfer to the slave in
that time.

Outcomes at the crossing
~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor crosses from the fabric domain to the core with a four-phase
request and acknowledge, and the job's outcome crosses back the same way.
The data registers on both sides have no reset, so a descriptor is never
taken cleared or mixed. A reset that meets a transfer has these outcomes:

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - core reset before the core's acknowledgement reaches the fabric domain
     - the descriptor stays at the head of the queue and starts again after
       the reset; no event is set for it. If the core had already started
       it, read requests of the first attempt may have been issued, but no
       write
   * - core reset after the acknowledgement reached the fabric domain, before
       the outcome did
     - ``ABORTED`` is set and the descriptor has left the queue
   * - core reset after the outcome reached the fabric domain
     - the outcome stands; no ``ABORTED``
   * - fabric reset at any point of a descriptor transfer
     - the core either takes the whole descriptor and runs it, or does not
       take it; its outcome is not reported
   * - fabric reset while an outcome is reported
     - the outcome is lost; the core finishes the handshake and can take
       the next descriptor
   * - both resets together
     - both domains start empty; no event is set

A job's outcome reaches the fabric domain at most three ``core_clk`` and
four ``fabric_clk`` cycles after its last write is accepted: the drain
reports the tile complete at the next ``core_clk`` edge, the job control
raises its request two edges later, and the request passes the fabric
side's two-flop synchronizer, which can take one cycle more, into
``EVENTS``. A core reset before then can still give ``ABORTED``.

When the acknowledgement and the core's reset reach the fabric domain in the
same cycle, the descriptor stays queued. When an outcome and the core's
reset arrive together, the outcome is recorded and no ``ABORTED`` is set.

So exactly one of ``DONE``, ``REFUSED`` and ``ABORTED`` is set for every
descriptor that leaves the queue, unless a fabric reset intervenes, and a
job is never run twice to completion.

Tile ports
----------

The tile ``mtu_tile`` has one clock, ``clk``, and a synchronous active-low
reset ``rst_n``. ``LEAVES`` is 8, so there are ``LEAVES / 2`` = 4 leaf
pairs, one per SRAM of the top. Every tile port is registered inside the
tile.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - edge
     - description
   * - ``clk``
     - 1
     - in
     - south
     - clock
   * - ``rst_n``
     - 1
     - in
     - south
     - synchronous reset, active low, held at least 4 cycles
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     - south
     - scan chain ends
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - south
     - scan shift enable, test mode
   * - ``leaf_valid``
     - 4
     - in
     - west
     - a transfer on leaf pair ``p``
   * - ``leaf_sel``
     - 4
     - in
     - west
     - the leaf of the pair: leaf ``2p + leaf_sel[p]``
   * - ``leaf_eor``
     - 4
     - in
     - west
     - the transfer is the leaf's end-of-run token; ``leaf_data`` is ignored
   * - ``leaf_data``
     - 4 x 64
     - in
     - west
     - one record per pair
   * - ``leaf_credit``
     - 8
     - out
     - west
     - a one-cycle pulse returns one entry of leaf ``l``'s FIFO
   * - ``out_valid``, ``out_ready``
     - 1, 1
     - out, in
     - east
     - output handshake
   * - ``out_count``
     - 3
     - out
     - east
     - records in the beat, 0 to 4, records 0 to count - 1
   * - ``out_eor``
     - 1
     - out
     - east
     - this beat ends the tile's merged run
   * - ``out_data``
     - 256
     - out
     - east
     - four records, sorted

Leaf port protocol
~~~~~~~~~~~~~~~~~~

Each leaf has an 8-entry FIFO and the sender holds 8 credits for it after
reset. A transfer (record or token) uses one credit. The tile returns one
credit for each record that its leaf node takes, and one for the token when
the leaf node closes the run. A sender must never transfer to a leaf
without a credit. There is no ready signal.

Each run is sent in order and closed by exactly one token. A leaf without a
run sends only its token. A new job's records can follow the token at once.

Output protocol
~~~~~~~~~~~~~~~

Each beat holds 4 records, except the one with ``out_eor`` set, which holds
0 to 4. The beats of one job, taken in order, form the merged run of the
tile's 8 runs: keys non-decreasing within and across beats. Exactly one beat
per job has ``out_eor`` set; it is the last beat of that job.

Latency: a token or record that finds every node on its path ready leaves
on ``out_data`` 11 cycles after it was sampled at the leaf port, and never
more than 12. Measured with empty runs (tokens only), the end beat with
count 0 appears 11 cycles after the last token is sampled.

Throughput: the tile emits up to 4 records per cycle and sustains at least 3
over a merge of 8 random-key runs of 512 records, when its leaves are fed
from the top's page buffers at the read round trip of 48 cycles. The rate is
counted for each tile from the job's first read request to the tile's last
write beat.
