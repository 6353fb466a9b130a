Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who worked
concrete cases through it. Each row below is a fault that was shown with a failing case, the fix
that the plan and the specification now carry, and the test or run that covers it. Bench runs are
named as ``LEVEL:test=NAME``; the runs are listed in ``tb/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The reader locked to the writer: reading a whole line from one bank while the writer fills
       a line of the same bank blocks the read for 4 cycles, so a backlog of a multiple of 4 lines
       drains at 128 instead of 256 bits a cycle.
     - serious
     - Lines are read column by column into a line buffer. A write that meets a read of its
       macro goes in the next cycle, so the writer never delays a read.
     - ``mtc_top:test=stall`` (a backlog of 64 lines drains at 2.00 words a cycle),
       ``mtc_top:test=drain`` (a backlog drained while the merge writes at random rates)
   * - DR-2
     - Ring words carried no channel and no record framing, so a straddling record's tail could
       not be told from another channel's word.
     - serious
     - A 9-bit header with the channel (written by the merge) and the first record's offset.
     - every ``mtc_top`` run (the decoder rebuilds each channel from the readout stream); ``mtc_top:test=workload``
   * - DR-3
     - A drop after the table update breaks decoding; invalidating the table on every drop
       livelocks at about 1.1 commands a cycle.
     - serious
     - Admission before the table write with a reserve for words in flight; refused commands
       never become bases; the skid queue never drops.
     - model ``dcmp_pipe``; ``mtc_channel:test=overflow``; ``mtc_top:test=overflow``
   * - DR-4
     - Capture stop stranded or misordered words when ``lnk_online`` followed capture.
     - serious
     - ``lnk_online`` follows reset only; a stopped channel drains and keeps sending idle
       markers; an offline channel's words stay in the pick.
     - model ``link_merge``; ``mtc_top:test=overflow`` (one channel stopped by its sequencer while the others run)
   * - DR-5
     - Credits lost or doubled by a reset on one side of the link.
     - serious
     - Registered ``lnk_ready``; the partition's credits are zero in reset or while
       ``lnk_ready`` is low; the top grants one credit per free entry only while it sees the
       channel online.
     - model ``link_merge``; ``mtc_top:test=resets``, ``mtc_top:test=ringfull``
   * - DR-6
     - A 48-bit timestamp wraps after 55.8 hours and a modular compare fails after 27.9.
     - serious
     - 64-bit timestamps everywhere.
     - ``mtc_top:test=preset`` (presets near 2^47, 2^48 and 2^63 with traffic across the carries)
   * - DR-7
     - A one-sided reset of a ``ring_clk`` crossing repeats or invents a write; a multi-write
       setting runs half new.
     - serious
     - Each reset is synchronized into the other side of every crossing; shadow registers and a
       commit write.
     - ``mtc_channel:test=resets``, ``mtc_channel:test=commit``, ``mtc_top:test=xfer``
   * - DR-8
     - Tie order broke at a bound: a head equal to a lower channel's bound popped first.
     - minor
     - The merge compares (timestamp, channel) pairs for heads and bounds.
     - model ``link_merge``; ``mtc_top:test=latency`` (lockstep traffic with equal timestamps)
   * - DR-9
     - Closing a word whenever no record follows wastes the merge: about 25% of records drop at
       light load on four channels.
     - minor
     - A partial word closes when its first record has waited 3 cycles, taking the records of tap
       cycles t to t+3; a lone record then meets the 16-cycle limit exactly.
     - ``mtc_top:test=overflow`` (light load: no markers, at least 1.5 records a word); ``mtc_top:test=latency`` stays at or under 16
   * - DR-10
     - A 52 um readout slot between P1 and P2 broke the 12 um channel target, and a 12 um slot
       alone has too few tracks for 258 pins.
     - serious
     - 12 um channels; readout logic at the center of the band; its pins on M5 and M7 in the
       P1 to P2 channel and on M7 over the inner edges of P1 and P2.
     - floorplan check script; readout port budget at sign-off
   * - DR-11
     - SRAM input hold on a balanced tree overran the top's 7% hold-buffer budget.
     - serious
     - Falling-edge SRAM input registers; window hold delay built inside the partitions.
     - hold-buffer report of the top; scan shift simulation
   * - DR-12
     - Supply straps above M7 at the top broke the M7 routing-layer target.
     - serious
     - The top's grid ends in M7 straps that carry its supply pins.
     - sign-off routing check; floorplan check script
   * - DR-13
     - The instance estimates did not add up.
     - minor
     - ``NUM_FILTERS`` is set from the first synthesis and the planned size corrected.
     - trial synthesis record in ``runs/``
   * - DR-14
     - After a top reset alone, a partition coded records against commands whose words were
       lost with the ring, so the decoder rebuilt wrong rows and times.
     - serious
     - While ``lnk_ready`` is low the partition admits nothing, discards its pipeline, packer
       and skid queue and marks every table entry invalid.
     - model ``dcmp_pipe``; ``mtc_channel:test=topreset``; ``mtc_top:test=resets``
   * - DR-15
     - Presetting the timestamp to a lower value blocked a channel with queued words for as long
       as the step back, and broke the idle markers' promise.
     - serious
     - A preset is accepted only while every channel is idle and every queue empty, else
       refused with a status bit; ``ts_preset`` holds capture starts until the new value has
       reached every tap.
     - ``mtc_top:test=preset``; ``mtc_channel:test=preset``
   * - DR-16
     - Drops at the end of a capture never got an overflow marker, so a trace looked complete.
     - serious
     - A lone marker is sent when capture stops with a nonzero count; the channel reports
       idle, and a new capture starts, only after it.
     - model ``dcmp_pipe``; ``mtc_channel:test=stop``; ``mtc_top:test=overflow``
   * - DR-17
     - Credits were granted twice when the two resets ended a few cycles apart, so a queue
       could overflow once popping stopped.
     - serious
     - Credits only while the top sees the channel online, and only up to the queue's free
       entries less those outstanding; outstanding credits are forgotten when it goes offline.
     - model ``link_merge``; ``mtc_top:test=resets`` (partition and top resets ending 3 and 4 cycles apart in both orders)
   * - DR-18
     - A 42-cycle minimum reset ended before the ring side had cleared its request, so a stale
       commit could be taken after reset.
     - serious
     - Every reset lasts at least 40 ns (four ``ring_clk`` periods, 57 fast cycles), derived in
       the plan.
     - ``mtc_channel:test=resets``, ``mtc_top:test=xfer``

Faults found in the first layouts
---------------------------------

The first placed and routed layouts of both levels (r04 to r09) and the flat timing of the top
with its partitions (r10) showed the faults DR-19 to DR-27. The plan's sections on clocks, ports,
floorplan and clock trees were changed to fix them, and DR-28 to DR-32 were then found in the
changed plan, checked by hand against the first layouts' figures.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-19
     - The window was set as source latency on each ``ch_clkN``, so a tap launched by the
       controller on a ``ch_clk0`` edge was timed with its launch on time and its capture 150 ps
       late. Every tap and cross-trigger bit then needed 150 ps of hold delay that the silicon
       never needs (-143 ps flat at FF, r10).
     - serious
     - The window is carried only between ``cap_clk`` and ``ch_clkN`` (inter-clock uncertainty,
       both ends checked) and never on a path from a channel clock to itself.
     - flat timing of the tap and cross-trigger ports at SS, TT and FF; sign-off slack at the top
   * - DR-20
     - A top port wired straight into a partition counted its budget from the ideal edge,
       because the top has no register of its own behind it. Hold at the partition's tap
       registers then had to cover the partition's whole tree as well (-377.6 ps against the
       views, r09).
     - serious
     - The budget counts from the clock arrival at the partition's port registers, the
       partition's tree included, and the top's constraints give that reference.
     - sign-off slack of the tap, cross-trigger, ring and scan ports at the top; flat timing of
       the same ports
   * - DR-21
     - The top's timing against the partition's views (-282.6 ps, r09) and flat timing of the
       same layouts (-34 ps on the merge, r10) disagreed by about 250 ps.
     - serious
     - Boundary paths are compared pin by pin and the wrong side corrected; ``cap_clk`` at the
       top's boundary registers is balanced to the partition's ``ch_clk`` insertion.
     - view-against-flat comparison at every partition pin, failing above 10 ps
   * - DR-22
     - One timestamp bus ran from the center of the band to all four partitions. The partition
       had to build about 130 ps of hold delay at FF, which grows about threefold at SS, while
       the top took 250 ps of the same paths, so hold missed by 6 ps at FF (r06).
     - serious
     - Each partition gets its own copy of every top register that drives it, placed at its
       north edge; the split of the period is derived in the plan.
     - partition sign-off hold at FF; top sign-off setup on the paths into the partitions
   * - DR-23
     - The band had rows only in the readout channel: 598 top ports met a partition pin with no
       buffer, 536 port nets had no wire, and ring data between partitions reached 0.394 ns of
       slew against 0.239 ns (r05).
     - serious
     - Rows in a strip under the partitions, in every channel and in both side margins; a top
       buffer at every switching port; repeaters between partitions.
     - sign-off electrical and parasitics at the top; floorplan check
   * - DR-24
     - The top's chains were not re-ordered by clock leaf, so hops between leaves took 9.2% of
       cell area in hold buffers, over the 7% budget on their own (r09).
     - serious
     - The top's chains are re-ordered by leaf after the tree, as the partition's are.
     - hold-buffer report of the top by class
   * - DR-25
     - The credit grant and the queue count took the unregistered pop, so the pick's compares
       ran on into two more loads (-109 ps at placement, r08).
     - serious
     - Both take the registered pop; the 8-word queue covers the longer round trip.
     - top placement timing; ``mtc_top:test=resets``; model ``link_merge``
   * - DR-26
     - The reset pins' bounds (714 ps in the partition, 1.4 ns at the top) had no derivation,
       and flat timing read 700 ps across the die (-106.7 ps, r10).
     - minor
     - Each bound is derived from the minimum reset length and the handshakes that it clears,
       with one split across the levels.
     - flat timing setup; sign-off exceptions
   * - DR-27
     - The partition bounded its ``ring_clk`` to ``ch_clk`` crossings at one ``ring_clk``
       period, but held data launched on the same edge as its toggle can still be settling when
       the toggle leaves a two-stage synchronizer about 1.4 ns later.
     - serious
     - Each bound states the launch order that makes it safe, or is the fast side's
       synchronizer latency.
     - sign-off crossings; the bounds' comments in the constraints
   * - DR-28
     - Moving the head and key registers beside the merge could add a register, so a lone
       command would be written in cycle 17 and the credit loop would reach 8 cycles with no
       margin.
     - serious
     - The move adds no stage: an empty queue loads its head straight from the receive
       register; latency stays at 16 and the credit round trip at most 8.
     - ``mtc_top:test=latency``; ``mtc_top:test=solo`` (one channel alone at full rate, never
       throttled by credits)
   * - DR-29
     - A port reference in the top's constraints shifts the view-based and the flat analysis
       alike, so it cannot close a gap that comes from the views, and derates applied inside a
       view and again on the instance add about 14 ps on the partition's tree alone.
     - serious
     - Views are written from the partition's final constraints, propagated, without the
       window, the derates or the uncertainty; the two analyses are compared at every pin.
     - view-against-flat comparison at every partition pin
   * - DR-30
     - The top's scan hold share stays unless the hops between levels are handled, since in
       shift the window still separates ``cap_clk`` and ``ch_clkN``.
     - serious
     - A lockup latch at every change of clock, the hops between levels included, and the
       chains re-ordered by leaf.
     - hold-buffer report of the top by class; scan shift simulation of the top
   * - DR-31
     - The copies of DR-22 do not cover ``scan_in``, which enters from the neighbouring
       partition, so the 6 ps hold miss at FF on scan inputs would return in every instance.
     - serious
     - Scan inputs carry data only while ``scan_en`` is high, so only shift mode times them.
     - partition sign-off hold at FF in both modes
   * - DR-32
     - The south strip and the side-margin rows may not fit the 498.96 x 311.85 um outline.
     - minor
     - The floorplan script derives the die with the strip; if the outline grows, the figures
       and the reason are recorded.
     - floorplan check; sign-off goal on die area

Faults found in the first top sign-off
--------------------------------------

The first whole sign-off of the routed top (r13), its flat timing and its placement with estimated
wires showed the faults DR-33 to DR-37. The plan's sections on band paths, the readout's port
stage and the ``ring_clk`` tree were changed to fix them, and DR-38 to DR-44 were then found in
the changed sections, checked by hand against the same layout's figures.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-33
     - Setup at SS failed on 944 ends (-169.7 ps, r13), from ``u_ch0/lnk_ts`` to the key
       registers beside the merge. The partition's 300 ps output budget let ``lnk_ts`` reach its pin
       578 ps after the partition's clock pin, the window and uncertainty took 175 ps, and the
       keys took ``lnk_ts`` straight from the pin across about 250 um of band.
     - serious
     - Each link output leaves a register that the partition's placement script finds from the
       pin and places in the region ``link`` at the north edge. The partition's output budget on
       ``lnk_*`` is 560 ps against the mean clock arrival, which leaves about 100 ps from the
       register's clock to the pin plus the tree's derates. Every link is received by the
       existing ``cap_clk`` receive register at the partition's north edge, and the heads and
       keys load only from it and from the first two queue entries (d8bb83d). The skid queue's
       bypass takes the cycle back (DR-40).
     - top placement slack by class at SS (``classes_ss.rpt`` of the timing stage after
       placement); top sign-off setup at SS; ``mtc_top:test=latency``, ``solo``, ``workload``
       and ``lightload``; ``mtc_channel:test=overflow`` and ``topreset``; model ``link_merge``
   * - DR-34
     - ``rd_ready`` keeps about 300 ps after its 390 ps budget, but its loads sat across the
       band, and r13 read -128 ps on it with estimated wires.
     - serious
     - The RTL already had the two-entry stage at the pins (the output register and a spare
       entry), and nothing behind ``rd_ready`` loads but that stage. The placer had put it in
       the band. The stage's 516 registers, with their selects and inverters, are now placed
       by query in the region ``readout``, the strip under the inner parts of P1 and P2 up to
       50 um on each side of the channel between them. ``rd_ready`` is the last select in
       front of each register of the stage, so its budget no longer covers the load logic.
     - top sign-off on ``rd_ready`` and the readout outputs; ``mtc_top:test=stall`` and
       ``readout``
   * - DR-35
     - The partitions' ``ring_clk`` was a feed from one driver in the west margin. It had
       0.362 ns of slew at P3's buffer against 0.32 ns, 261 ps of skew and 406 ps of insertion
       (r13).
     - serious
     - ``ring_clk`` is a tree. The partition's ``ring_clk`` pin sits at the foot of its west
       edge. At the top a buffer beside the west pin drives a trunk along the south strip to a
       root midway between the outer partition pins, the root drives a branch buffer midway
       between each pair, and each branch drives two legs of equal length. The top's own
       ``ring_clk`` registers are balanced to the partitions' registers by buffers in front of
       their tree.
     - top sign-off electrical; ``scripts/clock_tree.tcl`` at SS, TT and FF
   * - DR-36
     - The cross-trigger split gave the partition 380 ps and the top's port buffer and strip wire
       20 ps, and ``xtrig3_out`` missed by 0.1 ps at SS (r13). A register at the edge alone does
       not change the split.
     - minor
     - The partition's constraints give the cross-triggers 400 ps in and out, which leaves the
       top 40 ps.
     - top sign-off output setup; partition sign-off
   * - DR-37
     - The top placed 66,819 logic instances from 30,086 synthesized cells (r13), and the
       36,733 added cells were not accounted for.
     - minor
     - ``scripts/instance_breakdown.py`` sorts the placed cells by kind for the run record. In
       r13 there are 859 port buffers, 915 clock tree cells, 3,543 hold buffers, 21,298 cells
       from timing repair, 9,898 repeaters for slew, load and length, 32 scan lockup latches,
       and 30,274 synthesized cells with their resized copies (30,086 as synthesized).
     - the top's next run record
   * - DR-38
     - A stage with a plain register on both crossings to the line buffer loses beats. If ready
       falls at edge t, the line buffer stops at t+2 and three beats arrive for one free entry.
       Run on credits instead, two entries pass two beats in four cycles, the write rate, so a
       backlog never drains.
     - serious
     - In the RTL the stage's registered ready (``ready``) drives the line buffer's advance
       directly, and a beat enters the output register through its select, so the stage passes
       one beat a cycle.
     - ``mtc_top:test=stall`` (a backlog of 64 lines drained at two words a cycle);
       ``mtc_top:test=readout`` (``rd_ready`` toggling and at random, a long stall, top resets
       during transfers)
   * - DR-39
     - Balancing ``ring_clk`` cannot close the shift hold into the ``ring_clk`` synchronizers of
       P2 and P3 (-224.2 ps at SS in r13's flat timing). ``ring_clk`` runs about 377 um to P3
       while each ``ch_clkN`` enters under its own partition, and balancing P0 and P1 to P3
       moves the miss to them.
     - serious
     - In shift ``scan_en`` holds every scan flop on its scan input, so those D pins never
       capture. The scan cell's Liberty (ASAP7 SDFH) carries an unconditioned setup and hold
       check on D beside the ones conditioned on ``!SE``, so the timer keeps checking D with
       ``scan_en`` held at 1. The shift constraints of both levels and flat timing leave out
       the hold check at only the D pins of the first stage of the three ``ring_clk``
       synchronizers fed from ``ch_clk`` (``u_ch_rst_ring_sync``, ``u_regs.u_commit_ack_sync``
       and ``u_regs.u_snap_req_sync``), with that reason beside them. Their setup bound and the
       scan hops keep their checks.
     - flat shift timing at SS, TT and FF; sign-off in shift
   * - DR-40
     - With about 100 ps from the link register to the pin, a path from the pin straight to the
       keys keeps only about +30 ps at SS. Taking the receive register's cycle from the packer's
       wait (3 cycles to 2) brings DR-9 back. Four channels that each send one 60-bit record
       every third cycle then get a word per record, 1.33 words a cycle against the merge's 1,
       and about a quarter of the records are refused.
     - serious
     - The receive register stays, and the partition takes the cycle back. A word that completes
       while the skid queue is empty and a credit is free goes straight into the link register.
       The packer's wait stays at 3 cycles.
     - ``mtc_top:test=latency`` (16 cycles); ``mtc_top:test=lightload`` (no refusals); the
       credit runs ``mtc_top:test=solo``, ``resets`` and ``ringfull``; model ``link_merge``
   * - DR-41
     - The readout stage's 516 registers need about 290 um2 at 70%, and about 330 of its nets
       share the roughly 284 vertical M5 and M7 tracks of the channel between P1 and P2, so the
       stage does not fit the foot of a 7.81 um channel.
     - minor
     - The region of DR-34 puts the stage in the strip under P1 and P2 and none of it in the
       channel, whose sides border the partitions. A trial with part of the stage in the
       channel's foot sent 971 nets across the channel's outline against 968 tracks, and global
       routing overflowed; one with the stage in the 4.32 um strip alone overflowed along the
       strip under the channel. The strip is now 8.64 um high, taken from the band above its
       108 um minimum, and the stage stands in it within 50 um of the channel. The channel was
       not widened.
     - top global routing overflow and router DRC; floorplan check
   * - DR-42
     - The kit has one parasitic set, so a branch made mostly of wire does not speed up at FF
       while one padded with cells does. Branches matched at SS that way drift to about 73 ps
       of skew at FF, with the east end late.
     - minor
     - In the tree of DR-35 every path from the root has the same wire and the same cells.
     - ``scripts/clock_tree.tcl`` at SS, TT and FF
   * - DR-43
     - The rule of no logic in front of a band capture register cannot hold at the head and key
       registers, which choose between the receive register and the queue and hold between
       pops. A plain register in front of them would write a lone command in cycle 17.
     - minor
     - A two-way select and a hold are allowed in front of a band capture register and are
       counted in the split. In the RTL each head and key register has one two-way select and
       a hold by its clock gate.
     - ``mtc_top:test=latency``
   * - DR-44
     - The plan's die width did not add up. Four 116 um partitions and three 11.8 um channels
       make 499.4 um against the 498.96 um die.
     - minor
     - The plan gives the built figures. The die is 498.96 um wide, which is the west margin of
       2.880 um, four partitions of 117.072 um, three channels of 7.920 um and the east margin
       of 4.032 um (partition r14).
     - floorplan check

Faults found in the top's second layout
---------------------------------------

The top's second routed layout (r15) and its own reports showed the faults DR-45 to DR-49. The
plan's passages on the readout beat and on the clock trees were changed to fix them, and DR-50 to
DR-52 were then found in the changed passages, checked by hand against r15's figures.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-45
     - The beat from the line buffer into the readout stage missed setup at SS by 164.3 ps at
       placement and 89.2 ps in the flow after routing. A register-to-register beat needs about
       350 ps at SS, and r15 took about 800: ``half`` drove 256 selects through four cells
       (117.8 ps), and the bits ran about 490 um with a trip back up the channel.
     - serious
     - Eight registered copies of ``half``, each selecting 32 bits; the line buffer at the north
       mouth of the channel between P1 and P2; the channel widened to 10.224 um; buffers
       added outside a region leave it, so the channel's repeaters stay in the channel.
     - placement class table of r17 (beat +70.5 ps at SS with estimated wires; +29.7 ps on
       global routes at a trial placement); top sign-off setup at SS (r18: met at every corner);
       ``mtc_top:test=readout``, ``stall``, ``resets``
   * - DR-46
     - Two timings of one routed database disagreed: +12.9 ps of hold at SS in the extraction
       before the ECO stage and -22.5 ps in the finish stage. A stage that does not time as
       sign-off does repairs the wrong paths.
     - serious
     - Sign-off of r15 read +12.4 ps, flat timing +12.9 ps, and three replays of the finish
       stage's own sequence on the same database +12.9 ps, so the -22.5 ps could not be
       reproduced. The final slack of every mode and corner now comes from a session of its own
       with that corner's libraries alone, as sign-off reads it, and every stage reads the
       functional constraints with ``scan_en`` held, as sign-off does.
     - ``final/slack.rpt`` of r17 against its sign-off slack
   * - DR-47
     - The top's hold buffers rose from 3.05% (r13) to 7.27% (r15) of cell area, and no run had
       read which paths took them. Among them, 12 buffers (about 480 ps at SS) on a single link
       bit, ``u_ch2/lnk_ts[62]``, which needs none: its hold slack reads +349 ps at SS with them,
       and they set r15's worst setup path (-63.3 ps at sign-off).
     - serious
     - The buffers are broken down by clock pair, endpoint group and inserting stage
       (``scripts/hold_breakdown.tcl``). Hold is no longer repaired on the clock-tree stage's
       estimated wires, only on global routes and on extracted wires.
     - ``make hold-report-top`` (r18: 0.54% of cell area, 768 buffers); the breakdown of r15 in
       ``runs/reports``
   * - DR-48
     - Each SRAM clock pin hung on a leaf-sized buffer beside the pin, fed from the leaf's parent
       net, so that net grew by the macro's wire: 135 ps of slew, ``cap_clk`` skew 97.6 ps and
       insertion 424 ps at SS with the SRAM pins latest.
     - serious
     - Each SRAM clock pin is driven alone by a buffer beside the leaf buffer of its bank's
       falling-edge registers, fed from that leaf's input net and sized by arrival.
     - ``make clock-tree-top`` at SS, TT and FF in both modes; sign-off setup and hold on the
       SRAM pins
   * - DR-49
     - Balancing the top's ``ring_clk`` registers to the partitions' and holding both within
       380 ps and 60 ps works only if the partitions' registers land within about 440 ps. r15
       put them at 488 ps (trunk 168, partition tree 320) and the top's at 526 ps.
     - serious
     - The partition's trees are built from SLVT cells, which put ``ring_clk`` at 217 ps mean
       arrival at SS and ``ch_clk`` at 222 ps (partition r16).
     - ``make clock-tree-channel`` and ``make clock-tree-top``; partition sign-off r16
   * - DR-50
     - Balancing the top's ``ring_clk`` registers to partition registers at 150 + 270 ps puts
       them at about 420 ps, above 380. The trunk "on M7" cannot run east-west, since M7 is
       vertical and over the partitions the top owns no horizontal layer.
     - serious
     - The top's ``ring_clk`` registers are brought up to the partitions' arrival but no later
       than their own target, 367 ps at SS by the tree stage's estimate, by sized buffers in
       front of their tree, whose flavours the ECO stage sets on the routed layout. The tree's
       root stands beside the pin. The trunk runs along the south strip, which the router takes
       on M6, and its cells are SLVT. A top register that comes more than 4 ps before its
       group's median on either edge gets a buffer of its own, and the partition's ``ring_clk``
       tree ends within one buffer before ``ch_clk``, since each ps of it is a ps of skew.
     - ``make clock-tree-top`` at SS, TT and FF in both modes: r29 40.8, 36.3 and 38.8 ps of
       skew in func, top registers within 368.3 ps (``runs/reports/clock_tree_mtc_top_r29.txt``)
   * - DR-51
     - The fallback's four-entry pin stage (1,028 flops, about 700 um2) would fill three quarters
       of the strip region that routed in r15, and four entries give one beat a cycle only if the
       credit crosses 200 um in one cycle.
     - serious
     - A second two-entry skid stage with a registered ready at the channel's mouth is the
       fallback, kept for the case that the built path misses. It has not been built: the path of
       DR-45 meets at placement (+70.5 ps at SS) and, routed in r18, at sign-off.
     - placement class table of r17
   * - DR-52
     - The 256 beat nets take about 90% of the M5 and M7 tracks of a 7.8 um channel before the
       ready return, the clock and any strap, and nets pushed over P1 or P2 on M7 reach no
       repeater.
     - serious
     - The channel between P1 and P2 is 10.224 um, with the width taken from the side margins
       (2.304 um each) and the outline kept; the timing stage routes the placement globally and
       fails on overflow. Per-net layer ranges for the beat were tried and made it worse
       (+50.1 ps at placement, -28.2 ps on global routes), so they are not used.
     - global-route overflow at r17's placement; floorplan check
