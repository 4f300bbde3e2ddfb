Top floorplan, clock tree and routing: runs C2, R1 and R2
=========================================================

Run C2 rebuilt the top from synthesis with two changes that run C1 called
for, and run R1 took it on through routing. Both use the committed flow
with the tile's final views (run T4) from the clock tree on.

.. image:: r1_top_grt.png
   :width: 40%

The top at R1's global route, cells coloured by unit: the fill (red) and
page trackers (blue) west of the SRAM columns, the leaf feeds (pink) in the
channel between the columns, the tiles (grey), the drains (green) in the
east strip, hold buffers (orange) mostly beside the west edge's input pins,
and the AHB-Lite registers at the north-west corner.

Floorplan
---------

In C1 the drains of group 0 had spilled out of their 12.1 um strip into
the 4.3 um north strip over tile 0, and the AHB-Lite pins stood on the
north edge over tile 0, whose M1 to M5 are blocked. Global routing then
overflowed by about 20,000, nearly all there. The floorplan script now
sizes the drain strip at 30% utilization (21.6 um), gives the north strip
at least 10.8 um, and puts the AHB-Lite pins over the fill strip and the
SRAM columns. The die grew from 292.5 x 746.3 um to 302.0 x 752.8 um.

A trial global route of the legalized placement before the tree (the
platform's settings in a session of its own, not a flow stage) then had no
overflow, and R1's global route after the tree had none either:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2129194        437033           20.53%             0 /  0 /  0
   M3             2853093        916749           32.13%             0 /  0 /  0
   M4             2170088        304900           14.05%             0 /  0 /  0
   M5             2187372        430633           19.69%             0 /  0 /  0
   M6             1753222        138212            7.88%             0 /  0 /  0
   M7             2206116         66859            3.03%             0 /  0 /  0

Drain clock gates
-----------------

C1's worst setup paths ran from ``wr_ready`` into the enables of the
drains' data clock gates. A gate's clock arrived about 330 ps ahead of the
port reference, which left 232 ps from the port for logic that took 470::

   wr_ready[0] (in)                                    1577.9
   channel[0].unit.drain.write_gate.icg/ENA            1966.6
   data required time                                  1731.0
   slack (VIOLATED)                                    -235.6

The drain now opens those gates on any beat to load and holds the write
data with ``wr_ready`` through a multiplexer (see the specification's RTL
freeze section). The top bench, coverage and mutants pass on the change.

Figures
-------

Flow figures at the slow corner unless marked, from the stage reports
(``4_cts_timing.rpt``, ``5_1_grt_timing.rpt``, ``*_clock_groups.rpt``):

.. list-table::
   :header-rows: 1

   * - figure
     - C1 (after the tree)
     - C2 (after the tree)
     - R1 (global route)
   * - setup WNS / TNS (ps)
     - -256.9 / -8,614
     - -1.9 / -1.9
     - +1.2 / 0
   * - hold WNS slow / fast (ps)
     - -162.1 / -92.5
     - -85.6 / -58.6
     - -187.4 / -167.3
   * - hold buffers
     - 23,280 (7.1%)
     - 13,838 (4.41%)
     - 13,838 (4.40%)
   * - groups' port-register means apart, slow / fast (ps)
     - 15.4 / 41.2
     - 7.6 / 20.6
     - 123.6 / 112.5
   * - overflow
     - about 20,000, not converged
     - not run
     - 0

The hold misses are on input ports and scan hops. Every channel input
counts from one reference pin, a register of group 2 near the mean arrival,
and the check takes that pin early and the capturing flop late, so the 5%
OCV on some 790 ps of unshared clock path costs about 80 ps before any skew.
After the tree the repair added 13,838 buffers and stopped with -85 ps on
``scan_in[12]`` into a fill flop (RSZ-0064).

On global-route parasitics group 0's tree is much slower than the others
(port registers at 893 ps against 770 to 797 ps), which breaks the 30 ps
balance of design review DR-9 that C2 met after the tree. Group 0 lies
farthest from the clock entry, and its trunk's routes take lower, more
resistive layers than the placement estimate assumes. A floor on the clock
routing layers is the next change to try; it has not been run.

Hold repair on the global routes took about 20 endpoints a minute against
some 8,600, and on placement parasitics the detailed placement after it
stopped with signal 11 in the router's callback. Hold is therefore
repaired after the tree only. Detailed routing at twelve threads reached
39 GB in its first pass, still growing, and was restarted at eight.

Checks run on R1's netlist
--------------------------

``check_cells.py`` on ``5_1_grt.odb``: 132,422 standard cells, SLVT 9.3%,
hold buffers 4.40% of cell area (scan SI 0.94%, port inputs 0.67%, SRAM
pins 0.06%). ``check_chains.py``: 32 chains of 4,804 to 4,872 flops
(1.42%), no lockup latch needed.
``scan_flush.py`` on ``5_1_grt.odb`` with the final tile netlist (run
T4) inside, the netlist that detailed routing takes::

    scan_flush: 32 of 32 chains pass, 4936 shift cycles at 5.0 ns

``ir_shift.py`` on ``5_1_grt.odb`` with the tile of run T4, the bumps of
``signoff/mtu_top.power.toml`` and placement parasitics on the top's
signal nets (an estimate, since the top is not routed):

.. code-block:: text

   level  net       mV  % at 1.0x  % at 1.25x  budget at 1.25x  result
   tile   VDD     1.44      0.206       0.257             0.50  PASS
   top    VDD    14.16      2.023       2.528             2.50  FAIL
   top    VSS    13.74      1.962       2.453             2.50  FAIL
   sum    VDD               2.228       2.785             3.00  PASS
   sum    VSS               2.161       2.701             3.00  PASS

The top's VDD share misses by 0.03 points, while the sum of both levels
stays inside 3%. The top's shift power is 38.3 mW in its own cells, with
the tiles at 18.2 mW each and the SRAMs at 1.5 mW (232 mW in all).

.. image:: r1_top_ir_shift.png
   :width: 40%

Shift-workload drop of the top, VDD at the left and VSS at the right; red
is the top's budget at 1.0 times power. The worst points lie along the
die's south edge, below tile 7.

Detailed routing
----------------

Detailed routing ran at eight threads from ``5_1_grt.odb``. Its first pass
took 39 minutes and left 39,893 violations, mostly on M2 and M3 as in the
tile (24,753 there after 27 minutes):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing     1029    867      0   2969      0    291      0    128
   Recheck             45   8721      0   5332      0   1112      0    187
   Short                0   3725    124   1354     40    328     42    186
   eolKeepOut           0   7791      0   1591      0    699      0    135

The router took 41.5 GB at its peak, against the machine's 48 GB, and about
the same at twelve threads. Its second pass was stopped at 20% with 32,150
violations, after 11 minutes, to leave memory for the repository's own
test run, so R1 ends without a routed database.

A second global route with the clocks on M5 to M7, set in the hook before
global routing, also had no overflow (M6 demand 158,506 against 138,212,
M4 286,674 against 304,900). Its repair and timing reports had not been
written when the work was landed, so its clock balance is not known.

Not done in R1: detailed routing to the end, the final database, GDS, any
sign-off run of the top, flat timing across the tiles and the functional
IR drop of the top.

Run R2: the whole flow on a new machine
---------------------------------------

R2 rebuilt both levels from an empty ``build/`` with the flow of this
record's commit: the tile from RTL to its final views, and the top from
synthesis on. The tile's flow repeated T4 step for step as far as it was
compared (24,753 and 3,361 router violations after its first two passes,
as in T4), and the top's synthesis, floorplan and placement repeated C2's:
the same bump feed points (``make top-bumps`` rewrote
``signoff/mtu_top.power.toml`` unchanged) and the same chains
(``scan_chains.txt`` with the sha256 that ``doc/scan_chains_mtu_top.txt``
names). Synthesis took 4.4 minutes and placement 53 (33 in timing-driven
global placement) at four threads.

Two things differ from R1:

- The top's clock tree and routing read the tile's views of its clock
  tree stage (``build/mtu_tile/views_cts``), so that the top did not wait
  some two hours for the tile's detailed routing. ``make signoff`` now
  does the same. These views put the tile's flops 40 ps or so later than
  the routed tile does, and the top's tree was balanced against them.
- The floorplan was written with ``MIN_CLK_ROUTING_LAYER = M5``, so clock
  nets route on M5 to M7 from the start.

.. image:: r2_top_grt.png
   :width: 40%

The top at R2's global route, coloured as above.

Flow figures at the slow corner unless marked (``4_1_cts.log``,
``5_1_grt.log``, ``5_1_grt_timing.rpt``, ``5_1_clock_groups.rpt``):

.. list-table::
   :header-rows: 1

   * - figure
     - R2 after the tree
     - R2 at global route
   * - setup WNS / TNS (ps)
     - -0.4 / -0.4
     - +3.5 / 0
   * - hold WNS / TNS slow (ps)
     - -36.4 / -158.6
     - -88.7 / -33,992
   * - hold WNS / TNS fast (ps)
     - -35.3 / -1,032
     - -105.0 / -80,423
   * - hold buffers
     - 22,272 (6.91%)
     - 22,272 (6.90%)
   * - groups' port-register means apart, slow / fast (ps)
     - 7.1 / 20.4
     - 89.2 / 81.9
   * - overflow
     - not run
     - 0
   * - stage time
     - 30.7 min (hold repair 11.3 min on 8,665 endpoints)
     - 43.7 min (pin access 19.4, routing 14.2, repair 7.2)

Against the tile's clock-tree views the hold repair after the tree needed
22,272 buffers, against 13,838 in C2 with the tile's final views, and left
-36 ps where C2 left -86 ps. With the clocks on M5 to M7, hold at global
route is -88.7 ps (R1: -187.4 ps), but group 0's tree is still late: its
port registers average 834.4 ps against 745.2 to 763.6 ps for groups 1 to 3,
and its registers spread from 743 to 883 ps. Global routing needed its
extra rip-up passes to reach zero overflow; resources used were M2 20.8%,
M3 32.9%, M4 14.2%, M5 19.6%, M6 8.7%, M7 2.5%, with 1,612 mm of wire on
145,561 nets.

``check_cells.py`` on R2's ``5_1_grt.odb``: 140,841 standard cells,
SLVT 8.7%, hold buffers 6.90% of cell area (scan SI 1.26%, D from a port
1.92%, SRAM pins 0.08%, other D 0.42%, other 3.23%, the last mostly
buffers feeding buffers of the same chains). ``check_chains.py``: 32 chains
of 4,804 to 4,872 flops (1.42%).

``scan_flush.py`` on R2's ``5_1_grt.odb`` with the tile's ``5_1_grt.odb``
inside (the netlists that detailed routing takes; 15.5 minutes at four
jobs)::

    scan_flush: 32 of 32 chains pass, 4936 shift cycles at 5.0 ns

R2's detailed routing ran at the same time as the tile's. Together they
needed some 60 GB, the machine went into swap, and after 15 minutes the
top's first pass had reached 20% while the tile's second pass had slowed
to a crawl (about 50 minutes, against some 30 alone). The top's router was
stopped and restarted with ``TOP_DRT_END_ITER = 1``, meant as one pass whose
violations stay in the routed database. From then on the two routers were
run one at a time, each paused (SIGSTOP) while the other ran. At the time
R2's first pass of the top ran from 22:59 to 00:28, most of it with the
tile's router paused: 87.7 minutes, 12 h 11 min of CPU, 43.6 GB at its
peak (with about 16 GB of swap in use), and 42,020 violations, again
mostly on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    479      0    312      0
   EOL                  0   1338      0    581      0    173      0     18
   Metal Spacing     1074    902      0   3040      0    208      0    149
   Recheck             46   8968      0   5572      0   1257      0    285
   Short                0   3936    133   1383     38    198     47    238
   eolKeepOut           0   8187      0   1772      0    755      0    111

The wire is 1,342 mm (M3 553 mm, M2 218, M4 216, M5 241, M6 82, M7 31)
with 1,536,741 vias. ``-droute_end_iter 1`` did not stop the router after
this pass: it went on into a second one, so the option counts the last
pass from zero. A single pass would take ``TOP_DRT_END_ITER = 0``, which
has not been tried.

The tile's router, paused in its third pass, was stopped for good at 00:41
with 21.7 of the 24 GB of swap in use, to keep the top's router clear of
the kernel's out-of-memory killer. R2 therefore has no routed tile, and no
tile views or GDS for the top's final stage.

The top's second pass took 75 minutes (14 h 3 min of CPU, 47.8 GB at its
peak) and left 4,246 violations; the router then stopped, as set, and the
flow wrote the routed database with fill (``5_route.odb``, 01:43):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    162      0     48      0
   EOL                  0    151      0     76      0     23      0      5
   Metal Spacing      320     52      0   1006      0     25      0      5
   Recheck             13    430      0    297      0     30      0      1
   Short                0    110      7    213      2     27      0      1
   eolKeepOut           0    804      0    291      0     91      0     24

The wire is 1,336 mm with 1,496,304 vias.

.. image:: r2_top_route.png
   :width: 40%

R2's routed top with fill (filler cells in light green), coloured as above.

The flow's final report stage (``do-finish``, run by hand with the tile's
clock-tree views, so without GDS) extracted the routed top and gave, from
``post_final_report.tcl``:

.. code-block:: text

   slow setup worst    -31.8 ps total    -1570.1 ps
   slow hold  worst    -77.8 ps total    -2377.2 ps
   fast setup worst    200.7 ps total        0.0 ps
   fast hold  worst    -79.2 ps total   -30752.9 ps
   groups slow port register means spread 73.9 ps
   groups fast port register means spread 72.5 ps

Group 0's port registers average 754.3 ps at the slow corner against 680.3
to 696.2 ps for groups 1 to 3. These figures come from a layout with 4,246
router violations and from the tile's clock-tree views; they are the
flow's, not sign-off's.

Not done in R2: further routing passes, an ECO stage on the routed top,
flat timing and the checks of ``make checks-top`` on the final database.
The GDS and the sign-off runs follow.

R2's top against sign-off
-------------------------

With the tile's final views and GDS written (see the tile's record), the
top's GDS was merged from R2's routed database by the flow's ``do-gds``
alone. The final database had been written earlier by ``do-finish`` with
the tile's clock-tree views; the views change only that stage's reports,
so it was not run again. ``make top-final`` runs both stages.

``signoff run signoff/mtu_top.toml`` was then run in parts, each with its
own output folder, because a whole run takes longer than was left: the
checks of constraints (sdc, constrained, exceptions) and clocks audit each
of the top's 4,590 ports and took about 2 h 35 min per mode at one thread.
The first two parts read the tile's clock-tree views, the third its final
views and GDS.

.. list-table::
   :header-rows: 1

   * - part
     - tile views
     - checks
     - result
   * - 1
     - clock tree
     - structure, crossings
     - failed until the crossings and the unused host and address bits were
       listed with their reasons; then both pass
   * - 1
     - clock tree
     - placement, grid, macros, parasitics, corners
     - pass
   * - 1
     - clock tree
     - slack, electrical
     - fail, see below
   * - 2
     - (RTL of the tiles)
     - gatesim
     - failed while the tiles' assertions judged the random start state;
       24 of 24 pass once the top bench holds them until the first core
       reset
   * - 2
     - (RTL of the tiles)
     - equiv, rtl, size
     - fail (see below); size is open as before
   * - 1
     - clock tree
     - routing
     - fails: 3,429 rule violations (see below)
   * - 3
     - final
     - macros, power, ir, drc, lvs, corners, parasitics, slack, electrical
     - macros, power, ir, corners and parasitics pass; slack and
       electrical fail as in part 1, with more hold endpoints; lvs finds
       133 shorts; drc was stopped after 80 of its 472 windows (see
       below)
   * - 4
     - final
     - levels, goals
     - levels passes on the tile's R2 sign-off run; goals can't run
       without the bench in the same run

All parts used the layout of this record and the pending list of the
commits that add it. The checks of constraints and clocks (part 1) had not
finished on the capture mode when this record was written. The DRC deck
(part 3) was stopped after 80 of its 472 windows, at about 2.5 windows a
minute at six jobs, since the whole deck would have needed about three
more hours. ``record`` has not been run on the top. The benches, coverage and
mutants run in CI.

With the tile's final views (part 3) the worst slacks stay the same,
since they lie inside the top, but more endpoints miss hold: 722, 1,291
and 1,698 at SS, TT and FF in ``func`` against 180, 620 and 838 with the
clock-tree views. The final tile's clock arrives earlier than its
clock-tree views said, and the top's tree was balanced to those views.
Sign-off's static drop in the functional workload, with the bumps of
``signoff/mtu_top.power.toml`` and the tiles' own power, is 1.58% of VDD
and 1.37% of VSS, against 2.0%. LVS (metal and vias traced to the pins,
since ASAP7 has no LVS deck) finds 133 shorts, the routing's shorts.

Sign-off's own extraction and timing on the routed top, with the tile's
clock-tree Liberty (part 1), in the ``func`` mode:

.. code-block:: text

   fail setup/func/SS: -0.044532 ns, wr_ready[3] to channel[3].unit.drain.wr_data[419]/D;
        301 of 75939 endpoints miss, by 4.436 ns in all
   fail hold/func/SS:  -0.077808 ns, channel[0].unit.fill.stage[0].step[4]/QN to
        channel[0].unit.fill.stage[1].step[5]/SI; 180 of 75807 endpoints miss
   fail hold/func/TT:  -0.076222 ns; 620 endpoints miss
   fail hold/func/FF:  -0.072814 ns; 838 endpoints miss
   fail slew/func/SS: 51 pins over; worst place16169/A 0.3854 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk0

The worst hold path is a scan hop inside group 0. Its launch flop's leaf
sits at 626 ps, behind six delay buffers, and its capture flop's at 831
ps, behind eight delay buffers, a split buffer and a level of the tree
whose routed wire gives 125 ps on one BUFx24. Hold repair ran at the tree
stage against estimates, and the routed wire moved the arrivals apart.
The shift and capture modes miss by the same paths.

Sign-off's routing check read 3,429 violations in R2's two-pass route:
1,379 metal spacing, 1,211 end-of-line keep-out, 346 shorts (M2 110, M3
208, M4 27, M5 1), 256 end-of-line spacing, 228 cut spacing and 9 cut
shorts. These are the violations that the router left when it
stopped, as set, after its second pass.

The RTL comparison (``rtl``) fails on 4,956 registers because the top's
synthesized netlist names the bits of the page tracker's two unpacked
arrays on another grid than the RTL (``queue``, 64 x 7 bits, appears as
``queue[0..1][0..223]``; ``page_used``, 16 x 2 bits, as
``page_used[0..7][0..3]``), so that registers of the same name hold
different bits. ``equiv`` proves the final netlist equal to the
synthesized one, apart from the tiles' scan inputs, and the whole top
bench passes on both netlists. Both checks also compare the 32 tile scan
inputs, which the RTL ties to 0 and scan stitching connects to the
chains; ``[[inserted]]`` accepts only top ports, so they stay open with a
``tool:`` row.

The 80 DRC windows that ran already hold 113,066 markers. They were
counted from the deck's reports, not analysed. Most are via rules of the
upper layers (V7.M8.AUX.2 46,080, V4.M5.AUX.2 15,834, V6.M7.AUX.2 11,141,
V5.M6.AUX.2 8,554, V2.M3.AUX.2 8,091), and there are 9,131 of LIG.S.4-5,
2,506 of M4.S.5 and 1,646 of V1.S.4. The tile's GDS passes the same deck
on its own, so the top's power grid vias and the merge of the tiles and
SRAM stubs are the first places to look.

R2's top in one sign-off run
----------------------------

``signoff run signoff/mtu_top.toml -j 6 -D tile_views=build/mtu_tile/views
--record`` was then run on R2's final database in one piece, beside the
ECO below. It started at 09:36 and ended after 5 h 35 min with SIGNOFF
FAIL, its figures written to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL mtu_top (not signed off): 20 passed; failed: clocks; open: size, equiv,
     rtl, routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt,
     faults, record
   fail port_skew/func/SS/core_clk: 0.068291 ns (at most 0.0625),
     channel[0].unit.drain.spare_address[5]/CLK at 0.7754, mean 0.7071; 144 of 4800 port registers over
   fail slew/func/TT: 117.15 ps (at most 60), fabric_reset_sync.stage1/CLK; 4 of 35548 pins over

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim, structure, crossings, placement, grid, macros, parasitics, corners, power, ir, sdc, constrained, exceptions, levels, goals
     - pass
   * - clocks
     - fails: port-register skew up to 68.3 ps at SS (144 registers over
       62.5 ps, in channel 0's drain, group 0), 66.0 ps at TT, 62.7 ps at
       FF; clock slew 117.2 ps at TT on four pins (limit 60 ps)
   * - size
     - open: 95,078 cells against the planned 30,000 (bar 45,000)
   * - equiv, rtl
     - open: the 32 rewired tile scan inputs (``tool:`` rows); rtl also
       the page tracker's renamed registers (5,028 registers this time)
   * - slack, electrical
     - open, with the figures of the parts before: setup -44.5 ps, hold
       -77.8 ps, 51 slew misses at SS and 64 at FF, ``scan_clk0``
   * - lvs
     - open: 133 shorts
   * - drc
     - open: 167 markers in 12 rules (below)
   * - routing
     - open: 3,429 violations, the same as in the part before

The deck ran on 472 of the die's 2,356 windows of 10 um. Sign-off judges
only the rules that stock blocks don't break. Those gave 167 markers, all
of them signal wiring of the kind that the router leaves when it stops
early, except six V6 spacing markers at the east edge in the grid's M6 to
M7 via arrays, for which sign-off advises a wider ``-cut_pitch``:

.. code-block:: text

   fail rule/M4.S.2: 42 of 'Min. horizontal spacing between M4 : 40nm'
   fail rule/V4.S.1-2-3: 38 of 'Min. spacing between V4 : 33nm'
   fail rule/M4.AUX.3: 34 of 'M4 may not bend'
   fail rule/M4.S.1: 18 of 'Min. vertical spacing between M4 : 24nm'
   fail rule/M5.S.2: 10, rule/V5.S.1-2-3: 10, rule/V6.S.1-2-3: 6,
        rule/M3.W.1: 2, rule/M6.S.2: 2, rule/V3.S.2: 2, rule/V3.W.1: 2, rule/V3.S.1: 1
   note: 497852 markers lie in 19 rules that stock blocks break too, and are not judged

The 113,066 markers that the first 80 windows held in the partial run
before were nearly all of those 19 rules (the via-width rules under wide
straps, V7.M8.AUX.2 and the like, and LIG.S.4-5), so the grid's vias are
not the cause that the earlier count suggested.

The project's checks on R2's final database (``make checks-top``'s steps,
run one by one beside the sign-off run):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check_chains.py``
     - pass: 32 chains of 4,804 to 4,872 flops (1.42%), no lockup latches
   * - ``check_cells.py``
     - pass: 140,841 cells, 23,524.9 um2; SLVT 8.7%; hold buffers 6.90%
       of cell area (22,272 cells: scan inputs 1.26%, data from ports
       1.92%, SRAM pins 0.08%, other data 0.42%, other 3.23%)
   * - ``check_clocks.tcl``
     - fails at every corner on the groups' mean port-register arrivals:
       79.8 ps at SS (group 0 755.8 ps, groups 1 to 3 676.0 to 689.7 ps),
       68.1 ps at TT, 66.4 ps at FF, against 30 ps; core_clk skew 415 ps
       at SS
   * - ``scan_flush.py``
     - pass: 32 of 32 chains, 4,936 shift cycles at 5 ns
   * - ``reset_xcheck.py``
     - pass: no control output unknown after reset
   * - ``ir_shift.py``
     - pass: the top's drop 2.337% of VDD and 2.265% of VSS at 1.25 times
       the shift power (2.5% allowed), 2.567% and 2.482% with the tile's
       (3% allowed)
   * - ``flat_timing.py``
     - fails in ``func``: setup -41.9 ps at SS (277 endpoints), hold
       -77.8 ps at SS (739) and -72.8 ps at FF (1,827); the worst path
       across a tile's edge, tile 0's ``out_data`` into channel 0's drain,
       misses hold by 69.5 ps at SS and 65.0 ps at FF, because group 0's
       registers sit late. The ``shift`` and ``capture`` sessions (about
       half an hour to an hour each at this size, one thread) had not
       finished when this record was written.

.. image:: r2_top_ir_shift.png
   :width: 40%

Shift-workload drop of R2's routed top, VDD at the left and VSS at the
right; red is the top's share of the budget at 1.0 times the power.

Run E1: ECO on R2's routed top
------------------------------

R2's hold misses come from the routed wire, which moved the leaves of
group 0's tree apart after hold was repaired on estimates. E1 repairs them
on the routed database, as a stage of its own in the flow variant ``eco``
(``make top-eco``). ``flow/mtu_top/eco.tcl`` reads R2's final database,
extracts it with the flow's rules for both corners, puts a port buffer on
``scan_clk0``, repairs slew against 288 ps (the specification's 0.32 ns
less 10%, since the Liberty limits are looser) and repairs hold at both
corners with a 5 ps margin. Only new cells are legalized; every other cell
is locked meanwhile. The nets of the new cells lose their wires, and the
database is saved as ``5_eco_placed.odb``. ``flow/mtu_top/eco_route.tcl``
then routes those nets, globally and in detail, around the wires that
stay.

Flow figures on the extraction of R2's final database, before the repair,
and from the repair's own log (new nets without wires):

.. list-table::
   :header-rows: 1

   * - figure
     - R2 routed (flow extraction)
     - E1 after repair
   * - setup, slow (ps)
     - -31.3
     - not reported
   * - hold, slow / fast (ps)
     - -77.8 / -83.3
     - +1.7 (worst, with the 5 ps margin), no endpoint left
   * - slew repairs
     -
     - 26 nets, 25 buffers
   * - hold endpoints under the margin
     - 2,779
     - 0
   * - new cells
     -
     - 7,695 (4,152 hold insertions, RSZ-0032), none resized
   * - nets to route again
     -
     - 13,184

.. code-block:: text

   [INFO RSZ-0034] Found 26 slew violations.
   [INFO RSZ-0038] Inserted 25 buffers in 26 nets.
   [INFO RSZ-0046] Found 2779 endpoints with hold violations.
       final |       0 |    4152 |            0 |    +0.3% |   1.722 |   0.000 | ...half_data[122]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 4152 hold buffers.
   cells added: 7695, resized: 0
   nets to route again: 13184

The route did not finish, and E1 has no routed database yet:

- A first repair with a 15 ps margin found 14,298 endpoints under it,
  inserted 10,700 hold buffers and still left -52.3 ps on the scan input
  of ``group_reset[0].rst_n``. It gave 36,662 nets to route again, and was
  stopped in favour of the 5 ps margin. Sign-off's extraction had matched
  the flow's within a few ps (-77.8 ps at SS in both), and new wire only
  adds hold delay.
- The incremental global route of the changed nets (``global_route
  -end_incremental``) was still in FastRoute's maze routing after 40
  minutes with the default 50 congestion rounds, and after 33 minutes with
  10. Both runs were stopped.
- A plain ``global_route`` routes only the nets that have no wires. With
  30 rounds it ended after 18 minutes with GRT-0116 and 1,605 gcells over
  (at most 14 on one), where the new nets meet the kept wires. The stage
  now stops after five rounds with ``-allow_congestion`` and leaves that
  to the detailed router.
- Detailed routing took 19.5 minutes for pin access and held 9.2 GB before
  its first pass. At the start of that pass, at 21 GB, the kernel's
  out-of-memory killer stopped it, while a whole sign-off run of R2 (whose
  routing check took 10 to 23 GB per strip) ran beside it. The stage must
  run alone on this machine.

The repair part is repeatable: its second run gave the same 13,184 nets.

A second routing attempt ran with the machine to itself. Global routing
of the changed nets took 79 s (five rounds, with congestion left); pin
access took 16 min 51 s. In the first detailed pass the router counted
1,555,398 violations at a tenth of the die and 1,557,297 at a fifth, where
the base route of R2 had counted 6,660 and 6,710, and its memory rose by
about 4 GB a minute to 48.5 GB, with 9 GB in swap. The run was stopped
after 15 minutes of that pass. The database it started from was checked
afterwards: all 140,110 nets with wires still had their guides from R2's
global route, the 13,184 changed nets had new guides, and the tiles had
the master of their final views, so neither missing guides nor a blocked
tile explains the count; the cause was not found. The next round (run E2)
therefore takes out the wires of every net and routes all of them again
along their guides, as R2's own detailed route did.

E1 has no routed database. Setup after its repair and its hold-buffer
share were not measured.

Run E2: clock balance, repair and a new detailed route of R2's top
------------------------------------------------------------------

E2 is the ECO round as it now stands (``make top-eco``), again from R2's
final database and its extraction. Ahead of the repairs it takes two
clock steps (``flow/mtu_top/eco_clocks.tcl``):

- Groups 1 to 3 get a chain of buffers right behind their clock muxes,
  a BUFx12f to drive the trunk and BUFx4 cells ahead of it, so that their
  whole trees, tiles and SRAMs included, come later together. A group
  takes buffers as long as each one brings its larger distance from group
  0's mean port-register arrival, at the slow or the fast corner, down. A
  buffer adds about 24 ps at the slow corner and 14 ps at the fast one,
  while group 0 is late by about the same at both, so the chains overshoot
  a little at the slow corner.
- Clock pins of standard cells whose slew exceeds 55 ps at the slow
  corner get a buffer of their own at their centroid. On the long leaf
  wires that broke sign-off's 60 ps at TT, the flow's slow-corner slew is
  about sign-off's typical one (120.9 ps against 117.2 ps).

The constraints are then read again, because the port budgets count from
the registers' mean arrival, which the chains move. Setup is repaired with
a 5 ps margin before hold, because the chains cost setup on paths from
groups 1 to 3 into group 0 and on inputs into group 0. Every net is then
routed again in detail along its guides, with two passes at twelve threads
as in R2.

Flow figures, on the extraction of R2's final database before the round
and from the round's own log (nets that a step changed carry no
parasitics until the next extraction):

.. list-table::
   :header-rows: 1

   * - step
     - setup, slow (ps)
     - hold, slow / fast (ps)
     - cells
   * - R2's final database
     - -31.3
     - -77.8 / -83.3
     -
   * - after the clock steps and the new budgets
     - -63.4
     - -83.1 / -72.8
     - 13 chain buffers, 3 slew buffers
   * - after slew and setup repair
     - +5.5
     - -83.1 / -72.8
     - 25 slew buffers, 2 setup buffers, 9 resized
   * - after hold repair (5 ps margin)
     - not reported
     - no endpoint under the margin
     - 5,915 hold buffers (3,059 endpoints)

.. code-block:: text

   groups slow port register means 754.3 778.4 775.8 751.9, spread 26.5 ps
   groups fast port register means 491.9 478.3 483.3 482.1, spread 13.6 ps
   clock slew clock_slew_0: 64.7 ps on ahb_regs.tag_error_synchronizer.meta$_DFF_P_/CLK
   clock slew clock_slew_1: 60.3 ps on channel[0].unit.drain.spare_data[478]$_DFF_P_/CLK
   clock slew clock_slew_2: 120.9 ps on fabric_reset_sync.stage1$_DFF_PN0_/CLK
   [INFO RSZ-0046] Found 3059 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5915 hold buffers.
   cells added: 5959, resized: 7

Two earlier tries of this round were stopped before routing. The first
set the slew bound at 70 ps and so missed the two pins of
``ahb_regs.tag_error_synchronizer`` (64.7 ps), and it repaired hold
against the port budgets of the tree before the chains: 3,459 endpoints
and 7,219 hold buffers, many of them on inputs whose budget was 55 ps too
tight. The second read the budgets again, and found setup at -63.4 ps.

The route itself ran alone on the machine. Global routing of the new nets
left congestion after its five rounds (GRT-0115), and the wires of the
other 141,826 nets were then taken out. Pin access took 12 min 26 s, the
first pass 56 min 39 s (43,041 violations) and the second 63 min 28 s,
with 4,455 violations left and a peak of 47.6 GB at twelve threads. R2's
route had taken 87 and 75 minutes and left 4,246.

The flow's extraction then met 440 warnings on the round's 16 new clock
nets, which share their names with their buffers, so that the SPEF reader
took their inner nodes for pins of those buffers:

.. code-block:: text

   [WARNING STA-1652] .../eco/5_eco_route.spef line 1596659, pin clock_slew_2:8 not found.

The route stage now gives such nets a suffix before it writes the
database. On this build the same loop was run by hand on the routed
database, ahead of the final report and GDS (``do-6_report``,
``do-gds``), whose extraction read every net.

Flow figures on the final database (the final report's extraction, with
the tile's final views):

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - E2
   * - setup, slow (ps)
     - -31.3
     - -9.4 (TNS -87.0)
   * - hold, slow / fast (ps)
     - -77.8 / -83.3
     - 0.0 / -15.6 (fast TNS -142.5)
   * - groups' mean port-register arrivals, slow / fast (ps)
     - 73.9 / 72.5
     - 32.6 / 9.5
   * - router violations after two passes
     - 4,246
     - 4,455
   * - hold buffers (``check_cells.py``)
     - 6.90% of cell area
     - 8.58% (28,187 cells, 2,054.8 of 23,962.7 um2)

.. code-block:: text

   group 0      slow ... | port registers 1125 mean  757.1
   group 1      slow ... | port registers 1119 mean  789.7
   group 2      slow ... | port registers 1119 mean  781.1
   group 3      slow ... | port registers 1121 mean  761.0
   groups slow port register means spread 32.6 ps
   groups fast port register means spread 9.5 ps

The chains came out about 8 ps slower per group at the slow corner than
the round's estimate, because their new nets had no parasitics when the
buffers were counted, so groups 1 and 2 now lie 25 to 33 ps behind group
0 at the slow corner and the spread misses the design review's 30 ps by
2.6 ps. By the step sizes above, one BUFx4 fewer in group 1's chain would
bring the slow corner within the bound and leave the fast one near 24 ps;
this has not been tried. The fast corner's hold misses
(-15.6 ps) are what the repair on the round's estimates left once the
wires were routed again.

The project's checks on E2's final database and its SPEF:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check_cells.py``
     - pass: 146,800 cells, 23,962.7 um2; SLVT 8.4%; hold buffers 8.58%
       of cell area (scan inputs 1.34%, data from ports 1.88%, SRAM pins
       0.08%, other data 1.05%, other 4.22%), against 10%
   * - ``check_clocks.tcl``
     - fails at SS on the groups' mean port-register arrivals, 40.3 ps
       (0: 760.5, 1: 793.4, 2: 774.4, 3: 753.1 ps) against 30 ps; passes
       at TT (19.7 ps) and FF (12.8 ps). R2 had 79.8, 68.1 and 66.4 ps.

``check_clocks.tcl`` counts 2,389 port registers a group and the flow's
report about 1,120, so their spreads differ (40.3 against 32.6 ps at the
slow corner).

.. image:: e2_top_route.png
   :width: 40%

E2's routed top with fill, coloured as R2's above.

Sign-off's timing on E2's final database, with the tile's final views
(``signoff run signoff/mtu_top.toml -D variant=eco -D
tile_views=build/mtu_tile/views --only slack,electrical,clocks``). The
figures come from the run's own reports per mode and corner. The run
printed the results of two of its three checks before it was stopped in
the clocks check, whose result is not known:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 3181 s
           fail pending/*: nothing fails under the pending row mtu_top:electrical: remove the row
           note: neither Liberty nor the SDC limits fanout
   OPEN  slack        55 of 63 items passed, 3185 s

So E2 meets every electrical limit (slew, capacitance, port buffers), and
the row ``mtu_top:electrical`` was taken out of ``signoff/pending``; the
eight slack items that fail are the hold misses below.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup (ps)
     - worst hold (ps), endpoints
   * - func SS / TT / FF
     - +1.2 / +156.0 / +222.8
     - 0.0 / -3.5 (2) / -15.6 (22)
   * - shift SS / TT / FF
     - +214.0 / +454.5 / +598.0
     - -45.7 (19) / -44.6 (32) / -42.8 (49)
   * - capture SS / TT / FF
     - +536.1 / +713.6 / +806.0
     - -45.7 (5) / -44.6 (7) / -42.8 (30)

.. code-block:: text

   min hold -0.045656 ahb_regs.entry0[10]$_DFF_P_/SI  job_ctrl.job_src_base[19]$_DFF_P_/QN
   min hold -0.043787 ahb_regs.tag_error_synchronizer.q$_DFF_P_/SI  channel[0].unit.fill.rd_ret_ready$_SDFF_PN0_/QN
   min hold -0.009272 ahb_regs.ahb_hrdata[4]$_SDFFE_PN0P_/D  ahb_hwdata[4]
   min hold -0.015557 channel[0].unit.drain.spare_data[492]$_DFF_P_/D  tile[1].unit/out_data[236]   (func, FF)

The test-mode misses all end in the AHB-Lite registers. In shift and
capture their tree is scan_clk0 through the fabric mux, whose leaves come
about 170 ps after those of group 0's registers (786 against 617 ps at SS
on the worst path), so scan hops from group 0 into ``ahb_regs`` and the
host's inputs miss hold. The round's hold repair runs once, under the
flow's functional constraints, and did not see these paths. No pin is over
the slew limit at any corner (worst slack +16.4 ps at FF); R2 had 51 at
SS and 64 at FF.

Sign-off's comparison checks on E2's final database, with each tile's
``scan_in`` held at 0 (``[[inserted]]`` hold ``"mtu_tile/scan_in" = 0``
in ``signoff/mtu_top.toml``; the stitching drives those pins from top
chain flops, where the RTL ties them low, and with ``scan_en`` at 0 the
tile never reads them). Each ran alone with ``--only``:

.. code-block:: text

   equiv  pass  84 s
     registers: 35548 of 35548 registers' next states proved equal to the synthesised netlist
     macros: 6904 of 6904 macro inputs proved equal to the synthesised netlist
   rtl    pass  1485 s
     outputs: 2475 of 2475 outputs proved equal to the RTL
     registers: 35930 of 35930 registers' next states proved equal to the RTL
     macros: 6904 of 6904 macro inputs proved equal to the RTL
     note: compared only with scan_en = 0, test_mode = 0, mtu_tile/scan_in = 0

With the tile scan inputs free, R2's whole run had found 5,028 registers
whose next states differ from the RTL, and 498 without a partner, which
were taken then for the page tracker's regrouped array bits; held at 0,
the same synthesis leaves none. Between the two runs only that hold and
E2's added buffers changed, so those misses followed from the free tile
scan inputs, not from the array bits' names. The rows ``mtu_top:equiv:macros``, ``mtu_top:rtl:macros``
(both ``tool:``) and ``mtu_top:rtl:registers`` were taken out.

Run E3: second ECO round on E2's top
------------------------------------

E3 is the round ``eco2`` (``make top-eco2``) on E2's final database and
its extraction. It differs from E2's round in three steps:

- The group clock chains are trimmed, not built: on the extraction, which
  now includes the chains' own nets, the latest group at the slow corner
  gives back the buffer next to its mux as long as the groups' spread at
  both corners narrows (``trim_group_clocks`` in ``eco_clocks.tcl``).
- After the functional repair, hold is repaired in ``shift`` and then in
  ``capture``, each in a session of its own under that mode's constraints
  as sign-off reads them (``eco_test_hold.tcl``). Nets that an earlier
  session changed have no wires there and so no parasitics.
- Every session legalizes only the cells that the round added or resized
  since its start (``eco_place.tcl``).

Routing is as in E2: every net again along its guides, two passes at
twelve threads. The round was run with ``make -f flow/mtu_top/flow.mk
.../eco2/6_final.gds MTU_TILE_VIEWS=build/mtu_tile/views`` (flow of
commit f299c09), alone on the machine apart from short sign-off checks of
E2 during its first hour.

.. code-block:: text

   groups slow 757.1 789.7 781.1 761.0, spread 32.6 ps; latest group 1 has 5 chain buffers
   group 1 without group_clock_delay_1_4: slow 763.0 fast 469.5 ps, spread 24.7 ps
   group 2 without group_clock_delay_2_3: slow 754.5 fast 471.2 ps, spread 24.7 ps
   group 2: group_clock_delay_2_3 put back
   [func]    Inserted 504 hold buffers.
   [shift]   Found 136 endpoints with hold violations.  Inserted 124 hold buffers.
   [capture] Found 286 endpoints with hold violations.  Inserted 293 hold buffers.

.. list-table::
   :header-rows: 1

   * - session, constraints
     - setup, slow / fast (ps)
     - hold, slow / fast (ps)
   * - start (E2's extraction), flow
     - +12.3 / +233.4
     - -6.1 / -15.6
   * - after the trim and the budgets, flow
     - -5.1 / +212.0
     - +4.0 / -15.6
   * - after setup repair (5 ps margin), flow
     - +6.9 / +212.0
     - +4.0 / -15.6
   * - shift, before / after its hold repair
     - +227.6 / +605.9
     - -33.3 / -38.7 before, +8.5 / +5.0 after
   * - capture, before / after its hold repair
     - +536.3 / +806.3
     - -64.9 / -31.2 before, +8.5 / +5.0 after

The route took 2 h 6 min: pin access 12 min 17 s, the first pass 58 min
(43,629 violations), the second 67 min (4,528 left), with a peak of
47.8 GB. Flow figures on the final database (the final report's
extraction):

.. list-table::
   :header-rows: 1

   * - figure
     - E2
     - E3
   * - setup, slow / fast (ps)
     - -9.4 / +222
     - -206.3 (TNS -72,870.6) / +149.7
   * - hold, slow / fast (ps)
     - 0.0 / -15.6
     - +7.8 / +2.5
   * - groups' mean port-register arrivals, slow / fast (ps, flow's report)
     - 32.6 / 9.5
     - 24.3 / 24.7
   * - router violations after two passes
     - 4,455
     - 4,528
   * - IR drop, VDD / VSS (flow)
     - 1.61% / 1.56%
     - 1.59% / 1.55%

The project's checks on E3's final database and its SPEF
(``build/checks/e3``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check_clocks.tcl``
     - pass at every corner: the groups' mean port-register arrivals
       spread over 22.3 ps at SS (0: 760.8, 1: 767.8, 2: 775.4, 3: 753.1),
       10.2 ps at TT and 19.6 ps at FF, against 30 ps
   * - ``check_cells.py``
     - pass: 147,728 cells, 24,031.6 um2; SLVT 8.3%; hold buffers 8.83% of
       cell area (29,108 cells, 2,122.0 um2)
   * - ``check_chains.py``
     - pass
   * - ``scan_flush.py``
     - pass: 32 of 32 chains (4,804 to 4,872 flops) flushed on the final
       netlist, 4,936 shift cycles
   * - ``reset_xcheck.py``
     - pass: no control output unknown after reset in the four-state simulation of the final netlists

.. image:: e3_top_route.png
   :width: 40%

E3's routed top with fill, coloured as R2's above.

Sign-off's timing on E3's final database, with the tile's final views
(``signoff run signoff/mtu_top.toml -D variant=eco2 -D
tile_views=build/mtu_tile/views --only slack,electrical``), from the
run's reports per mode and corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup (ps), endpoints
     - worst hold (ps)
   * - func SS / TT / FF
     - -192.1 (563) / +31.8 / +150.7
     - +6.2 / +3.4 / +2.0
   * - shift SS / TT / FF
     - +244.0 / +478.1 / +616.9
     - +7.8 / +7.7 / +2.5
   * - capture SS / TT / FF
     - +538.3 / +714.9 / +810.5
     - +7.8 / +7.7 / +1.4

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 3234 s
   OPEN  slack        62 of 63 items passed, 3240 s
           fail setup/func/SS: -0.19208 ns (at least 0), wr_ready[0] to
             channel[0].unit.drain.wr_data[192]$_DFFE_PP_/D; 563 of 75939 endpoints miss
   figures: period_ns=1.25 setup_slack_ns=-0.19208 hold_slack_ns=0.001424
   SIGNOFF PARTIAL mtu_top (not signed off): 1 passed; open: slack

In ``func`` every one of the 563 setup misses at SS starts at a
``wr_ready`` input and ends in a drain's write data, address or mask
registers; the worst path passes seven hold buffers between the port and
the drain's write enable, six of them added by the shift and capture
sessions:

.. code-block:: text

   0.5600    1.3816 ^ input external delay
   0.0058    1.3874 ^ wr_ready[0] (in)
   0.0351    1.4226 ^ hold47795/Y (BUFx2_ASAP7_75t_R)     capture session
   0.0397    1.4622 ^ hold47728/Y (BUFx2_ASAP7_75t_R)     shift session
   0.0364    1.4986 ^ hold47796/Y (BUFx2_ASAP7_75t_R)     capture session
   0.0423    1.5409 ^ hold47702/Y (BUFx2_ASAP7_75t_R)     shift session
   0.0592    1.6002 ^ hold47729/Y (BUFx2_ASAP7_75t_R)     shift session
   0.0321    1.6322 ^ input5583/Y (BUFx2_ASAP7_75t_L)
   0.0312    1.6634 ^ hold47703/Y (BUFx2_ASAP7_75t_R)     shift session
   0.0294    1.6928 ^ hold47282/Y (BUFx2_ASAP7_75t_R)     functional session
   ...
  -0.1921   slack (VIOLATED)

(The session of each buffer was read from the SPEF that each session
wrote at its start: a buffer first named in the capture session's is the
shift session's, one first named in the final SPEF the capture
session's.) Away from the ``wr_ready`` inputs, setup holds by +11.4 ps at
SS. The test sessions repaired hold with their own constraints alone, so
they did not see that the channel inputs are the functional mode's
tightest setup paths, and they saw the nets that the functional session
had changed without wires, so with short delays; the capture session
found 286 endpoints against sign-off's 30 at FF on E2. The next round
keeps the test sessions away from paths that the functional mode times
tightly: either they run first, on the start's full extraction, with the
functional setup repair after them, or their repair is confined to the
endpoints where sign-off's test modes miss (the AHB-Lite registers), or
both. Taking the six buffers out of each ``wr_ready`` path needs a new
route of those nets, which this session did not have the time for.
