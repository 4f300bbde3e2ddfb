Hexham-MTU specification
========================

Hexham-MTU merges sorted runs of 64-bit records for one HBM stack. A job
names up to 64 sorted runs in memory, all of one length. Eight merge tiles
each merge eight of the runs into one sorted output run and write it back,
so a job turns 64 runs into 8 runs that are eight times as long. The
engine is built in ASAP7 at 0.8 GHz as two sign-off levels: ``mtu_tile``,
hardened once and placed eight times, and ``mtu_top``, which holds the
tiles, 32 page-buffer SRAMs and the fill, drain, page tracking and host
interface logic.

The ports, registers, protocols, reset outcomes and latency promised to
the outside are in the Hexham-MTU interface document. This document
describes how the design meets them. The customer's requirements
(Hexham-MTU requirements) and the architecture plan (Hexham-MTU
architecture plan) are the sources of every limit quoted here.

Data flow
---------

The engine has four channels. Channel ``c`` serves tiles ``2c`` and
``2c+1`` on both the read and the write side, and with its two tiles and
eight SRAMs it forms clock group ``c``, which shares one shift clock in test
mode. Run ``r`` of a job is merged by leaf ``r mod 8`` of tile ``r / 8``,
so it belongs to channel ``r / 16``, and within the channel to leaf
``r mod 16`` and SRAM ``(r mod 16) / 2``.

1. The page tracker of the channel requests 64-byte beats of each run on
   the channel's read request port.
2. Returns land in the fill unit, which stages each beat and writes its
   eight records into the page buffer of its leaf, one record per cycle.
3. The leaf feed of each SRAM reads records out in order and sends them to
   its tile under credit.
4. The tile merges its eight runs and hands up to four records per cycle to
   the drain.
5. The drain packs two tile beats into one 512-bit write beat.

Tile
----

The tile is a tapered merge tree with ``LEAVES`` = 8 leaves: four leaf
nodes of width 1, two middle nodes of width 2 and a root of width 4. Leaves
come in pairs, one pair per SRAM of the top, and one leaf port serves each
pair.

.. list-table::
   :header-rows: 1

   * - unit
     - count
     - function
   * - ``mtu_leaf_port``
     - 4
     - input register of one leaf pair, steers each record or token into
       its leaf's 8-entry FIFO, returns credits
   * - ``mtu_merge_node``
     - 4 + 2 + 1
     - lane FIFOs, one-cycle dequeue decision, head registers, half-merger
   * - ``mtu_half_merger``
     - 7
     - bitonic half-merger of the node's W winners, log2(W) stages
   * - ``mtu_tile_out``
     - 1
     - output register and 3-entry skid buffer, record count, end flag
   * - ``mtu_clock_gate``
     - per FIFO bank
     - ICG wrapper; its test enable is ``scan_en``

Merge node
~~~~~~~~~~

A node of width W merges two sorted inputs, A and B, and emits up to W
records per cycle in sorted order. Each input has W lane FIFOs (5
entries at the root, 9 in the middle nodes). Records arrive in order from the child node and are written
round-robin at a rotating write pointer, so position ``j`` of the input's
head window is lane ``(read pointer + j) mod W``.

Each cycle the node compares position ``i`` of A with position ``W-1-i``
of B on the 33-bit key (end flag above the 32-bit key). Because A rises
with ``i`` and B falls, the results form a step: A wins positions 0 to
``k-1`` and B wins the rest. The node pops ``k`` records from A and
``W-k`` from B. The W winners, ``min(A[i], B[W-1-i])``, form a bitonic
sequence, which the half-merger sorts. Ties go to A. For example at W = 4
with A = 3, 5, 8, 9 and B = 4, 6, 7, 10, the comparisons 3:10, 5:7, 8:6 and
9:4 give ``k`` = 2, so 3, 5, 4 and 6 leave, sorted as 3, 4, 5, 6.

The decision fires when every head position of both inputs is ready and
the parent has room for the chunk and everything already in flight. A
chunk of records needs W free entries in the parent's input, and an end
chunk W + 1, for its token; the root's inputs keep one room flag for each
case.

End of a run
~~~~~~~~~~~~

Every run is closed by a token that sorts above every key. A token reaches
only one lane of a wide input, and the node must still be able to take
records from the other input and the records ahead of the token. The rule
is:

* An input is ended once its token is in its head window. The token's
  position and the empty positions behind it read as tokens. Records ahead
  of the token, in whatever lane, are compared and popped as usual.
* The normal decision never pops a token.
* When both inputs are ended and the records ahead of both tokens number W
  or fewer, the node emits one end chunk with those records (0 to W of
  them) and the end flag, drops both tokens and clears both ended states.
  The read pointers step past the tokens, so records of the next job that
  already wait behind a token keep their order.
* In the parent, an end chunk becomes its records followed by one token.
  At the root, the end chunk becomes the output beat with ``out_eor``.

For example, if root input A ends with 10, 20, 21, 22 and its token, and B
holds 11, 12, 13, 30, 31, 32, 33, the root first emits 10, 11, 12, 13. The
token of A is then at the head of lane 0 but in window position 3, behind
20, 21 and 22, so the root next emits 20, 21, 22, 30.

The leaf FIFO of a leaf is the input FIFO of its leaf node. The tile
returns one credit per record that the leaf node takes and one for the
token when the leaf node closes the run. Without the second, each job
would leave the sender one credit short and the ninth job without a reset
would hang.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - leaf port input register
     - 1
   * - per tree level: lane FIFO write, dequeue decision, half-merger and
       output register
     - 3
   * - tile output register
     - 1

At 8 leaves the tree has three levels, so the latency is 1 + 3 x 3 + 1 =
11 cycles of the 12 allowed. Each added level adds three, so 16 leaves give
14 of 15.

The critical path is the root's decision: head registers, the key
compares, the pop count and the next-head select into the 8 x 65 head
register inputs, inside 1.25 ns at the slow corner with scan flops, clock
gates, 5% OCV and 38 ps of setup uncertainty. To close it, the root
compares every lane head of A with every lane head of B on the 32-bit key,
in parallel, and picks each lane's partner from the sum of the two read
pointers, so no rotation stands in front of the compares. The end flags
act as masks on the results. The half-merger computes its second stage's
compares in parallel with the first. The pop is one-hot per lane. No cycle
is added to the latency budget to close the path.

Each lane of a node input is a head register and its tail entries (4 at
the root, 8 in the middle nodes), and each tail entry is one clock-gated
bank. The tile's output unit holds three
beats besides its output register, because a root beat holds its room
credit for four cycles; with two, the tile peaked at three records per
cycle.

Throughput
~~~~~~~~~~

The root emits four records per cycle when both of its inputs have four
ready. Each middle node feeds two per cycle and each leaf node one. With
random keys the root takes on average two records per cycle from each
side, so the lane FIFOs and the room signals must absorb the swings.
Counting the cycles in which the root could not fire showed that the root
starved on one input about 216 times per 1,024 firings with 4-entry lanes
everywhere; with 5 at the root and 9 in the middle nodes it starves 84
times, and the tile sustains 3.5 to 3.7 records per cycle over eight
random-key runs of 512 records when fed ideally (3.2 to 3.3 before). The
tile's target is at least three records per cycle over eight random-key
runs of 512 records.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - count
     - function
   * - ``mtu_ahb_regs``
     - 1
     - AHB-Lite slave on ``fabric_clk``: staging registers, two-entry
       descriptor queue, events, interrupt, fabric side of the handshakes
   * - ``mtu_job_ctrl``
     - 1
     - core side of the handshakes, descriptor check, job start, collection
       of tile completion
   * - ``mtu_page_tracker``
     - 4
     - run position and page state of the channel's 16 leaves, read
       requests in the SRAM slots, outstanding tag queue
   * - ``mtu_fill``
     - 4
     - read-return input and skid registers, tag check, one 8-record
       staging buffer per SRAM, beat-valid bits
   * - ``mtu_page_ram``
     - 32
     - wrapper of ``fakeregfile_128x64``, write mask tied to all ones
   * - ``mtu_leaf_feed``
     - 32
     - chooses one leaf of its pair each cycle by credit and data, page
       read pointers, end token, drives the tile's leaf port
   * - ``mtu_drain``
     - 4
     - pairs the channel's tile beats into write beats, round-robin over
       its two tiles, two-slot beat queue, write register, address
       counters, tile completion
   * - ``mtu_clock_mux``
     - 5
     - clock select of groups 0 to 3 and of the fabric domain
   * - ``mtu_reset_sync``
     - 2
     - reset synchronizers of ``core_clk`` and ``fabric_clk``
   * - ``mtu_sync``
     - as needed
     - two-flop synchronizers

Page buffers
~~~~~~~~~~~~

Each SRAM holds 128 records of 64 bits: two pages of 32 records for each of
its two leaves. The address is ``{leaf of pair, page, record}`` with 1, 1
and 5 bits. A page is four beats of eight records. The SRAM's write port
belongs to the fill unit and its read port to the leaf feed, so a record
can be read in the cycle after it was written.

Requests
~~~~~~~~

The page tracker keeps, for each of its 16 leaves, the address of the next
beat of the run, the beats still to fetch and the state of the leaf's two
pages (free, filling or full). When a page is free and the run has beats
left, the tracker requests them one beat per slot of the leaf's SRAM, at
most four beats, fewer on the run's last page. SRAM ``s`` of the channel
may present a new request only in cycles where the free-running slot count
modulo 8 is ``s``. Of the two leaves of an SRAM, the one whose pages are
emptier goes first, and leaf 0 of the pair wins a tie. A request that is
not accepted stays valid into the following cycles until it is. The tag is
``{leaf (4 bits), page, beat (2 bits)}``. Accepted tags enter the channel's
outstanding queue of 64 entries, and no request is presented while it is
full.

Because the slots keep one SRAM's requests eight cycles apart and the
memory returns in order after a fixed delay, two beats for one SRAM also
arrive at least eight cycles apart, and a beat never waits for its staging
buffer. With variable latency or stalled requests they can arrive closer,
and the fill unit then lowers ``rd_ret_ready``.

Fill
~~~~

A return is taken into the input register, checked against the head of
the outstanding queue, and passed to the staging buffer of its SRAM, which
writes one record per cycle into the SRAM over the next eight cycles. A
beat whose staging buffer is still busy moves to a wait register, and
``rd_ret_ready``, which is registered, falls in the next cycle, so the one
beat that can arrive meanwhile stays in the input register. No accepted beat
is lost, and ``rd_ret_data`` reaches the input register only through its
load enable. When a beat's eighth record is written, the beat's valid bit is
set; the page buffer has one valid bit per beat slot (16 per SRAM). The tag
of an accepted request enters the outstanding queue one cycle later, from a
capture register, so ``rd_req_ready`` drives only load enables.

A return with the wrong tag is taken and dropped, and the channel raises
its sticky tag error. After a core reset the fill takes and drops every
return for 512 cycles, the longest return latency that the interface
allows, and only then may the tracker request. This keeps returns of an
aborted job out of the next job's pages.

Leaf feed
~~~~~~~~~

The feed of an SRAM keeps for each of its two leaves a credit count (8
after reset), its read position and whether the run has ended. Each cycle
it reads one record for a leaf that has a credit and whose next record's
beat is valid; if both can go, the leaf with more credits goes, and leaf 0
wins a tie. Once a page has been read to its end, the page is freed and
its beat-valid bits cleared. After the run's last record the feed sends the
leaf's token, which also takes a credit. A leaf with no run in the job
sends only its token. The record read in one cycle leaves the SRAM in the
next, where it drives ``leaf_data`` of the tile directly, together with the
registered ``leaf_valid``, ``leaf_sel`` and ``leaf_eor``.

Drain
~~~~~

The drain of a channel takes beats from its two tiles, round-robin among
those with a beat ready, and collects each tile's beats in a half
register. Two consecutive beats of one tile form a write beat of eight
records; an end beat closes the write beat early, with the mask of the
records that it holds. An end beat with no records and no waiting first
half writes nothing. A tile is complete when its end beat has reached the
drain and every write beat it caused has been accepted. The write address
of tile ``t`` starts at ``dst_base + 64 x run_length x t`` and advances by
64 per beat.

A completed write beat is granted into a queue of two slots, and the write
register, which drives the write channel, loads only from the slot at the
head of the queue. The drain grants a beat only while a slot is free, so
the tiles' ready never depends on ``wr_ready``. With both tiles streaming
and ``wr_ready`` high, the write register holds the beat on the port, one
beat waits in the queue, and one beat is written per cycle. A beat reaches
``wr_valid`` two cycles after its grant if no earlier beat waits and the
port does not stall. For example, a tile whose second beat of a pair is
taken in cycle 10 has the write beat on the port in cycle 12, one cycle
later than with the grant loading the write register directly.

.. list-table::
   :header-rows: 1

   * - register
     - contents
     - loaded
   * - half register, one per tile
     - 256 data bits, record count, lone end beat
     - by a tile's first beat of a pair, or by an end beat that opens a
       write beat
   * - queue slot, two
     - 512 data bits, mask, address, tile, valid
     - by a grant, in the slot that the write pointer names
   * - write register
     - ``wr_data``, ``wr_mask``, ``wr_addr``, ``wr_valid``, tile
     - from the slot that the read pointer names, while ``wr_valid`` is low
       or ``wr_ready`` is high

``wr_ready`` arrives late in the cycle, because 560 ps of the period are
spent outside the top, so it acts on nothing wide but the write register.
There it is the select of a hold or load multiplexer in front of each
flop, and the load input comes from a slot register through the
registered read pointer. The queue's two valid bits and its read pointer
are the only other flops that it reaches. Compared with a write register
and a single spare register behind it, the queue adds one 512-bit register
per channel. With the slots' mask, address, tile and valid bits and the
pointers, that is 558 flops per channel and 2,232 over the top, about
814 um2 as ``SDFHx1`` scan flops.

The staging buffers, the fill's input and wait registers, the tag queue,
the tracker's per-leaf state and the drain registers are clock-gated by
their load enables through ``mtu_clock_gate``, which saves about 16,000
enable multiplexers over the top. The write data register is the exception
in part. A clock gate's clock arrives early, so no gate enable depends on
``wr_ready``. The write data register's gate opens whenever the queue holds
a beat, and ``wr_ready`` holds the data by the multiplexer in a stall. A
slot's gate opens on a grant to that slot.

Job control
~~~~~~~~~~~

The core side takes a descriptor when it is idle, the previous outcome has
been handed over and the 512-cycle window after a core reset has ended. It checks
the descriptor as the interface document states. A refused descriptor is
answered with the outcome "refused" and causes no memory traffic. An
accepted one starts all four channels in the same cycle with the
descriptor's fields, which stay unchanged until the job ends. The job is
done when all eight tiles are complete, and the outcome "done" is handed
to the fabric domain.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

The fabric and core domains exchange the descriptor and the job outcome
by four-phase request and acknowledge, each control bit through a
two-flop ``mtu_sync``. The descriptor is held in the queue's head entry
while the request is high and captured by the core into a register without
reset. The fabric side also watches the core's reset through a
synchronized "core alive" bit: when it falls, the fabric side withdraws a
pending request and, if a job was running, sets ``ABORTED``. The channels'
tag errors reach the fabric domain through a two-flop synchronizer. Each
crossing path is bounded by a maximum delay of one core period.

Resets
~~~~~~

``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and
released synchronously by ``mtu_reset_sync``. The logic takes its reset
synchronously, because ASAP7's scan flops have no asynchronous reset: the
host registers from the synchronizer's output, the core from each group's
registered copy of it, one edge later. A handshake port flop that took its
reset at the same edge as the logic behind it would still show the old
handshake at that edge, so the flops of ``rd_req_valid``, ``rd_ret_ready``,
``wr_valid`` and the ready flop behind ``ahb_hreadyout`` are also cleared
asynchronously by the synchronizer's output, which falls with the pin. These 13 flops and the
synchronizers' four are the only non-scan flops. In test mode the reset port
drives the reset directly. The minimum lengths of the interface document follow from the
longest chain that a reset must clear: the core reset must outlast the
fabric side's view of "core alive" (two to three fabric cycles), the
withdrawal of the request and its arrival back in the core (two to three
core cycles), which is about 12 core cycles; we ask for 32, and in fabric
cycles for 16. The fabric reset is sized the same way against the core's
acknowledge.

An AHB-Lite slave cannot refuse an address phase, and it must end IDLE and
BUSY transfers at once with OKAY, so holding ``ahb_hreadyout`` low in reset
would stall any bus that leaves the slave selected by an IDLE. The slave
instead answers every transfer whose data phase is open at an edge in reset
with the ERROR response, and waits only in such a data phase.
``data_phase`` follows the bus at every edge where ``ahb_hready`` is high
and is set for a NONSEQ or SEQ transfer, ``error_first`` is set at an edge
in reset while a transfer is taken or ``data_phase`` is set, and
``error_second`` follows it. ``ahb_hresp`` is the OR of the two.
``ahb_hreadyout`` is high in ``error_second``, low in ``error_first``, and
otherwise low only while ``data_phase`` is set and the ready flop is
cleared, which is the data phase that the fall meets, before its response
starts. The four flops have no reset, since a reset that
cleared ``data_phase`` at the first edge of the reset would lose the data
phase that the reset meets. ``data_phase`` is cleared from the second edge
of a reset instead, judged by ``rst_seen_n``, the synchronizer's output at
the edge before. When the fall comes so close to an edge that
``error_first`` misses it there, ``data_phase`` is still set at the next
edge and the response starts one cycle later.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - ``core_clk`` 1.25 ns on port ``core_clk``, ``fabric_clk`` 2.5 ns on
       port ``fabric_clk``, asynchronous
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - ``shift_clk0`` to ``shift_clk3``, 5 ns on ports ``scan_clk0`` to
       ``scan_clk3``, rising at 0, 1.25, 2.5 and 3.75 ns
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``capture``
     - ``capture_clk``, 5 ns on all four ``scan_clk`` ports, aligned
     - ``test_mode`` 1, ``scan_en`` 0

At the tile level the clock port is ``clk`` and the clocks are
``core_clk``, ``shift_clk`` and ``capture_clk``. Setup uncertainty is 38
ps on ``core_clk`` and hold uncertainty 8 ps on every clock.

Each group has one ``mtu_clock_mux`` that selects ``core_clk`` or its
``scan_clk`` by ``test_mode``. Its tree clocks the group's two tiles, its
eight SRAMs and its top logic. The fabric domain and the job control are
clocked from group 0's scan clock in test mode.

Tile port budgets
-----------------

Every tile port is registered inside the tile, so a port budget is the
time spent outside the tile, counted from the mean clock arrival at the
tile's registers. The tile's functional ports get 750 ps of the 1,250 ps
period and the tile keeps the other 500 ps, less setup and 38 ps of
uncertainty, for its port buffer and register.

The longest outside path is ``leaf_data``, which comes straight from an
SRAM's read data. At the slow corner it is about -60 ps (the SRAM clock
runs early), plus 240 ps of clock-to-output (218 ps at the typical corner
with the 10% derate of a typical-only view), plus the wire from the
SRAM's west-facing pins to the tile's west edge, so it stays well inside
750 ps. The other leaf inputs come from top registers and the outputs go
to top registers in the drain. Scan ports get 2,000 ps in the shift and
capture modes, as the top's scan ports do. The minimum input and output
delays are 0 ps.

Tile floorplan
--------------

The core is sized from the synthesized cell area, counting every flop at
the size of its scan twin, at 52% utilization as a 2.5:1 rectangle with
the long side west to east. At eight leaves the tile has 14,842 flops and
8,463 um2 of cells, so the core is 201.3 x 81.0 um and the die 203.9 x
83.2 um (run T3). This is larger than the plan's 155 x 62 um because the
lane FIFOs are deeper than planned (see Throughput).

Leaf ports are on the west edge on M4, grouped by leaf pair; the output
port is on the east edge on M4; clock, reset, scan and test ports are on
the south edge on M5. The units are placed in the order of the data flow,
from the leaf ports in the west to the output unit in the east.

The tile routes M2 to M6. A third of the M6 tracks over the whole outline
is kept free for the top's routes as 15 horizontal bands of 29 tracks at a
pitch of 84 tracks (5.376 um), by routing blockages; the M6 supply straps
lie in the gaps between the bands and carry the tile's supply pins. With
1,299 M6 tracks over the outline, the bands leave 435 free (33.5%).

Scan
----

Every flop except the two reset synchronizer flops of each domain at the
top is a scan flop (ASAP7 ``SDFH``, which has only an inverted output, so
chains invert). The flops are swapped for their scan twins after the
floorplan and stitched by location after global placement by the project's
own scripts. The tile has four chains of 3,710 or 3,711 flops. At the top,
chain ``c`` enters at ``scan_in[c]``, passes a segment of top flops of
group ``c / 8``, then tile ``c / 4``'s chain ``c mod 4``, and leaves
through a top flop at ``scan_out[c]``. A chain and its tile chain share one
shift clock, so no chain crosses a phase, and a lockup latch is added only
where one would.

Within a chain, the flops of one gated clock net (a clock gate of a lane
bank, for example) follow each other, at the median of their places in the
location order. A shift path between two gated branches sees the skew
between them, up to about 40 ps at the fast corner, and needs hold buffers
for it. Grouping the chains so cut the tile's hold violations after the
clock tree from about 4,000 endpoints (run T1-CTS) to 732 (run T4), at the
cost of longer chain wires (77 mm in the tile instead of 16 mm).

The chain definitions for test (``doc/scan_chains_mtu_tile.txt`` and
``doc/scan_chains_mtu_top.txt``) are generated from the chain files that
the stitch writes, by ``scripts/chain_defs.py``. They list each chain by
segment with its shift clock and phase.

Tile views
----------

The top reads the tile as a LEF abstract and one Liberty view per corner
(slow, typical and fast), written by ``flow/mtu_tile/write_views.tcl``.
Each Liberty view is written in a session with only its own corner loaded,
because with several corners loaded the fast view takes the slow corner's
clock-to-output and hides hold misses at the top. The views are written
from a copy of the tile's constraints without the driving cell on the
clock port, which the timing model would otherwise add to every arc.

The LEF's obstructions come from the floorplan, not from the shapes of a
stage, so the abstract is the same at every stage. Every layer the tile
uses is covered in full up to M5, and M6 everywhere except the 15 bands,
which the top may use for its own routes over the tile. M7 and above are
free.

Top floorplan
-------------

The top is one column of the eight tiles, tile 0 at the north, with plain
channels of 10 um between them that hold only crossing repeaters, so every
group's data flows west to east across its own two tile rows. From the
west: the read request and return pins beside the group, the fill staging
and page trackers, the group's eight SRAMs in two columns (two per column
per tile row, mirrored so that their pin edges face the logic channel
between the columns), the leaf feeds in that channel, the tiles, the
drains, and the write pins on the east edge beside the group. The AHB-Lite
pins and the job control are at the north edge, and the clock ports with
the five clock muxes sit together at mid-height on the west edge.

The floorplan script computes the die from the tile's outline and the
synthesized area of each strip. With the tile of run T1 (183.6 x 75.1 um)
the die is 276.5 x 681.5 um (run P1): a tile pitch of 85.1 um, strips of
37.6 um (west), 8.6 um (SRAM channel), 7.8 um (leaf feeds) and 13.0 um
(east), and 4.3 um at the north. With the tile of run T3 (203.9 x 83.2 um)
it grows to 292.5 x 746.3 um. In that floorplan (run C1) the drains
overflowed their 12.1 um strip into the 4.3 um north strip over tile 0, and
global routing did not converge there. The drain strip is therefore sized at
30% utilization (21.6 um), the north strip is at least 10.8 um, and the
AHB-Lite pins sit on the north edge over the fill strip and SRAM columns,
clear of tile 0. The die is then 302.0 x 752.8 um (run C2). Signals route
up to M7; M8 and M9 carry the power mesh only.

Outlines
--------

Each level's outline follows from its synthesized netlist at the
utilization that the floorplan scripts use, and can join the limits:

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - die (um)
     - utilization
     - source
   * - ``mtu_tile``
     - 201.31 x 81.00
     - 203.90 x 83.16
     - 52% of the core at the floorplan (scan twins counted), 57.6% routed
     - runs T3 and T4
   * - ``mtu_top``
     - 297.65 x 748.44
     - 301.97 x 752.76
     - 41.0% of the area outside macros, halos and channels at the floorplan
     - the top's floorplan of run C2, with the T3 tile

RTL freeze
----------

The RTL is frozen at commit 918582a. The benches pass on it with 100% of
lines and branches covered at both levels, and the tile is signed off on it
(run T4). A later RTL change needs a reason from a report, a review or a
failing test, and its commit names that reason.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - module
     - change
     - reason
   * - ``mtu_drain``
     - ``wr_ready`` leaves the enables of the spare and write data clock
       gates, and holds the write data by a multiplexer instead
     - run C1: ``wr_ready[0]`` to the write gate's enable misses setup by
       235.6 ps at the slow corner, since the gate's clock arrives 330 ps
       ahead of the port reference
   * - ``mtu_drain``
     - granted beats enter a two-slot queue and the write register loads
       only from its head, so ``wr_ready`` reaches only the write register's
       hold select and the queue's valid bits and read pointer. A beat
       takes one cycle more from grant to ``wr_valid``, and the queue adds
       2,232 flops
     - runs E2 to E6: every setup miss of the functional mode at the slow
       corner starts at ``wr_ready``, which reached about 600 drain flops
       merged into the grant's AND-OR (run E7 meets by only 26.2 ps on
       ``wr_ready[1]`` to ``wr_data[470]``)
   * - ``mtu_ahb_regs``
     - descriptor entry 0 selects between entry 1 and the staging
       registers by the registered queue count instead of the push
     - run E7: the worst ``fabric_clk`` setup path runs from
       ``ahb_hwdata[0]`` through the SUBMIT decode into the select of all
       112 bits of entry 0 (met by 388.0 ps)
   * - ``mtu_fill``, ``mtu_page_tracker``, ``mtu_drain``, ``mtu_ahb_regs``
     - the flops of ``rd_ret_ready``, ``rd_req_valid``, ``wr_valid`` and
       ``ahb_hreadyout`` are also cleared asynchronously by the reset
       synchronizer's output (13 non-scan flops)
     - a failing test: an AHB-Lite access whose address phase met the first
       ``fabric_clk`` edge after ``fabric_rst_n`` fell was lost, and each
       channel completed handshakes at the first two ``core_clk`` edges
       after ``core_rst_n`` fell, because each port flop took its reset at
       the same edge as the logic behind it
   * - ``mtu_ahb_regs``
     - a data phase that is open at a ``fabric_clk`` edge in reset ends with
       the ERROR response (four flops without reset: ``rst_seen_n``,
       ``data_phase``, ``error_first`` and ``error_second``)
     - a failing test: an access whose address phase an AHB-Lite
       multiplexor handed over in reset, or whose data phase the reset met,
       ended with OKAY after the reset and was not performed
   * - ``mtu_ahb_regs``
     - ``ahb_hreadyout`` is low in reset only in a transfer's data phase,
       so IDLE and BUSY data phases end at once with OKAY
     - a failing test: an IDLE addressed to the slave as the fabric reset
       fell, or after an ERROR in the reset, held a standard multiplexor's
       bus, and a single-slave bus, until the third edge after the release
