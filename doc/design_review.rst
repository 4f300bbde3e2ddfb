Design review record
====================

Before design work the architecture plan was worked through with concrete
cases, and a second round of cases followed. The top's layout runs then
found hazards of their own, in the design and in the flow. Each row gives
the failing case, its severity, what was changed and what covers it on the
current design: the RTL with the drain's beat queue (Hexham-MTU
specification, section RTL freeze) and the one flow for the top.

Bench runs are named ``tile:NAME`` for the tile testbench and ``top:NAME``
for the top-level testbench (``+test=NAME``), and they run on the current
RTL. A layout check is named with its run. No top of the current RTL has
been routed (run R6 is the latest), so where a row's check needs a
layout, it gives the last figure, from run E7 on the RTL before the beat
queue, and says "none yet" for the current design. Figures of the top that
rest on the SRAM's typical-only view or on the tile's abstract are marked
as estimates.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A token lands in one lane of a wide input, the other lanes stay
       empty, and the lane-by-lane decision never fires again (A = 1, 3,
       end and B = 2, 4, 5, 6, end at a middle node stops in cycle 3). At
       width 1 a tie pops one token and strands the other in the next
       job.
     - high
     - Each input has an ended state, the token is never popped, and when
       both inputs are ended the node emits one end chunk and resets its
       lane pointers (Hexham-MTU specification, section End of a run).
     - ``tile:tails``, ``tile:back_to_back``, ``tile:latency``,
       ``top:run_counts``
   * - DR-2
     - With one staging buffer per SRAM, four beats of one page returned
       back to back stall ``rd_ret_ready`` for eight cycles each, giving
       0.64 records per cycle per tile.
     - high
     - Returns are in request order per channel and each SRAM requests only
       in its slot, so its beats arrive eight or more cycles apart. A wrong
       tag is a flagged protocol error.
     - ``top:random_rate`` (fails if ``rd_ret_ready`` falls),
       ``top:tag_error``
   * - DR-3
     - Whole-page readiness makes the rate at most 256 / (L + 37) records
       per cycle, so three per cycle needs a round trip of 48 cycles or
       less.
     - high
     - One valid bit per beat slot makes a record readable once its beat is
       written, for a bound of 256 / (L + 13). The rate is promised at a
       48-cycle round trip.
     - ``top:random_rate`` (the lowest tile's sustained rate, which
       sign-off's goals check holds to 3.0), ``top:workload``
   * - DR-4
     - Jobs with 56 or fewer runs never complete, because tiles with no
       records write no beat, and strict alternation in the drain waits for
       an idle tile.
     - high
     - A tile is complete when its end beat reached the drain and all its
       writes were accepted, and a tile with no records writes nothing. The
       drain is round-robin among tiles with a beat ready.
     - ``top:run_counts``
   * - DR-5
     - A run length of 12 starts run 1 mid-beat, so run 0's records land in
       leaf 1's page, and a length of 1 makes eight leaves fetch one beat.
     - high
     - The run length must be a nonzero multiple of 8, both bases 64-byte
       aligned and the run count 1 to 64. Anything else is refused before
       any request.
     - ``top:refusals``
   * - DR-6
     - After a core reset the next job reissues the same tags within about
       15 cycles, while returns of the aborted job are still in flight and
       land in the new job's pages.
     - high
     - After a core reset the fill takes and drops all returns for 512
       cycles, the interface's longest return latency, and no request is
       issued before.
     - ``top:core_reset`` (fails on a request or a low ``rd_ret_ready``
       inside the window)
   * - DR-7
     - A fabric reset in the first fabric cycle after the descriptor
       request rises clears the descriptor before the core captures it.
     - high
     - The descriptor registers on both sides of the crossing have no
       reset, the interface states the outcome of each reset in each phase
       of the handshake, and the core checks every descriptor.
     - ``top:reset_sweep``, ``top:fabric_reset`` and the four-state reset
       check of the RTL (``reset_xcheck.py``)
   * - DR-8
     - Modelling each rail on its own 50 um grid puts bumps 35 um apart and
       halves the computed drop.
     - high
     - One 50 um array with VDD and VSS in a checkerboard, each bump as its
       footprint on the M9 straps. IR shares are 2.0% for the top and 0.4%
       for each tile at the workload's own power (3% in all at 1.25
       times).
     - ``ir_maps.py`` on T4's tile and E7's top, at 1.25 times power, both
       workloads: tile 0.401% at most against 0.5%, top 2.209% at most
       (shift, VDD) against 2.5%, both levels at the worst point 2.209%
       against 3% (estimate); sign-off's IR check passes on the tile (T4)
       and gave 1.58% VDD on the top (R2). Current design: none yet.
   * - DR-9
     - Four separately placed clock muxes grow unbalanced trees, so port
       registers of different groups miss the port skew bound.
     - medium
     - The four muxes sit together at the clock entry and drive matched
       trunks, and the groups' mean port-register arrivals agree within
       30 ps. Group 0 still came late on routed wires (R2, 79.8 ps at SS),
       so the flow now balances the groups behind their muxes at global
       route.
     - ``check_clocks.tcl`` on E7: 22.5 ps at SS, 10.6 ps at TT, 19.2 ps at
       FF (estimate). Sign-off's clock check has not finished on any of E2
       to E7. Current design: none yet.
   * - DR-10
     - 50 ps hold at every SRAM input needs about five buffers per input,
       about 20% of the top's cell area with the write mask driven.
     - medium
     - Write mask tied to all ones, SRAM clock pins hung on the register
       tree after clock tree synthesis at an early offset of about 60 ps,
       hold buffers budgeted by cause.
     - ``check_cells.py`` on E7: hold buffers at SRAM pins 0.08% of cell
       area, 9.37% in all against 10%. Current design: none yet.
   * - DR-11
     - The 16,384 staging flops and their selection alone exceed the
       requirements' estimate of 15,000 cells for the top's own logic.
     - medium
     - Kept, because the staging is function. The top's size is recorded
       at its synthesis, and the locked plan allows 200,000 cells.
     - The top's synthesis count: 101,722 cells with tiles and SRAMs in
       C2, against the locked 200,000. The beat queue adds 2,232 flops.
       Current design: none yet.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A request held by ``rd_req_ready`` until the next slot, or a varying
       return latency, brings two beats for one SRAM back to back, and with
       one input register the second beat overwrites the waiting one.
     - high
     - The fill holds a beat while its staging buffer is busy, lowers
       ``rd_ret_ready`` and keeps the one beat that arrives meanwhile in a
       skid register.
     - ``top:stalls`` (fails unless two returns for one SRAM arrive back to
       back)
   * - R2-2
     - The token takes a leaf FIFO entry and a credit but is never popped,
       so each job leaves the sender one credit short and the ninth job
       without a reset hangs.
     - high
     - The tile returns one credit for the token when the leaf node closes
       the run.
     - ``tile:back_to_back``, ``top:many_jobs``
   * - R2-3
     - The plan's port table allowed read returns in any order, while the
       fill drops every return that is not the oldest, so a reordering
       memory controller hangs the job.
     - medium
     - The interface requires request order on each channel as an
       obligation of the memory side.
     - ``top:tag_error``
   * - R2-4
     - Once a token reached a lane head, every lane of the input read as a
       token, so records still waiting in other lanes (20, 21, 22 behind
       the 10 that preceded the token) left after 30.
     - high
     - Only the token's position and the empty positions behind it read as
       tokens. Records ahead of it are compared and popped.
     - ``tile:tails``

Closure of the top
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CL-1
     - ``wr_ready[0]`` into the enables of the drain's data clock gates
       misses setup by 235.6 ps at SS, because a gate's clock arrives about
       330 ps ahead of the port reference (run C1).
     - high
     - RTL: the gates open on any beat to load, and ``wr_ready`` holds the
       write data through a multiplexer.
     - Function: ``top:stalls``. Timing: the paths of CL-5, none yet on
       the current design.
   * - CL-2
     - A session that had extracted parasitics wrote the database. The
       extraction rewrites the routed wires in its own order and drops the
       router's patches (461.1 to 418.6 MB), and 25 shapes were missing
       from the GDS (E7's first try).
     - high
     - No database is written from a session that extracted. The final
       report writes the final database before it extracts, and a session
       that needs the routed parasitics reads a SPEF that a session of its
       own wrote.
     - Sign-off's LVS item ``gds/wires``: failed on E7's first try, passes
       on E7's rebuild. Current design: none yet.
   * - CL-3
     - The ECO rounds timed nets whose wires they had taken out as free of
       delay, so setup paths looked clear (E4: the ``wr_ready[0]`` trunk's
       80 um read as no delay, E5: 38 ps clear and -77.5 ps routed) and hold
       buffers went where they were not needed (E6, 26 to 100 ps of hold
       slack once routed).
     - high
     - A repair on global-route parasitics routes each net that it
       changes before it times it again. A repair on the routed database
       times each net that it or an earlier session changed by a placement
       estimate.
     - None yet. R4's sign-off slack against its flow's own figures at
       global route will show whether the two agree.
   * - CL-4
     - Hold repair in ``shift`` and ``capture`` sees only its own mode's
       constraints and put hold buffers on the functional mode's tightest
       setup paths: E3 six on ``wr_ready`` (-192.1 ps), E5 three on the
       ``wr_ready[0]`` trunk (-77.5 ps), E6 a chain of seven on a branch of
       the ``wr_ready[0]`` decode (-125.8 ps).
     - high
     - The functional repair writes the nets on the worst path of every
       endpoint within 25 ps of functional setup, and each test-mode
       session keeps its hold buffers off them. A branch that lies on no
       endpoint's worst path, as in E6, is still open to it.
     - None yet. Sign-off's ``func`` setup on R4 after its test-mode
       sessions.
   * - CL-5
     - Every functional setup miss of E2 to E6 at SS starts at a
       ``wr_ready`` input, which reached about 600 drain flops merged into
       the grant's AND-OR (E3 -192.1 ps, E4 -98.3 ps, E5 -77.5 ps, E6
       -125.8 ps). E7 met it with threshold swaps alone, by 26.2 ps
       (estimate).
     - high
     - RTL: the write register loads only from a two-slot beat queue, so
       ``wr_ready`` reaches only its hold select and the queue's valid bits
       and read pointer. A beat takes one cycle more from grant to
       ``wr_valid``.
     - Function: ``top:stalls`` (``wr_ready`` held for 100 to 300 cycles,
       in fixed patterns and released after a long hold with one beat per
       cycle), ``top:random_rate``, ``top:workload``. No bench run checks
       the two cycles to ``wr_valid`` that the interface gives. Timing:
       none yet.
   * - CL-6
     - Hold repaired under the functional constraints alone misses in the
       test modes, where the AHB-Lite registers run on ``scan_clk0``
       behind the fabric mux, about 170 ps after group 0's leaves (E2:
       -45.7 ps in ``shift`` and ``capture``).
     - high
     - Hold is repaired in ``shift`` and ``capture``, each in a session of
       its own under that mode's constraints, after the functional repair
       at the clock tree and at global route.
     - Sign-off's slack in ``shift`` and ``capture``: met on E7 (worst
       +0.3 ps, ``capture`` at FF, estimate). Current design: none yet.
   * - CL-7
     - Each ECO round added one more ``scan_clk0`` port buffer, five in E6
       and E7, about 9 ps each at FF, because the round looked for the
       first by a name that the tool extends.
     - low
     - The one flow inserts the port buffer once, after the clock tree.
     - Sign-off's electrical check asks for a port buffer and passes on
       E7. No check counts them. Current design: none yet.
   * - CL-8
     - Detailed routing of the top stops after two passes, as set, and
       leaves its violations (E7: 4,683 in the router, 149 shorts between
       nets in sign-off's LVS, VDD to VSS among them).
     - high
     - Not fixed. The default 64 passes have not been run at the top.
     - Sign-off's LVS fails on E7, and its routing and DRC checks have
       not been run on E2 to E7. Current design: none yet.
   * - CL-9
     - Routing only the changed nets around the kept wires counted 1.56
       to 1.59 million violations early in the first pass, with the
       router's memory near the machine's 48 GB, and was stopped (E1, and
       E5's first route). The cause was not found in those runs.
     - medium
     - E1's round had written its database from a session that extracted,
       which drops the router's patches (CL-2). The database that a route
       of changed nets starts from is now written only by sessions that
       did not extract. That this was the whole cause has not been shown.
     - None yet. A route that keeps the untouched wires has not run since
       E5.
   * - CL-10
     - Nets named like their driving instance made the SPEF reader take
       their inner nodes for pins (E2, 440 warnings on the new clock
       nets).
     - low
     - Before the final report, such nets get a suffix.
     - The final report's log gives the count of renamed nets. No check
       fails on the reader's warning.
   * - CL-11
     - Each handshake port flop took its synchronous reset at the same edge
       as the logic behind it, so that edge still showed the handshake from
       before the reset: an AHB-Lite access whose address phase met the
       first ``fabric_clk`` edge after ``fabric_rst_n`` fell was lost (a
       write read back 0, ID read 0), and each channel completed handshakes
       at the first two ``core_clk`` edges after ``core_rst_n`` fell.
     - high
     - The flops of ``rd_req_valid``, ``rd_ret_ready``, ``wr_valid`` and
       ``ahb_hreadyout`` are also cleared asynchronously by the reset
       synchronizer's output, which falls with the pin (Hexham-MTU
       specification, sections Resets and RTL freeze).
     - ``top:reset_entry``, run with ``top:reset_sweep``, which fails on
       the RTL before the change

   * - CL-12
     - Holding ``ahb_hreadyout`` low in a fabric reset stretches only the
       slave's own data phase. An AHB-Lite multiplexor hands the slave an
       address phase in reset whenever another slave owned the previous
       data phase, and a data phase open when ``fabric_rst_n`` falls waits
       through the reset. In both cases the registers had dropped the
       transfer, and the data phase ended with OKAY after the reset (a write
       to ``IRQ_ENABLE`` read back 0, ID read 0).
     - high
     - The slave ends every transfer whose data phase is open at an edge
       in reset with the two-cycle ERROR response and performs nothing
       (Hexham-MTU interface, sections AHB-Lite slave and Resets).
     - ``top:reset_error_mux`` and ``top:reset_error_single``, which fail on
       the RTL before the change
   * - CL-13
     - ``ahb_hreadyout`` was low at every edge of a fabric reset, IDLE data
       phases included. A standard multiplexor registers the slave's select
       at an IDLE too, so a host whose last access to the engine was
       followed by an IDLE, or one that met an ERROR in the reset, had its
       whole bus held until the third edge after the release, as did a bus
       with this slave alone. AHB-Lite asks for a zero-wait OKAY to IDLE and
       BUSY.
     - high
     - ``ahb_hreadyout`` is low in reset only in a transfer's data phase
       (Hexham-MTU interface, section Resets).
     - ``top:reset_idle_mux`` and ``top:reset_idle_single``, which fail on
       the RTL before the change
