r01 to r03: trial synthesis and the filter count
================================================

The first synthesis of the partition at the planned 24 filters gave 61,246 cells (26,310
flops), and placement added about 8%, to 65,929 instances. We then synthesized at 4, 16, 20
and 28 filters to find the cost of one filter.

.. list-table::
   :header-rows: 1

   * - NUM_FILTERS
     - 4
     - 16
     - 20
     - 24
     - 28
   * - synthesized cells
     - 44,883
     - 54,517
     - 58,096
     - 61,246
     - 64,916

Each filter costs about 835 synthesized cells. 28 filters place at 70,048 instances, the
nearest to the planned 70,000 within the allowed range, so ``NUM_FILTERS`` is 28. The planned
instance estimates of the units were low for the configuration registers (shadow and live copies,
18,400 cells) and high for the filters (8,300 cells).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - clock gates
   * - dcmp
     - 22,615
     - 13,516
     - 128
   * - ch_regs
     - 18,399
     - 7,534
     - 322
   * - filt
     - 8,268
     - 472
     -
   * - skid
     - 8,117
     - 3,252
     - 16
   * - pack
     - 7,934
     - 1,005
     -
   * - trig
     - 1,149
     - 277
     -
   * - tap
     - 403
     - 200
     -

These counts come from a synthesis that keeps the hierarchy, which totals 67,117 cells, about
10% above the flat netlist that the flow uses.

Timing. The first placement (r01) missed 714 ps by 68 ps. The worst paths all ran from the tap
command registers and the filters' live bounds to the filter hit registers: 15 to 20 levels of
OA332/AO332 for the 35-bit range compares, with each command bit driving 2 x NUM_FILTERS
comparators. Synthesis had estimated 1 ps of slack there. More synthesis effort left -44.5 ps,
and a 5% synthesis derate made it -182 ps. A setup repair after ``repair_design`` that keeps
logic and pins (for the equivalence check) gave +13.9 ps at 24 filters (r02) and +14.8 ps at 28
(r03). The margin is thin: splitting the compare or copying the tap command per group of filters
is the RTL change that would buy margin if the routed partition misses.

Hold at -130 ps before the tree is on the inputs from the top, whose minimum input delay of
-120 ps carries the clock window. Hold repair belongs after the tree.
