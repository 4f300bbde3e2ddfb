Top clock tree: run C1
======================

Run C1 took the top's placement with the T3-sized tile (die 292.5 x 746.3
um, placed WNS -5.5 ps) through the clock tree and its repair, with the
tile's views written from the tile's clock tree stage (T4, ``views_cts``).
The flow files are those of ``flow/mtu_top`` at the commit that adds this
record. Figures are the flow's own, with placement parasitics.

.. image:: c1_top_cts.png
   :width: 40%

The top after the clock tree: the SRAM columns at the west, the eight
tiles (grey) in one column, the channels between them.

Clock tree
----------

The tiles carry their own insertion (about 380 ps at the slow corner in
the tile's view), and the stock tree builder met it by padding every
register branch with chains of up to 20 BUFx24, which took the registers to
905 ps. The tree is now built for the registers and clock gates alone
(``-no_insertion_delay``); the tiles' and SRAMs' clock pins come off the
tree before it is built and are hung on early taps of their group's tree
after it, the tiles by their own insertion ahead of the registers and the
SRAMs at the planned early offset (design review DR-10).

From ``4_clock_groups.rpt`` (ps):

.. list-table::
   :header-rows: 1

   * - group
     - registers, slow (min / mean / max)
     - port registers, slow / fast
     - SRAM offset, slow / fast
     - tile flops, slow
   * - 0
     - 763 / 784 / 853
     - 796 / 526
     - 45 / 29
     - 796
   * - 1
     - 762 / 783 / 815
     - 786 / 495
     - 66 / 43
     - 821
   * - 2
     - 768 / 797 / 867
     - 785 / 485
     - 19 / 25
     - 818
   * - 3
     - 768 / 785 / 825
     - 781 / 498
     - 44 / 27
     - 797

The groups' mean port-register arrivals lie 15.4 ps apart at the slow
corner, inside the 30 ps of DR-9, but 41.2 ps apart at the fast corner,
outside it. 5,533 clock delay buffers (2.4% of cell area) balance the
branches.

Timing and hold
---------------

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - slow
     - -256.9 / -8,614
     - -162.1 / -63,737
   * - fast
     - +8.9 / 0
     - -92.5 / -114,211

Hold repair inserted 23,280 buffers (7.1% of cell area) and stopped with
misses left on scan inputs of the fill's staging registers. The setup
misses are on the drain's paths. With the registers at about 790 ps of
insertion, both are far from closed, and the run is not a base for
detailed routing.

Global routing
--------------

Global routing first overflowed (about 19,400 after 15 extra passes),
mostly over tile 0 and the north strip, because the database's tile master
came from the placement-stage abstract, which blocks M1 to M6 over the
whole tile. A pre-route hook swaps in the obstructions of the tile's
current LEF, with the M6 bands free. That global route was stopped at its
24th of 30 extra passes with about 20,800 overflow, nearly all over tile 0
and the north strip, where the drains had spilled. Runs C2 and R1
(``top_route.rst``) follow with a new floorplan.

Scan
----

``scripts/scan_flush.py`` on the top's netlist after the clock tree with
the final T4 tile netlist inside (chain files of both levels, SRAMs as
stubs, three jobs) shifted all 32 chains through, lengths 4,804 to 4,872
(1.42% apart, ``check_chains.py``), in 14 minutes::

    scan_flush: 32 of 32 chains pass, 4936 shift cycles at 5.0 ns

Not done: flat timing across the tiles, the top's IR drop in either
workload, and any sign-off check of the top beyond ``--early`` on its
synthesized netlist.
