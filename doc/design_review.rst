Design review record
====================

The architecture plan was reviewed before design work by reviewers who had
no part in it and who worked concrete cases through it. A second round of
cases against the plan followed. Each row gives the failing case, its
severity, what was changed and the bench run or flow step that covers it.
Bench runs are named ``tile:NAME`` for the tile testbench and ``top:NAME``
for the top-level testbench (``+test=NAME``).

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
     - A token lands in one lane of a wide input; the other lanes stay empty
       and the lane-by-lane decision never fires again (A = 1, 3, end and
       B = 2, 4, 5, 6, end at a middle node stops in cycle 3). At width 1 a
       tie pops one token and strands the other in the next job.
     - high
     - Each input has an ended state; the token is never popped; when both
       inputs are ended the node emits one end chunk and resets its lane
       pointers (specification, "End of a run").
     - ``tile:tails``, ``tile:back_to_back``, ``tile:latency``,
       ``top:run_counts``
   * - DR-2
     - With one staging buffer per SRAM, four beats of one page returned
       back to back stall ``rd_ret_ready`` for eight cycles each, giving
       0.64 records per cycle per tile.
     - high
     - Returns are in request order per channel and each SRAM requests only
       in its slot, so its beats arrive eight or more cycles apart; a wrong
       tag is a flagged protocol error.
     - ``top:random_rate`` (rate, ``rd_ret_ready`` never falls),
       ``top:tag_error``
   * - DR-3
     - Whole-page readiness makes the rate at most 256 / (L + 37) records
       per cycle, so three per cycle needs a round trip of 48 cycles or
       less.
     - high
     - One valid bit per beat slot: a record is readable once its beat is
       written, for a bound of 256 / (L + 13). The rate is promised at a
       48-cycle round trip.
     - ``top:random_rate`` (FIGURE sustained_rate), ``top:workload``
   * - DR-4
     - Jobs with 56 or fewer runs never complete, because tiles with no
       records write no beat; strict alternation in the drain waits for an
       idle tile.
     - high
     - A tile is complete when its end beat reached the drain and all its
       writes were accepted; a tile with no records writes nothing. The
       drain is round-robin among tiles with a beat ready.
     - ``top:run_counts``
   * - DR-5
     - A run length of 12 starts run 1 mid-beat, so run 0's records land in
       leaf 1's page; a length of 1 makes eight leaves fetch one beat.
     - high
     - Run length a nonzero multiple of 8, both bases 64-byte aligned, run
       count 1 to 64; anything else is refused before any request.
     - ``top:refusals``
   * - DR-6
     - After a core reset the next job reissues the same tags within about
       15 cycles, while returns of the aborted job are still in flight and
       land in the new job's pages.
     - high
     - After a core reset the fill takes and drops all returns for 512
       cycles, the interface's longest return latency, and no request is
       issued before.
     - ``top:core_reset``
   * - DR-7
     - A fabric reset in the first fabric cycle after the descriptor
       request rises clears the descriptor before the core captures it.
     - high
     - The descriptor registers on both sides of the crossing have no
       reset; the interface states the outcome of each reset in each phase
       of the handshake; the core checks every descriptor.
     - ``top:reset_sweep``, ``top:fabric_reset``
   * - DR-8
     - Modelling each rail on its own 50 um grid puts bumps 35 um apart and
       halves the computed drop.
     - high
     - One 50 um array with VDD and VSS in a checkerboard, each bump as its
       footprint on the M9 straps. IR shares: 2.0% top and 0.4% tile at the
       workload's own power (3% at 1.25 times).
     - IR runs of both workloads: the tile's pass (run T4); the top's shift
       estimate on its unrouted database is 2.528% at 1.25 times power
       against 2.5% (run R1); the top's functional run is not yet made.
       The floorplan check holds the source list to the 50 um array
   * - DR-9
     - Four separately placed clock muxes grow unbalanced trees, so port
       registers of different groups miss the port skew bound.
     - medium
     - The four muxes sit together at the clock entry and drive matched
       trunks; the groups' mean port-register arrivals agree within 30 ps.
     - clock group report after clock tree synthesis: 7.6 ps apart at the
       slow corner and 20.6 ps at the fast one (run C2), but 123.6 ps on
       global-route parasitics, with group 0 late (run R1, open); with the
       clocks on M5 to M7, 7.1 ps after the tree and 89.2 ps at global
       route (run R2, open)
   * - DR-10
     - 50 ps hold at every SRAM input needs about five buffers per input,
       about 20% of the top's cell area with the write mask driven.
     - medium
     - Write mask tied to all ones; SRAM clock pins hung on the register
       tree after clock tree synthesis at an early offset of about 60 ps;
       hold buffers budgeted by cause.
     - ``check_cells.py``: hold buffers at SRAM pins 0.06% of cell area,
       4.40% in all (run R1); SRAM offsets 34 to 86 ps after the tree (C2);
       0.08% and 6.90% in all with the tree balanced against the tile's
       clock-tree views (run R2)
   * - DR-11
     - The 16,384 staging flops and their selection alone exceed the
       requirements' estimate of 15,000 cells for the top's own logic.
     - medium
     - Kept, because the staging is function. The top's size is recorded
       per unit at its first synthesis.
     - top synthesis cell count in the run records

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
       return latency, brings two beats for one SRAM back to back; with one
       input register the second beat overwrites the waiting one.
     - high
     - The fill holds a beat while its staging buffer is busy, lowers
       ``rd_ret_ready`` and keeps the one beat that arrives meanwhile in a
       skid register.
     - ``top:stalls``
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
       fill drops every return that is not the oldest; a reordering memory
       controller hangs the job.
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
       tokens; records ahead of it are compared and popped.
     - ``tile:tails``
