Runs
====

One row per run that decided something. Slack and area are at the slow
corner (ASAP7 SS) in the ``func`` mode unless the record says otherwise;
placement figures use ideal clocks and placement parasitics. Each run has a
record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - T1
     - mtu_tile
     - 5b60f76
     - detailed placement
     - +147.1
     - 0
     - -3.0 (ideal clocks)
     - not routed
     - not routed
     - 6,719
   * - T2
     - mtu_tile
     - 918582a
     - detailed placement
     - +141.1
     - 0
     - -3.0 (ideal clocks)
     - not routed
     - not routed
     - 8,319
   * - T3
     - mtu_tile
     - 918582a
     - detailed placement
     - +141.3
     - 0
     - +4.7 (ideal clocks)
     - not routed
     - not routed
     - 8,318
   * - T1-CTS
     - mtu_tile
     - 5b60f76
     - clock tree, hold repair stopped
     - clean after repair
     - 0
     - -49.9
     - not routed
     - not routed
     - +7.5% from hold buffers

   * - P1
     - mtu_top
     - 918582a
     - detailed placement
     - -2.9
     - -5.3
     - +12.4 (ideal clocks)
     - not routed
     - not routed
     - 20,197

   * - T4
     - mtu_tile
     - 918582a
     - GDS, sign-off
     - +81.8 (sign-off, every mode and corner)
     - 0
     - +7.0 (sign-off)
     - 0
     - 0
     - 9,390

   * - C1
     - mtu_top
     - 918582a
     - clock tree and repair; global route not converged
     - -256.9
     - -8,614
     - -162.1 (slow), -92.5 (fast)
     - not converged
     - not routed
     - 7.1% hold buffers

   * - C2
     - mtu_top
     - 062fb14
     - clock tree and repair, new floorplan
     - -1.9
     - -1.9
     - -85.6 (slow), -58.6 (fast)
     - not run
     - not routed
     - 22,899; 4.41% hold buffers

   * - R1
     - mtu_top
     - 062fb14
     - global route; detailed routing stopped in its second pass (at 20%)
     - +1.2 (global route)
     - 0
     - -187.4 (slow), -167.3 (fast), global route
     - 0 (global route)
     - 39,893 router violations after the first pass
     - 22,912 at global route

   * - R2
     - mtu_top
     - 062fb14
     - whole flow rebuilt; clock tree against the tile's clock-tree views; two detailed routing passes, fill, GDS; sign-off in three parts, then a whole sign-off run
     - -44.5 (sign-off, func); +3.5 at global route
     - -4,436 (sign-off, func SS)
     - -77.8 (SS), -72.8 (FF), sign-off, func
     - 0 (global route)
     - 3,429 in sign-off's routing check (346 shorts); 4,246 router violations after the second pass; 167 deck markers outside the stock rules
     - 23,525 at global route

   * - R2 (tile)
     - mtu_tile
     - 918582a
     - T4 rebuilt from an empty build, GDS, sign-off
     - +81.8 (sign-off, every mode and corner)
     - 0
     - +7.0 (sign-off)
     - 0
     - 0
     - 9,390

   * - E1
     - mtu_top
     - 062fb14
     - ECO on R2's final database: hold and slew repair, legalization of the new cells; routing around the kept wires stopped twice (by memory, then at 1.56 million violations in the first pass)
     - -31.3 (flow extraction of R2, before the repair)
     - not reported
     - +1.7 with a 5 ps margin (flow, both corners, new nets without wires)
     - 1,605 gcells (global route of the changed nets, 30 rounds)
     - not routed
     - not measured

   * - E2
     - mtu_top
     - 062fb14
     - ECO round on R2's final database: group clock chains, clock-pin slew buffers, new budgets, setup and hold repair, every net routed again (two passes), fill, GDS
     - -9.4 (flow extraction, final report)
     - -87.0
     - 0.0 (slow), -15.6 (fast), flow extraction
     - congestion left in the global route of the new nets
     - 4,455 router violations after the second pass
     - 23,962.7 (8.58% hold buffers)

   * - E3
     - mtu_top
     - 062fb14
     - Second ECO round on E2's final database: one chain buffer out of group 1, functional repair, hold repair under the shift and then the capture constraints, every net routed again (two passes), fill, GDS
     - -206.3 (flow extraction, final report; sign-off -192.1, all on the wr_ready inputs)
     - -72,870.6
     - +7.8 (slow), +2.5 (fast), flow extraction
     - congestion left in the global route of the new nets
     - 4,528 router violations after the second pass
     - 24,031.6 (8.83% hold buffers)

   * - E4
     - mtu_top
     - 062fb14
     - Third ECO round on E3's final database: E3's seven hold buffers off the wr_ready[0] trunk, functional setup and hold repair only (98 hold buffers), every net routed again (two passes), fill, GDS
     - -110.5 (flow extraction, final report; sign-off -98.3, all on wr_ready[0])
     - -21,151.1
     - +4.3 (slow), -2.0 (fast), flow extraction
     - congestion left in the global route of the new nets
     - 4,482 router violations after the second pass
     - 24,039.1 (8.85% hold buffers)

   * - E5
     - mtu_top
     - 062fb14
     - Fourth ECO round on E4's final database: eco3's hold buffers off the wr_ready[0] paths again, functional hold repair kept off their nets, hold in shift and capture kept off the nets within 25 ps of functional setup (661 buffers), a route keeping the untouched wires stopped at 1.59 million violations, then every net routed again (two passes), fill, GDS; the top handed off
     - -89.9 (flow extraction, final report; sign-off -77.5, all on wr_ready[0])
     - -19,778.8
     - +9.4 (slow), +4.3 (fast), flow extraction; sign-off -0.6 (capture, FF, 2 endpoints)
     - congestion left in the global route of the new nets
     - 4,550 router violations after the second pass
     - 24,101.7 (9.09% hold buffers)

   * - E6
     - mtu_top
     - 062fb14
     - Fifth ECO round on E5's final database: eco4's hold buffers off the paths under 10 ps of setup (134), functional hold repair free on each endpoint's own net and off the shared nets (173 buffers), shift and capture sessions also off the nets protected at the start (974 buffers), every net routed again (two passes), fill, GDS; not handed off
     - -139.0 (flow extraction, final report; sign-off -125.8, 38 endpoints, all on wr_ready[0])
     - -2,582.0
     - +9.4 (slow), +3.9 (fast), flow extraction; sign-off met in every mode and corner (+0.3, capture, FF)
     - congestion left in the global route of the new nets
     - 4,683 router violations after the second pass
     - 24,175.7 (9.37% hold buffers)

   * - E7
     - mtu_top
     - 062fb14
     - Threshold-voltage round on E6's final database: 632 cells on the paths under 15 ps of functional setup swapped to their super-low threshold twin (641 swapped, 9 taken back by the functional hold check, none by shift or capture), no cell added, E6's wires kept, final report and GDS; the top handed off
     - +13.1 (flow extraction, final report; sign-off +26.2, met in every mode and corner)
     - 0
     - +9.4 (slow), +3.9 (fast), flow extraction; sign-off met in every mode and corner (+0.3, capture, FF)
     - E6's route
     - 4,683 router violations (E6's wires)
     - 24,175.7 (9.37% hold buffers)

   * - R3
     - mtu_top
     - 062fb14
     - the flow of R2 from a new synthesis (register names of the page tracker kept), to a final database and GDS; detailed route stopped, as set, after two passes; its route analysed in ``top_route.rst``
     - -31.8 (flow extraction, final report)
     - -1,570.1
     - -77.8 (slow), -79.2 (fast); -36.4 after the tree, -88.7 / -105.0 at global route, with the groups' port-register means 73.9 ps apart
     - 0
     - 4,246 router violations after the second pass (42,020 after the first), 47.8 GB peak
     - hold buffers 1,623.6 (22,272 cells)

   * - R4
     - mtu_top
     - f431992
     - the one flow of commit a2c9931 (scan_clk0 fix of e3fbf8f) from a new synthesis, to the tree and its ``shift`` session; stopped in its ``capture`` session once R5 had shown the better start
     - +90.6 after placement (ideal clocks); -0.9 after the tree
     - -0.9
     - -27.7 (slow), -26.4 (fast) after the tree; ``shift`` +10.0 after its session
     - not routed
     - not routed
     - hold buffers 1,788.7 (24,536 cells, 7.23%)
   * - R5
     - mtu_top
     - f431992
     - R4 with the grid's stacks on the M3 and M4 grid, V1 at 0.288 um, the delay cells free for hold, M2 and M3 adjustments of 0.5 and 0.4; to global route with its sessions (flow of commit 3dcf866)
     - +94.5 after placement (ideal clocks); -2.6 after the tree; -355.2 at global route after the group balance (delay cells added for hold at the tree)
     - -186,816 at global route
     - +9.9 (slow), +5.5 (fast) after the tree, ``shift`` +8.3 and ``capture`` +6.9 after theirs; -33.6 at global route before its functional repair, which had not finished
     - 0 at global route
     - not routed
     - hold buffers 1,217.9 after the tree (11,937 cells, 5.04%); group clock spread 26.6 ps SS after the balance
   * - T5
     - mtu_tile
     - 918582a
     - the current tile flow from an empty build on a new machine, placed at six threads (``make tile-views-cts TILE_PLACE_CORES=6``), its tree views for R6; detailed route stopped in its seventh pass (``tile_route.rst``)
     - not reported
     - not reported
     - not reported
     - 0
     - 24,753, 3,361, 2,526, 40, 9 and 9 violations after the first six passes, as T4
     - not reported
   * - T6
     - mtu_tile
     - 918582a
     - T5's global route to GDS, detailed route at fourteen threads, sign-off (SIGNOFF PASS, figures equal to T4's); floorplan check 28 of 28 on the final database (``tile_route.rst``)
     - +81.8 (sign-off, every mode and corner)
     - 0
     - +7.0 (sign-off)
     - 0
     - 0 (24,753, 3,361, 2,526, 40, 9, 9 and 0 violations, as T4)
     - 9,390
   * - R6
     - mtu_top
     - 9db8160
     - the one flow with the test-mode hold sessions at a 60 ps protect margin, ``HB1xp67`` at most, and M5 clock wires (flow of commit 7ad54ae), with T5's tree views; to global route with its sessions
     - +91.0 after placement (ideal clocks); +3.4 after the tree; -5.5 at the end of global route
     - -23.1 at global route
     - after the tree -50.8 (slow), -43.9 (fast), on scan inputs the flow's constraints time; at global route +18.2 (slow), +10.0 (fast), ``shift`` +18.4, ``capture`` +18.2 / +9.1
     - 0 at global route
     - not routed
     - hold buffers 1,632.7 at global route (16,255 cells, 6.61%); group spread 30.5 ps SS
   * - R6 route
     - mtu_top
     - 9db8160
     - R6's global route routed in detail at fourteen threads (flow of commit a186e9e), five passes to zero violations; ECO stage, final report and sign-off not run here (``top_route.rst``)
     - not reported
     - not reported
     - not reported
     - 0
     - 0 (35,297, 2,421, 954, 5 and 0 violations)
     - not reported
   * - R6 ECO
     - mtu_top
     - 9db8160
     - R6's routed top through the ECO stage's ``func``, ``shift`` and ``capture`` sessions (flow of commit a186e9e); the ECO route stopped in its third pass on DRT-1231 (a scan flop's SE pin without an access point), so no final report or sign-off (``top_route.rst``)
     - -17.2 before the stage; +11.6 after it (flow's timing, routed parasitics)
     - not reported
     - -38.6 (slow), -37.7 (fast) before; ``func`` +9.0 / +5.0, ``shift`` +11.6 / +5.2, ``capture`` +11.6 / +5.0 after
     - 0
     - 4,252 and 832 after the ECO route's first two passes
     - 100 hold buffers added
   * - R7
     - mtu_top
     - 25e8727
     - the RTL with the AHB-Lite error response, from synthesis in the flow of commit 25e8727; placement saved, then stopped in its clock tree stage when the working session ended; superseded by R8, whose RTL also answers IDLE and BUSY in reset; nothing of it judged
     - not reported
     - not reported
     - not reported
     - not reported
     - not routed
     - not reported
   * - R8
     - mtu_top
     - 9567400
     - the current RTL from synthesis in the flow of commit 55fc379 (netlist the same file as that of commit 9567400): placement, the tree stage and global route with their ``func``, ``shift`` and ``capture`` sessions; a first detailed route stopped in its first pass when the working session ended (``top_route.rst``)
     - -2.5 after the tree; +4.5 at global route after its functional session (flow's timing, SS)
     - -9.2 after the tree; 0 at global route
     - func +13.3 (slow) / +5.0 (fast), shift +14.0 / +10.0, capture +13.1 / +10.0 at global route
     - 0
     - not routed yet
     - 24,578.0 at global route after the functional session
   * - R8 route
     - mtu_top
     - 9567400
     - R8's global route routed in detail at fourteen threads (flow of commit 55fc379), five passes to zero violations in 3 h 0 min, 39.5 GB peak; then the ECO stage's ``func``, ``shift`` and ``capture`` sessions with the tile's final views, and its ECO route, stopped in its fourth pass (2,905, 806 and 783 violations after the first three) by the end of the working session (``top_route.rst``)
     - -17.5 before the ECO stage; +3.5 after it (flow's timing, routed parasitics, SS)
     - -801.4 before; 0 after
     - -12.8 (slow), -8.1 (fast) before; ``func`` +5.1 / +5.0, ``shift`` +12.7 / +5.2, ``capture`` +5.1 / +5.0 after
     - 0
     - 0 (34,543, 2,180, 830, 22 and 0 violations)
     - 175 hold buffers added in the ECO stage
   * - R9 tile
     - mtu_tile
     - 918582a
     - the tile rebuilt from an empty build on a new machine with the flow of commit 55fc379, placed at six threads, routed at fourteen, final views for the top; sign-off SIGNOFF PASS with figures equal to T4's; floorplan check 28 of 28 on the final database (``tile_route.rst``)
     - +81.8 (sign-off, every mode and corner)
     - 0
     - +7.0 (sign-off)
     - 0
     - 0 (24,753, 3,361, 2,526, 40, 9, 9 and 0 violations, as T4 and T6)
     - 9,390
   * - R9
     - mtu_top
     - 9567400
     - R8 rebuilt from an empty build on a new machine (flow of commit 55fc379): synthesis to global route with its ``func``, ``shift`` and ``capture`` sessions, every figure read equal to R8's; floorplan check 62 of 63 on the placed and global route databases; detailed route not started (``top_route.rst``)
     - -2.5 after the tree; +4.5 at global route after its functional session (flow's timing, SS)
     - -9.2 after the tree; 0 at global route
     - func +13.3 (slow) / +5.0 (fast), shift +14.0 / +10.0, capture +13.1 / +10.0 at global route
     - 0
     - not routed in detail
     - 24,578.0 at global route after the functional session

   * - R10
     - mtu_top
     - 9567400
     - ``make signoff`` on a clean checkout of commit 4862bc5 (flow of commit 55fc379), made on other machines: the first final database, GDS and sign-off run of the current RTL's top; sign-off failed on equiv, gatesim, power, ir, crossings, electrical, slack and record outside the pending list (``top_route.rst``); its database and its other verdicts are not on this machine
     - -22.1 (sign-off, ``func``, SS; 87 endpoints)
     - -671.5 (sign-off, ``func``, SS)
     - -0.32 (SS), -0.012 (FF), sign-off, ``func``, one endpoint each
     - not known here
     - not known here
     - 24,637 (sign-off)
   * - R11
     - mtu_top
     - 9567400
     - the current RTL from an empty build on this machine with the flow of commit 3489197 (SRAMs on ungated taps, ECO margins), over two working sessions with the build kept: placement, tree, global route, detailed route (1 h 4 min), the tile's route and final views, the ECO stage, ECO route and final stage; ``signoff run --only`` on the final top without drc, lvs and clocks: all passed but electrical (35 slew pins over at SS) (``top_route.rst``)
     - +6.7 (sign-off, ``func``, SS)
     - 0 (sign-off)
     - +2.6 (SS), +5.0 (TT), +3.0 (FF), sign-off, worst of three modes
     - 0
     - 0 after the detailed route and after the ECO route (flow's router)
     - 24,709 (sign-off)
   * - R12
     - mtu_top
     - 9567400
     - the current RTL from an empty build on a new machine with the flow of commit 328c1d5 (slew repair after each hold repair in the ECO stage): R11's figures through global route; detailed route started and the working session ended there, without the ECO stage, its route, the final stage or sign-off (``top_route.rst``)
     - +4.7 (global route stage's own timing)
     - 0 (same)
     - +20.3 (SS), +5.2 (FF), same
     - 0
     - not finished
     - not measured

Records: ``tile_place.rst`` (T1 to T3 and the clock tree trial),
``top_place.rst`` (P1), ``tile_route.rst`` (T4 to T6, R9's tile), ``top_cts.rst`` (C1),
``top_route.rst`` (C2, R1, R2, E1 to E7, the routing analysis of R3, R4, R5 and R6, R8 to R12).
