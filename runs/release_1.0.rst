Release 1.0: make signoff from a fresh clone of 67b587c
========================================================

Release 1.0 is commit 67b587c: the RTL, constraints and flows of both levels as they stood after
r19, with the records of r18 and r19. It was judged by one ``make signoff THREADS=8`` from a fresh
clone of that commit into an empty build folder, started at 16:43:17 on 2026-12-25 on a machine
with nothing else running, and finished at 19:11:12 (2 h 28 min). The summary that
``scripts/signoff_all.sh`` wrote is ``runs/signoff/summary_1.0.txt``; the excerpts of the two
whole recorded sign-off runs are ``runs/signoff/mtc_channel_1.0.txt`` and
``runs/signoff/mtc_top_1.0.txt``.

What else ran on the machine meanwhile, all of it scratch work outside the clone: during the
top's build step, one read-only timing session on the clone's tree-stage database (one thread,
under a minute) and one trial of the tree stage (four threads, about two minutes); after both
sign-off runs had ended, during the own checks, the next flow's tree, route, ECO and finish
stages (r20 below, four, seven, seven and eight threads). Neither sign-off run shared the
machine. The partition's ``--release`` run afterwards shared it with nothing of weight.

Verdicts as printed
-------------------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - build of the partition to GDS and views
     - 622 s
     - exit 0
   * - build of the top to GDS
     - 1,598 s
     - exit 0; route 0 violations at the first call, ECO 588 hold mends, 0 violations
   * - ``signoff run signoff/mtc_channel.toml --record``
     - 1,321 s
     - ``SIGNOFF PASS mtc_channel: 27 passed``
   * - ``signoff run signoff/mtc_top.toml --record``
     - 1,510 s
     - ``SIGNOFF OPEN mtc_top (not signed off): 26 passed; open: equiv, rtl, sdc``
   * - own checks
     - 3,802 s
     - every one passes but ``clock_tree_top`` (exit 2, listed in ``signoff/pending``)
   * - summary line
     -
     - ``SIGNOFF SUMMARY OPEN: every miss is listed in signoff/pending``

The top's six open items are all ``tool:`` rows, tried again on this run with sign-off 1.6d,
whose own lines still show the stated causes:

- ``equiv`` and ``rtl``, item macros: "16 of 3184 macro inputs differ from the synthesised
  netlist: u_ch2/scan_in[0], u_ch2/scan_in[1], ..." and "16 of 3184 macro inputs differ from the
  RTL". These are P2's scan inputs, which the top's stitch rewires and which ``[[inserted]]``
  can't name, since it takes top ports only. ``make equivalence-top`` proves the routed top equal
  to its RTL with that hop rewired as in the RTL (step own/equivalence_top: EQUIVALENT, exit 0).
- ``sdc``, input_delay and output_delay in both modes: "ring_in_data[0], ... : [0.04389, 4.044] ns
  against the mean clock arrival at SS (min at most 0, max at least 4); tap0_sc0_cmd[0], ... :
  [0.2132, 0.5332] ns against the mean clock arrival at SS (min at most 0, max at least 0.32)".
  Sign-off reads a port's delay against the top's own mean clock arrival, but these ports are
  wired straight into a partition, whose registers see the clock later by the partition's own
  tree; the constraints add that mean arrival to the budget, which sign-off then reads as a
  budget short by that much. Flat timing of the same ports stands in (below).

Figures of the release
----------------------

Every figure below comes from this one run. They equal r19's in every digit that r19 recorded:
the top's final DEF has the same checksum (``028126e142e26dcd``) as r19's, and the recorded
figures in ``runs/signoff.csv`` came out unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - sign-off setup, worst (func)
     - +24.3 ps
     - SS 0 ps (``u_rdout.rd_data[119]`` into ``lockup_top_10_20``, a latch that borrows), TT +4.8,
       FF +75.1
   * - sign-off hold, worst
     - +3.8 ps
     - SS +4.7, TT +5.0, FF +4.0 ps
   * - flat timing, setup / hold (``runs/reports/flat_timing_1.0.txt``)
     -
     - func SS 0.0 / +15.2, TT +30.7 / +9.0, FF +97.6 / +3.8; shift SS +685.6 / +15.7,
       TT +768.7 / +9.0, FF +817.9 / +3.8
   * - clock trees at SS (``runs/reports/clock_tree_*_1.0.txt``)
     - ``ch_clk`` skew 44.1, insertion 262.3; ``ring_clk`` 18.7 and 242.0 ps
     - ``cap_clk`` 54.9 / 353.6; ``ch_clkN`` skew 44.1, at most 382.2 from the pins;
       **``ring_clk`` skew 80.3 ps (SS), 62.2 (TT), 55.2 (FF) in func, 80.8, 62.5, 55.4 in shift**
   * - hold buffers (``runs/reports/hold_buffers_*_1.0.txt``)
     - 1.57% of cell area
     - 0.55%: crossings 0.21%, SRAM pins 0.00%, scan 0.26%, other 0.07% (777 buffers)
   * - SLVT share of instances
     - 14.81%
     - 26.64%
   * - power (sign-off, TT)
     - 19.35 mW
     - 224.9 mW
   * - router and sign-off DRC
     - 0
     - 0
   * - scan shift, equivalence, four-state reset check
     - pass
     - pass

``signoff run signoff/mtc_channel.toml --release`` ran on the same build afterwards, 19:27 to
19:50: ``SIGNOFF PASS mtc_channel: 28 passed`` (``runs/signoff/mtc_channel_1.0_release.txt``).
The top is not signed off, so ``--release`` was not run on it.

``make handoff`` then wrote the hand-off views of both levels from the same build in 17 s
(the partition's were already built; the top's three timing views were written, one session a
corner, from an SDC without ``set_driving_cell``). Its manifest, with each file's size and
checksum, is ``runs/handoff_1.0_manifest.txt``: for each level the routed database, GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF at each corner (one extraction, since ASAP7 has one RC
set) and the SDC of both modes, with the verdict of the sign-off run that judged the layout.

Open in 1.0
-----------

- The ``tool:`` rows above (sign-off's port-delay reading at ports wired into partitions; P2's
  rewired scan inputs).
- ``ring_clk`` skew across the levels, 80.3 ps at SS and 62.2 at TT against 60: the top's own
  registers reach 323.3 to 372.6 ps, the partitions' 376.0 to 422.8 ps from the block's pins. The
  attempts at its cause so far: the split tree with balanced legs to the partition pins (r15),
  the partition's tree in SLVT cells, 242 ps in place of 320 (r16), the top's registers capped at
  370 ps and balanced toward the partitions by buffers in front of their tree (r17 to r19). The
  fourth, r20 below, closes it after the release.
- The view comparison (``make compare-views``), not part of ``make signoff``: on r19, 101 of 3,520
  pin checks differ by more than 10 ps, not yet read pin by pin.

After the release: r20, a shorter ``ring_clk`` trunk
-----------------------------------------------------

A session on the clone's tree-stage database (estimated wires, SS, derated) read the trunk from
the pin to the partition pins: 205 ps, of which the three cells gave 124 (pin buffer 33, root 52,
branch 39) and the wires 70 (190 um from the pin buffer to the root, 126 um to each branch, 63 um
to each pin). A repeater on the 190 um wire would add a cell of about 25 ps to save about 19 ps of
wire, so the cells were made faster instead: with SLVT trunk cells the pins came 24 ps sooner
(205 to 181 ps). The same session showed the top's own group led by the 16 lockup latches at P2's
scan inputs, 360.9 to 375.8 ps against the rest's 376.1 to 389.6, with the routed r19 putting the
group's earliest at 323.3 ps.

The tree stage of commit bf535d0 therefore builds the trunk of SLVT cells, and gives each top
``ring_clk`` register more than 8 ps before its group's median a buffer of its own in front of
the clock pin, of the size that lands it nearest the median (13 lockup latches got one). On the
same placement (the clone's, bit for bit), routed with the same flow:

.. list-table::
   :header-rows: 1

   * - ``ring_clk``, func
     - r19 / 1.0
     - r20
   * - skew SS / TT / FF
     - 80.3 / 62.2 / 55.2 ps
     - 46.8 / 39.8 / 40.6 ps
   * - top's registers at SS
     - 323.3 to 372.6 ps
     - 339.6 to 375.0 ps
   * - partitions' registers from the pins at SS
     - 376.0 to 422.8 ps
     - 354.2 to 399.5 ps

Route 0 violations, ECO 608 hold mends and 0 violations; finish stage setup 0.0 ps at SS
(func), hold at least +13.3 ps.

r20 was built in a new build folder that held copies of the clone's partition and of the top's
synthesis, floorplan and placement; the placement stage, run again since it reads the changed
settings file, came out with the same DEF checksum as the clone's. Its first whole sign-off of the top failed ``levels``: "mtc_channel:
no run of its own has judged this GDS", since that folder held no sign-off of the partition. A
partition run there (``SIGNOFF PASS mtc_channel: 28 passed``, not recorded, the same layout as
1.0's) and a second whole recorded run of the top followed (``runs/signoff/mtc_top_r20.txt``):

``SIGNOFF OPEN mtc_top (not signed off): 26 passed; open: equiv, rtl, sdc``

open by the same ``tool:`` rows as 1.0 and nothing else. Its figures against 1.0's:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - r20
   * - sign-off setup, func SS / TT / FF
     - 0 / +4.8 / +75.1 ps
     - 0 / +10.8 / +80.9 ps
   * - sign-off hold, SS / TT / FF
     - +4.7 / +5.0 / +4.0 ps
     - +4.7 / +4.9 / +4.0 ps
   * - flat timing, func setup / hold (SS, TT, FF)
     - 0.0 / +15.2, +30.7 / +9.0, +97.6 / +3.8
     - 0.0 / +15.7, +26.5 / +9.0, +95.7 / +3.8 (shift met at every corner)
   * - hold buffers, SLVT share
     - 0.55%, 26.64%
     - 0.54% (788: crossings 0.20%, SRAM pins 0.00%, scan 0.29%, other 0.06%), 26.82%
   * - cell area, power (TT)
     - 9,059.1 um2, 224.9 mW
     - 9,091.5 um2, 225.0 mW

The setup at SS stays at 0 ps on the same latch path, which borrows, as in 1.0. r20's ECO added
770 cells (1.0: 730), resized 178 (37), gave 19 launching flops the SLVT flavour (11) and mended
608 hold ends (588); why the changed ring_clk tree asked for more resizing was not read.

The view comparison on r20
--------------------------

``make compare-views`` on r20 (func, SS) printed "3520 pin checks compared, largest gap 247.7 ps,
101 over 10 ps or timed on one side only" and COMPARE FAIL. Read pin by pin from its two tables,
every one of the 101 has the view's slack below the flat slack, by 16.5 to 247.7 ps, and the
smaller of the two slacks is at least 267.9 ps:

- 85 hold checks on the ring's pins: P0's ring outputs and P1's ring inputs, P2's outputs and
  P3's inputs (view 33 to 38 ps below flat), and P2's ring inputs from the top's ring node (52 to
  58 ps below). A scratch copy of the flat side with clock reconvergence pessimism removal turned
  off (``sta::set_crpr_enabled 0``) read u_ch2/ring_in_valid at 358.9 ps of hold slack, against
  352.9 by the view and 410.5 flat with it on, and u_ch1/ring_in_valid at 274.2 against 287.3
  and 325.5: the gap is the credit for the clock path that launch and capture share, which flat
  timing gives and a view, whose clock arcs start at its pin, cannot.
- 16 setup checks on P1's scan outputs (about 240 ps below flat, 466.2 against 709.0 ps on
  scan_out[0]), unchanged with the removal turned off; their cause is not yet found.

Correction, from release 1.1's record (``runs/release_1.1.rst``, the view comparison): the worst
path through u_ch2's ring input reads 358.9 ps flat with no pessimism removal at all, so the
410.5 above is the timer's pin slack, which with the removal on lies above the paths through the
pin, not a credit that the views miss. The scan output gaps are the partition's ``ring_clk`` tree
inside the view's clock-to-output arc, which ``-ignore_clock_latency`` drops only from the flat
path.
