Top placement at 1.25 ns (P1)
=============================

The top was synthesized with the tiles and SRAMs as black boxes and taken
through floorplan, scan insertion (32 chains through the tiles) and
placement on the placement-stage abstract of the tile, at the
specification's clocks (``make top-place``). The top's own RTL is that of
commit 918582a; the tile abstract (183.6 x 75.1 um) came from the tile as
placed in run T1, before its lanes were deepened. The flow files were edited after this run (the floorplan script
and the configuration, before they were committed in eacf8dd), so P1's
figures are those of the earlier flow files; the repeat with the committed
flow is given at the end.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - P1
   * - die and core
     - 276.5 x 681.5 um, 272.2 x 677.2 um
   * - placed cells and area (taps, tiles and SRAMs aside)
     - 109,831 cells, 20,197 um2
   * - sequential cells (scan flops and clock gates)
     - 35,675
   * - SLVT share
     - 10.6%
   * - worst setup slack, func, SS (ideal clocks)
     - -2.9 ps
   * - total negative slack
     - -5.3 ps
   * - worst hold slack (ideal clocks)
     - +12.4 ps

The placed timing (``flow/scripts/report_placed.tcl``, func, SS, tile by
its slow view, SRAM by its kit view)::

    wns max -2.89
    tns max -5.25
    worst slack max -2.89
    worst slack min 12.41

The worst path starts at the write channel's ``wr_ready[0]`` with its 560
ps budget, crosses the east strip through four buffers and ends at the
drain's spare register enable::

      560.0  560.0 v input external delay
       62.4  622.4 v wr_ready[0] (in)
      ...
       22.4 1186.2 ^ channel[0].unit.drain._7970_/Y (OA21x2_ASAP7_75t_SL)
                   -2.9   slack (VIOLATED)

It is within the 62 ps allowed at placement. The fix for the next pass is
to place the drain's write and spare registers beside the write pins, so
that ``wr_ready`` fans out only across the east strip's own rows.

``signoff run --early`` on the top's synthesized netlist passes lock, sdc,
constrained and exceptions in every mode (128,470 timed endpoints, 20
exceptions, every crossing bounded by a set_max_delay of 1.25 ns).

.. image:: p1_top_place.png

The picture shows the single column of eight tiles (grey, tile 0 at the
north) with 10 um channels, the 32 SRAMs in two columns beside the tile
rows with their pin edges facing the logic channel between them, the
fill staging of the four channels in the west strip and the drains in the
east strip (cyan), and the AHB-Lite registers and job control at the north
(blue and green).

Size against the plan
---------------------

The flow's synthesis gives the top's own logic 99,673 cells and 35,548
flops, with the tiles and SRAMs as black boxes:

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - cells
     - flops
   * - mtu_fill
     - 4
     - 44,220
     - 21,492
   * - mtu_drain
     - 4
     - 22,229
     - 6,941
   * - mtu_page_tracker
     - 4
     - 21,043
     - 5,433
   * - mtu_leaf_feed
     - 32
     - 9,795
     - 1,120
   * - mtu_ahb_regs
     - 1
     - 1,782
     - 409
   * - mtu_job_ctrl
     - 1
     - 350
     - 133

The locked planned size is 30,000 cells with a bar of 45,000, so the size
check will fail; it stands in ``signoff/pending`` with this breakdown. The
plan expected the top at 35,000 to 45,000 because of the 16,384 staging
flops, and the other data registers that the specification's function
needs (fill input and wait registers, drain registers, tag queues) add
about 12,000 more flops.

A repeat of ``make top-place`` with the committed flow, on a tile that had
meanwhile grown to 203.9 x 83.2 um, gave a die of 292.5 x 746.3 um and
-5.5 ps (TNS -57.6 ps, 22 endpoints, all in channel 0's drain behind
``wr_ready``). Registering ``wr_ready`` in a skid stage, so that it reaches
only a load enable, would remove that path. Its flow took 43 minutes at 4
threads, 22 of them in timing-driven global placement. The scan_en tree
still has 21 to 27 max-slew violations on its upper levels.

Not run: clock tree synthesis, hold repair, routing and everything after.
