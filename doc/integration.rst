Integration notes
=================

Hexham-MTU is placed once per HBM stack as the hard block ``mtu_top``. The
block holds eight copies of the hardened merge tile ``mtu_tile``, 32
page-buffer SRAMs (``fakeregfile_128x64``) and the top's own logic, and it
is built in ASAP7 for 0.8 GHz. Its ports, registers and protocols are
given in the Hexham-MTU interface.

No final database of the release exists yet. The figures below come from
the runs named with them: the tile of run T4 (rebuilt the same in run R2)
and the top of run E7. E7's RTL predates the drain's beat queue and the
host's descriptor select (Hexham-MTU specification, section RTL freeze),
and run R4 is the first layout of the current RTL. A figure that rests on
the SRAM's typical-only Liberty view or on the tile's abstract is marked as
an estimate.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - routing
     - run
   * - ``mtu_top``
     - 301.968 x 752.760
     - 297.648 x 748.440, from (2.160, 2.160)
     - signals M2 to M7, power mesh on M8 and M9
     - C2, kept in R2 and E2 to E7
   * - ``mtu_tile``
     - 203.904 x 83.160
     - 201.312 x 81.000, from (1.296, 1.080)
     - M2 to M6, with 15 bands of 29 M6 tracks (435 of 1,299, 33.5%)
       left free for the top
     - T3, T4

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - layer
     - pins
   * - ``mtu_top``
     - west, beside each group's two tiles
     - M4
     - ``rd_*``, ``scan_in``, ``scan_out`` (2,344), group ``g`` carrying
       slice ``g`` of every bus
   * - ``mtu_top``
     - west, between tiles 3 and 4
     - M4
     - ``core_clk``, ``fabric_clk``, ``scan_clk0`` to ``scan_clk3``,
       ``core_rst_n``, ``fabric_rst_n``, ``test_mode``, ``scan_en`` (10),
       next to the five clock muxes
   * - ``mtu_top``
     - east, beside each group's two tiles
     - M4
     - ``wr_*`` (2,248)
   * - ``mtu_top``
     - north, over the fill strip and the SRAM columns
     - M5
     - ``ahb_*`` (114)
   * - ``mtu_tile``
     - west
     - M4
     - ``leaf_*`` (276), grouped by leaf pair
   * - ``mtu_tile``
     - east
     - M4
     - ``out_*`` (262)
   * - ``mtu_tile``
     - south
     - M5
     - ``clk``, ``rst_n``, ``scan_*``, ``test_mode`` (12)

Nothing may route over ``mtu_top``.

Tile placement
~~~~~~~~~~~~~~

The tiles stand in one column, tile 0 at the north, all in the same
orientation (R0, DEF ``N``). Tile ``t`` belongs to group ``t / 2``. The
channels between tiles are 9.960 um high and hold only routes, and a
2.16 um halo surrounds every macro. Placements in E7's final database:

.. list-table::
   :header-rows: 1

   * - tile
     - group
     - origin (um)
     - orientation
   * - ``tile[0].unit``
     - 0
     - (74.304, 656.640)
     - R0
   * - ``tile[1].unit``
     - 0
     - (74.304, 563.520)
     - R0
   * - ``tile[2].unit``
     - 1
     - (74.304, 470.400)
     - R0
   * - ``tile[3].unit``
     - 1
     - (74.304, 377.280)
     - R0
   * - ``tile[4].unit``
     - 2
     - (74.304, 284.160)
     - R0
   * - ``tile[5].unit``
     - 2
     - (74.304, 191.040)
     - R0
   * - ``tile[6].unit``
     - 3
     - (74.304, 97.920)
     - R0
   * - ``tile[7].unit``
     - 3
     - (74.304, 4.800)
     - R0

The tile pitch is 93.120 um. Each tile's four SRAMs stand west of it in two
columns, at x = 39.744 um mirrored (MY) with their pins east and at
x = 57.024 um in R0 with their pins west, so both pin edges face the logic
channel between the columns. Macro origins sit on a 1.728 x 0.192 um
grid, common to the site and to the M3 to M7 tracks, so that macro pins
land on the top's tracks.

Supply
------

The supply enters through one bump array of 6 columns by 15 rows on a
50 um pitch, with VDD and VSS in a checkerboard and the first bump (VDD)
at (26.0, 26.4) um, so each net has 45 bumps. Each bump feeds the M9
straps of its own net under its 25 um footprint. The M8 and M9 mesh
(1.6 um straps on a 5.4 um pitch) carries power only. M7 straps cross the
tiles and land on the tiles' M6 straps, which are the tiles' supply pins,
and M5 straps cross the SRAMs' M4 supply bars. The IR figures below assume
this bump array (feed points generated from R2's floorplan), so a chip
with sparser bumps must repeat the analysis.

The static IR limit is 3% of the supply at 1.25 times the workload's power,
shared as 0.4% for each tile and 2.0% for the top at the workload's own
power, that is 0.5% and 2.5% at 1.25 times. In the functional workload
every tile merges interleaved-key runs at full rate and every page buffer
is read and written in nearly every cycle (the top bench's ``workload``
run, sampled at gate level). In the shift workload all 32 chains shift at
the staggered rate. The figures below are at 1.25 times the power, from
``scripts/ir_maps.py`` (``make ir-maps``) on run E7's top and run T4's tile,
with both levels' own extracted parasitics.

.. list-table::
   :header-rows: 1

   * - workload
     - rail
     - tile (limit 0.5%)
     - top (limit 2.5%)
     - both at the worst point (limit 3.0%)
   * - functional
     - VDD
     - 0.384%
     - 1.993%
     - 1.993%
   * - functional
     - VSS
     - 0.401%
     - 1.742%
     - 1.742%
   * - shift
     - VDD
     - 0.257%
     - 2.209%
     - 2.209%
   * - shift
     - VSS
     - 0.248%
     - 2.137%
     - 2.137%

The worst point of the sum lies in the top's own cells in every case, so
the sum equals the top's drop there. The plain sum of the two levels' worst
drops, a bound, is 2.377% VDD functional and 2.466% VDD shift. The top
counts each SRAM at its Liberty power at the workload's activity (4.43 mW)
plus the specification's 1.5 mW, so its functional figures are an upper
estimate, and each tile by the power of its own analysis (20.55 mW
functional, 18.24 mW shift). The SRAM's model is typical only, and the
top's analysis joins each tile's supply pins in one node, so the top's
figures are estimates.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held
   * - ``func``
     - ``core_clk`` 1.25 ns and ``fabric_clk`` 2.5 ns, asynchronous
     - ``test_mode`` 0, ``scan_en`` 0, ``scan_clk*`` low, ``scan_in`` low
   * - ``shift``
     - ``shift_clk0`` to ``shift_clk3``, 5 ns on ``scan_clk0`` to
       ``scan_clk3``, rising at 0, 1.25, 2.5 and 3.75 ns
     - ``test_mode`` 1, ``scan_en`` 1, ``core_clk`` and ``fabric_clk`` low
   * - ``capture``
     - ``capture_clk``, 5 ns on all four ``scan_clk`` ports, aligned
     - ``test_mode`` 1, ``scan_en`` 0, ``core_clk`` and ``fabric_clk`` low

Every clock has 38 ps of setup and 8 ps of hold uncertainty and 5% on-chip
variation. The SRAM cells take 10%, since their typical view stands in at
every corner. Each group's clock mux selects ``core_clk`` or its own
``scan_clk`` by ``test_mode``, and in test mode the fabric domain and the
job control run on ``scan_clk0``.

Port budgets
~~~~~~~~~~~~

Every port of ``mtu_top`` is registered inside the top, as the Hexham-MTU
interface defines it in its opening (``ahb_hreadyout`` and ``ahb_hresp``
pass a few gates after their flip-flops, and the top's own timing includes
those gates), so a budget is the time that the chip may spend outside it.
A budget counts from the mean clock arrival at the top's registers, not
from the clock port, so the chip's paths must allow for the top's
insertion delay. In E7 the groups'
mean port-register arrivals of ``core_clk`` lie between 752.4 and 774.9 ps
at the slow corner (estimate, since the SRAMs' and tiles' clock pins load
the same trees). The constraints drive every input from a
``BUFx4_ASAP7_75t_R`` and load every output with 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - max (ps)
     - min (ps)
   * - ``rd_*``, ``wr_*``, ``scan_out``
     - ``func``
     - ``core_clk``
     - 560
     - 0
   * - ``ahb_*``
     - ``func``
     - ``fabric_clk``
     - 1,100
     - 0
   * - channel and scan ports of group ``g``
     - ``shift``
     - ``shift_clk<g>``
     - 2,000
     - 0
   * - ``ahb_*``, ``scan_en``, ``test_mode``
     - ``shift``
     - ``shift_clk0``
     - 2,000
     - 0
   * - every data port
     - ``capture``
     - ``capture_clk``
     - 2,000
     - 0
   * - ``core_rst_n``, ``fabric_rst_n``
     - every mode
     - path bounded to 1,250 ps, no hold check
     -
     -

Inside the top, each tile port gets 750 ps of the core period outside the
tile (2,000 ps for scan ports in the test modes), counted from the mean
clock arrival at the tile's registers.

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect when asserted alone
   * - ``core_rst_n``
     - 32 ``core_clk`` and 16 ``fabric_clk`` cycles
     - aborts the running job, clears the tiles, the page state, the
       channel handshakes and the core side of the crossings, keeps the
       descriptor queue
   * - ``fabric_rst_n``
     - 16 ``fabric_clk`` and 32 ``core_clk`` cycles
     - clears the queue, ``STATUS``, ``EVENTS``, ``IRQ_ENABLE``,
       ``DONE_COUNT`` and the staging registers. A running job finishes
       unreported

While ``core_rst_n`` is low, ``rd_req_valid``, ``rd_ret_ready`` and
``wr_valid`` are low, and ``rd_ret_ready`` changes back to 1 at the fourth
``core_clk`` rising edge after the pin rises. Their flops are cleared as
the pin falls, so no channel handshake completes at an edge while the reset
is asserted. After a core reset the engine takes and drops every read
return for 512 ``core_clk`` cycles, and takes no descriptor and issues no
request in that window.

The slave keeps no access across a fabric reset. A transfer whose data
phase is open at an edge from the fall of ``fabric_rst_n`` to the second
``fabric_clk`` rising edge after it rises ends with the two-cycle ERROR
response and is not performed, whether the reset met its data phase or the
master presented it in reset, so the host's driver must treat an ERROR from
the slave as an access to repeat after the reset. IDLE and BUSY transfers
end at once with OKAY throughout, so the bus goes on while the engine's
fabric domain is in reset, whether a multiplexor leaves the slave selected
or the slave is alone on the bus, where ``ahb_hready`` must be
``ahb_hreadyout``. ``ahb_hreadyout`` and ``ahb_hresp`` are not defined in
the first four ``fabric_clk`` edges of the reset at power-up. The outcome
of a reset that meets a descriptor or outcome transfer is given in the
Hexham-MTU interface, section Resets.

In test mode the synchronizers are bypassed and the reset ports drive the
resets directly. The tester must change them only while the scan clocks
are stopped.

Test
----

The block has 32 scan chains, chain ``c`` from ``scan_in[c]`` to
``scan_out[c]``. Chain ``c`` belongs to group ``c / 8``: it passes top
flops of that group, one chain of tile ``c / 4``, and a last top flop
before ``scan_out[c]``. Every cell of a chain shifts on its group's clock,
so no chain crosses a phase and there is no lockup latch. The chain
definitions for test, generated for both levels from the stitch's chain
files, give each chain's segments with their clock, phase, start position
and polarity, and its length. ASAP7's scan flop has
only an inverted output, so a chain with an odd number of flops returns the
complement of what was shifted in. In E7 the chains hold 4,804 to 4,872
flops, so a full load takes 4,872 shift cycles, 24.4 us at 5 ns. The drain
change of the current RTL adds 2,232 flops, so the release's chains will
be longer.

Shift
~~~~~

The tester holds ``test_mode`` and ``scan_en`` at 1 and ``core_clk`` and
``fabric_clk`` low, and drives the four scan clocks at a 5 ns period with
a 50% duty cycle, staggered by one core period to spread the shift
current:

.. list-table::
   :header-rows: 1

   * - port
     - rises at (ns)
     - falls at (ns)
     - chains
   * - ``scan_clk0``
     - 0.00
     - 2.50
     - 0 to 7
   * - ``scan_clk1``
     - 1.25
     - 3.75
     - 8 to 15
   * - ``scan_clk2``
     - 2.50
     - 0.00 (next cycle)
     - 16 to 23
   * - ``scan_clk3``
     - 3.75
     - 1.25 (next cycle)
     - 24 to 31

Each scan port is timed on its own group's clock. Counted from the mean
clock arrival at the group's registers, the tester may change
``scan_in[c]`` from 0 to 2.0 ns after an edge, and ``scan_out[c]`` is
stable from 3.0 ns after an edge until the next edge, which is where it
must be strobed. The scan clocks take the same group trees behind the
muxes as ``core_clk``, so their arrival lies close to ``core_clk``'s.

Capture
~~~~~~~

With the scan clocks stopped, the tester lowers ``scan_en`` and keeps
``test_mode`` at 1. It then pulses all four scan clock ports together as
``capture_clk`` (5 ns period), with every data port inside the 2,000 ps
budget, and raises ``scan_en`` again with the clocks stopped before the
next shift. ``scan_en`` and ``test_mode`` are constant in every mode's
constraints, so their transitions are not timed and must never come near a
clock edge.

Hand-off views
--------------

``make views`` writes each level's views into ``build/views/mtu_tile`` and
``build/views/mtu_top`` from the final database, with ``views-tile`` and
``views-top`` for one level. The top's views come from the flow variant
that the Makefile names in ``TOP_FINAL_VARIANT``. Each folder's
``sources.txt`` gives the sha256 of every input, which names the run.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``<level>.gds``
     - the final GDS, for ``mtu_top`` with the tiles' GDS merged in. The
       SRAMs are empty cells, since the PDK has only the SRAM's LEF and
       Liberty
   * - ``<level>.lef``
     - abstract from the final database. The tile's covers M1 to M5 in
       full and M6 outside the 15 bands. ``mtu_top``'s covers every layer
       up to M9 in full and gives VDD and VSS only as the ends of the M9
       straps at the north and south edges, so the bump connection is not
       in the LEF
   * - ``<level>_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - timing model of each corner, written in a session with only that
       corner's libraries loaded, from the flow's constraints without the
       clock ports' driving cells. For ``mtu_top`` every corner is an
       estimate, since the tiles are timed by their Liberty views and the
       SRAM's typical view stands in at the slow and fast corners
   * - ``<level>.v``
     - the final netlist, without physical-only cells
   * - ``<level>_slow.spef``, ``_fast.spef``, ``_typical.spef``
     - the flow's extraction of the routed database. ASAP7 has one set of
       extraction rules, so the three files are links to one copy
   * - ``constraints/<level>_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - the mode constraints as sign-off reads them, with the project files
       that they source. They also source ``sdc.tcl`` of the sign-off
       installation for ``at_mean_arrival``, which places each port budget
       at the register nearest the clock's mean arrival
   * - ``scan_chains.txt``
     - the stitch's chain file, from which the chain definitions are
       generated

Written from E7, the top's Liberty views give ``core_clk`` a clock tree
path from the port to the registers of 610.5 to 832.6 ps at the slow
corner, 467.6 to 638.4 ps at the typical one and 383.9 to 538.4 ps at the
fast one (rising edge, estimate).

Sign-off's timing on E7 (setup +26.2 ps in ``func`` at SS, hold +0.3 ps in
``capture`` at FF) times each tile by its Liberty view and the SRAMs by
their typical view derated by 10%, so it is an estimate for every path
through a tile or an SRAM. Flat timing of E7, with each tile's netlist and
SPEF in place of its view, gives +29.3 ps of setup at SS and +0.2 ps of
hold. It still times the SRAMs by their typical view, so it is an estimate
too.

What was run
------------

.. list-table::
   :header-rows: 1

   * - item
     - run
     - result
   * - tile sign-off, every check
     - T4, R2
     - pass
   * - top sign-off: slack (63 of 63), electrical, equiv
     - E7
     - pass
   * - top sign-off: rtl
     - E7's first try (the same netlist)
     - pass
   * - top sign-off: LVS
     - E7
     - 6 of 7 items, 149 shorts between nets from the router's last pass
   * - top sign-off: routing, DRC
     - E2 to E7
     - not run
   * - top sign-off: clocks
     - E2 to E7
     - not finished
   * - project checks: flat timing, clock spread, cells, chains, scan
       flush, reset, shift IR
     - E7
     - pass
   * - ``make views``
     - the tile of T4 (R2 rebuild) and E7
     - every view written, 18 minutes at two threads, 3.0 GB at most.
       The tile's Liberty views and LEF equal the tile's views for the
       top byte for byte
   * - any layout of the current RTL
     - R4
     - in progress

The top's detailed routing stops after two passes and leaves 4,683 router
violations in E7. The tile's mode constraints were read from the views
folder into OpenSTA with the tile's netlist. The top's were not, and no
view has been read into a chip-level run.
