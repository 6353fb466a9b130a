r21 to r24: the readout's rate and the partition's status copy
===============================================================

Two faults of the RTL were found at the ports. First, a backlog drained below one beat a cycle
while the merge wrote at irregular spacing. Second, a partition served status reads from its
cleared copy right after a reset. Both were found by bench runs that were added for them and fail
on the RTL of release 1.1. Both levels were then laid out again.

The faults
----------

Readout. Each column of the ring starts a read at most every second cycle, which is exactly
the rate of two beats a line. A read that met a write to the same SRAM waited a cycle, and
nothing made that cycle up. The new run ``mtc_top:test=drain`` stores six backlogs of 378 to
787 lines with ``rd_ready`` low and drains them while one channel issues commands in 2 to 50
percent of cycles. On the RTL of 1.1 it counts 149 cycles without a beat at seed 12 (7 to 38 in
each round), 201 at seed 13 and 180 at seed 14. With no writes during the drain the same run
finds no gap. The fix (193b8c3) lets the read go first: a write that meets a read of its SRAM
is staged in the next cycle, in which the column has a read in flight and can't start another.
The merge reloads a column's word only every fourth cycle, so the word is still held. With the
fix the run finds 0 gaps at seeds 12 to 15. A probe of the same run with ``rd_ready`` random
(60 to 90 percent) also found no cycle with ``rd_ready`` high and no beat while the backlog
lasted, so no other place in the readout loses a read. That probe was not kept.

Status copy. A reset of either domain clears the ring side's copy of a partition's status, and
the node acknowledged reads of STATUS, DROPS, ADMITTED and the sequencer states before the
first snapshot after the reset had been copied. The partition's ``resets`` run now reads them
from the third ring edge after three ring resets and three partition resets. On the RTL of 1.1
it fails with 9 errors. After every ring reset ADMITTED 15:0 reads 0 and STATUS 0x0000, and
after every partition reset STATUS reads 0x0000. The fix adds ``copy_fresh``, which holds ack
clear until the first copy after the reset, as the top's node does.

The sign-off mutation run of the top on 193b8c3 then left the fix inside ``u_ch2`` disabled and
undetected, because a read after a ring reset reaches P2 only after its copy has been renewed.
The top's ``resets`` run now resets each partition alone and reads its status at the first ring
edge at which its node serves again. That run fails on the RTL of 1.1 at every partition and
passes on the fix. Of the top's mutants only one survives (``rtl/mtc_ring.sv``, the bank
compare of a repeated read stuck at 1). It reads all four SRAMs of the column and puts off a
write to another SRAM by a cycle, and no port shows the difference (``tb/README.rst``).

r21: 42 router violations
-------------------------

The first layout of 193b8c3 (``make ci-flow THREADS=8``) routed the partition clean. At the top
the router stopped at 42 violations after its two calls, 16 of them shorts, in one column at
x 351.4 um from y 205 to 245 um. That is the pair of M5 straps over P2's queue under the SRAM of
column 2, bank 0, and the router's own words were "more nets than tracks" at the straps' via
stacks. The ECO stage passes a database with violations on unchanged, so the final timing was
that of the route:

.. list-table::
   :header-rows: 1

   * - layout
     - global route before the route stage's repair: crowded spot, setup at SS
     - after the repair
     - router violations
     - final setup / hold at SS
   * - 1.1 flow rebuilt here (497b525)
     - 131% at (350.0, 224.6) um, 10,643 tracks over 115%; -117.2 ps (846 ends)
     - 132% at (348.8, 241.7) um; -50.2 ps
     - 0 (945 s)
     - 0.0 / +16.5 ps
   * - r21 (193b8c3)
     - 135% at (350.0, 222.3) um, 11,198 tracks; -184.7 ps (1,639 ends)
     - 133% at (192.7, 238.3) um; -87.4 ps
     - 42 (1,390 s)
     - -65.2 / -26.1 ps (no ECO)
   * - r22 (da99028)
     - 137% at (145.9, 222.3) um, 11,016 tracks; -237.3 ps
     - 136% at (192.7, 226.9) um; -38.9 ps
     - 0 (1,125 s)
     - 0.0 / +15.4 ps

The spot is the same one that release 1.1 routed clean at 131%. A 13 by 23 um window around it
held about 1,100 cells in both layouts, some 430 of them repair buffers, so r21 was not denser
there. What was tried on r21's routed database:

- A third router call with wires allowed off the tracks, which answers "more nets than tracks",
  also ended at 42.
- The ECO on that database: extraction refuses it ("31 faults of the layout; no parasitics are
  kept"), since the shorts join nets.
- A second build of the same inputs in another folder repeated r21's global-route figures to the
  digit, so the flow repeats exactly.

r22: the late write's address from write_line
---------------------------------------------

The late write goes in the cycle after the one it was staged for, when ``write_line`` holds
exactly that cycle's ``line_next``. The 32 ``late_addr`` registers of 193b8c3 were a copy of a
register already there, and da99028 takes them out. Behaviour at the ports is the same (all 12
top runs pass). With that netlist global routing's worst spot moves elsewhere (under the SRAMs of column 1),
and the router ends with 0 violations in one call. The ECO started from -10.8 ps setup and
-10.0 ps hold at SS (-33.1 ps hold in shift) and added 1,155 cells. The flow ended at setup 0.0
(func SS, the lockup latch that borrows), +86.1 (TT) and +131.5 ps (FF), and hold +15.4, +15.1
and +12.6 ps.

The commit message of da99028 compares r22's -38.9 ps after the repair with r21's -184.7 ps
before it. After the repair r21 read -87.4 ps, as in the table.

The spot itself was not mended. It sits at 131 to 135% in every layout of this floorplan, and
whether the router closes it depends on small changes of the netlist, which r21 shows. A later
change of the ring, the ingress queues or their repair can meet it again. The next step would be
fewer cells under the straps there, or a lower density in P2's queue region.

r23: the first make signoff, and the ends that sign-off reads lower
--------------------------------------------------------------------

``make signoff THREADS=8`` from a fresh clone of eae5e4a (r22's RTL and flow) started at 18:07
on 2026-12-26 and rebuilt r22's layout exactly (final DEF checksum ``6534b737022762ee``). The
partition gave ``SIGNOFF PASS mtc_channel: 27 passed``. The top gave ``SIGNOFF FAIL mtc_top (not
signed off): 25 passed; failed: slack; open: equiv, rtl, sdc``, with these lines of its slack
check:

.. code-block:: text

   fail setup/func/SS: -0.000673 ns (at least 0), u_rdout.ready$_DFF_P_/QN to
        u_ring.g_col[3].g_bank[0].stage_addr[7]$_DFF_P_/D; 1 of 25385 endpoints miss
   fail hold/func/FF: -0.000449 ns (at least 0), g_ingress[1].u_ingress.in_ts[39]$_DFF_P_/QN
        to g_ingress[1].u_ingress.in_ts[8]$_DFF_P_/SI; 1 of 25265 endpoints miss
   fail hold/shift/FF: the same scan hop

The excerpts are ``runs/signoff/mtc_channel_r23.txt`` and ``runs/signoff/mtc_top_r23.txt``. The
run was stopped during the own checks, since the layout was to change. The flow's own
timing of the same database, with the same constraints, reads the setup end at +20.2 ps and the
scan hop at +15.0 ps. The gap lies in the wires. Sign-off's extraction gives the net of
``load_slew26516`` on the setup path 8.05 fF against the flow's 6.53 fF, and each long-wire
stage of that path comes out 7 to 10% slower. The kit's via resistances were already on the
cut layers in the flow, so they are not the cause (a trial extraction with them set again gave
the same SPEF). The cause was not found.

The fix is a listed mend in the ECO stage (26e4e20, ``flow/mtc_top/signoff_mends.tcl``). The
last two gates of the setup path take a larger cell (AND2x2 to AND2x4, AO332x1 to AO332x2), the
scan hop's SI pin gets a delay cell, and the touched nets are routed again with the stage's hold
mends. On r22's routed database that gave 0 router violations (1,156 cells added, 45 resized),
and ``signoff run --only slack`` then passed 36 of 36 items (setup 0 at the borrowing latch, hold
+3.2 ps). The mend names instances of this netlist, and the stage stops when a listed name is not
there as written.

r24: make signoff of c36ce5e
----------------------------

A second ``make signoff THREADS=8`` ran from a fresh clone of c36ce5e into an empty build folder,
from 19:52 on 2026-12-26, with nothing else on the machine. The top's final DEF has checksum
``359a644a02c16c3c``, the same as the trial of the listed mends on r22's database. The summary is
``runs/signoff/summary_r24.txt`` and the excerpts are ``runs/signoff/mtc_channel_r24.txt`` and
``runs/signoff/mtc_top_r24.txt``.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - build of the partition, of the top
     - 507 s, 1,210 s, both exit 0; the top's router 0 violations
   * - sign-off of ``mtc_channel``
     - ``SIGNOFF PASS mtc_channel: 27 passed`` (1,199 s), setup +20.9 ps, hold +6.0 ps
   * - sign-off of ``mtc_top``
     - ``SIGNOFF OPEN mtc_top (not signed off): 26 passed; open: equiv, rtl, sdc`` (1,458 s),
       open only by the ``tool:`` rows
   * - own checks
     - every one passes but ``clock_tree_top``, which was not listed when the run started

The top's sign-off figures: setup at func SS 0 (``u_rdout.rd_data[53]`` into the borrowing
latch ``lockup_top_5_10``), TT +63.6, FF +121.3 ps; shift SS +674.6, TT +762.5, FF +814.5 ps;
hold +15.5 (SS), +12.8 (TT) and +3.2 ps (FF) in both modes. IR drop 0.85% on VDD and 1.18% on
VSS against 2%, and 226 mW on the workload at TT. The mutation run caught every mutant but the
ring's one that no port can show. The bench figures include ``drain_gap_cycles`` 0 and
``drain_cycles_per_line`` 2.

``clock_tree_top`` fails on ``ring_clk`` skew: 81.0 ps at SS, 73.7 at TT and 73.6 at FF against
60 (release 1.1: 46.8, 39.8, 40.6). The partitions' ``ring_clk`` registers now lie 425.3 ps from
the pins at SS (399.5 in 1.1), and the top's own within 365.1 ps (375.0). The partition laid out
again has its ``ring_clk`` insertion 7 ps later (249.1 against 242.0 ps), and the rest of the
shift comes from the top's tree stage, whose cause was not read. The miss now stands in
``signoff/pending``. Flat timing (``runs/reports/flat_timing_r24.txt``) meets every corner of both
modes: setup 0.0 ps at func SS (the borrowing latch), hold at least +6.2 ps (FF). The four-state
reset checks, the scan shift of both levels and both equivalence runs pass. The summary ended
``SIGNOFF SUMMARY FAIL: 1 steps with a miss that signoff/pending does not list``, which is
``clock_tree_top``, listed since. Hold buffers: partition 1.94% and top 0.81% of cell area (crossings 0.38%,
SRAM pins 0.00%, scan 0.20%, other 0.23%). SLVT share: partition 16.65%, top 24.10%.

No release was made of r24. It fixes the two RTL faults, but it reopens the ``ring_clk`` skew
that release 1.1 had closed, and the top is still not signed off.
