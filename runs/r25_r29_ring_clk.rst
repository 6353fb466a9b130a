r25 to r29: the ring_clk skew of the layout with the readout and status fixes
============================================================================

r24, the first layout that carries both RTL fixes since release 1.1, met every clock figure
but one: ``ring_clk`` skew across the top's and the partitions' registers was 81.0 ps at SS,
73.7 at TT and 73.6 at FF against 60 (release 1.1: 46.8, 39.8, 40.6). These runs found the
cause, mended it in both tree stages and laid the design out again. Every figure of skew and
insertion below comes from the project's clock-tree script on a final layout (nominal delays,
both edges), unless it is marked as the tree stage's estimate (estimated wires, derates, the
mean of the early and late rising arrival).

Cause, read on r24's databases
------------------------------

The clock-tree script's groups on r24 at SS, by edge:

.. list-table::
   :header-rows: 1

   * - group
     - rising edge
     - falling edge
   * - top's own 332 registers
     - 329.9 to 346.0 ps (median 337.5)
     - 344.2 to 365.1 ps (median 355.6)
   * - partitions' 17,560 registers
     - 377.1 to 400.1 ps
     - 398.9 to 425.3 ps

The skew was set by the falling edge, 425.3 - 344.2 ps, while the tree stages balance the rising
edge. Against release 1.1's layout (r20, the same tree scripts) the partitions' registers came
some 24 ps later and the top's 11 ps earlier. Four causes add up:

- The tree builder put the root of the top's own tree (``clkbuf_0_ring_clk``) 40 um in from the
  pin, where r20 had it beside the pin. The constraints drive every input from a BUFx4, so the
  port net's 7.0 fF of wire (0.7 fF in r20) delayed the trunk's first buffer from 10.2 to 21.3 ps
  at SS, by the tree stage's estimate, and the whole trunk with it: the partitions' pins came
  194 ps after the pin against 178 ps. The top's registers took the same delay at the port, but
  its tree below the root, now nearer its registers, came out faster.
- The top's registers are balanced to the partitions' arrival but no later than their target
  (370 ps by the estimate), and the loop added BUFx4f_L buffers only while the gap exceeded
  10 ps. r24's tree stage read the partitions at 410.7 ps and the top at 360.8 ps, and stopped
  with 9.2 ps left.
- The partition pads its ``ring_clk`` tree at the root with BUFx4f_SL buffers of about 14 ps
  until it reaches ``ch_clk``'s mean arrival. In r24 the fourth buffer left it 4.7 ps after
  ``ch_clk`` (236.3 against 231.7 ps at SS), and ``ch_clk`` itself came 6 ps later than in 1.1.
- The top's registers that come early stand out more on the falling edge (the lockup latches at
  P2's scan inputs: 8 ps before the median on the rising edge, 11 ps on the falling), and only
  the rising edge chose which of them get a buffer of their own.

Since the top's latest register must stay within 380 ps of the pin, every ps that the
partitions' registers come later is a ps of skew. The trunk itself was not slower: routed, it
runs on M6 (188 um of 188 on the pin buffer's net, 251 of 254 on the root's).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - tree stage's estimate at SS
     - final layout at SS (FF): skew, top's latest register
   * - r25 (on r24's placement)
     - the top's root beside the pin; each balance buffer sized from five, nearest the 370 ps
       target
     - partitions 391.0 ps, top 371.2 ps (one BUFx2_SL), top 363.5 to 379.8 ps after the sink
       buffers
     - 46.3 ps (49.8 ps), 381.0 ps: **insertion over 380**
   * - r26 (on r24's placement)
     - r25, and sink buffers judged on both edges against 4 ps
     - 12 sink buffers, top 365.9 to 380.6 ps
     - not measured: the router ended with 51 violations at x 146 and 351 um, so the ECO was
       skipped
   * - trials
     - a target of 364 ps with the nearest size (a BUFx2_SL passed it by 7.2 ps and was kept,
       the same tree as r26); a balance step that may not pass the target by more than 2 ps,
       with a 367 ps target and the root's size as the last fine step; the root split in two,
       one for each branch
     - below 367 ps no buffer fits (each adds at least 14.5 ps), and a smaller root made the top
       earlier (354.0 ps), not later; the split root brought the partitions 1.5 ps earlier
     - not routed; dropped
   * - r27 (89077aa)
     - r26, the fitting rule with a 367 ps target, and the partition's padding stopped before
       it passes ``ch_clk`` (3 buffers, 9.0 ps before ``ch_clk``)
     - partitions 379.5 ps, top 362.9 ps (BUFx4_R and BUFx2_L), top 359.1 to 367.2 ps
     - 28.7 ps (34.4 ps), 382.9 ps: **insertion over 380**
   * - r28 (cd964ef)
     - r27 with the target at 355 ps
     - top 346.6 ps (one BUFx4_R), 342.9 to 351.0 ps
     - 52.7 ps (52.8 ps), 355.4 ps, timed on a layout whose router ended with 40 violations at
       the M5 straps beside column 2's bank 0: not usable
   * - r29 (ec8969d)
     - r27's tree, and the ECO stage gives its two balance buffers other flavours of the same
       layout cell (BUFx4 R to L, BUFx2 L to SL), so the routing stays
     - as r27
     - 40.8 ps (38.8 ps), 368.3 ps

On r27 the top's registers lay at 343.3 to 351.7 ps on the rising edge and 369.7 to 382.9 ps on
the falling one, 28 ps behind, where r25's lay 22 ps behind with one SLVT buffer in front of the
tree. The two R and L buffers in front of r27's tree are the difference; why their falling edge
costs that much more was not read. The skew had room, so the top had to come earlier, not the
partitions.

r28 moved the tree stage's target to 355 ps. Its tree met both figures (52.7 ps of skew,
355.4 ps), but the router ended its two calls with 116 and 40 violations, nearly all at x 350 to
357 um, y 205 to 240 um: the pin channel between column 2's banks 0 and 1, at the pair of M5
straps along bank 0's pin edge, the spot of r21 and r26. Global routing with a share of every
layer's capacity held back around all eight SRAM pin channels (0.3, and 0.5 in a second run) did
not clear it: after ten iterations of detailed routing the spot held 172 of 229 violations (0.3)
and the second run was worse, so both runs were stopped and the change dropped. The spot is
local, at the straps' via stacks, not in the global routes.

r29 keeps r27's tree and routing and gives the two balance buffers other flavours of the same
layout cell in the ECO stage, before its repairs (``flow/mtc_top/clock_trims.tcl``). The choice
came from r27's routed layout timed with the swaps (nominal, the partitions' parasitics, as the
clock-tree script reads it):

.. list-table::
   :header-rows: 1

   * - flavours of the two buffers
     - skew at SS, latest top register
     - at FF
   * - BUFx4_R, BUFx2_L (r27)
     - 28.7 ps, 382.9 ps
     - 34.4 ps, 246.9 ps
   * - BUFx4_R, BUFx2_SL
     - 32.6 ps, 378.8 ps
     - 35.7 ps, 245.5 ps
   * - BUFx4_L, BUFx2_L
     - 36.9 ps, 372.4 ps
     - 37.5 ps, 243.8 ps
   * - BUFx4_L, BUFx2_SL (r29)
     - 40.8 ps, 368.3 ps
     - 38.8 ps, 242.4 ps

The partition's padding costs hold buffers: with ``ring_clk`` 9.0 ps before ``ch_clk`` the
shift paths from the ring's shadow registers need more of them, and the partition holds 6,524
hold buffers, 2.76% of its cell area (r24: 1.94%), against the 7% limit. Its flow reads setup
+3.4 ps at SS (r24: +11.3), on a ``ch_clk`` path that the padding does not touch
(``u_skid.lnk_word[75]`` to its port).

r25's ECO stage stopped on r24's listed mends (``_44179_`` is not an AND2x2 in that netlist), and
ran again without them. The ECO stage now takes a list of mends only from ``LISTED_MENDS``; r24's list is kept as
``flow/mtc_top/mends_r24.tcl``, which ran in the ECO stage at commit c36ce5e.

The router's spot at the M5 straps beside column 2's bank 0 stopped r26 and r28 as it stopped
r21 (``runs/r21_r22_readout.rst``). It was not mended: whether a layout routes there still depends
on small changes of the netlist.

r29: the layout and its sign-off
--------------------------------

r29 is the layout of commit ec8969d in one build folder: the partition from ``make
views-channel gds-channel``, the top from ``make final-top layout-top THREADS=8``. The top's tree
and routing repeat r27's exactly (the same tree and routed DEF checksums); the ECO stage then
trims the two balance buffers after its repair rounds, and gives the hold mends. The first
ECO of this kind put the trims before the rounds; its second and third rounds were undone and
setup ended at -30.0 ps at func SS, so the trims now come after the rounds (c256d72).

The sign-off steps ran as ``scripts/signoff_all.sh`` runs them, with its judge against
``signoff/pending``, but one by one from the shell and not as one ``make signoff``: the
partition's sign-off and its own checks while the top was built, then the top's sign-off, with
the top's own checks beside it. The partition's steps ran on files that have not changed since.
The summary is ``runs/signoff/summary_r29.txt``.

The top's first sign-off (c256d72) failed slack alone, and was stopped after that check:

.. code-block:: text

   fail setup/func/SS: -0.000765 ns (at least 0), u_ring.g_col[3].g_bank[3].u_sram.u_mem/rd_out[66]
        to u_rdout.g_col[3].word[66]$_DFF_P_/D; 2 of 25385 endpoints miss, by 0.000802 ns in all

The other end was ``u_rdout.spare_pending`` to column 3, bank 0's ``write_late`` at -0.04 ps.
The flow had both met; as in r23, sign-off's wires read slower. ``flow/mtc_top/mends_r29.tcl``
(ec8969d) gives the first path's BUFx2_L, which drove 28.5 fF in 153 ps, a BUFx4f_L, and the
second path's launch flop its SLVT flavour. The flow's final timing then read hold +8.9 ps at
FF (+12.2 before) and the same setup.

The steps and what they printed (``runs/signoff/summary_r29.txt``; excerpts
``runs/signoff/mtc_channel_r29.txt`` and ``runs/signoff/mtc_top_r29.txt``):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - sign-off of ``mtc_channel``
     - ``SIGNOFF PASS mtc_channel: 27 passed``, setup +9.7 ps, hold +5.5 ps (1,163 s)
   * - sign-off of ``mtc_top``
     - ``SIGNOFF OPEN mtc_top (not signed off): 26 passed; open: equiv, rtl, sdc`` (1,531 s), open
       only by the ``tool:`` rows; setup 0 at func SS and TT (the borrowing latch), +70.5 ps at
       FF, hold +12.6, +9.9 and +6.2 ps; IR drop 1.04% on VDD and 1.17% on VSS; 223.7 mW on the
       workload at TT
   * - own checks
     - every one passes, ``clock_tree_top`` included, whose row has left ``signoff/pending``

The partition's sign-off ran twice. Its first run was given the build folder as an absolute path
(``-D build=/var/cache/...``), and sign-off then kept no checksum of the partition's GDS among
its inputs, since the file lies outside the project. The top's ``levels`` check found no run that
had judged that GDS (``no run of its own has judged this GDS``), and the top's power left the
partitions out (146.9 mW). Both runs were made again with ``-D build=build``, as ``make signoff``
gives it; the partition's verdict and figures came out the same.

Flat timing (``runs/reports/flat_timing_r29.txt``): func SS setup 0.0 ps (the borrowing latch),
TT +8.6, FF +84.4 ps; shift SS +691.6, TT +777.8, FF +828.2 ps; hold +14.9 (SS), +11.3 (TT) and
+5.6 ps (FF) in func and +20.9, +11.3, +5.6 ps in shift. The four-state reset checks, the scan
shift of both levels and both equivalence runs pass. Hold buffers: partition 2.76% and top 0.69%
of cell area; SLVT share: partition 17.36%, top 20.38%.

The clock figures at every corner are in ``runs/reports/clock_tree_mtc_top_r29.txt``: ``cap_clk``
skew 53.3 ps and ``ch_clkN`` 45.4 ps at SS, ``ring_clk`` 40.8 ps, the top's own ``ring_clk``
registers at 331.3 to 368.3 ps and the partitions' at 348.9 to 395.4 ps from the pin.

No release was made of r29: ``--release`` was not run on the partition, ``make handoff`` and the
view comparison were not run on it, and it was not built and signed off by one ``make signoff``
from a fresh clone.
