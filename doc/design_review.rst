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
     - Lines are read column by column into a line buffer; a column being written is read in
       the next cycle.
     - ``mtc_top:test=stall`` (a backlog of 64 lines drains at 2.00 words a cycle)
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
