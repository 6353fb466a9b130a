r15 signed off as a baseline, the partition r16 and the top r17
===============================================================

This round started from the routed top r15, whose figures so far came from the flow's own
reports. We ran the whole sign-off on it first, with flat timing beside it, read the paths, and
then rebuilt both levels: the partition with shorter trees (r16) and the top with the readout
beat, the clock trees and the hold repair built as the plan now says (r17).

Baseline: sign-off and flat timing of r15
-----------------------------------------

The whole sign-off ran on r15 from a clean work tree of commit cba85b9 with the partition r14's
views (77 minutes at ``-j 4``, 76 of them in drc; excerpt in ``runs/signoff/mtc_top_r15.txt``).
A first attempt was stopped by the kernel for lack of memory while two other sessions of the top
were loaded. It ended SIGNOFF FAIL:

.. code-block:: text

   FAIL  crossings  fail reset/cap_rst_n: ... stage 1 of 2 (u_cap_rst_ring_sync.stage[0]) must feed
                    one flip-flop of its own clock and nothing else, and feeds lockup_top_14_29, ...
   FAIL  slack      fail setup/func/SS: -0.063283 ns (at least 0), u_ch2/lnk_ts[62] to
                    g_ingress[2].u_ingress.in_ts[62]$_DFF_P_/D; 146 of 25319 endpoints miss, by 2.039 ns in all
   OPEN  electrical fail slew/func/SS: 1 pins over; worst u_ring.write_line[6]$_DFF_P_/SI 0.3313 ns (at most 0.32)
   FAIL  drc        fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (240.63, 265.00)
   FAIL  levels     fail mtc_channel: no run of its own has judged this GDS

Hold passed at every corner in both modes (SS +12.4, TT +6.4, FF +2.5 ps), and so did the
output setup of ``xtrig*_out`` (+3.7 ps), so those three pending rows went. The ``levels`` miss
came from the partition's GDS, which the merge had written again that morning. The ``tool:``
rows were tried again and each still shows its cause in this run's own lines: ``equiv`` and
``rtl`` read the 16 rewired scan inputs of P2 as differing macro inputs (``16 of 3184 macro inputs
differ ... u_ch2/scan_in[0] ...``), and ``sdc`` reads the ports wired into a partition against the
top's own mean arrival (``tap0_sc0_cmd[0] ... [0.2585, 0.5785] ns against the mean clock arrival
at SS``).

The 146 ends that miss setup at SS fall into four classes, and the readout beat is not among
them:

.. list-table::
   :header-rows: 1

   * - class
     - worst at sign-off, SS (ps)
     - cause read from the path
   * - link ``u_ch2/lnk_ts[62]`` into the receive register
     - -63.3
     - 12 hold buffers (about 480 ps) on a bit whose hold slack is +349 ps with them
   * - timestamp counter ``u_tsgen.ts[23]`` to ``ts[62]``
     - -57.9
     - a 64-bit increment 15 levels deep, launched 88 ps after its capture on the tree
   * - falling-edge word register to SRAM ``wd_in``
     - -46.1
     - an x1 scan flop driving two macros (169 ps to its output) and four repeaters
   * - copies into P2 (``g_ingress[2].u_ingress.ts``)
     - -12.8
     - the same counter's copy

Flat timing of r15 (``make flat-timing``, this round) agrees: func SS setup -75.9 ps on the
counter and -66.9 ps on the link, hold +12.9 ps; func TT +42.0 / +6.8 ps; shift SS +669.2 /
+16.3 ps, TT +758.2 / +9.6 ps and FF +809.8 / +4.4 ps. The run of func FF was stopped for
memory and not repeated on r15.

Two timings of one database (DR-46)
-----------------------------------

r15's finish stage read hold -22.5 ps at SS where the extraction before the ECO stage read
+12.9 ps. The SPEF files of the two stages are identical byte for byte. We replayed the finish
stage's sequence on the same database three times, with and without the fillers, the database
and netlist writes, the abstract and the constraint writes, and each replay read +12.9 ps,
as do sign-off (+12.4 ps) and flat timing (+12.9 ps). So the -22.5 ps came from the finish
stage's session alone and could not be reproduced. The multi-corner session warns that cells
found in several corners' libraries take their delays from the last library read outside a
scene that names it, which is the likeliest way for such a session to misread a corner, but we
did not prove that. Sign-off reads one mode and corner a session with that corner's libraries
alone, so the final slack now comes from six such sessions (``flow/mtc_top/scene_timing.tcl``);
one of them on r15 read func SS -76.0 / +12.9 ps. Every stage also reads the functional
constraints as sign-off does, with ``scan_en`` held.

Hold buffers of r15 (DR-47)
---------------------------

``make hold-breakdown-top`` times the final layout flat in four scenes and joins each chain of
hold buffers with its worst path and the stage that put it in
(``runs/reports/hold_breakdown_mtc_top_r15.txt``). Of 7,982 buffers (7.27%), the clock-tree
stage put in 1,814 and the route stage 6,168; the delay cells were barred, so every one is a
BUFx2 or BUFx4.

.. list-table::
   :header-rows: 1

   * - group
     - buffers
     - share
     - median slack without the chain (ps)
     - cause
   * - links ``ch_clkN`` to ``cap_clk`` into the ingress
     - 4,212
     - 3.87%
     - +4 to +10
     - repaired on global-route estimates that put ``cap_clk`` late at the partitions' edges,
       over-fixed by about 50 ps there and by 20 to 50 ps more once extracted
   * - status copies and synchronizers, ``cap_clk`` to ``ring_clk`` in shift
     - 1,009
     - 1.0%
     - -76 in the flow, none at sign-off
     - the flow freed ``scan_en`` in the shift scenes too, where sign-off holds it high and
       these D pins have no check
   * - taps and other inputs into the partitions
     - 1,202
     - 1.0%
     - +42
     - the nets were meant to get no cell at the top, but the rule no longer found them once
       the port buffers stood in them
   * - ``cap_clk`` to ``cap_clk``
     - 1,300
     - 1.1%
     - +26
     - single buffers on scan hops and local paths

The fixes went to their causes: no hold repair on the tree stage's estimates nor on global
routes, only on extracted wires in the ECO stage, with the delay cells allowed; ``scan_en`` held
in every scene; the straight nets found through the port buffer.

Readout beat (DR-45, attempt 2)
-------------------------------

The plan's path was built: eight registered copies of ``half`` for groups of 32 bits, the line
buffer at the north mouth of the channel between P1 and P2, the channel widened to 10.224 um
from the side margins, and buffers that the placer or repair add outside their driver's region
freed from it. Five trial placements against r14's views:

.. list-table::
   :header-rows: 1

   * - step
     - change
     - result at placement, SS
   * - r15
     - (none)
     - beat -164.3; pick and pop +6.7
   * - 1
     - copies, 10.224 um channel
     - beat +80.7; readout stage to line buffer -27.1 (column 3's gate enable left at column 3)
   * - 2
     - read pointers with each column's staging registers
     - readout stage to line buffer +64.4; beat -119.6 (a repeater pulled back to the mouth)
   * - 3
     - every added buffer out of the regions
     - beat +111.5; ``spare_pending`` to ``rd_data`` -52.3 through ``send``
   * - 4
     - ``offer`` formed from ``beat_ready``
     - beat +72.0; pick and pop -28.3
   * - 5
     - only buffers outside their region freed
     - beat +61.5; every class +34.6 or better; no global-route overflow

Where the beat's time goes at placement (ps, with the 5% derate):

.. list-table::
   :header-rows: 1

   * - part
     - r15
     - step 5
   * - clock to output
     - 62.3
     - 57.5
   * - ``half`` fan-out
     - 117.8
     - 86.9
   * - select
     - 29.9
     - 16.7
   * - down the channel (cells, wire)
     - 453.9 (263.7, 190.2), about 490 um with a 135 um trip back up
     - 271.3 (239.3, 32.0), seven stretches of 33 to 44 um
   * - buffers at the mouth
     - (none)
     - 95.5
   * - entry select
     - 160.5
     - 76.3

The scan hop from the falling-edge flops beside the SRAMs to the rising ones then ran from the
band's top to the strip (-82.6 ps on ``u_rdout.rd_data*/SI``), and setup repair stopped there;
each scan segment now starts at its end nearer the flop before it. Per-net layer ranges for the
beat (M5 and M7) were tried and made it worse (+50.1 ps at placement, -28.2 ps on global routes),
so they are not used.

Partition r16: trees to their share
-----------------------------------

SLVT tree cells shorten both trees, and ``ring_clk`` is still padded to ``ch_clk``'s arrival,
because the shift paths from the ring's shadows into some 4,000 live registers would otherwise
need hold buffers. Measured after the tree on the same placement:

.. list-table::
   :header-rows: 1

   * - tree
     - ``ring_clk`` against ``ch_clk`` at SS
     - hold share
   * - LVT, no padding
     - 78 ps early
     - 5.96%
   * - SLVT, no padding
     - 55 ps early
     - 4.67%
   * - SLVT, padded to level (chosen)
     - level
     - 0.53%

The route stage now extracts exactly and reads the constraints again before its last repair;
without it the partition passed at route (+9.9 ps) and missed at the finish (-6.7 ps).

.. list-table::
   :header-rows: 1

   * - figure, SS
     - r14
     - r16
   * - ``ch_clk`` insertion / skew
     - 312.3 / 46.0 ps
     - 262.3 / 44.1 ps
   * - ``ring_clk`` insertion / skew
     - 319.8 / 20.1 ps
     - 242.0 / 18.7 ps (mean 216.8 ps)
   * - finish stage setup / hold (worst scene)
     - +10.3 / +4.4 ps
     - +0.5 / +3.8 ps
   * - hold buffers
     - 1.98%
     - 1.57%

The whole recorded sign-off of r16 passed (``runs/signoff/mtc_channel_r16.txt``, 47 minutes at
``-j 4``): SIGNOFF PASS, 27 checks, setup +24.3 ps and hold +3.8 ps. The flow's own finish
stage is the more pessimistic of the two on the link outputs (+0.5 ps).

Top r17
-------

r17 takes r16's views and every change above: the counter split at bit 16 (a4ef0b1), the eight
copies of ``half`` (7c5ae11), the SRAM clock buffers beside their bank's leaf, larger LVT
tree cells (BUFx8 to BUFx24), channel clock balance buffers made legal before they are timed,
the top's ``ring_clk`` registers capped at 370 ps, and hold repaired only on extracted wires.

Placement (``classes_ss.rpt``, SS with estimated wires): every class positive, the beat +70.5 ps
(r15 -164.3), pick and pop +33.3, write bus +77.2, ``rd_ready`` +36.8; global route of the
placement without overflow. After the tree, by the stage's estimate at SS: ``cap_clk`` latency
306.0 to 339.8 ps, the top's ``ring_clk`` registers 368.2 ps against the partitions' 409.9 ps,
and the SRAM clock pins 0.6 to 92.2 ps after their banks' input registers. With the buffer fed
one level further up where that came nearer, a trial placed 14 of 16 SRAMs within 21 ps of their
registers (the other two 51 and 60 ps), which the next run takes.

The first three attempts did not route:

.. list-table::
   :header-rows: 1

   * - attempt
     - difference
     - result
   * - a
     - scan flops free to size (6,314 upsized at placement), hold repaired on global routes too
     - global route -168.0 ps at SS before repair and -215.4 after; 82,454 tracks over 115%;
       64,299 router violations, most at y 200 to 225 um between x 125 and 375 um, the strip
       between the partitions and the SRAM row
   * - b
     - flops kept at their size, hold only in the ECO stage
     - global routing overflowed in the pin channel between ``u_ring.g_col[2].g_bank[0]`` and
       ``g_bank[1]`` (2,609 nets against 2,949 tracks)
   * - b, r15's scripts
     - the same RTL and views with r15's floorplan and flow
     - the same overflow in the same pin channel, so neither this round's floorplan nor its
       flow is the cause; the placement has about 5,000 more cells than r15's, from repair
       against the new views
   * - c
     - SRAM pin channels 12 um (was 10)
     - global route passes (17,531 tracks over 115%, no short edge), -207.2 ps at SS on
       global-route estimates against 0.0 after the tree

Two runs of c went on side by side, one with setup repair on the global routes (func SS -207.2
ps before it, -120.6 ps after, on global-route estimates) and one without it, which leaves setup
as well as hold to the ECO stage. The second stopped with 1,066 router violations. The first was
stopped by hand at 190 violations after 24 passes, still falling, because the route stage then
bounded the router at 30 iterations.

Routing r17: attempts d to l
----------------------------

Every attempt starts from the same tree (the stage's database of c) unless it says otherwise.
The router stops early when its count no longer falls fast enough to reach zero, and says so
(DRT-9910 with its reason).

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - global route after the setup repair
     - router
   * - d
     - router bound back to its default 64 iterations (r15 needed 46 passes); the tool's noise
       cures off in the route stage (its ``repair_design`` had spent 805 s on them and then taken
       the repair back for want of room)
     - the setup repair took 8,469 buffers out and put 3,629 in (-20.6 ps at SS by its own
       reckoning); 38,693 tracks over 115%
     - stopped at 3,625 after 10 passes, nearly all at the mouths of the four inner SRAM pin
       channels (x 140 to 150, 180 to 200, 290 to 310, 340 to 355 um; y 210 to 230 um), where it
       reports more nets than tracks
   * - e
     - d with hold repaired on the global routes (3,797 buffers, delay cells allowed)
     - as d
     - stopped at 3,173
   * - f
     - d with the placed buffers kept (``-skip_buffer_removal``); 549 put in
     - 16,626 tracks over 115%, -34.8 ps
     - stopped at 1,327 after 16 passes, at the mouths at x 140 and x 350; two further calls
       with a time limit started anew and came back to 1,327
   * - g
     - f with global-route capacity cut by 0.3 on M2 to M6 over each mouth
     - overflow (1 edge short)
     -
   * - h
     - f with hold repaired on the global routes (3,746 buffers)
     - 25,656 tracks over 115%
     - stopped at 2,285
   * - i
     - new placement: the queues' regions sized for a density of 0.45 (0.55), so taller
     - overflow at the mouths of SRAM column group 2 (7 gcells)
     -
   * - j
     - new placement: a partial blockage (30%) over each of the eight mouths during global
       placement
     - overflow (177 edges short, 158% at 348.8, 226.9 um)
     -
   * - k
     - new placement: the inner queues' regions end short of their outermost mouth (P1's queue
       from x 147.3 um, P2's to x 351.6 um), taller to keep their area
     - overflow (2,180 edges short, 170% near 289.6, 226.9 um)
     -
   * - l
     - the route stage as c, with the tool's defaults and 64 iterations
     - the setup repair resized 18,769 cells and put in no buffers but 41 for hold (-51.0 ps);
       12,062 tracks over 115%
     - stopped at 345 after 23 passes, the count no longer falling; a second call from its wires
       reached 142, and stopped on four scan-enable pins of P1's queue that supply wires wall in
       (DRT-9911). Tearing up the 194 nets of the 142 violations and routing them again gave
       1,399.
   * - m
     - l's route stage, and every stage's repair of slew, capacitance and length with
       ``scan_en`` free (see below); new placement and tree
     - 11,711 tracks over 115% before the repair, 31,330 after it; the route stage's
       ``repair_design`` ran 1,001 s; -130.6 ps
     - stopped at 2,189, and at 1,835 after the second call
   * - n
     - m with the timestamp copies split again at bit 40 (RTL)
     - 12,960 before, 28,375 after (2 edges short); -74.8 ps
     - stopped at 2,647, and the second call gave up on the same cells
   * - o
     - n with the route stage's repair keeping ``scan_en`` held (its nets buffered at placement)
     - 12,960 before, 28,891 after; -81.6 ps
     - stopped at 2,613, and at 2,614 after the second call
   * - p
     - l's flow exactly (no ``scan_en`` repair), with the timestamp copies split at bit 40
     - overflow on the first global route (13 edges short, 149% at 348.8, 226.9 um)
     -
   * - q
     - n with SRAM pin channels of 14 um (12)
     - 12,617 before, 28,144 after; -68.2 ps
     - stopped at 2,262, and the second call ended at 3,996

So the tool's defaults route best here, and the route stage is now c's with the router's
default bound and a second call from the first call's wires (flow/mtc_top/route.tcl). Attempts
m to o below show how fragile that is: each new placement (the ``scan_en`` repair and the split
counter change it) roughly doubled the crowded tracks across the same setup repair, and the
router stopped near 2,000. The noise
cures stay off in the ECO stage only. The last violations of l lie at the mouth of the pin
channel between ``u_ring.g_col[2].g_bank[2]`` and ``g_bank[3]`` (x 340 to 365 um, y 200 to 270
um). The nets in them are mostly P2's queue's own (its storage and the select in front of it)
and P3's queue's words on their way to its head in the center column.

The wires that must cross each mouth were counted on the tree stage's placement of r17 (the
start of d to h and l) and on r15's routed layout, which routed clean: nets whose pins lie
between y 195 and 240 um and on both sides of the mouth's center line.

.. list-table::
   :header-rows: 1

   * - line (x, um)
     - r17
     - r15
     - largest groups in r17
   * - 141 (pin channel of column group 1, banks 0 and 1)
     - 1,212
     - 1,098
     - P0's queue to its head 253, P1's queue's own about 300, SRAM reads to the line buffer 201
   * - 186 (column group 1, banks 2 and 3)
     - 751
     - 826
     - P0's queue to its head 251, SRAM reads to the line buffer 210
   * - 312 (column group 2, banks 0 and 1)
     - 946
     - 1,020
     - SRAM read outputs 211, P2's link words 74
   * - 357 (column group 2, banks 2 and 3)
     - 1,139
     - 1,134
     - P3's queue to its head 255, P2's queue's own about 340, SRAM reads to the line buffer 190

The demand is about r15's, so the crowding at x 357 is not new wiring; r15 also routed with
6,168 hold buffers placed before detailed routing. What else differs at that mouth (the 12 um
pin channels, which moved the SRAMs of group 2 by 2 to 4 um, and the partitions' new views) is
not yet shown to matter. The next attempts are in the placement of the inner queues, whose own
wiring crosses the mouths at x 141 and x 357, without making the strip above them narrower,
which i and k did.

Sign-off on l (``signoff run --only slack,clocks,electrical``, 142 router violations left, no
ECO; excerpt in ``runs/signoff/mtc_top_r17l.txt``): clocks pass (13 of 13 items). Setup at func SS -82.3 ps, 71 of 25,345 ends, TNS
-1,457 ps: P1's timestamp copy, ``g_ingress[1].u_ingress.ts[17]`` to ``ts[63]``, 666 ps of logic
in 15 gates of carry above the split at bit 16; the RTL now splits it again at bit 40 with a
registered flag that bits 39:16 are all ones. Hold, which the ECO stage would repair: func SS
-21.2 ps (12 ends), TT -21.3 (56), FF -26.8 (101, the worst ``rd_ready`` to
``u_rdout.ready``), shift FF 168 ends. Slew: 133 pins over at SS, all on ``scan_en``'s nets
(worst ``g_ingress[1].u_ingress.outstanding[1]$_DFF_P_/SE`` 0.6453 ns against 0.32): with
``scan_en`` held by case analysis as sign-off reads it, repair took those nets as constant and
left them with all their loads. Repair of slew, capacitance and length now lifts that hold for
its own step (``repair_limits`` in flow/mtc_top/read.tcl). An extraction of f by the flow
(faults allowed) read func SS setup +1.6 ps, hold SS -40.8 ps (13 ends) and FF -71.8 ps (352
ends).

The ``tool:`` rows were tried again with sign-off 1.6d on d's final layout (``--only
sdc,equiv,rtl``): equiv and rtl still read P2's 16 rewired scan inputs as macro inputs that
differ, and sdc still reads the partitions' port budgets against the top's own mean arrival
(``tap0_sc0_cmd[0] ... [0.2132, 0.5332] ns against the mean clock arrival at SS``), so the rows
stay.

p shows that the mouth at x 357 um is at the edge of what routes: the same flow that left 142
violations on l overflows global routing there once the RTL change moves the placement a little.
The cure has to give that mouth more room or less traffic, not another setting of the repair or
the router. Wider SRAM pin channels (q, 14 um from the 27.7 um that the SRAM row has to spare at
each end) did not help: the crowding is in the strip below the mouths, not in the channels.
Candidates for the next attempt: P2's and P1's queue storage moved off the strip under the
mouths of their outer pin channels into the center column's strip above the line buffer, which
holds mostly repeaters at 20% density; and P0's and P3's queue words carried to their heads on
M6 over the SRAM row rather than through the strip.

The route stage's second call keeps whatever it ends with, which in q was worse than the first
call's result (3,996 against 2,262); it should keep the better of the two. The committed flow,
rebuilt from a clean placement with 8 threads, gave n's layout again exactly (12,960 and 28,375
tracks, 2,647 violations), so CI builds n.

Not run this round: a whole sign-off, flat timing, the clock-tree and hold-buffer reports and the
view comparison on r17, none of whose layouts routes clean; flat timing of r15 at func FF.
