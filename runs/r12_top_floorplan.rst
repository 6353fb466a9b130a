r12: the top on its new floorplan, constraints and RTL
=====================================================

The top was run from synthesis to routing on the new floorplan (south strip, rows in every
channel and margin, port buffers, regions; commit 20387b2), the new constraints (window as
uncertainty between ``cap_clk`` and ``ch_clkN``, port budgets counted from the partition's
registers; ac46947) and the routed partition r11. Each run took 15 to 20 minutes at 4 threads.
The runs below were judged after the clock tree and at global routing, and only the routable
ones were taken further.

Hold is met in every scene of every run, at SS, TT and FF in both modes, and the clock balance
brought ``cap_clk`` at the ingress registers within 0 to 16 ps of the partition's insertion
(r09: -377.6 ps of hold at the taps against the views). So the window and the port references
(DR-19, DR-20) did what they were meant to.

.. list-table::
   :header-rows: 1

   * - run
     - RTL, placement
     - setup WNS after the tree (SS)
     - routing
     - setup WNS routed (SS)
   * - r12a
     - 3021319 and e4d6700; heads and merge at the foot of the center column, density 0.55
     - -168.8
     - GRT-0232: about 2,000 wires from the queues into the column under the SRAM row
     -
   * - r12b
     - as r12a, heads left to the placer
     - -168.1
     - clean
     - -92.7 (-66.0 after the ECO stage)
   * - r12c
     - ba30e1e (one source word from each queue, local timestamp copies, readout register
       without a clock gate); heads at the foot, density 0.55
     - -155.0
     - 82,996 detailed-route violations in the strip between the partitions and the SRAM row
     -
   * - r12d
     - as r12c, heads left to the placer, merge at density 0.3
     - -249.9
     - clean
     - -323.7 (the popped word steered from heads spread over the band)
   * - r12e
     - as r12c, merge and heads at density 0.3
     - -144.1
     - GRT-0232 at the mouth of the P1-P2 channel (242, 188 um)
     -
   * - r12f
     - adc8f64 (source select from its own register; rd_valid and rd_ready on the channel's M5)
     - -140.2
     - GRT-0232 at the channel's mouth (253, 182 um)
     -
   * - r12g
     - as r12f, the merge's region lifted to the SRAM row's foot
     - -185.2 (global routing -137.7)
     - passed global routing
     -

What the runs show:

- The heads must stand beside the merge. Left to the placer (r12b, r12d) they spread, and the
  pick or the steering of the popped word then crosses the band twice.
- With the heads beside the merge the wires from the queues fill the 30 um strip between the
  partitions and the SRAM row. The strip's horizontal tracks are M2, M4 and M6 only, since the
  partitions take M1 to M6 and the SRAMs M1 to M4. Sending one source word per queue (r12c)
  cut the wires by about a third; a lower density and a region that starts at the SRAM row's foot
  (r12g) kept the strip and the channel's mouth free.
- The remaining setup misses at SS are the keys and held copies on their way from the far
  queues to the center (about 140 ps) and the readout register's load, which ``rd_ready``
  decides within its 390 ps budget across the band (about 136 ps).
