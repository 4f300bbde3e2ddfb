# Hexham-MTU

Hexham-MTU is the merge-sort engine of an analytics sort accelerator, one per
HBM stack. A job names up to 64 sorted runs of 64-bit records (32-bit key,
32-bit row ID) in memory, and eight hardened merge tiles each merge eight of
them and write one sorted run back. The design is in ASAP7 at 0.8 GHz, built
with OpenROAD-flow-scripts as two sign-off levels: `mtu_tile`, placed eight
times, and `mtu_top`, which holds the tiles, 32 page-buffer SRAMs, the fill,
drain and page tracking logic and an AHB-Lite host interface.

<img src="runs/e7_top_route.png" width="220" alt="The routed top of run E7">

The routed top of run E7: the page trackers and fills in the west strip, the
SRAM columns, the eight tiles, and the drains in the east strip.

**Status.** `mtu_tile` is signed off: `signoff run signoff/mtu_tile.toml`
gives SIGNOFF PASS on runs T4, R2 and T6 (RTL of commit 918582a, which the
tile still has), again on T6's files at commit 55fc379, and on run R9's
tile, rebuilt from an empty build on a new machine at commit 002a9d8 with
every sign-off figure equal to T4's; T6 is the current flow's tile (commit
a186e9e), routed to zero violations, and `check_floorplan.py` passed all
28 of its items on T6's and on R9's final databases.
`mtu_top` is not signed off. Run R11 is the current RTL (commit 9567400)
laid out with the flow of commit 3489197 on this machine, from an empty
build to a final database and GDS, with the tile rebuilt to its final
views beside it (the tile's sign-off on them: SIGNOFF PASS, every figure
equal to T4's). `signoff run signoff/mtu_top.toml --only` on R11's final
top ran structure, equiv, grid, crossings, gatesim, placement, macros,
power, parasitics, electrical, slack, corners, ir, routing and record:
every one of them passed except electrical, whose slew at the slow
corner is over the 0.32 ns limit on 35 pins (worst 0.370 ns) on the nets
of delay cells that the ECO stage's hold repair inserted after its slew
repair (`signoff/pending`, `runs/top_route.rst`, section R11), and
record, which compared R11 with the figures of R10 that
`runs/signoff.csv` held (setup) and which now holds R11's. Setup is
+6.7 ps and hold +2.6 ps by sign-off's timing (`func`, SS), and the bench
passes on the final netlist from every start. Sign-off's drc and lvs,
and its clock check (a `tool:` row), were not run on R11 within the
working session, so the top has no whole sign-off run of this flow. Run
R10, `make signoff` on a clean checkout of commit 4862bc5 (flow of
commit 55fc379), made on other machines, failed equiv, gatesim, power
and ir from five page-buffer SRAMs that its tree stage hung on
clock-gate outputs, and missed slack and electrical; R11's flow hangs
the SRAMs on ungated taps and repairs to margins in its ECO stage.
Run R12 lays out the same RTL with the current flow (commit 328c1d5),
whose ECO stage repairs slew after each hold repair, from an empty build
on a new machine; it repeated R11's figures through global route and
reached detailed route within its working session, and its ECO stage,
ECO route, final stage and sign-off have not run, so the slew miss stands
with R11's figures and R11 is the last finished top
(`runs/top_route.rst`, section R12).
Before R11, the last top finished on this machine was run E7: RTL of
commit 062fb14 with the flow of commit 2032668 (`flow/archive/e7/`),
which predates the freeze changes.

Figures in this file come from the runs named beside them; the newest are
those of run R11 (RTL of commit 9567400, flow of commit 3489197, to a
final top and sign-off's checks but drc, lvs and clocks), of run R12 (the
same RTL with the flow of commit 328c1d5, to detailed route), of run R10's
sign-off (commit 4862bc5), of run R9 (the tile to sign-off at commit
002a9d8), of run R8, and of the benches at commit 0215397.

## Targets and results

Sign-off figures are `signoff`'s, other figures come from the project's
scripts named. Each figure names its run, and `runs/runs.rst` lists the runs.

| target (Hexham-MTU requirements, Targets) | limit | measured | run |
|---|---|---|---|
| core clock, tile, setup (sign-off, every mode and corner) | 1.25 ns, 38 ps uncertainty, 5% OCV | +81.8 ps | T4, R2, T6, R9 |
| hold, tile (sign-off) | 0 ps, 8 ps uncertainty | +7.0 ps | T4, R2, T6, R9 |
| core clock, top, setup (sign-off) | as the tile | current RTL: +6.7 ps (`func`, SS; `shift` +310.5, `capture` +485.6 ps); R10, flow before: -22.1 ps (`func`, SS; 87 endpoints, from `wr_ready[0]`); +26.2 ps (`func`, SS) on E7's older RTL | R11; R10; E7 |
| hold, top (sign-off) | as the tile | current RTL: +2.6 ps (SS), +5.0 ps (TT), +3.0 ps (FF), worst of the three modes; R10, flow before: -0.32 ps (`func`, SS) and -0.012 ps (`func`, FF), one endpoint each; +0.3 ps (`capture`, FF) on E7's older RTL | R11; R10; E7 |
| groups' mean port-register arrival (design review DR-9, `check_clocks.tcl`, which judges no single port register and no clock slew; sign-off's own check last judged R2: port registers up to 68.3 ps from the mean against 62.5 ps, 144 of 4,800 over, and 117.2 ps of clock slew at `fabric_reset_sync.stage1/CLK` against 60 ps) | within 30 ps | 22.5 ps SS, 10.6 ps TT, 19.2 ps FF; at global route after the balance 9.2 ps SS, 27.5 ps FF (R6: 30.5 ps SS, 22.8 ps FF) | E7; R8 |
| tile sustained rate, 8 random-key runs of 512 records | 3.0 records per cycle | 3.674 | tile testbench `random_rate` |
| engine sustained rate, lowest tile, 48-cycle memory latency, counted for each tile from the job's first read request to the tile's last write beat | 3.0 records per cycle | 3.295 | top testbench `random_rate`, RTL f431992 |
| latency, leaf port to tile output, 8 leaves | 12 cycles | 11 | tile testbench `latency` |
| coverage, lines and branches, both levels | 90% | 100% (three reasoned exclusions at the top) | `signoff` coverage |
| tile outline | 2.5:1 at 52% (16,800 to 17,100 um2) | 203.90 x 83.16 um, 16,956 um2, 51.9% at the floorplan | T3, T4 |
| M6 tracks kept free over the tile | one third | 33.5% of the outline | T4 |
| top channels between tiles (`check_floorplan.py`) | 10 um at most | not checked on a final top; 9.960 um on the current RTL's placement | R9 |
| top pins: read-return on the west edge, write on the east, AHB-Lite on the north (`check_floorplan.py`) | every port on its edge | not checked on a final top; every port on its edge on the current RTL's placement | R9 |
| top: signals route to M7, M8 and M9 carry power only (`check_floorplan.py`: routing layers, signal pins, supply pins) | as stated | not checked on a final top; on the current RTL's placement the layer items pass, and 326 supply pins of wire buffers are off their net, which the flow joins only in its ECO route and final stage | R9 |
| SLVT share, tile / top | 28% of cells | 11.3% / 8.7% | T4, T6 / E7 |
| hold buffers, tile / top (`check_cells.py`) | 8% / 10% of cell area | 1.85% / 9.37%; top at global route 6.50% by the flow's own count after the functional session (R6: 6.61%) | T4, T6 / E7; R8, R9 |
| static IR drop at 1.25 x power, tile (`ir_maps.py`) | 0.4% (0.5% at 1.25 x) | functional 0.384% VDD, 0.401% VSS; shift 0.257% VDD, 0.248% VSS | T4, T6 |
| static IR drop at 1.25 x power, top (`ir_maps.py`, estimate) | 2.0% (2.5% at 1.25 x) | functional 1.993% VDD, 1.742% VSS; shift 2.209% VDD, 2.137% VSS | E7 |
| static IR drop at 1.25 x power, both levels at the worst point (`ir_maps.py`, estimate) | 3% | functional 1.993% VDD; shift 2.209% VDD | T4, E7 |
| scan chains, top | 32 chains within 5% | 4,804 to 4,872 flops (1.42%), all 32 flushed | E7 |
| planned size, tile | 50,000 cells | 46,570 routed | T4 |
| planned size, top's own logic | 200,000 cells | 101,722 with tiles and SRAMs | C2 |
| router violations, top | none | 0 after the flow's detailed route (34,441, 2,237, 829, 32, 1, 1, 0) and after its ECO route (9,213, 937, 843, 8, 0) | R11 |

## What is closed and what is open

Closed: the specification, interface and design review record (`doc/`); the
RTL of both levels with the changes after freeze that the specification
lists, each change with a top bench test that fails on the RTL before it
(its layout is open, below); the reference model; both testbenches with
coverage and mutants above the bars (top, on commit 0215397: 732 of 732
lines, 320 of 320 branches, mutants 28 of 30 with the same two survivors
as before and one proved equivalent, control 20 of 20); the tile from RTL
to GDS with its whole sign-off in `func`, `shift` and `capture`, and its
views for the top; the project's own checks, each with a self-test that
shows it failing on a bad input (`check_chains.py`, `check_cells.py`,
`check_clocks.tcl`, `flat_timing.py`, `ir_maps.py`, `scan_flush.py`,
`reset_xcheck.py`, `check_floorplan.py`, `drc_map.py`).

Open, each with its row in `signoff/pending` where sign-off judges it:
- the top's slew at the slow corner on run R11's final top: 35 pins
  over 0.32 ns in each mode (worst 0.370 ns), on the nets of HB4xp67
  delay cells that the ECO stage's hold repair inserted after its slew
  repair, into channel 3's drain; the flow's own final timing reads the
  same pins and figures (`mtu_top:electrical`). The ECO stage of the
  current flow ends every session with a slew repair at its margin after
  the hold repair, and repairs hold again where that repair leaves it
  under its margin; that flow (run R12) has not yet made a final top;
- a whole sign-off run of the current top: R11's drc, lvs and clock check
  were not run within the working session, and no `make signoff` of the
  flow of commit 3489197 has run. The four reset mends of the RTL, which
  R11's final netlist holds and whose tests passed there under sign-off's
  gatesim, are:
  1. IDLE and BUSY transfers to the AHB-Lite slave end at once with OKAY
     in a fabric reset, where they used to stall the bus until after the
     reset (`top:reset_idle_mux`, `top:reset_idle_single`);
  2. an AHB-Lite transfer taken while `fabric_rst_n` is low ends with the
     ERROR response and writes nothing (`top:reset_error_mux`,
     `top:reset_error_single`);
  3. an AHB-Lite access whose data phase meets the fall of `fabric_rst_n`
     ends with the ERROR response, where it was held through the reset and
     lost (same tests);
  4. the handshake port flops take no transfer at a `core_clk` edge while
     `core_rst_n` is low (`top:reset_entry`);
- the top's floorplan targets on a final top: `make signoff` runs
  `check_floorplan.py` on both final databases, for the targets that
  sign-off does not measure (channels between tiles, pin edges, M8 and M9
  for power only). Its tile level passed 28 of 28 items on T6's and R9's
  final databases; its top level ran on R10's final database with a result
  not recorded here, has not run on R11's, and on this machine ran on
  placed, tree and global route databases only (R9's placement and global route of the current RTL: 62
  of 63 items each), where the item on buffers' supply pins cannot pass,
  since the flow joins them to the supply nets in its ECO route and final
  report (R9: 326 pins of placement's wire buffers, 32,676 at global
  route);
- the power-up case of the AHB-Lite slave's error response: its four
  flops have no reset and settle in the first four `fabric_clk` edges of
  the reset (Hexham-MTU interface, section Resets). `reset_xcheck.py`
  judges `ahb_hreadyout` and `ahb_hresp` from the fifth edge, with no
  transfer presented; the top bench starts those flops at 0, and no
  gate-level simulation with random start values has run on them;
- a fall of `fabric_rst_n` within the synchronizer's delay before a
  `fabric_clk` edge, which can start the ERROR response one cycle later:
  the bench's pins never change that close to an edge, so that case is
  not simulated;
- sign-off's drc and lvs checks: not run on R11; R10's sign-off ran them,
  with verdicts not recorded here; the last ones known here are R2's and
  E7's;
- sign-off's clock check, which cannot finish on the top within a working
  session (on E7 its first of nine audit sessions alone took 2 h 35 min):
  its row starts with `tool:`, and `check_clocks.tcl` stands in for it only
  in part: it judges the spread of the groups' mean port-register arrivals
  at each corner, and neither single port registers nor clock slew, which
  no SDC limits (sign-off's last verdict, on R2, failed on both);
- surviving mutants that no port or register specified in the interface
  can show.

`make signoff` cannot finish in six hours on this machine. Measured stage
times of run R11, one after another on this machine with nothing else
large beside them: the tile to its tree views 36 minutes, the top's
placement 34 minutes beside it, its tree stage 28 minutes and global
route stage 47 minutes; the top's detailed route 1 h 4 min at fourteen
threads (39.4 GB); the tile's route, final stage and final views 1 h 25
min (the route 23.1 GB); the top's ECO stage 13 minutes, its ECO route 62
minutes and its final stage 11 minutes; and `signoff run --only` of every
top check but drc, lvs and clocks 46 minutes at eight jobs. A
whole sign-off run of the top took 5.6 hours without its clock check on
run R2, most of it in drc, and the clock check alone does not end in a
session. Run R12, from an empty build on a new machine with the tile's
route beside the top's placement, tree and global route stages, took 61
minutes to the tile's tree views, and the tile's route 2 h 52 min beside
the top; the top's detailed route started 4 h 42 min after the build. The two detailed routes cannot run side by side, so the routers
and the top's sign-off set the time, and the top is laid out over more
than one session on a build that is kept.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | what CI runs (`.ci/run`): lock, model self-test, the four-state reset check, both testbenches with coverage and mutants under `signoff` beside the tile's placement, `signoff --early` on both levels, the floorplan check |
| `make bench` | both testbenches under `signoff` |
| `make tile-views` | the tile from RTL to GDS in `build/mtu_tile`, and its views for the top |
| `make tile-views-cts` | the tile's views from its clock tree stage, for an early start of the top |
| `make top-place` | the top from RTL to a placed database in `build/mtu_top` |
| `make top-route MTU_TILE_VIEWS=build/mtu_tile/views_cts` | the top's clock tree, global route and detailed route, with each stage's repairs in `func`, `shift` and `capture` |
| `make top-final MTU_TILE_VIEWS=build/mtu_tile/views` | the ECO stage on the routed top, its final database and GDS with the tile's final views and GDS |
| `make top-bumps` | the top's bump feed points, written to `signoff/mtu_top.power.toml` |
| `make ir-maps` | static IR drop and maps of the functional and shift workloads at both levels and combined, on the final databases; fails when a rail is over |
| `make views` | the hand-off views of both levels in `build/views` |
| `make signoff` | both levels to GDS, `signoff` on each, the project's own checks with the IR maps, and the views |

The test command is `make ci`; `.ci/run` installs what it needs from Debian
and calls it, with an empty home. On commit 6a434c3 it passed in 68 minutes on a machine shared with a
layout run: the top's bench, coverage and mutants (29 minutes) run beside
the tile's placement, whose global placement took 29.5 minutes at six
threads and used little more than one core, and the early checks follow. Tools needed: OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, Python 3, KLayout's Python module (`$PYTHON_EXE`) and the
installed `signoff` command, which is the project's sign-off. The project
writes no check that repeats one of `signoff`'s. The top's detailed route
takes up to 48 GB, so nothing large may run beside it.

`build/` is not committed. Every result in it is rebuilt from the committed
files by the make targets above.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the two testbenches and the SRAM model |
| `model/` | the Python reference model of a job |
| `tests/cases/` | case files generated by the model |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS configuration, floorplan, power grid, hooks and the ECO stage |
| `flow/archive/e7/` | the ECO scripts and make rules from which run E7's top was made; they run only at commit 2032668, and nothing builds or runs them here |
| `scripts/` | the project's own checks and pictures, and `gds_dates.py`, which gives the final GDS of each level fixed dates |
| `signoff/` | `signoff` configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that `signoff` reads |
| `doc/` | specification, interface, integration notes, design review record, scan chains |
| `runs/` | run table and run records |
