Release 1.1: make signoff from a fresh clone of 497b525
=======================================================

Release 1.1 is commit 497b525: the RTL and constraints of release 1.0, and the flow of r20 (commit
bf535d0), whose tree stage builds the ``ring_clk`` trunk of SLVT cells and gives the top's
earliest ``ring_clk`` registers a buffer each (``runs/release_1.0.rst``, last sections). It was
judged by one ``make signoff THREADS=8`` from a fresh clone of that commit into an empty build
folder, started at 22:32:21 on 2026-12-25 on a machine with nothing else running, and finished
at 00:44:25 on 2026-12-26 (2 h 12 min). The summary that ``scripts/signoff_all.sh`` wrote is
``runs/signoff/summary_1.1.txt``; the excerpts of the two whole recorded sign-off runs are
``runs/signoff/mtc_channel_1.1.txt`` and ``runs/signoff/mtc_top_1.1.txt``.

What else ran on the machine meanwhile, all of it outside the clone: during the builds, from
22:33 to 22:56, nine read-only timing sessions of one thread each on the r20 layout in the
working build folder (path reports on P1's scan outputs and P2's ring input, a pin slack probe,
and two trials of the matched view comparison below). Nothing else ran during the two sign-off
runs (23:00 to 23:42) or the own checks (23:42 to 00:44).

Verdicts as printed
-------------------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - build of the partition to GDS and views
     - 506 s
     - exit 0
   * - build of the top to GDS
     - 1,156 s
     - exit 0; route 0 violations, ECO 608 hold mends, 770 cells added, 178 resized, 0
       violations; final DEF checksum ``41c343c08c07a483``, the same as r20's
   * - ``signoff run signoff/mtc_channel.toml --record``
     - 1,120 s
     - ``SIGNOFF PASS mtc_channel: 27 passed``
   * - ``signoff run signoff/mtc_top.toml --record``
     - 1,426 s
     - ``SIGNOFF OPEN mtc_top (not signed off): 26 passed; open: equiv, rtl, sdc``
   * - own checks
     - 3,712 s
     - every one passes, ``clock_tree_top`` included
   * - summary line
     -
     - ``SIGNOFF SUMMARY OPEN: every miss is listed in signoff/pending``

The top's six open items are the ``tool:`` rows of ``signoff/pending``, tried again on this run
with sign-off 1.6d, whose own lines still show the stated causes:

- ``equiv`` and ``rtl``, item macros: "16 of 3184 macro inputs differ from the synthesised
  netlist: u_ch2/scan_in[0], u_ch2/scan_in[1], ..." and "16 of 3184 macro inputs differ from the
  RTL": P2's scan inputs, which the top's stitch rewires and which ``[[inserted]]`` can't name.
  ``make equivalence-top`` proves the routed top equal to its RTL with that hop rewired as in the
  RTL (own check equivalence_top, exit 0).
- ``sdc``, input_delay and output_delay in both modes: "ring_in_data[0], ... : [0.01935, 4.019]
  ns against the mean clock arrival at SS (min at most 0, max at least 4)" and "ring_out_data[0],
  ... : [-0.02258, 3.977] ns" in func. Sign-off reads a port's delay against the top's own mean
  clock arrival, while these ports are wired straight into a partition whose registers see the
  clock later by the partition's own tree; the constraints add that arrival to the budget, which
  sign-off reads as a budget short by that much. Flat timing of the same ports stands in (below).
  The bounds moved from 1.0's [0.04389, 4.044] ns with the faster ``ring_clk`` trunk.

Figures of the release
----------------------

Every figure below comes from this one run. The layout is r20's (same final DEF checksum), and
the figures that sign-off wrote to ``runs/signoff.csv`` came out equal to r20's in every digit.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - sign-off setup, worst (func)
     - +24.3 ps
     - SS 0 ps (readout data registers into the top's scan lockup latches, which borrow; e.g.
       ``u_rdout.rd_data[2]`` into ``lockup_top_5_10``), TT +10.8, FF +80.9
   * - sign-off hold, worst
     - +3.8 ps
     - SS +4.7, TT +4.9, FF +4.0 ps
   * - flat timing, setup / hold (``runs/reports/flat_timing_1.1.txt``)
     -
     - func SS 0.0 / +15.7, TT +26.5 / +9.0, FF +95.7 / +3.8; shift SS +686.0 / +15.7,
       TT +768.8 / +9.0, FF +817.7 / +3.8
   * - clock trees at SS (``runs/reports/clock_tree_*_1.1.txt``)
     - ``ch_clk`` skew 44.1, insertion 262.3; ``ring_clk`` 18.7 and 242.0 ps
     - ``cap_clk`` 57.2 / 347.8; ``ch_clkN`` skew 44.1, at most 382.2 from the pins; ``ring_clk``
       skew 46.8 ps (SS), 39.8 (TT), 40.6 (FF) in func and 47.3, 40.0, 40.8 in shift; the top's
       registers within 375.0 ps and the partitions' within 399.5 ps of the pins
   * - hold buffers (``runs/reports/hold_buffers_*_1.1.txt``)
     - 1.57% of cell area
     - 0.54%: crossings 0.20%, SRAM pins 0.00%, scan 0.29%, other 0.06% (788 buffers)
   * - SLVT share of instances
     - 14.81%
     - 26.82%
   * - power (sign-off, TT)
     - 19.35 mW
     - 225.0 mW
   * - router and sign-off DRC
     - 0
     - 0
   * - scan shift, equivalence, four-state reset check
     - pass
     - pass

Every clock-tree figure of both levels is met in both modes at SS, TT and FF, so the own check
``clock_tree_top``, open in 1.0, passes here.

``signoff run signoff/mtc_channel.toml --release`` ran on the same build afterwards, 00:49 to
01:08, beside ``make compare-views`` and the matched comparison below (four threads each):
``SIGNOFF PASS mtc_channel: 28 passed`` (``runs/signoff/mtc_channel_1.1_release.txt``). The top
is not signed off, so ``--release`` was not run on it.

``make handoff`` then wrote the hand-off views of both levels from the same build in 19 s. Its
manifest, with each file's size and checksum, is ``runs/handoff_1.1_manifest.txt``: for each
level the routed database, GDS, LEF, Liberty at SS, TT and FF (one session a corner, from an SDC
without ``set_driving_cell``), netlist, SPEF at each corner (one extraction, since ASAP7 has one
RC set) and the SDC of both modes, with the verdict of the sign-off run that judged the layout.

The view comparison
-------------------

``make compare-views`` ran on the release's build after ``make signoff`` had ended (func, SS,
four threads) and printed "3520 pin checks compared, largest gap 247.7 ps, 101 over 10 ps or
timed on one side only" and COMPARE FAIL, the same tables as on r20. Read pin by pin, every one of
the 101 has the view's slack below flat, and the smaller of the two is at least 267.9 ps. The
causes, found in read-only sessions on the r20 layout during the release's builds:

- 16 setup checks on P1's scan outputs. In func, P1's ``scan_out`` drives the top's ``u_ring``
  scan flops, a ``ring_clk`` to ``cap_clk`` crossing under ``set_max_delay 1428
  -ignore_clock_latency``. Flat, the path starts at the lockup latch's clock pin
  (``u_ch1/lockup_0_2``: 82.9 ps to its output, 128.0 ps at ``scan_out[0]``, 685.1 ps at the
  flop, slack 709.0). Against the view it starts at ``u_ch1/ring_clk``, and the view's
  clock-to-output arc is 371.6 ps: it holds the partition's ``ring_clk`` tree to the latch,
  243.6 ps, which the exception drops only where the tree is a clock path (slack 466.2). The
  buffers after the pin are the same cells with the same delays on both sides.
- 85 hold checks on the ring pins. The worst path through P2's ``ring_in_valid`` buffer
  (``u_ch2/input6734/A``), from the top's ``u_rnode.out_valid`` to
  ``u_ch2/u_rnode.out_data[15]``, reads 358.9 ps flat with 0.0 ps of pessimism removal, since its
  launch and capture clock paths share only the ``ring_clk`` port; the view reads 352.9. The
  plain check reads the timer's slack at the pin instead, which is 410.5 ps with the removal on
  and 358.9 with it off: with the removal on, the pin's slack lies above every path through it.
  Only this pin was read path by path; with the removal off on both sides all 85 agree within
  10 ps (the matched run below). The check's earlier reading of these gaps (``runs/release_1.0.rst``, last section), that flat
  timing credits a shared clock path the views cannot, was wrong.

``scripts/compare_views.tcl`` (commit b2f25c6) gained a like-for-like mode, ``make
compare-views-matched``: pessimism removal off on both sides, and the crossing bound counting
clock latency on both sides (the script writes that copy of the constraints and stops if the
bound is not found once as expected). Its three commands ran on the release's build with the
script of b2f25c6 and printed "3520 pin checks compared, largest gap 7.4 ps, 0 over 10 ps" and
COMPARE PASS. Set against the plain flat table, its view table fails (186 over 10 ps, COMPARE
FAIL), so the compare step is seen to fail on tables that disagree; on the shift constraints,
which hold no such bound, the matched mode stops with "the ring_clk-to-fast crossing bound is not
written once as expected" (exit 1). ``make compare-views-matched`` itself, run afterwards on the
r20 build in the working folder, printed the same 7.4 ps and COMPARE PASS.

The plain check is the specification's and stays failing in ``signoff/pending``. Reading each pin
by its worst path (``find_timing_paths -through``) would remove the first cause, but took 1.0 s
for hold and 3.8 s for setup at one pin on one thread, some hours for 3,520 pins. The second
stays as long as the crossing bound ignores clock latency, as a bound between unrelated clocks
does.

Open in 1.1
-----------

- The ``tool:`` rows above.
- The view comparison, as above.

Noticed and left: r20's ECO (and so 1.1's) resized 178 cells and gave 19 launching flops the
SLVT flavour, against 37 and 11 in 1.0. Its routed layout went into the ECO with 23 setup-failing
endpoints at SS (worst -34.4 ps, total -270.0) against 10 (-44.1, -123.9) for 1.0, on merge keys,
readout data, ring words and bank stage registers; why the changed ``ring_clk`` tree moved those
``cap_clk`` paths was not read.
