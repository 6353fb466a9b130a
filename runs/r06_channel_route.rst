r06: the partition from placement to GDS, and its first whole sign-off
=====================================================================

The partition's flow now runs the clock tree, hold repair in both modes at SS, TT and FF,
routing on M2 to M6, fill, GDS and views from the routed database, in about 12.5 minutes (tree
7 min, routing 2.5 min with detailed routing about 15 s, finish 1.5 min).

Decisive steps:

- The first tree and hold repair put in 8,000 to 15,000 hold buffers and still missed at FF.
  Most were scan hops between flops on different clock leaves. The chains are now re-ordered
  after the tree so that neighbours share a leaf (same-leaf hops went from 5,932 to 22,477 of
  27,382).
- In shift mode about 4,200 shadow-to-live paths of the register file missed hold by about 47 ps,
  because the ``ring_clk`` tree was about 100 ps shorter than ``ch_clk``'s. The flow now delays
  the ``ring_clk`` root until it sits about 20 ps after ``ch_clk`` at SS.
- The inputs from the top need delay that fits between -120 ps at FF and 250 ps at SS. RVT delay
  cells grow about 3 times from FF to SS and SLVT cells about 1.7 times, so hold repair uses SLVT
  delay cells. Hold buffers fell from about 9,000 to about 5,000, 2.0% of cell area.
- The filler step stopped with no SLVT filler; each threshold now gets its own.
- The finish stage timed without its extraction and read clock latency 100 ps low; it now reads
  its own SPEF and agrees with sign-off within about 1 ps.

Whole sign-off of this layout (excerpt in ``runs/signoff/mtc_channel_r06.txt``): 25 checks passed,
among them equivalence, the RTL check, gate-level simulation, crossings, DRC, LVS, IR drop
(0.44% against 1%), clocks and mutants. It failed on three items:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause and action
   * - slack hold/func/FF
     - -6.0 ps, 22 of 55,293 ends
     - inputs from the top (``scan_in``, ``ts``) whose -120 ps minimum leaves too little room at FF
       once the derates act; open
   * - electrical port_buffers
     - 25 ports
     - ``place.tcl`` now buffers every port; a rerun of electrical and slack passed
   * - record
     - no row
     - ``runs/signoff.csv`` needs a run with ``--record``; open

Figures of this run: setup +0.2 ps at SS, clock skew 33.8 ps, insertion 298.6 ps
(``ring_clk``; ``ch_clk`` 277.8 ps at SS), port skew 21 ps, clock slew 37 ps, 77,266 placed cells,
utilization 72.2%, SLVT 20.7%, power 21.0 mW on the workload.

After it, the partition's south pins were moved to keep 21 um from both corners, so that the
top's readout pins fit between P1 and P2 in the controller's order. The rebuilt partition
(commit 4e1cc8b) reads -2.8 ps setup at SS and -3.2 ps hold at FF in the flow's own final report;
it has not had a whole sign-off run since.
