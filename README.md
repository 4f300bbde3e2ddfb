# Hexham-MTU

Hexham-MTU is the merge-sort engine of an analytics sort accelerator, one per
HBM stack. A job names up to 64 sorted runs of 64-bit records (32-bit key,
32-bit row ID) in memory; eight hardened merge tiles each merge eight of them
and write one sorted run back. The design is in ASAP7 at 0.8 GHz, built with
OpenROAD-flow-scripts as two sign-off levels: `mtu_tile`, placed eight times,
and `mtu_top`, with the tiles, 32 page-buffer SRAMs, the fill, drain and page
tracking logic and an AHB-Lite host interface.

![The routed tile, cells coloured by unit](runs/t4_tile_final.png)

The routed tile (run T4): leaf ports and leaf nodes at the west, the middle
nodes, the root and the output unit at the east; filler cells in red.

**Status.** `mtu_tile` is signed off: `signoff run signoff/mtu_tile.toml`
gives SIGNOFF PASS on the routed tile of run T4, and again on run R2's
rebuild of it, which repeats T4 (RTL of commit 918582a). `mtu_top` is not
signed off. Run R2 (RTL of commit 062fb14) took the top to a routed
database and GDS: detailed routing stops, as set, after two passes, so the
layout keeps 3,429 rule violations with 346 shorts, and hold is open by
about 78 ps. A whole `signoff` run of R2's top in one piece gives
SIGNOFF FAIL: 20 checks pass, the clock check fails on port-register skew
and one clock pin's slew, and size, equiv, rtl, routing, drc, lvs, slack
and electrical stay open (`runs/top_route.rst`); every miss found has its
row in `signoff/pending`.
The ECO round (`make top-eco`) has run in full on R2's routed database as
run E2: it delays the clocks of groups 1 to 3 behind their muxes, buffers
the clock pins of high slew, repairs setup and hold, routes every net
again and writes a new final database and GDS. In sign-off's timing E2
meets setup in every mode and corner (+1.2 ps in `func` at SS) and misses
hold by 15.6 ps in `func` at FF and 45.7 ps in `shift` and `capture`; its
electrical, equiv and rtl checks pass. A second round (`eco2`, run E3) on E2's database
trims group 1's chain and repairs hold under the test modes' constraints
as well: E3 meets hold in every mode and corner (worst +1.4 ps, capture at FF) and passes the
groups' 30 ps spread, but its test-mode repair put hold buffers on the
`wr_ready` inputs, the functional mode's tightest setup paths, and setup
misses there by 192.1 ps at SS (563 endpoints), so E3 is not handed off.
A third round (`eco3`, run E4) on E3's database takes those hold buffers
off the `wr_ready[0]` trunk and repairs only in the functional mode: setup
at SS improves to -98.3 ps (404 endpoints, where its own hold repair put
four buffers back on the trunk), but hold misses by 7.6 ps in `capture` at
FF and seven pins break the slew limit by up to 7 ps after every net was
routed again, so E4 is not handed off either. A fourth round (`eco4`,
run E5) on E4's database keeps its functional hold repair off the nets of
the paths that miss setup and repairs hold in `shift` and `capture` too,
kept off the nets within 25 ps of functional setup. In sign-off E5 meets
hold in every mode and corner but one (-0.6 ps at two scan inputs in
`capture` at FF), passes the electrical check, and misses setup only on
the `wr_ready[0]` inputs, by 77.5 ps at SS (440 endpoints), where its
shift session, which saw the trunk without wires, put three hold buffers
back. The project's clock check finds the groups' spread within 30 ps at
every corner. E5 was the top that `make signoff`
handed off until run E7.
A fifth round (`eco5`, run E6) on E5's database takes those buffers off
again, lets the functional hold repair delay each endpoint's own input net
while the shared `wr_ready[0]` nets stay protected, and keeps the test-mode
sessions off the nets protected at the start. In sign-off E6 meets hold in every mode and corner and passes the
electrical and equiv checks, but misses setup in `func` at SS by 125.8 ps
at 38 endpoints (E5: 77.5 ps at 440), behind a chain of its capture
session's hold buffers on a branch of the `wr_ready[0]` decode. Its worst
miss is larger than E5's, so E6 was not handed off.
On E6's own extraction those paths kept 26 to 100 ps of hold slack at FF
in `func` and `capture`: the rounds' hold buffers had been added on views
where the nets that a round changed had no wires and looked faster than
they are. The threshold-voltage round `eco6` (run E7) therefore adds no
cell and routes nothing: the 641 cells on the paths under 15 ps of
functional setup take their super-low threshold twin, whose footprint and
pins are the same, and a swap comes back where a hold path in `func`,
`shift` or `capture` then falls under 10 ps (9 came back, 632 stay). In
sign-off's timing E7 meets setup (+26.2 ps, `func` at SS; the
`wr_ready[0]` paths +73.7 ps, against E6's -125.8 ps) and hold (+0.3 ps,
`capture` at FF) in every mode and corner: sign-off's slack check passes
(63 of 63), as do its electrical and equiv checks. Flat timing across the tiles and the top
passes in every mode at both corners. E7 is the top that `make signoff`
hands off and judges. Its wires are E6's, with 4,683 router violations
left. A first try of E7 wrote its database from a session that had
extracted parasitics, which rewrites the wires and dropped the router's
patches (sign-off's LVS then missed 25 shapes in the GDS); the flow now
makes the swaps on the start database in a session of its own, and E7's
figures are the rebuild's.
The earlier round E1, which routed only the changed nets, did not finish,
nor did E5's first route, which kept the wires of the untouched nets.
The figures below come from the runs named (C2 and R1 used the flow of
commit 2f38413, R2 and E1 the flow of the commits that add their records,
E2 the flow of commit 8e30983 on R2's database, E3 that of commit f299c09
on E2's, E4 that of commit 50ba98e on E3's, E5 that of commit 373eeb4
on E4's, E6 that of commit 09b55b8 on E5's, E7 that of commit 2032668
on E6's); `runs/` holds their records. The top's synthesis has kept the
RTL's register names of the page tracker's arrays since commit e07b8a3,
after R2 was synthesized, so a rebuild of the top from this checkout
starts from a new synthesis and does not repeat R2 or the ECO runs.

**RTL freeze.** The RTL is frozen at commit 918582a. The tile was signed
off on it, and the benches (with coverage at 100% of lines and branches at
both levels) pass on it. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit. One has been made since: the
drain's data clock gates no longer take `wr_ready` (run C1, see the
specification's RTL freeze section).

## Targets and results

| target (Hexham-MTU requirements, Targets) | limit | measured | run |
|---|---|---|---|
| core clock, tile, setup over every mode and corner (sign-off) | 1.25 ns, 38 ps uncertainty, 5% OCV | +81.8 ps | T4, R2 |
| hold, tile, every mode and corner (sign-off) | 0 ps, 8 ps uncertainty | +7.0 ps | T4, R2 |
| core clock, top, setup over every mode and corner (sign-off, routed top with violations) | 1.25 ns, 38 ps uncertainty, 5% OCV | +1.2 ps (func, SS), met in every mode and corner (sign-off's timing reports); R2 -44.5 ps; E3 -192.1 ps (func, SS, 563 endpoints, all from the `wr_ready` inputs; +11.4 ps elsewhere); E4 -98.3 ps (func, SS, 404 endpoints, all from `wr_ready[0]`); E5 -77.5 ps (func, SS, 440 endpoints, all from `wr_ready[0]`), met elsewhere (TT +116.9, FF +197.6; shift and capture +268.8 ps and more); E6 -125.8 ps (func, SS, 38 endpoints, all from `wr_ready[0]`), met elsewhere; E7 (handed off) +26.2 ps (func, SS), met in every mode and corner (TT +135.6, FF +178.8; shift +279.2 ps and more, capture +536.1 ps and more) | E2, E3, E4, E5, E6, E7 |
| hold, top, every mode and corner (sign-off, routed top with violations) | 0 ps, 8 ps uncertainty | func: 0.0 ps SS, -3.5 ps TT, -15.6 ps FF (0, 2 and 22 endpoints); shift and capture -45.7 ps SS, -44.6 ps TT, -42.8 ps FF (sign-off's timing reports); R2 -77.8 ps in func; E3 met in every mode and corner (worst +1.4 ps, capture at FF; func +6.2 / +3.4 / +2.0 ps); E4 -7.6 ps in capture at FF (260 endpoints), -2.0 ps in func and shift at FF (1); E5 met in every mode and corner but `capture` at FF, -0.6 ps at 2 endpoints (`scan_in[0]` into channel 0's fill); func +6.5 / +4.0 / +4.3 ps; E6 met in every mode and corner (worst +0.3 ps, capture at FF); E7 (handed off) met in every mode and corner (worst +0.3 ps, capture at FF; func +7.0 / +4.8 / +3.9 ps) | E2, E3, E4, E5, E6, E7 |
| groups' mean port-register arrival, top (design review DR-9) | within 30 ps | 79.8 ps SS, 68.1 ps TT, 66.4 ps FF on R2's final database; 40.3 ps SS, 19.7 ps TT, 12.8 ps FF on E2's, with groups 1 to 3 delayed behind their muxes; 22.3 ps SS, 10.2 ps TT, 19.6 ps FF on E3's, with one buffer fewer in group 1; 21.4, 9.9 and 19.3 ps on E4's; 21.8 ps SS, 10.3 ps TT, 19.7 ps FF on E5's; 22.5, 10.6 and 19.2 ps on E6's and on E7's (`check_clocks.tcl`) | R2, E2, E3, E4, E5, E6, E7 |
| tile sustained rate, 8 random-key runs of 512 records | 3.0 records per cycle | 3.674 | tile testbench `random_rate` |
| engine sustained rate, lowest tile, 48-cycle memory latency | 3.0 records per cycle | 3.298 | top testbench `random_rate` |
| latency, leaf port to tile output, 8 leaves | 12 cycles | 11 | tile testbench `latency` |
| coverage, lines and branches, both levels | 90% | 100% (three reasoned exclusions at the top) | `signoff` coverage |
| tile outline | 2.5:1 at 52% | 2.49:1, 51.9% at the floorplan, 57.6% routed | T3, T4 |
| M6 tracks kept free over the tile | one third | 33.5% of the outline, free in the tile's LEF | T4 |
| SLVT share, tile / top | 28% of cells | 11.3% / 8.7% (final database; E7 8.7%, 13,020 cells) | T4 / R2, E7 |
| hold buffers, tile / top | 8% / 10% of cell area | 1.85% / 8.58% on E2's final database (6.90% in R2 with hold open; 8.83% in E3; 8.85% in E4); 9.09% on E5's (30,047 cells, 2,190.4 um2); 9.37% on E6's and on E7's (31,060 cells, 2,264.3 um2) | T4 / E2, E3, E4, E5, E6, E7 |
| tile clock insertion and skew at SS | | 315 ps mean, 41.7 ps skew | T4 |
| static IR drop at 1.25 x power, tile | 0.4% (0.5% at 1.25 x) | functional: passes sign-off; shift: 0.257% VDD, 0.248% VSS | T4 |
| static IR drop at 1.25 x power, top | 2.0% of the 3% per rail (2.5% at 1.25 x) | functional (sign-off, with the tiles): 1.58% VDD, 1.37% VSS; shift, on the routed top: 2.337% VDD, 2.265% VSS, 2.567% and 2.482% with the tile's (R2; the same figures on E7) | R2, E7 |
| scan chains, top | 32 chains within 5% | 4,804 to 4,872 flops (1.42%); all 32 flushed on R2's final database and on E7's | R2, E7 |
| planned size, tile | 50,000 cells (bar 75,000) | 43,513 after synthesis, 46,570 routed | T4 |
| planned size, top's own logic | 30,000 cells (bar 45,000) | 99,673 after synthesis (pending); 101,722 with tiles and SRAMs in C2 | P1, C2 |
| top outline | | die 301.97 x 752.76 um, core 297.65 x 748.44 um | C2 |
| tile power, functional workload | | 20.5 mW | T4 |

## What is closed and what is open

Closed: the specification, the interface and the design review record
(`doc/`); the RTL of both levels (frozen); the reference model; both
testbenches, which pass under `signoff` with coverage and mutants above the
bars; the tile from RTL to GDS and its whole sign-off in the `func`,
`shift` and `capture` modes; the tile's views for the top (LEF with the M6
bands free, Liberty written one corner per session); the project's own
checks, each with a self-test that shows it failing on a bad input:
`check_chains.py`, `check_cells.py`, `check_clocks.tcl`, `flat_timing.py`,
`ir_shift.py`, `scan_flush.py`, `reset_xcheck.py` and `check_floorplan.py`;
the scan chain definitions for test (`doc/scan_chains_*.txt`, generated by
`scripts/chain_defs.py`); the top from RTL to a routed database and GDS
with the tile's GDS merged in (run R2), with its bump feed points for
sign-off (`signoff/mtu_top.power.toml`, generated by `make top-bumps`);
on that top, `signoff`'s structure, crossings, gate-level simulation (24
of 24 runs), placement, grid, macros, parasitics, corners, power, functional IR drop,
the constraint checks (sdc, constrained, exceptions), goals and the tile
level's own pass (levels), all in one whole run; and the project's chain, cell,
scan flush, reset and shift IR checks on R2's final database; the
hold-buffer share on E2's (8.58%, `check_cells.py`); on E2's top,
`signoff`'s electrical check (every slew, capacitance and port-buffer
limit) and, each run alone, equiv and rtl, which prove every register,
output and macro input of the final netlist equal to the synthesized
netlist and to the RTL with each tile's rewired `scan_in` held at 0;
on E5's top, the electrical check, equiv and rtl (each run alone, on the
same terms as on E2), and the project's cell, clock, chain, scan flush and
reset checks; on E7's top, the one handed off, `signoff`'s slack check
(setup and hold met in every mode and corner, `--only
slack,electrical,equiv`), its electrical check and equiv, rtl (run on E7's first try, whose netlist is
byte for byte the same), and the project's flat timing (every mode,
both corners), cell, clock spread, chain, scan flush, reset and shift IR
checks.

Open, each with its row in `signoff/pending`:
sign-off's clock check on E2 to E7, which has not finished on any of them
(on E7's first try it was stopped unfinished after its timing sessions);
the top's detailed routing, which stops after two passes and leaves
4,455 router violations in E2, 4,528 in E3, 4,482 in E4, 4,550 in E5 and
4,683 in E6 and E7, whose wires are E6's (R2: 3,429 in sign-off's check,
133 shorts in LVS, 167 markers of the DRC deck; E6 and E7: 149 shorts in
sign-off's LVS check, its other six items passing; routing and drc have
not been run on E2 to E7); the top's cell count against the locked plan;
surviving mutants that no specified behaviour can catch.
Found and not yet mended: each ECO round added one more buffer on the
`scan_clk0` port (five on E7, about 9 ps each at FF in the test modes'
clock of group 0 and the fabric domain), since `eco.tcl` looks for the
first one by a name that `insert_buffer` extends with a number; and the
rounds' repairs still see the nets whose wires they took out as free of
delay, which set the hold buffers that E7's swaps then had to outrun.
The history of the top's timing (E2 to E6) is in the targets table above
and in `runs/top_route.rst`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | what CI runs (`.ci/run`): lock, model self-test, the four-state reset check, both testbenches with coverage and mutants under `signoff`, the tile flow through placement, `signoff --early` on both levels, the floorplan check |
| `make bench` | both testbenches under `signoff` |
| `make tile-views` | the tile from RTL to GDS in `build/mtu_tile`, and its views for the top in `build/mtu_tile/views` |
| `make top-place` | the top from RTL to a placed database in `build/mtu_top` |
| `make tile-views-cts` | the tile's views from its clock tree stage, in `build/mtu_tile/views_cts` |
| `make top-route MTU_TILE_VIEWS=build/mtu_tile/views_cts` | the top's clock tree, global route and detailed route (passes 0 to `TOP_DRT_END_ITER`) against the tile's clock-tree views, as in run R2; detailed routing restarts from a saved global route |
| `make top-final MTU_TILE_VIEWS=build/mtu_tile/views` | the top's final database and GDS, with the tile's final views and GDS |
| `make top-eco MTU_TILE_VIEWS=build/mtu_tile/views` | the ECO round on the top's routed database (group clock delays, clock-pin slew, the `scan_clk0` port buffer, slew, setup and hold repair), every net routed again in the variant `eco`, with its final database and GDS; `signoff ... -D variant=eco` judges it |
| `make -f flow/mtu_top/flow.mk build/mtu_top/results/asap7/mtu_top/eco2/6_final.gds MTU_TILE_VIEWS=build/mtu_tile/views` (or `make top-eco2`) | the second ECO round, on `eco`'s final database: it trims the group clock chains on extracted parasitics, repairs setup and hold in the functional mode and then hold in `shift` and `capture` under their own constraints (`eco_test_hold.tcl`), and routes every net again, in the variant `eco2` |
| `make -f flow/mtu_top/flow.mk build/mtu_top/results/asap7/mtu_top/eco3/6_final.gds MTU_TILE_VIEWS=build/mtu_tile/views` (or `make top-eco3`) | the third ECO round, on `eco2`'s final database: it takes the hold buffers that `eco2` added off the paths that miss setup (`eco_unbuffer.tcl`), repairs setup and hold in the functional mode only, and routes every net again, in the variant `eco3` (run E4) |
| `make -f flow/mtu_top/flow.mk build/mtu_top/results/asap7/mtu_top/eco4/6_final.gds MTU_TILE_VIEWS=build/mtu_tile/views` (or `make top-eco4`) | the fourth ECO round, on `eco3`'s final database: as `eco3`, with the functional hold repair kept off every net of the paths that missed setup, then hold in `shift` and `capture` kept off the nets within 25 ps of functional setup, and every net routed again, in the variant `eco4` (run E5) |
| `make -f flow/mtu_top/flow.mk build/mtu_top/results/asap7/mtu_top/eco5/6_final.gds MTU_TILE_VIEWS=build/mtu_tile/views` (or `make top-eco5`) | the fifth ECO round, on `eco4`'s final database: as `eco4`, with the functional hold repair free on each endpoint's own net and the test-mode sessions kept off the nets protected at the start as well, in the variant `eco5` (run E6, not handed off) |
| `make -f flow/mtu_top/flow.mk build/mtu_top/results/asap7/mtu_top/eco6/6_final.gds MTU_TILE_VIEWS=build/mtu_tile/views` (or `make top-eco6`) | the threshold-voltage round on `eco5`'s final database (`eco_vt.tcl`): cells on the paths under 15 ps of functional setup take their super-low threshold twin, taken back where a hold path in `func`, `shift` or `capture` falls under 10 ps; no routing; final report and GDS in the variant `eco6` (run E7, the top handed off) |
| `make top-bumps` | the top's bump feed points, written to `signoff/mtu_top.power.toml` |
| `make signoff` | both levels to GDS, the top through the five ECO rounds and the threshold-voltage round to `eco6` (run E7), `signoff` on the tile and then on that top, and the project's own checks on it |

The test command is `make ci`; `.ci/run` installs what it needs from Debian
and calls it, with an empty home. It takes about 45 minutes, most of it the
tile's placement and the top's mutants. Tools needed: OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, Python 3, KLayout's Python module (`$PYTHON_EXE`, for
pictures) and the installed `signoff` command, which is the project's
sign-off; the project writes no check of its own that repeats one of
`signoff`'s. Detailed routing of the tile takes two to four hours at eight
threads; the top's global route takes about 45 minutes at eight threads, and
its detailed routing takes over 35 GB of memory, so it must not run beside
the tile's (18 GB) or a sign-off run of the top, whose routing check takes
up to 23 GB.

`build/` is not committed. Every result in it is rebuilt from the committed
files by the make targets above.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the two testbenches and the SRAM model |
| `model/` | the Python reference model of a job |
| `tests/cases/` | case files generated by the model |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS configuration, floorplan, power grid and hook scripts; scan insertion |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | `signoff` configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that `signoff` reads |
| `doc/` | specification, interface, design review record |
| `runs/` | run table and run records |
