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

Records: ``t1_t2_tile_place.rst`` (T1, T2 and the clock tree trial).
