Top r18: the SRAM read pairs ordered and a whole global route after the repair
==============================================================================

r17 did not route clean: the router stopped under the mouths of the outer SRAM pin channels of
the groups right of the center (x 340 to 365 um) and, less, at x 141 um (record of r16 and r17).
This round found two causes, one in the route stage and one in the floorplan, and fixed both.
Every trial below starts from n's tree stage (RTL of 7c0606b) unless it says otherwise, and
runs with 7 threads.

The commits this record names (132c701 to d5f2a13, the sign-off runs at 1e28305, 3cc60b9 and
5fbe32c) were made on a machine that was replaced before they landed, and none of them is in the
history. Their content landed unchanged as four commits: d59f703 (the ECO hook), 47204d5 (the
top's flow: the flow of d5f2a13), 509f25b (the preset crossing of 3cc60b9's sign-off
configuration) and 67b587c (this record and the reports). The intermediate states, such as the
flow of 4454d3f with the router down to M1, are not held by any landed commit. r19's layout is
the one that 47204d5 and 509f25b build: the fresh-clone build of 67b587c repeated its route and
ECO (0 router violations, 588 hold mends), as the release record shows.

The global route after the setup repair
---------------------------------------

The route stage repaired setup on the global routes and then routed again incrementally. On
m's and n's trees that second route ended with two to three times the crowded tracks of the
first (m: 11,711 before the repair and 31,330 after; n: 12,960 and 28,375), and the router
stopped near 2,000 violations. The incremental route reported "0 nets" to reroute and an
overflow of about 30,000, and then rerouted only the nets around that overflow. Trials on m's
tree, each to the global route after the repair:

.. list-table::
   :header-rows: 1

   * - trial
     - repair
     - route after it
     - tracks over 115%
     - func SS setup at global route
   * - as committed (m)
     - tool defaults
     - incremental
     - 31,330
     - -130.6
   * - G2
     - tool defaults
     - whole new route
     - 10,679
     - -20.2
   * - G3
     - changes to a few cells at a time
     - incremental
     - 62,689
     - -188.8
   * - G4
     - changes to a few cells at a time
     - whole new route
     - 16,056
     - -81.0

The route stage now routes the whole design again after the repair (commit 132c701). On n's tree
that gave 12,540 tracks over 115% and -50.5 ps at func SS, and the router ended at 506
violations after its first call, against 2,647 before; the second call gained nothing and the
first call's layout was kept. The repair of slew, capacitance and length left the route stage:
there the tool took it back every time for want of room in the rows, after 12 to 17 minutes.

The read select of the SRAM groups
----------------------------------

Most of the horizontal M6 wire in the strip under the group 2 mouths (x 290 to 372 um, y 202.5
to 226.8 um, on l's routed layout) belongs to nets driven by combinational cells through
repeaters; traced to their loads, these are the heads' selects (``u_head.held``, ``key_pop``,
``key_hold``), the queue entries and the SRAM read select. Synthesis builds each group's read
select, ``col_word[c] = rdata[read_bank[c]]``, as a chain for every bit: an AO32 takes banks 0
and 1, and an AO221 takes banks 2 and 3 and the AO32's output and drives the line buffer (the
same in all 512 bits). The SRAMs stood in name order, banks 0 and 1 at the west channel of each
group. Left of the center that channel is the outer one, so the word flows inward; right of it
the chain starts at the inner channel, runs out to the outer one (x 357 and x 448 um) and comes
back, so the strip under the outer mouth carried 256 read nets of the group where 128 would do.

The floorplan now reads the chain from the netlist and stands the pair that enters it first at
the outer channel (commit 730def1); in r18 banks 2 and 3 of groups 2 and 3 stand at the inner
channel. The floorplan check's orientation rule (FN N FN N by position) still holds.

The place-and-route tool's routability trial (a first detailed route of a copy of the tree
stage, without timing) judged the change before any routing:

.. list-table::
   :header-rows: 1

   * - tree stage
     - violations of the first detailed route
     - a net where they lie
     - worst gcell demand
     - tracks over 115%
     - worst spot
   * - n (name order)
     - 54,915
     - 4.9
     - 140%
     - 13,359
     - 1,499 violations at (351.1, 214.3) um
   * - X1 (pairs ordered)
     - 50,213
     - 3.8
     - 129%
     - 10,018
     - 882 violations at (351.1, 214.3) um

The tool's own guide reads under 4 a net as a die that mostly closes. X1 then went through the
route stage of 132c701: 10,675 tracks over 115% on the first global route and 10,019 after the
repair (which resized 17,584 cells for 828 failing ends), and the router reached 0 violations in
its first call, in about 15 minutes.

Trials that did not help
------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - W1
     - the storage of P1's and P2's queues (entries and their state) in the center column above
       the merge, each queue's receive register and the partition's copies left at its pins, so
       that only the receive register's word crosses the band
     - first global route 58,586 tracks over 115% and 7,763 gcell edges short, 237% at (289.6,
       231.4) um, vertical crowding along the column above the storage; func SS -305.2 ps
   * - W2
     - W1 for all four queues
     - 249,187 tracks over 115%, 63,677 edges short
   * - spreading
     - on l's routed layout (345 violations): the 351 cells within 1 um of a violation padded by
       two sites each side and placed again (167 moved), their nets and the violations' nets
       (668) torn up and routed again
     - 4,075 violations
   * - last-marker cure
     - on l's routed layout: the place-and-route tool's cure of the router's last markers, run
       twelve times
     - 345 to 323 after the first run, no gain after it

The storage trials show that the center column has no room for the queues' wiring on top of the
merge, the ring control and the repeaters that already cross it; the strip under the mouths was
not short of cells but of tracks for the read words and the heads' words.

The ECO stage on a clean route
------------------------------

X1's routed layout was the first of r17 or r18 that the ECO stage took on (it passes a layout
with router violations on unchanged). Extracted before any change: func SS setup -40.2 ps (TNS
-97.7), hold -23.2 (SS), -18.8 (TT), -18.1 (FF) in func and -36.6 ps at FF in shift.

.. list-table::
   :header-rows: 1

   * - trial
     - ECO stage
     - the stage's own figures after it
     - sign-off ``--only slack,clocks,electrical``
   * - X1, three rounds (flow of 730def1)
     - 127 cells added, 12 resized; 0 router violations
     - setup SS -17.4 ps, hold FF -10.0 ps
     - setup func SS -17.8 ps on ``g_ingress[2].u_ingress.ts[63]`` to ``u_ch2/ts[63]`` (2 ends);
       hold -2.1 (SS), -10.9 (TT), -16.5 ps (FF, 7 ends; ``rd_ready`` to ``u_rdout.ready`` and
       six scan hops); slew 2 pins on ``scan_en``'s nets (``u_rdout.u_spare_gate.icg/SE`` 0.3547
       ns against 0.32); clocks pass
   * - X1, six rounds, ``scan_en`` free
     - rounds 5 and 6 taken back; setup still -17.4, hold -10.0 ps
     - not run
   * - X1 with the ECO of 4454d3f (f97b6aa with the delay cells named ``hold_mend``)
     - nine flops that launch setup misses to SLVT (the timestamp copy among them), six rounds
       (setup met from the second, hold +4.8 ps after the sixth), then a delay cell in front of
       each of 585 ends under 15 ps of hold slack; 720 cells added, 22 resized, 0 router
       violations
     - setup SS 0.0, TT +49.0, FF +111.3 ps; hold at least +12.2 ps (FF)
     - every timing and electrical item passes (setup, hold, slew, capacitance, at every corner
       in both modes); the only failures are the pending rows that no longer fail

Why the rounds stop short: each round's own short route ends with thousands of violations
(4,867 violations after its fourth pass in X1's first round), and the tool takes back every change near them,
so ends in the crowded strip keep their misses. ``rd_ready`` to ``u_rdout.ready`` misses hold
because the register's clock arrives 29 ps after the domain's mean arrival at FF, against which
the port's minimum delay of 0 counts; its setup slack from the same port is +270 ps, so a delay
cell costs nothing. The copy ``ts[63]`` stands 8 um from its pin but drives it through five
buffers shared with the counter's own logic; its clock-to-output in the SLVT flavour gained
16.3 ps.

The gap between the ECO's extraction and sign-off's reached 6.8 ps on the worst hold end (FF),
so the last step gives a delay cell to every end under 15 ps (the margin of 5 and 10 for the
gap).

r18: the committed flow
-----------------------

``make`` rebuilt the top from floorplan to GDS on commits 132c701 to 4454d3f (the flow files
changed since X1 only in comments and in the names of the delay cells), and repeated X1 step for
step: 10,675 tracks over 115% on the first global route (func SS -153.6 ps, TNS -26.1 ns), a
setup repair of 828 ends that resized 17,584 cells, 10,019 tracks after the new global route
(-116.9 ps, TNS -3.7 ns), and 0 router violations after the first call (route stage 695 s on 7
threads). The ECO stage (279 s): nine flops to SLVT, six rounds, 585 delay cells, 720 cells
added in all, 22 resized, 8 moved, 0 router violations.

.. list-table:: the flow's final timing, one session for each mode and corner (ps)
   :header-rows: 1

   * - scene
     - setup
     - hold
   * - func SS
     - 0.0
     - +15.1
   * - func TT
     - +49.0
     - +15.0
   * - func FF
     - +111.3
     - +13.2
   * - shift SS
     - +677.4
     - +15.1
   * - shift TT
     - +762.5
     - +15.0
   * - shift FF
     - +812.5
     - +13.2

``make hold-report-top`` on this layout: 768 hold buffers, 48.86 um2, 0.54% of the cell area
(crossings 0.21%, scan 0.27%, other 0.06%, SRAM 0), against 7.27% on r15; SLVT share 26.64% of
58,942 logic instances.

Sign-off of r18
---------------

A first whole run (at commit 1e28305) failed crossings: the counters' registered carry flags,
``u_tsgen.low_wraps`` and the copies' ``ts_low_wraps`` and ``ts_mid_full``, load from the preset
on the same synchronized request as the counts, but the preset's qualified crossing named only
the counts (176 unlisted crossings from ``u_regs.g_shadow[*].preset_word``). It was stopped
after 11 minutes, by then with slack, electrical and the other items up to rtl as in the second
run; the flags joined the entry (commit 3cc60b9, ``signoff --only crossings`` passed 10 of 10 items).

The whole recorded run then ran at commit 3cc60b9 with nothing else on the machine, 30 minutes
(``runs/signoff/mtc_top_r18.txt``): **SIGNOFF OPEN mtc_top (not signed off): 25 passed; open:
equiv, rtl, drc, sdc**. Every open item is a row of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - item
     - r18 at sign-off
   * - setup, func
     - SS 0 ps (``u_rdout.rd_data[119]`` into ``lockup_top_10_20``, a latch that borrows), TT
       +41.2, FF +102.7 ps
   * - hold, func and shift
     - SS +8.7, TT +8.5 ps (``u_ch2/lnk_word[72]`` into ``g_ingress[2].u_ingress.in_word[72]``),
       FF +6.7 ps (a scan hop inside P1's queue)
   * - clocks
     - pass; port skew of ``cap_clk`` 12.3 ps at SS against 35.7, clock slew at most 46.2 ps
   * - IR drop, power
     - VDD 1.12%, VSS 1.01% (at most 2%); 224.8 mW on the workload at TT
   * - drc
     - one marker, V0.M1.AUX.3 at (282.57, 222.88) um, inside OR2x2 ``_56292_`` (R180) in ring
       column 2's staging region: the rule wants M1 exactly as wide as a V0 under it, and the
       M1 there is wider, most likely where the router's access to the pin lands on the cell's
       M1 over a V0. r15 had one such marker elsewhere.
   * - sdc (``tool:``)
     - "ring_in_data[0], ring_in_data[10], ring_in_data[11] and 14 more: [0.04463, 4.045] ns
       against the mean clock arrival at SS (min at most 0, max at least 4); tap0_sc0_cmd[0] ...":
       the ports wired into a partition, read against the top's own mean arrival; the row's cause
       is still what sign-off prints
   * - equiv, rtl (``tool:``)
     - "16 of 3184 macro inputs differ from the synthesised netlist: u_ch2/scan_in[0] ..." and
       the same against the RTL: P2's scan inputs, which the top's stitch rewires; the rows'
       cause is still what sign-off prints

The drc marker
--------------

In the GDS around the marker, the V0 at (282.564, 222.876) to (282.582, 222.894) um lies under
two M1 pieces of the router (each 18 nm wide, from 282.564 to 282.582 um, under two V1 vias of
the same cell's pins at y 222.83 and 222.94 um) and under the cell's own M1, whose polygon
reaches 5 nm further west (to 282.559 um). Together they make the M1 over the V0 wider than the
via, which the rule forbids; the router lands its pin access on the cell's M1 right over a V0.

Attempt 1 (trial Y1): the route stage, the ECO's rounds and its last step with the router's vias
kept inside the M1 pins (``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``), from r18's
tree. The router stopped at 53 violations after its first call and 29 after its second, 25 of
them at the mouth at x 357 um (9 M6 shorts), so the option costs the route its closure and is
not used.

Attempt 2 (trial Y2): the router's lowest layer M2 (it had been M1) in the route stage, the
ECO's rounds and its last step, from r18's tree. The router reached 0 violations in its first
call (about 25 minutes); the ECO swapped 11 flops, met setup in its second round and hold at
+5.0 ps in its third, and gave 589 ends a delay cell, with 0 router violations. Sign-off
``--only drc,slack,clocks,electrical`` on it: drc passed every rule (only the pending row,
which no longer failed, made it fail), clocks and electrical passed, and setup missed by 1.5 ps
at func SS on one end, ``g_ingress[2].u_ingress.ts[30]`` into ``u_ch2/ts[30]``, where the ECO's
rounds had ended at 0.000 ps. The flow now routes from M2 up and its ECO rounds aim 5 ps past
setup (commits d978ece and d5f2a13); that layout is r19 below.

r19: from M2 up, and its sign-off
---------------------------------

``make`` rebuilt the top from r18's tree with the flow of d5f2a13: the route stage repeated Y2
step for step (0 router violations after the first call). The ECO stage swapped 11 flops to
SLVT, kept its first round (setup 0.000 under the 5 ps aim, hold +5.0 ps) and took back the
second for too little gain, then gave 588 ends a delay cell; 730 cells added, 37 resized, 27
moved, 0 router violations. ``make hold-report-top``: 777 hold buffers, 0.55% of the cell area
(crossings 0.21%, scan 0.26%, other 0.07%); SLVT 26.64% of 58,952 logic instances.

The whole recorded sign-off ran at commit 5fbe32c with nothing else on the machine, 27 minutes
(``runs/signoff/mtc_top_r19.txt``): **SIGNOFF OPEN mtc_top (not signed off): 26 passed; open:
equiv, rtl, sdc**, each open only by its ``tool:`` row. drc passed all three items.

.. list-table::
   :header-rows: 1

   * - item
     - r19 at sign-off
   * - setup, func
     - SS 0 ps (``u_rdout.rd_data[119]`` into ``lockup_top_10_20``, a latch that borrows), TT
       +4.8 ps (``u_rdout.rd_data[2]`` into ``lockup_top_5_10``), FF +75.1 ps
   * - hold, func and shift
     - SS +4.7, TT +5.0 ps (``u_ch2/lnk_word[53]`` into ``g_ingress[2].u_ingress.in_word[53]``),
       FF +4.0 ps (a scan hop inside P1's queue)
   * - clocks
     - pass; port skew of ``cap_clk`` 17.4 ps at SS against 35.7, clock slew at most 45.3 ps
   * - IR drop, power
     - VDD 1.10%, VSS 1.02% (at most 2%); 224.9 mW on the workload at TT
   * - drc, routing, lvs
     - pass
   * - sdc (``tool:``)
     - "ring_in_data[0], ring_in_data[10], ring_in_data[11] and 14 more: [0.04389, 4.044] ns
       against the mean clock arrival at SS (min at most 0, max at least 4); tap0_sc0_cmd[0] ..."
   * - equiv, rtl (``tool:``)
     - "16 of 3184 macro inputs differ from the synthesised netlist: u_ch2/scan_in[0] ..." and
       the same against the RTL

``make clock-tree-top`` and ``make flat-timing`` were started side by side on r19 and raced on a
stamp file of the shared build folder, which stopped the first; the clock-tree script then ran
by itself for func mode, and flat timing for func mode only. The three steps of ``make
compare-views`` ran one by one (func SS): 101 of 3,520 pin checks differ by more than 10 ps or
are timed on one side only, the largest gap 247.8 ps on P1's scan outputs (setup slack 611 ps by
the view against 859 ps flat); the worst checks into and out of the partitions agree within 0.3
ps. The differing pins have not been read one by one yet. Flat timing in func mode on r19: SS setup
0.0 ps and hold +15.2, TT +30.7 / +9.0, FF +97.6 / +3.8; the clock-tree script in func mode:
``cap_clk`` skew 54.9 ps and insertion 353.6 ps at SS, ``ring_clk`` skew 80.3 ps at SS, 62.2 at
TT and 55.2 at FF against 60 (``runs/reports/flat_timing_r19.txt``,
``clock_tree_mtc_top_r19.txt``).
