Tile to GDS: run T4
===================

Run T4 took the tile from synthesis to a routed, filled database and GDS
with the committed flow (``make tile-views``) at commit d58fd84, RTL of
commit 918582a. Placement ran at four threads, routing and the final stage
at eight.

.. image:: t4_tile_final.png
   :width: 100%

The final tile, cells coloured by unit: leaf ports (cyan, west edge), leaf
nodes (blue), middle nodes (green), the root (violet) and the output unit
(orange). Filler and tap cells are red.

Scan chains and hold
--------------------

The clock tree trial T1-CTS stopped hold repair at 7,609 buffers with
-49.9 ps left. Most of the misses (3,801 endpoints) were scan inputs whose
chain hopped between two gated clock branches, which the tree balances only
to about 40 ps at the fast corner. The stitch now keeps the flops of each
gated clock net together in a chain. That lengthened the chain wires from
16 mm to 78 mm, but the hold repair after the tree then found 732 endpoints
and met the 10 ps margin with 1,983 buffers, and global routing added 405.

.. list-table::
   :header-rows: 1

   * - figure
     - T1-CTS (chains by location)
     - T4 (chains by gated clock net)
   * - hold endpoints before repair
     - about 4,070
     - 732
   * - hold buffers
     - 7,609, stopped at -49.9 ps
     - 2,388 (1.85% of cell area), met
   * - scan chain wire
     - 15.8 mm
     - 77.6 mm

The flow's SDC no longer relaxes scan_en by a multicycle. The paths from
scan_en to the clock gates' test enables are therefore timed at the
functional period with the 750 ps port budget, and 4 to 9 of them stay
short (-6 ps at global route, -21.8 ps in the final report). These paths
exist only in the flow's SDC, where scan_en is free; every sign-off mode
holds scan_en constant.

Clock tree, routing and run times
---------------------------------

From ``scripts/check_clocks.tcl`` on the final database with the flow's
extracted parasitics (func mode):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion min / mean / max (ps)
     - skew (ps)
     - port registers (ps)
   * - slow
     - 297 / 315 / 339
     - 41.7
     - 303 to 319
   * - typical
     - 222 / 237 / 259
     - 37.0
     - 228 to 244
   * - fast
     - 180 / 195 / 216
     - 35.3
     - 186 to 202

Global routing had no overflow (30% of the M2 to M6 resources used, M2 at
47% and M3 at 44%, M6 at 8.5% with the bands blocked). Detailed routing
went from 24,753 violations after the first pass to 3,361, 2,526, 40, 9
and 0, in 1 h 59 min, the longest step of the run. Nearly all of the first
pass's violations were on M2 (end-of-line keep-out, shorts, recheck)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Short                0   2395    144    766     27    359     21     67
    eolKeepOut           0   6150      0    808      0    654      0     42

Routed wire is 343 mm with 587,403 vias. Standard cells are 46,570
(9,390 um2, 57.6% of the core), SLVT 11.3%.

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
   * - global placement, scan stitch
     - 19.7
   * - resizing, detailed placement
     - 4.5
   * - clock tree and repair
     - 10.1
   * - global route and repair
     - 12.4
   * - detailed route
     - 119.0
   * - fill, final report, GDS
     - 4.5

Not done in this run: a global-route layer adjustment that moves demand
from M2 and M3 upward, which is the first thing to try against the long
detailed route.

Sign-off
--------

``signoff run signoff/mtu_tile.toml`` on the T4 database, with the
pending list of commit f1b98f3, gave SIGNOFF PASS (27 checks passed, the
others not applicable) and wrote ``runs/signoff.csv``::

    PASS  slack        45 of 45 items passed
    PASS  clocks       15 of 15 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 38 of the die's 189 windows; --seed draws others
    PASS  ir           2 of 2 items passed
    figures: setup_slack_ns=0.081761 hold_slack_ns=0.007029 power_mw=20.54
             cell_area_um2=9389.8 wire_length_um=3.4318e+05
    SIGNOFF PASS mtu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The first full run, a commit earlier, failed structure (``test_mode`` is
not read inside the tile, now listed under ``[[allow]]`` with its reason)
and slack only on its stale pending row. ASAP7 has no LVS deck, so lvs
traced the GDS's metal to the cells' pins, and the DRC deck ran on a
sample of windows, as its notes say.

The project's own checks on the same database: ``check_cells.py`` (SLVT
11.3%, hold buffers 1.85% of cell area: 0.64% on scan inputs, 0.42% on
leaf inputs from the ports, 0.80% on other pins), ``check_clocks.tcl`` at
three corners (table above), ``check_chains.py`` (3,710 to 3,711, 0.03%),
``scan_flush.py`` on the final netlist (4 of 4 chains, 2 min 14 s) and the
shift workload's drop from ``ir_shift.py``, 0.257% of VDD and 0.248% of
VSS at 1.25 times its 18.2 mW, against 0.5%:

.. image:: t4_tile_ir_shift.png
   :width: 100%

VDD at the left, VSS at the right; red would be the tile's budget.

Run R2: the tile rebuilt
------------------------

Run R2 rebuilt the tile from an empty ``build/`` on a new machine with the
flow and RTL of T4 (``make tile-views``). Every stage repeated T4's: the
router's passes left 24,753, 3,361, 2,526, 40, 9, 9 and 0 violations, and
the flow's final report again gave -21.8 ps on the scan_en paths that
only the flow's SDC times. Detailed routing took 4 h 14 min at eight
threads (T4: 1 h 59 min), with a peak of 21.1 GB. It was restarted from
the saved global route, after a first attempt beside the top's detailed
routing had gone into swap and been stopped in its third pass, and it
then shared the machine with sign-off runs of the top on up to six other
cores, so its time is no measure of the flow. The final views in
``build/mtu_tile/views`` were written one corner per session as before.

``signoff run signoff/mtu_tile.toml`` on R2's tile gave SIGNOFF PASS in
37 minutes at four jobs, and its record check found every main figure
equal to T4's (``runs/signoff.csv``)::

    PASS  record       19 of 19 items passed, 0 s
    figures: setup_slack_ns=0.081761 hold_slack_ns=0.007029 power_mw=20.54
             cell_area_um2=9389.8 wire_length_um=3.4318e+05
    SIGNOFF PASS mtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Run T5: the tile rebuilt for R6
-------------------------------

Run T5 rebuilt the tile on a new machine from an empty ``build/`` with the
current flow and the tile's RTL of commit 918582a, placed at six threads
(``make tile-views-cts TILE_PLACE_CORES=6``); its tree-stage views served
R6. An edit to the shared ``scan_replace.tcl`` then made the date-based
rules redo the tile from its floorplan, although the tile has no flop that
the edit concerns. That rebuild was stopped in global placement and the
stage results were dated again in order, so that detailed routing started
from T5's own tree (``make signoff-tile``).

Its router passes repeat T4's and R2's exactly so far, so placement at six
threads gave the same tile as at four: 24,753 violations after the first
pass (57 min at eight threads, 19.2 GB peak, beside R6's stages), 3,361
after the second (69 min), then 2,526, 40, 9 and 9. The route was stopped
in its seventh pass (T4's went to 0 there) to land this record, so T5 has
no final database, no final views and no sign-off run, and the floorplan
check has not run on a final tile database.

Run T6: T5 routed to the end, and signed off
-------------------------------------------

Run T6 routed T5's saved global route again, with the detailed route at
fourteen threads, now the flow's fixed count (``make signoff-tile``). The
router's passes left 24,753, 3,361, 2,526, 40, 9, 9 and 0 violations,
T4's sequence, in 2 h 41 min with a peak of 23.1 GB. For 41 minutes of
its third pass the top's detailed route ran beside it and was then
paused until it ended, since the two filled the machine's memory
together. The first pass took 35 minutes alone (T5: 57 at eight threads
beside R6's stages). T4's whole route took 1 h 59 min at eight threads,
so what fourteen threads gain over eight on this machine has not been
measured apart from the overlap. The final report again gave -21.8 ps on the scan_en paths that
only the flow's SDC times; the final views were written one corner per
session.

``signoff run signoff/mtu_tile.toml -j 8`` on T6's tile gave SIGNOFF PASS
in 29 minutes, and its record check found every main figure equal to
T4's::

    PASS  record       19 of 19 items passed, 0 s
    figures: setup_slack_ns=0.081761 hold_slack_ns=0.007029 power_mw=20.54
             cell_area_um2=9389.8 wire_length_um=3.4318e+05
    SIGNOFF PASS mtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The stock final rules merge the GDS again at each call, with the time of
the merge in its date records, so the tile's own checks (``make
checks-tile``, which passed) left a GDS whose checksum was no longer the
one that sign-off had read, and the top's levels check would have failed
on it. With the dates fixed by ``gds_dates.py`` (flow of commit a186e9e),
two merges gave the same file, and ``signoff run signoff/mtu_tile.toml -j
4`` was run again on it: SIGNOFF PASS in 46 minutes beside the top's
route, with the same figures.

``check_floorplan.py --level mtu_tile`` on T6's final database
(``6_final.odb``) passed 28 of 28 items, among them the one that can
pass only on a final database::

    PASS  keep-outs: M6 bands evenly spaced    15 bands of 29 to 29 tracks, pitch 5.376 um (spread 0.000 um)
    PASS  pins: leaf_* on the west edge on M4  276 of 276 ports
    PASS  pins: out_* on the east edge on M4   262 of 262 ports
    PASS  scan: chain length balance           3710 to 3711 (0.03%) over 4 walked chains
    PASS  placement: every instance placed     109213 of 109213
    PASS  placement: supply pins connected     0 VDD or VSS pins off their net
    28 passed, 0 failed

Run R9's tile: the tile rebuilt again
-------------------------------------

The tile was rebuilt from an empty ``build/`` on a new machine, with the
tile's RTL of commit 918582a and the flow of commit 55fc379, for run R9 of
the top (``make tile-views-cts TILE_PLACE_CORES=6``, then ``make
tile-views``): synthesis and placement 01:44 to 02:21, the tree stage and
its views to 02:36, and the route, final stage and final views to 05:42,
with the top's placement, tree and global route stages beside it on four
to eight threads. The router's passes at fourteen threads left 24,753,
3,361, 2,526, 40, 9, 9 and 0 violations, T4's and T6's sequence, in 2 h
33 min with a peak of 22.9 GB.

``signoff run signoff/mtu_tile.toml -j 8`` on these files gave SIGNOFF
PASS in 20 minutes, and its record check found every main figure equal to
T4's::

    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=9389.8 wire_length_um=3.4318e+05 power_mw=20.54
             period_ns=1.25 setup_slack_ns=0.081761 hold_slack_ns=0.007029 ...
    SIGNOFF PASS mtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``check_floorplan.py --level mtu_tile`` on this final database
(``6_final.odb``) passed 28 of 28 items, as on T6's. A first call on a
copy of the database in another folder failed its outline item, which
reads the floorplan report beside the build, and was run again in place::

    PASS  keep-outs: M6 bands evenly spaced    15 bands of 29 to 29 tracks, pitch 5.376 um (spread 0.000 um)
    PASS  placement: supply pins connected     0 VDD or VSS pins off their net
    28 passed, 0 failed
