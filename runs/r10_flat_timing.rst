r10: flat timing of the top with its four routed partitions
===========================================================

``scripts/flat_timing.tcl`` links the routed partition's netlist into the routed top (r07 and
r09), reads each level's SPEF (the partitions' under their instance paths) and times the
functional mode in OpenSTA, one corner a session (about 12 minutes each). It fails on any
negative slack, as it did here.

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - hold WNS
   * - SS
     - -106.7
     - -118.0
   * - FF
     - +67.8
     - -143.0

TT was not run. The worst setup paths are the reset pins' bound (``ring_rst_n`` to the
partitions' synchronizers, -106.7 and -82.1 ps against the 700 ps bound) and a scan hop from
P1's lockup latch to a falling-edge SRAM register; the merge and ingress paths read -34 ps, far
better than the -282.6 ps that the top's own run gives against the partitions' views.

The hold misses are on the taps and cross-trigger inputs into the partitions, -118 ps at SS and
-143 ps at FF. Flat, the partition's insertion is counted on both sides, so what remains is the
150 ps window itself: it is set as source latency on ``ch_clkN``, early 0 at the launch of the
port and late 150 ps at the capture, and a port path has no common clock pin that would remove
it. In silicon the controller launches its taps on the same ``ch_clkN`` edge that captures them,
so the window does not apply to these paths. The fix is a constraint decision, to keep the
window only between ``cap_clk`` and ``ch_clkN``, with its written reason; it has not been made.
Apart from those ports, the worst hold is -4.2 ps at FF in an ingress queue.
