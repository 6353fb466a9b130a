r09: the top routed against the routed partition's views
========================================================

The top's clock tree, routing and fill ran in about 3.5 minutes against the views of the routed
partition (r07). The router left no violation.

.. list-table::
   :header-rows: 1

   * - scene
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - func SS
     - -282.6
     - -2,879
     - -377.6
     - -187,197
   * - func TT
     - -153.7
     - -615
     - -323.4
     - -164,231
   * - func FF
     - -81.7
     - -327
     - -294.3
     - -150,542
   * - shift SS
     - +103.5
     - 0
     - -377.6
     - -190,040

Setup carries the merge's pick across the band (r08) and the links from the partitions. The
hold misses are the ports wired straight into a partition, which count from the ideal edge
(r05). The hold-buffer report of ``scripts/check_shares.py`` on the final DEF:

.. list-table::
   :header-rows: 1

   * - group
     - buffers
     - area (um2)
     - share of cell area
   * - domain crossings
     - 747
     - 61.75
     - 0.71%
   * - SRAM pins
     - 0
     - 0
     - 0%
   * - scan
     - 9,532
     - 801.93
     - 9.21%
   * - other
     - 990
     - 79.49
     - 0.91%

The total of 10.83% misses the 7% budget, on scan hops; the SRAM inputs needed none, as the
falling-edge registers intended. SLVT is 22.86% of 58,102 logic instances. The partition's
chain re-ordering by clock leaf (r06) is the fix to try at the top as well.
