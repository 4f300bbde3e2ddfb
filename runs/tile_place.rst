Tile placement at 1.25 ns (T1 to T3) and a first clock tree trial
=================================================================

The tile was taken through synthesis, floorplan, scan insertion, global
and detailed placement with the project's flow (``make tile-place``) at
the specification's clock, first on the RTL of commit 5b60f76 (T1) and
then on commit 918582a (T2), whose middle and root lanes are deeper to
raise the sustained rate from 3.29 to 3.67 records per cycle (tile
testbench, ``+test=random_rate``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - T1
     - T2
   * - synthesized cells (ORFS)
     - 36,453
     - 43,513
   * - flops, all swapped to SDFH, four chains
     - 11,596
     - 14,842
   * - core
     - 181.0 x 72.9 um
     - 200.4 x 80.5 um
   * - M6 bands (free tracks)
     - 14 x 28, 34.4%
     - 15 x 28, 33.4%
   * - placed cells and area (taps aside)
     - 34,358, 6,719 um2
     - 41,177, 8,319 um2
   * - utilization with taps
     - 51.2%
     - 51.9%
   * - SLVT share
     - 11.4%
     - 11.8%
   * - worst setup slack, func, SS
     - +147.1 ps
     - +141.1 ps
   * - worst register to register
     - +241.9 ps
     - +232.3 ps
   * - worst setup, shift and capture
     - +2913, +2723 ps
     - +2733, +2709 ps
   * - flow time, 4 threads
     - 18 min
     - 31 min

The floorplan script's summary for T2::

    cell area            8384.8 um2 (14842 flops at their scan twin's size)
    core             200.448 x 80.460 um, 16128.0 um2, utilization 0.520
    M6 bands         15 of 28 tracks at a pitch of 83 tracks (5.312 um), 420 tracks free (33.4%)
    pins             west 276, east 262, south 12

and the placed timing at the slow corner::

    wns max 0.00
    tns max 0.00
    worst slack max 141.06
    worst slack min 4.92

The worst path in T1 is a port path, from ``out_ready`` into the output
unit's free count (1041.9 ps of arrival, +147.1 ps). The worst internal
path runs from the root's read pointer into a head register of the right
middle node's input (+241.9 ps). The root decision, the plan's main
timing risk, closes with margin at placement because the compares run on
unrotated lane heads in parallel.

``signoff run --early`` on the T2 placed database passes lock, taps, sdc,
constrained and exceptions in every mode and corner (90,339 timed
endpoints).

.. image:: t3_tile_place.png

The picture of T3 (``scripts/layout_picture.py``) shows cells coloured by
unit: leaf ports (cyan) on the west edge, the four leaf nodes (blue), the
two middle nodes (green), the root (violet) and the output unit (orange) at
the east edge, with repair buffers and glue in red. The yellow hatching is
the M6 bands kept free for the top's routes.

T3 repeats T2 with two fixes that the project's floorplan check
(``scripts/check_floorplan.py``) asked for on T2: 1,711 cells added by
repair and scan (port buffers, ``place*`` buffers, the scan-out buffers)
had their supply pins off the VDD and VSS nets, because the flow connects
supplies only at its final report, and the M6 bands left 32.5% of the
tracks over the whole outline free, against a third. The flow now runs
``global_connect`` after detailed placement, and the floorplan script
sizes the bands on the outline's tracks (29 in place of 28). On T3 the
check passes all 28 items and its self-test catches all five bad edits::

    PASS  keep-outs: M6 tracks free for the top           435 of 1299 over the tile outline (33.5%), 435 of 1266 over the core (34.4%)
    PASS  scan: chain length balance                      3710 to 3711 (0.03%) over 4 walked chains
    PASS  placement: supply pins connected                0 VDD or VSS pins off their net
    33 passed, 0 failed

T3's placed timing (``flow/scripts/report_placed.tcl``, func, SS)::

    wns max 0.00
    tns max 0.00
    worst slack max 141.28
    worst slack min 4.74
    === area: cells 41158, cell area 8317.9 um2, SLVT 11.8% of cells, sequential 14998

Size against the plan
---------------------

The plan expected about 25,000 cells and 155 x 62 um. At eight leaves the
tile has 43,513 cells after synthesis, mostly flops (14,842) in the lane
FIFOs, so the outline is 200 x 80 um at the same 52% and the top's die
grows with it. The locked planned size is 50,000 cells, so the size check
has room. ``LEAVES`` stays at 8: 4 leaves gave 20,321 cells (yosys) but
only two leaf ports, which can feed at most two records per cycle, below
the rate of three; 16 leaves gave 46,195 cells for the same rate.

Clock tree trial and what it found
----------------------------------

A trial clock tree on T1 (stock tree with ``set_wire_rc -clock -layer M5``)
met setup after the post-CTS repair, but hold repair stopped with::

    [ERROR RSZ-0060] Max buffer count reached

after 7,609 hold buffers (+7.5% of area), still at -49.9 ps. Most misses
are in two places:

* 3,801 scan-in pins (median -11 ps, worst -40 ps), from skew between
  flops behind different clock gates, because the stitcher orders the
  chain by location only;
* 269 leaf input registers whose input budget has a minimum of 0 ps,
  while the registers sit about 50 ps after the mean clock arrival.

The fixes for the next pass are to order each chain by clock-gate group
and to give the leaf inputs a real minimum input delay (the SRAM's read
data arrives no earlier than about 100 ps after the clock at the fast
corner). Nothing past placement has been signed off; routing was not run.
