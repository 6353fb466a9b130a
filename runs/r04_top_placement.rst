r04: first placement of the top
===============================

The top placed against the views of the placed partition (r03): die 498.96 x 311.85 um
(1.60:1), channels between the partitions 11.77 um, the band above them 123.1 um, 34,138
instances of the top's own (about 10,700 of them taps and end caps) and 9,422 scan flops. The
floorplan check passed all 38,955 items.

Timing at SS missed by far:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
   * - ``rd_ready`` to ``u_ring.stall``
     - -321.0
   * - merge output register (``u_merge.out_word``)
     - -111.0
   * - half-cycle paths into the falling-edge SRAM ``ce`` registers
     - about -100 (-124.6 on ``g_col[3].g_bank[1].ce``)
   * - ``rd_valid`` output
     - -31.8
   * - hold on ``tapN`` and ``xtrigN_in``
     - -162.4

Diagnosis. ``rd_ready`` ran through 11 levels and 180 um of wire into the ring's stall, which
breaks the rule that every port is registered at the edge. The SRAM input registers took their
``ce`` from logic inside the half cycle before the falling edge. The merge's 64-bit compares
were about 25 levels deep inside the single-cycle pick-and-pop loop.

Fix. ``rd_ready`` is registered at the port with a two-entry output buffer; the SRAM inputs are
computed in the rising-edge stage before the falling-edge registers; the merge takes its
compares out of the loop. The tap hold figure comes from the window being modelled as source
latency on ``ch_clkN``, which also lands on the ports' own paths; it is judged again after the
clock tree with the reference pin of the port budgets.
