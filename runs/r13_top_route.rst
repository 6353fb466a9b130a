r13: the top routed on the frozen RTL, and its first whole sign-off
===================================================================

The top of commit 93a890c (RTL of adc8f64, the merge's region at the SRAM row's foot, readout
control pins in the channel) ran from synthesis through the ECO stage to GDS against the
partition r11, in about 22 minutes at 4 threads (routing at 6). The router left no violation.

.. list-table::
   :header-rows: 1

   * - scene
     - setup WNS
     - setup TNS
     - hold WNS
   * - func SS
     - -175.8
     - -56,282
     - +24.7
   * - func TT
     - +12.2
     - 0
     - +13.9
   * - func FF
     - +60.8
     - 0
     - +7.6
   * - shift SS
     - +524.0
     - 0
     - +24.7

The ECO stage changed nothing: the misses are wires across the band, which repair at the routed
stage can't shorten. Figures of the final layout:

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r13
   * - outline
     - 510.62 x 319.14 um (162,960 um2)
     - 498.96 x 311.85 um (155,600 um2, 1.600:1)
   * - hold buffers, share of cell area
     - 10.83% (9.21% scan)
     - 3.05% (crossings 1.21%, SRAM 0%, scan 0.39%, other 1.45%)
   * - SLVT share of logic instances
     - 22.86%
     - 32.89%
   * - ``cap_clk``, ``ch_clkN`` skew / insertion from the pins, SS
     -
     - at most 54.9 ps / at most 358.9 ps
   * - ``ring_clk`` skew, SS / TT / FF
     -
     - 261.3 / 229.9 / 212.4 ps

Whole sign-off (``signoff run signoff/mtc_top.toml --record``, 29 minutes, excerpt in
``runs/signoff/mtc_top_r13.txt``): SIGNOFF FAIL, 17 checks passed, among them bench, coverage,
mutants, gate-level simulation, placement, grid, macros, corners, clocks, constrained,
exceptions, routing and goals (the outline). Hold passed at every corner in both modes, and so
did power, IR drop and parasitics. What failed, and what was done:

- ``slack setup/func/SS``: -169.7 ps, 944 ends, from ``u_ch0/lnk_ts`` to the key registers
  beside the merge. The partition's view gives 578 ps from its clock pin to ``lnk_ts``, the
  window and uncertainty take 175 ps, and the band 350 ps. Read on the same database with
  estimated wires, three more classes miss by 100 to 150 ps: the merge's pick (-144 ps), the heads'
  held copies (-102 ps) and the readout's load by ``rd_ready`` (-128 ps). All are wires across the
  band, so no single change closes SS. Open.
- ``slack output_setup/func/SS``: -0.1 ps on ``xtrig3_out``. Open.
- ``electrical slew``: the partitions' ``ring_clk`` feed from one driver in the west margin,
  0.362 ns at P3's buffer against 0.32 ns. Open.
- ``sdc``: the port delays that count from the partition's registers read against the top's own
  mean arrival (DR-20); listed with a 'tool:' reason, flat timing stands in.
- ``rtl`` and ``equiv``: the [[inserted]] entry for P2's rewired scan inputs named macro pins,
  which sign-off refuses; removed. ``equiv`` then fails only on those 16 macro inputs, listed with
  a 'tool:' reason.
- ``crossings``: 2,098 unlisted; the entries added since pass 10 of 10 items.
- ``drc`` and ``lvs``: the GDS merge had drawn the partitions as empty dummy macros (a LEF path
  relative to the DEF's folder); fixed in the merge script. A run of ``rtl``, ``equiv``,
  ``crossings``, ``drc``, ``lvs`` and ``levels`` alone on the merged GDS of the same layout then
  passed DRC (3 of 4 items) and LVS (7 of 8 items), the last item of each a pending row that the
  run closed, and crossings (10 of 10), in 26 minutes (excerpt in
  ``runs/signoff/mtc_top_r13_checks.txt``).
  ``rtl`` and ``equiv`` fail only on the 16 rewired scan inputs of P2, listed with a 'tool:'
  reason.
- ``levels``, ``power``, ``ir``, ``parasitics``, ``record``: failed only on pending rows that the
  run had closed; rows removed.

Flat timing of the same layout with the four partitions (``make flat-timing``, func SS): setup
-172.2 ps on the same link paths, within 3 ps of the view-based figure, hold +17.6 ps, the top's
reset share +287 ps.

The per-pin comparison of the top's timing against the views with flat timing (``make
compare-views``, func SS) agrees within 0.6 ps at every ``cap_clk`` and ``ch_clkN`` pin of the
partitions, the 20 worst each way included, where r09 and r10 differed by about 250 ps. It still
fails on 68 of 3,520 checks, all on ``ring_clk`` pins, where the view is 10 to 70 ps tighter on
paths with 180 ps or more of slack: the model writer leaves out exceptions that name an endpoint.

Flat timing in every mode and corner (``make flat-timing``): func TT setup +7.4, hold +10.1 ps; func FF
setup +69.8, hold +4.1 ps; shift setup passes, but shift hold misses by 224.2 (SS), 200.5 (TT) and
186.7 ps (FF) from ``commit_ack`` into the ``ring_clk`` synchronizer of P2 and P3. Those partitions'
``ring_clk`` comes about 300 ps late through the feed from the west margin, the same cause as the
feed's slew and the ``ring_clk`` skew. The view-based timing can't see these paths, since both ends
lie inside a partition.
