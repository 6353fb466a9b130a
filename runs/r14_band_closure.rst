r14 and r15: band paths, readout stage and ring_clk tree
========================================================

r13 missed setup at SS by 169.7 ps on the link timestamps into the keys beside the merge, and by
100 to 150 ps on the pick, the held copies and the readout's load by ``rd_ready`` with estimated
wires. Its ``ring_clk`` feed broke the slew limit, and flat shift timing missed hold into P2's and
P3's ``ring_clk`` synchronizers. This record covers the partition r14, which is signed off, and the
top r15, built against r14's views.

Partition r14
-------------

The link's cause was structural: the keys took ``lnk_ts`` from the partition's pins, so one
cycle held the partition's output path, the 150 ps window and the band wire. The RTL now receives
every link in the receive register at the partition's edge and loads the heads and keys only
from registers (d8bb83d), and the skid queue's bypass takes the cycle back. The partition's
budget on ``lnk_*`` went from 300 to 560 ps, and its placement script puts the link registers
and their inverters in a region along the north edge (1607baf). The first try at 590 ps missed by
20.2 ps after the tree, on the tree's derates alone:

.. code-block:: text

   u_skid.lnk_word[42]/CLK   292.76  (clock network, late derate)
   .../QN                     53.33
   INVx6, BUFx6f              32.0   -> pin at 379.16
   required 358.96 (mean arrival 244.8 early, uncertainty 25, output delay 590)   slack -20.20

At 560 ps the partition closed in the flow (func SS +10.3 ps, FF hold +4.4 ps). Its whole recorded
sign-off at 8dd6a09 passed (``runs/signoff/mtc_channel_r14.txt``). The run before it failed
``sdc`` and ``exceptions`` only, because sign-off's reader found no pin for the shift
exception's pattern ``stage\[0\]*``, which 8dd6a09 replaced.

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r14
   * - sign-off setup / hold
     - +17.1 / +2.9 ps
     - +16.3 / +4.3 ps
   * - worst link path, register clock to pin at SS
     - about 300 ps
     - 90 ps at placement
   * - hold buffers, share of cell area
     - 1.20%
     - 1.98% (crossings 0.91%, scan 0.63%, other 0.44%)
   * - SLVT share of logic instances
     - 11.52%
     - 15.52%
   * - ``ch_clk`` / ``ring_clk`` skew, SS
     - 50.0 / 25.5 ps
     - 46.0 / 20.1 ps
   * - ``ch_clk`` / ``ring_clk`` insertion, SS
     - 318.6 / 327.2 ps
     - 312.3 / 319.8 ps

Top r15, placement
------------------

The issue asked for every class of band path to show a positive slack at SS with estimated wires
before routing. The timing stage now writes that table (``classes_ss.rpt``). Each row below is a
placement of the top; the fix named in a row was found by reading the worst path of the class
before it.

.. list-table::
   :header-rows: 1

   * - step
     - change
     - worst class at SS
   * - 1
     - RTL of d8bb83d, readout stage in a region at the channel's foot and the strip
     - rd_ready -406.2 (out_load in front of 256 selects), line buffer to stage -214.6
   * - 2
     - ``rd_ready`` made the last select (9b34837), fan-in cone of the stage into its region
     - readout stage to line buffer -22.1 (fill counter's adder), pick and pop -33.5
   * - 3
     - fill counter, read start and read line select late instead of adding late (585a11c)
     - readout stage to line buffer -146.4 (``high_offered`` to column 3's ``stage_ce``, 440 um)
   * - 4
     - read start decided without ``line_done`` (c9b8e48, e12ee4a), ring staging registers per
       column between the center and their group
     - pick and pop -11.3, readout stage to line buffer -4.3
   * - 5
     - after CTS and routing of step 4: global routing overflowed in the channel between P1 and
       P2, 971 nets across its outline against 968 tracks
     - (not routed)
   * - 6
     - stage in the 4.32 um strip alone, 110 um each side
     - overflow along the strip under the channel, 1,356 nets
   * - 7
     - strip 10.26 um, stage within 50 um of the channel, beat select kept with the line buffer
     - detailed routing stopped: 276 side pins of the partitions off the M4 tracks
   * - 8
     - strip 8.64 um (a multiple of 2.16 um), commit 30c5ad8
     - line buffer to readout stage -164.3; every other class positive (pick and pop +6.7,
       write bus +9.3)

The reshuffle between steps shows how far a placement alone moves these figures: the pick and
pop class read -54.6 to +65.2 ps with the same merge RTL.

Top r15, routed
---------------

Step 8 went through the tree, routing and the ECO stage at 8 threads. Global routing had no
overflow and the router left no violation. Slack from the flow's reports, SS with 5% OCV and
25 ps of uncertainty, extracted parasitics for the routed row:

.. list-table::
   :header-rows: 1

   * - stage
     - func SS setup (TNS)
     - func TT setup
     - func FF setup
     - hold, worst scene
   * - after the tree (estimated wires)
     - -43.9 (-2,878)
     - +59.3
     - +108.4
     - +3.2 (FF)
   * - after global routing and repair
     - -106.6 (-30,928)
     - +1.3
     - +58.1
     - +3.2 (FF)
   * - routed, extracted (before the ECO)
     - -76.0 (-2,946)
     - +40.6
     - +65.3
     - +2.9 (FF)
   * - finish stage (ECO dropped)
     - -89.2 (-3,286)
     - +40.6
     - +96.3
     - -22.5 (SS, TNS -237)

The tree stage's balance buffers left the channel clocks within 6 ps of the top's registers that
talk to them at SS, and the ``ring_clk`` tree put the partitions' registers at 488 ps mean at SS
with the top's own balanced to them behind ten buffers. The worst class stays the beat from the
line buffer into the readout stage: ``half`` fans out to 256 beat selects at the band, and the
chosen bits run about 195 um down the channel between P1 and P2 to the stage in the strip.

The ECO stage's setup repair added 2,927 buffers and resized 449 cells, hold repair 162 buffers,
and 5,495 nets were routed again. The router left 5,022 violations after its passes, so the stage
now drops such an ECO and passes the routed database on (30c5ad8).

The finish stage reads hold at SS 35 ps worse than the extraction before the ECO stage on the
same routed database; the cause was not read this round. The hold-buffer report of r15 (``runs/reports/hold_buffers_mtc_top_r15.txt``) fails: 7,982
buffers, 7.27% of cell area against 7% (crossings 3.54%, scan 0.43%, other 3.30%), SLVT 16.98%.
The placed logic instances by kind (``scripts/instance_breakdown.py`` on the final DEF):

.. list-table::
   :header-rows: 1

   * - kind
     - r13
     - r15
   * - port buffers
     - 859
     - 859
   * - clock tree
     - 915
     - 724
   * - hold repair
     - 3,543
     - 7,982
   * - timing repair
     - 21,298
     - 20,713
   * - repeaters for slew, load and length
     - 9,898
     - 3,279
   * - scan lockup latches
     - 32
     - 32
   * - synthesized cells and their resized copies
     - 30,274 (30,086 synthesized)
     - 32,857 (32,857 synthesized)
   * - placed logic instances
     - 66,819
     - 66,446

Not done on r15 this round: the whole sign-off of the top, flat timing, the clock-tree script and
the view-against-flat comparison. The next attempt at the beat class is a copy of ``half`` for each quarter of the
beat, so that the select's fan-out tree shrinks, and stronger repeaters down the channel.
