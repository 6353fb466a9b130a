r11: the partition closed in the flow at every corner
====================================================

The partition was run again from synthesis on its new constraints (commit 871efaa and the views
recipe of d405c90): inputs from the top's edge copies at -120 and 150 ps (DR-22), the scan inputs
timed in shift only (DR-31), a reset share of 714 ps out of a derived 1428 ps (DR-26), and the
``ring_clk`` to ``ch_clk`` crossings bounded by two fast cycles (DR-27). RTL, floorplan and flow
scripts are unchanged from r06. The whole flow took about 10 minutes at 8 threads (tree and
repair 5 min, routing 2.5 min, finish 1.5 min).

With 100 ps less at SS on the inputs from the top, hold repair no longer trades against setup:
it put in 1,134 buffers at the tree and 1,596 more after routing, where r06 needed about 5,000
and still missed at FF by 6 ps.

Final timing of the routed layout, from the finish stage's own extraction:

.. list-table::
   :header-rows: 1

   * - scene
     - setup WNS
     - hold WNS
   * - func SS
     - +11.6
     - +14.1
   * - func TT
     - +171.8
     - +10.1
   * - func FF
     - +200.3
     - +4.2
   * - shift SS
     - +693.0
     - +14.1
   * - shift FF
     - +835.6
     - +4.2

TNS is 0 in every scene and the router left no violation. ``scripts/check_shares.py`` on the final
DEF:

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r11
   * - hold buffers, share of cell area
     - 2.0%
     - 1.20% (crossings 0.39%, SRAM 0%, scan 0.41%, other 0.39%)
   * - SLVT share of logic instances
     - 20.7%
     - 11.52%
   * - logic instances, cell area
     -
     - 74,912, 15,562 um2
   * - mean ``ch_clk`` arrival at the registers, SS / TT / FF
     - 277.8 ps at SS
     - 279.4 / 213.6 / 176.6 ps

The equivalence run on the routed netlist (``make equivalence-channel``) ended with a proof.

Whole sign-off of this layout, recorded (``signoff run signoff/mtc_channel.toml --record`` at
commit d845d1d, 27 minutes, excerpt in ``runs/signoff/mtc_channel_r11.txt``): **SIGNOFF PASS**,
27 checks passed, among them slack at every corner in both modes (setup +17.1 ps, hold +2.9 ps),
electrical with every port buffered, equivalence, the RTL check, gate-level simulation, crossings,
DRC, LVS and IR drop. The first run of the same layout failed only on the two pending rows that
the layout had closed (hold at FF and the record), which were then removed. The figures went to
``runs/signoff.csv``.
