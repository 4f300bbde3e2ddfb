Integration notes
=================

Hexham-MTU is placed once per HBM stack. This page lists what the
surrounding chip must provide and what it can rely on; the ports and
registers themselves are in the Hexham-MTU interface document.

Memory side
-----------

Each of the four channels has its own read request, read return and write
port. The memory side must return the beats of each channel in the order
in which their requests were accepted, with the request's tag, within 512
``core_clk`` cycles of acceptance. A controller that reorders returns needs
a reorder buffer in front of the engine: a beat with the wrong tag is
dropped and the job hangs until a core reset. The sustained rate of three
records per cycle per tile is promised for a read round trip of 48 cycles;
the rate falls as about 256 / (round trip + 13) beyond about 64 cycles.

``rd_req_ready`` and ``wr_ready`` may be low at any time. ``rd_ret_ready``
is high in normal operation and falls only when returns for one SRAM bunch
up (after a held request or a varying latency).

Clocks and resets
-----------------

``core_clk`` runs at 0.8 GHz and ``fabric_clk`` at 400 MHz with no phase
relation. The four ``scan_clk`` ports are used only with ``test_mode`` set;
in shift mode they are staggered by one core period (0, 1.25, 2.5 and 3.75
ns) to spread the shift current, and in capture mode they are aligned.

``core_rst_n`` must be held low for at least 32 ``core_clk`` and 16
``fabric_clk`` cycles, and ``fabric_rst_n`` for at least 16 ``fabric_clk``
and 32 ``core_clk`` cycles. Either can be asserted alone at any time with
the outcomes that the interface document gives. After a core reset the
engine issues no read request for 512 cycles.

Host
----

The AHB-Lite slave has no wait states and never answers ERROR. While the
fabric domain is in reset, and for two cycles after, ``ahb_hreadyout`` is
low, so the bus must route it into ``ahb_hready`` in the usual way.
``ahb_irq`` is a level, cleared by writing 1 to the event bits.

Test
----

The engine has 32 scan chains from ``scan_in[c]`` to ``scan_out[c]``, and
chains invert because ASAP7's scan flop has only an inverted output. The
chain definitions, with the shift clock and phase of every chain, are
written by the flow next to the placed database (``scan_chains.txt`` at
each level). ``test_mode`` selects the scan clocks and bypasses the reset
synchronizers; ``scan_en`` selects shift.

Power
-----

The supply enters from a 50 um bump array with VDD and VSS in a
checkerboard. The grid runs to M9 at the top; M8 and M9 carry power only,
and signals route up to M7. The static IR limit of 3% at 1.25 times the
workload's power is shared as 2.0% for the top and 0.4% for each tile.
Each SRAM is counted at 1.5 mW.

Hand-off views
--------------

The GDS, LEF, Liberty, netlist, SPEF and SDC of both levels are not built
yet: both levels are placed, not routed.
