Kleinia-MTC interface
=====================

Kleinia-MTC taps the commands that a four-channel DDR5 controller issues, filters them, codes
each one against the previous traced command of the same bank, and streams the records in
timestamp order into a 64 KB ring that the debug fabric reads over a 256-bit valid/ready port.
This document gives everything that can be seen at the ports of ``mtc_top`` and ``mtc_channel``
and through the register ring: formats, timing in cycles, resets and the outcome wherever two
requests meet on one resource. The plan (``doc/plan.rst``) explains how the blocks inside meet it.

Times are given in cycles of the port's clock. "Edge t" is a rising edge of that clock.
``ch_clk`` and ``cap_clk`` run at the same frequency from one PLL, so a cycle count carries
across the link between a partition and the top.

Top ports
---------

All ports are single-rate and registered at the block edge. Inputs are sampled on the rising edge
of their clock.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``cap_clk``, ``cap_rst_n``
     - in
     - 1
     -
     - top clock (1.4 GHz) and its active-low reset, north edge
   * - ``ch_clkN``, ``ch_rst_nN`` (N = 0 to 3)
     - in
     - 1
     -
     - channel N clock (1.4 GHz, 0 to 150 ps after ``cap_clk``) and reset, south edge
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     - register ring clock (100 MHz, asynchronous) and reset, west edge
   * - ``tapN_sc0_valid``, ``tapN_sc1_valid``
     - in
     - 1
     - ``ch_clkN``
     - subchannel 0 or 1 of channel N issues a command this cycle
   * - ``tapN_sc0_cmd``, ``tapN_sc1_cmd``
     - in
     - 64
     - ``ch_clkN``
     - the command word, read only while its valid is high
   * - ``xtrigN_in``
     - in
     - 1
     - ``ch_clkN``
     - cross-trigger from the controller, an event for the sequencers
   * - ``xtrigN_out``
     - out
     - 1
     - ``ch_clkN``
     - one-cycle pulse when a sequencer of channel N fires with the pulse action
   * - ``rd_valid``
     - out
     - 1
     - ``cap_clk``
     - a beat of trace data is offered
   * - ``rd_ready``
     - in
     - 1
     - ``cap_clk``
     - the fabric takes the beat in this cycle
   * - ``rd_data``
     - out
     - 256
     - ``cap_clk``
     - beat data, stable while ``rd_valid`` is high and ``rd_ready`` low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - register ring flits from the host, west edge
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - register ring flits back to the host, east edge
   * - ``scan_en``
     - in
     - 1
     - all
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - all
     - sixteen scan chains, west to east

The controller drives the pins in this order from west to east on the south edge: channel 0
(tap, cross-trigger, clock, reset), channel 1, the readout port, channel 2, channel 3.

Command word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:59
     - opcode
   * - 58
     - rank
   * - 57:55
     - bank group
   * - 54:53
     - bank
   * - 52:35
     - row
   * - 34:24
     - column
   * - 23:8
     - tag
   * - 7:0
     - flags

The filter address is the 35-bit field ``cmd[58:24]`` ({rank, bank group, bank, row, column}).
The bank key is {subchannel, rank, bank group, bank}, 7 bits, so the two subchannels never share
a key.

Tap, filters and capture
------------------------

Every edge t registers both subchannels' valid and command word together with the timestamp that
the partition samples from ``ts`` at the same edge. These are the commands of tap cycle t.
Subchannel 0 is taken before subchannel 1 in every ordering below.

A command is *selected* when at least one enabled filter matches it. Filter i matches a command
of subchannel s when all of these hold:

- ``FCTRL.enable`` and ``FCTRL.sc_enable[s]`` are set,
- ``OPMASK[opcode]`` is set,
- ``ADDR_LO <= cmd[58:24] <= ADDR_HI`` (unsigned),
- ``TAG_LO <= tag <= TAG_HI`` (unsigned).

With no filter enabled nothing is selected. A selected command is *traced* when capture is on for
its tap cycle. A traced command is either admitted, and then appears in exactly one record, or
refused at admission, and then counted in an overflow marker (see below).

Capture is switched on and off by a commit that changes ``CTRL.capture_on`` (0 to 1 starts,
1 to 0 stops, an unchanged value does nothing), by a sequencer action and, for
a start, only while ``ts_preset`` is low (a start during a preset waits for it to fall). A change
fired by the events of tap cycle t applies from tap cycle t+1: both commands of cycle t still see
the old state. When a start and a stop fire for the same cycle, stop wins. A stop also cancels a start that
waits for a marker or a preset. A start while capture is on does nothing. Every capture start marks every entry of the compressor's table invalid, so
that each bank's first record after a start is absolute.

Sequencers
----------

Each partition has four trigger sequencers (n = 0 to 3). Each tap cycle gives a 32-bit event
vector:

.. list-table::
   :header-rows: 1

   * - bit
     - event in tap cycle t
   * - 0 to 27
     - filter i matched a command of either subchannel (whether capture is on or not); bits at and
       above ``NUM_FILTERS`` read 0
   * - 28
     - ``xtrig_in`` sampled at edge t
   * - 29
     - ``trig_down[n]`` sampled at edge t (each sequencer sees its own bit)
   * - 30, 31
     - always 0

A sequencer has two stages, A and B. In stage A it counts tap cycles in which
``(events & MASK_A) != 0``. On the cycle that makes the count equal ``max(COUNT_A, 1)`` it moves
to stage B, which counts cycles with ``(events & MASK_B) != 0`` from the next tap cycle on. On the
cycle that reaches ``max(COUNT_B, 1)`` the sequencer fires its ``ACTION`` and either returns to
stage A (``ACTION.rearm``) or stops in the done state. A sequencer whose ``MASK_A`` is zero never
leaves stage A. Every commit restarts all four sequencers in stage A with zero counts. A
commit's filters select from a tap cycle t, its capture switch applies from t-1, and the
restarted sequencers count events from t-2 on, so the events of t-2 and t-1 come from the old
filters.

.. list-table::
   :header-rows: 1

   * - ACTION bit
     - effect of a fire from the events of tap cycle t
   * - 0 start
     - capture on from tap cycle t+1
   * - 1 stop
     - capture off from tap cycle t+1
   * - 2 pulse
     - ``xtrig_out`` high for the one cycle after edge t+3
   * - 3 up
     - ``trig_up[n]`` high for the one cycle after edge t+3
   * - 4 rearm
     - return to stage A

``xtrig_out`` is the OR of the pulse actions of all four sequencers.

At the top, ``trig_down[n]`` of channel d is the OR over source channels s of
``trig_up[n]`` of channel s and ``XHUB_MAP[n]`` bit 4d+s. A fire from the events of tap cycle t of
channel s shows as a bit-29 event in tap cycle t+6 of every channel that the map selects.

Records
-------

Records are bit strings, written into the payload of the 128-bit words with their first bit
lowest. Fields follow in the listed order, each field least significant bit first.

The compressor keeps, for each of the 128 bank keys, the timestamp, row and tag of the last
admitted record and a valid bit. A record is *delta* when the entry is valid and the time delta
``ts - last.ts`` is between 1 and 255 and the row is either equal to the last row or within -128
to +127 of it. Otherwise the record is *absolute*. Every admitted record then writes its
timestamp, row and tag into the entry and sets it valid.

Delta record (35 to 67 bits):

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - content
   * - prefix
     - 1
     - 0
   * - sc
     - 1
     - subchannel
   * - rank, bank group, bank
     - 1, 3, 2
     - the bank key's address part
   * - opcode
     - 5
     -
   * - dt
     - 8
     - ``ts - last.ts`` (1 to 255)
   * - same_row
     - 1
     - 1 when the row equals the last row
   * - row_delta
     - 8 if same_row is 0
     - ``row - last.row``, two's complement
   * - column
     - 11
     -
   * - same_tag
     - 1
     - 1 when the tag equals the last tag
   * - tag
     - 16 if same_tag is 0
     -
   * - zero_flags
     - 1
     - 1 when flags are zero
   * - flags
     - 8 if zero_flags is 0
     -

Absolute record (131 bits): prefix ``1,0`` (first bit 1, second 0), sc (1), opcode (5), rank (1),
bank group (3), bank (2), row (18), column (11), tag (16), flags (8), timestamp (64).

Overflow marker (83 bits): prefix ``1,1,0``, count (16), timestamp (64). The count is the number of
traced commands that were refused since the previous marker, saturated at 65,535.

Pad: prefix ``1,1,1``. The rest of the word is padding, all ones. A record never starts in the
last two payload bits of a word: the packer fills them with ones and starts the record in the
next word.

Within a tap cycle the order is: overflow marker (if any), the record of subchannel 0, the record
of subchannel 1. A marker that precedes a record carries that record's timestamp.

Words and the link
------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:126
     - channel; the partition sends 0 and the merge writes the number of the queue that it pops
   * - 125:119
     - offset of the first record that starts in the word (0 to 116), 127 when none starts (a
       pad is not a record), 126 for a null word
   * - 118:0
     - payload; payload bit p is word bit p

Records may straddle words. A word's timestamp is that of the record holding its payload bit 0.
A null word is ``{2'b00, 7'd126, 119'b0}``; only the ring writes it and a decoder skips it.

The packer emits a word as soon as its payload is full, or once the first record in it has waited
3 cycles, whichever comes first: a word opened by a record of tap cycle t takes records of tap
cycles t to t+3 and closes with the last of them. A word whose bit 0 continues a record counts
as opened by that record. A word closed early is padded.

Partition link ports (north edge, every signal registered on its own side):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``lnk_valid``, ``lnk_word[127:0]``, ``lnk_ts[63:0]``
     - out
     - a word and its timestamp when ``lnk_valid`` is high; otherwise an idle marker with
       ``lnk_ts`` as its bound
   * - ``lnk_online``
     - out
     - high while the partition is out of reset; it follows the reset only
   * - ``lnk_idle``
     - out
     - capture off, no marker pending and nothing inside the partition; low in reset and in a
       cycle that sends a word
   * - ``lnk_ready``
     - in
     - registered at the top, high while the top is out of reset
   * - ``lnk_credit``
     - in
     - one pulse for each free entry granted to the partition
   * - ``ts[63:0]``
     - in
     - the timestamp, from the top's counter
   * - ``ts_preset``
     - in
     - high while the top presets the timestamp; capture starts wait for it to fall
   * - ``trig_up[3:0]``
     - out
     - one bit for each sequencer's up action
   * - ``trig_down[3:0]``
     - in
     - cross-channel trigger events, one bit for each sequencer

Every cycle carries either a word or an idle marker. When capture is on for tap cycle t,
``lnk_idle`` is low from edge t+4 on. The partition sends a word only while it
holds a credit, and each word uses one. An idle marker promises that no later word of the channel
has a smaller timestamp. Its bound is the timestamp of the oldest record or word still inside the
partition, or, when there is none, the timestamp of the tap cycle now entering the compressor.
Bounds and word timestamps of one channel never decrease between two resets of the top (the
counter restarts at 0 with the top, which takes every bound as 0 while it is in reset).

Credits: the partition's credit count is zero while it is in reset or sees ``lnk_ready`` low. The
top sends a ``lnk_credit`` pulse, at most one a cycle and from the cycle after it first drives
``lnk_ready`` high, only while it is out of reset and sees
``lnk_online`` high, and only while the credits outstanding plus the words in that channel's queue
are fewer than 8. It forgets the outstanding credits when it sees ``lnk_online`` fall. So a
partition never holds more credits than its queue has free entries, whatever order the resets
end in.

Admission and overflow
----------------------

Tracing never stalls the controller. The compressor admits or refuses the traced commands of a
tap cycle together, before it writes the table, and admits them only while the skid queue's free
words, less the words already on their way to it, cover the worst case of one cycle. A refused
command leaves the table alone and adds to the overflow count. The packer puts the marker ahead
of the next admitted record. When capture stops with a nonzero count, the partition sends the
marker on its own as soon as the admission reserve allows, with the timestamp of the tap cycle
in which it is sent; ``lnk_idle`` stays low and a new capture start waits until the marker has
been handed to the packer, and then applies from the fourth tap cycle after the one whose
timestamp the marker carries, at the latest. A start that comes before the stopped session's
last traced commands have been admitted or refused takes over their count. No lone marker is
sent, and the count goes in the marker ahead of the new session's first record. A capture start that falls on the same edge as a table write wins:
the entry ends invalid.

While the partition sees ``lnk_ready`` low (the top is in reset), it admits nothing, counts
traced commands as refused (in DROPS and in the next marker, keeping any count already
pending), discards what its pipeline, packer and skid queue hold, and marks
every table entry invalid. Traced commands lost this way are not counted: the ring that held
their trace was cleared with the top. The commands of tap cycle t are admitted or refused at
edge t+5, so after a reset of the top the first admitted commands can come from tap cycles that
the partition registered while ``lnk_ready`` was still low, with timestamp 0.

With both subchannels traced every cycle, commands coded as short delta records and credits
returned every cycle, nothing is refused (at least 1.98 traced commands a cycle).

Merge and ring
--------------

The top keeps, for each channel, an 8-word queue and a bound: the timestamp of the last idle
marker or word that the channel sent. Each cycle it takes, for each online channel, the pair
(timestamp, channel) of its queue head, or (bound, channel) when its queue is empty. An offline
channel's queued heads stay in the choice and it has no bound. The merge pops the head with the
smallest pair when that pair is not larger than every other online channel's pair. So ties in
timestamp go to the lower channel number, and a quiet channel holds the others back only until its
bound passes their heads. The merge pops at most one word a cycle, writes its channel number into
bits 127:126 and writes it into the ring. It stops while the ring is full.

The ring holds 1,024 lines of four words. Words are written in order, word w of line L into
column w. A line becomes readable once its four words are written. A partial line that gets no
word for 64 cycles is closed with null words, one a cycle: after a last word written at edge w the
first null word is written at edge w+65. Merge pops wait while this happens, and the next merge
word is written at the earliest at the second edge after the last null word. A merge word that
is ready as the flush begins is written instead, and the flush starts over.
The ring is full when 1,024 lines are written and not yet read out.

The readout sends each line as two beats: ``rd_data`` is {word 1, word 0} and then {word 3,
word 2}. A line is freed once its second beat is taken. With the reader idle and ``rd_ready``
high, ``rd_valid`` rises at edge w+3 when the line's last word is written into its SRAM at edge
w. The reader then offers one beat a cycle while lines are readable, so it drains twice as fast
as the merge can write. ``rd_valid`` is low while the top is in reset.

Latency: a command that meets no contention is written into its SRAM at most 16 cycles after the
edge that registers it at the tap.

Register ring
-------------

The ring carries 16-bit flits on ``ring_clk``. A packet is a header flit and a data flit in the
next cycle, with valid high in both. After an idle cycle the node takes the next flit as a
header. Packets may follow each other with no gap. The ring passes ``ring_in``
through the nodes P0, P1, the top, P2 and P3 to ``ring_out``, one cycle in each node.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 15:13
     - hop: each node forwards hop - 1 (modulo 8); the node that receives hop 0 serves the packet
   * - 12
     - 1 read, 0 write
   * - 11
     - ack: set by the serving node when it did what was asked
   * - 10
     - 0
   * - 9:0
     - register address in the node

P0 is hop 0, P1 hop 1, the top hop 2, P2 hop 3 and P3 hop 4. For a read the serving node puts the
register's value into the data flit; for a write the data flit passes unchanged. A node leaves ack
clear, and changes nothing, for an unmapped address (a write to a read-only register or a read of
a write-only one counts as unmapped), for a write while a timestamp preset is in flight (top), for a write while its commit is in flight,
and for any access while its fast clock domain is in reset. While ``ring_rst_n`` is low the nodes
pass nothing and ``ring_out_valid`` is low.

Writes go to shadow registers in the ring clock domain. A read of a read-write register returns
its shadow, and bits without a field read 0. A write to ``COMMIT`` copies every shadow
register of that node into the live registers of its fast domain in one cycle of that domain. A
commit applies within four fast cycles of the ``ring_clk`` edge that takes its data flit, and the
node refuses a write whose header it takes at or before the second ``ring_clk`` edge after that one. A status register reads a copy that the node renews at least every eight ``ring_clk`` cycles. The
copy is taken in one cycle of the fast domain and held while the ring side copies it, so a value
that a read returns was counted before the ``ring_clk`` edge at which the read's header entered
the ring, never after it. After
a reset of either domain the top's node leaves ack clear on a read of ``STATUS``, ``TS_NOW`` or
``FILL`` until it has renewed its copy once, within eight ``ring_clk`` cycles of both domains
leaving reset, so no read returns a value taken before the reset. After a reset of either
domain a partition's node leaves ack clear on a read of ``STATUS``, ``DROPS``, ``ADMITTED`` or a
sequencer state until it has renewed its copy once.

Partition registers (reset value 0 unless given):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000
     - ID
     - R
     - {``NUM_FILTERS`` (8 bits), 8'h01}
   * - 0x001
     - CTRL
     - RW
     - bit 0 capture_on
   * - 0x002
     - COMMIT
     - W
     - any value: apply all shadow registers
   * - 0x003
     - STATUS
     - R
     - bit 0 commit in flight, 1 capture on, 2 ``lnk_idle``, 3 ``lnk_ready`` seen, 4 marker
       pending
   * - 0x004, 0x005
     - DROPS
     - R
     - traced commands refused since reset, bits 15:0 and 31:16; the two halves may come from
       different copies, so read high, low, high and repeat if the high half changed
   * - 0x006, 0x007
     - ADMITTED
     - R
     - traced commands admitted since reset, bits 15:0 and 31:16
   * - 0x040 + 8n + k
     - sequencer n
     - RW
     - k = 0, 1 MASK_A bits 15:0 and 31:16; 2 COUNT_A; 3, 4 MASK_B; 5 COUNT_B; 6 ACTION
       (bits 4:0); 7 (R) state: bits 1:0 stage (0 A, 1 B, 2 done)
   * - 0x100 + 16i + k
     - filter i
     - RW
     - k = 0, 1, 2 ADDR_LO bits 15:0, 31:16, 34:32; 3, 4, 5 ADDR_HI; 6 TAG_LO; 7 TAG_HI;
       8, 9 OPMASK bits 15:0 and 31:16; 10 FCTRL (bit 0 enable, 1 sc0 enable, 2 sc1 enable)

Top registers:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000
     - ID
     - R
     - 16'h0002
   * - 0x002
     - COMMIT
     - W
     - any value: apply XHUB_MAP
   * - 0x003
     - STATUS
     - R
     - bit 0 commit in flight, 1 preset in progress, 2 last preset refused, 3 last preset done,
       4 ring full
   * - 0x004 to 0x007
     - TS_PRESET
     - RW
     - preset value, bits 15:0 to 63:48
   * - 0x008
     - TS_LOAD
     - W
     - any value: request a timestamp preset
   * - 0x00C to 0x00F
     - TS_NOW
     - R
     - the timestamp, bits 15:0 to 63:48; reading 0x00C takes a copy whose upper bits the next
       three reads return
   * - 0x010 + n
     - XHUB_MAP n
     - RW
     - bit 4d+s routes ``trig_up[n]`` of channel s to ``trig_down[n]`` of channel d
   * - 0x018
     - FILL
     - R
     - lines written and not yet read out (0 to 1,024)

Timestamp preset
----------------

The top's 64-bit counter holds 0 until the top's synchronized reset ends and then counts every
``cap_clk`` cycle. A command registered at a partition's tap k cycles after that carries k - 1,
because the partition samples ``ts`` through one boundary register.
A ``TS_LOAD`` write asks for the ``TS_PRESET`` value. The top raises ``ts_preset``, waits until the
partitions' answers to it have come back, and then loads the counter only if every online
channel reports ``lnk_idle`` and every ingress queue and the merge are empty. It keeps
``ts_preset`` high until the new value has reached every tap, drops it, and sets STATUS bit 3. If
a channel is not idle it drops ``ts_preset`` without loading and sets STATUS bit 2. So a preset is
refused while any channel captures or drains, and capture cannot start during one. A reset of
the top cuts a preset in flight without setting bit 2 or 3, which keep the outcome of the
preset before it. ``TS_PRESET`` must be below 2^63, so the counter never wraps.

Resets
------

Each clock domain has its own active-low reset, synchronized in its domain and into the other
side of every crossing that it touches. Every reset must be held low for at least 40 ns (four
``ring_clk`` periods, 57 cycles of the fast clocks). A reset takes hold at the third edge of its
clock after its pin falls. Until then the domain runs on, so ``rd_valid`` and ``ring_out_valid``
can stay high for up to three edges. That covers the two synchronizer stages in
``ring_clk``, the synchronous clearing of the ring side's request flop on the next ``ring_clk``
edge and the return synchronizer in the fast domain, so both halves of every handshake have
cleared before either side leaves reset. It also covers the link's round trip of a few cycles,
so no idle marker from before a reset of the top reaches it afterwards.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what happens
   * - ``ch_rst_nN``
     - Partition N clears its pipeline, table, live configuration (capture off), counters and
       credits and drops ``lnk_online``. Its tap ignores commands. The top stops granting it credits;
       its queued words stay in the merge and drain in order, and it no longer holds the other
       channels back. Its ring node forwards packets but serves none. Software must commit the
       shadow registers again after the reset.
   * - ``cap_rst_n``
     - The top clears its queues, merge, ring pointers, readout, counter (timestamp 0) and live
       XHUB_MAP and drops ``lnk_ready`` and ``rd_valid``. Each partition discards its pipeline and skid queue,
       invalidates its table and refuses at admission until ``lnk_ready`` returns and credits
       arrive. Capture state and configuration in the partitions are kept.
   * - ``ring_rst_n``
     - Every ring node clears its shadow registers and any handshake in flight, and passes nothing.
       Live configuration and tracing go on.

A port in reset accepts nothing: the tap ignores commands, the link reports the channel offline,
the readout holds ``rd_valid`` low and the ring nodes pass no packet.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both subchannels traced in one cycle
     - both are admitted or both refused; subchannel 0's record comes first; their keys differ
   * - same bank key in consecutive cycles
     - the second command is coded against the first if the first was admitted, else against the
       entry as it was before
   * - heads of two channels with equal timestamps
     - the lower channel number pops first
   * - a head equal to another channel's bound
     - the head pops first only if its channel number is lower
   * - read and write on one SRAM in one cycle
     - the read goes first and the write follows in the next cycle
   * - ring write during a commit in flight
     - not performed, ack clear; the host repeats it
   * - ring packet to a node whose fast domain is in reset
     - forwarded with ack clear
   * - timestamp preset while a channel captures or drains
     - refused, STATUS bit 2
   * - capture start during a preset
     - waits until ``ts_preset`` falls
   * - capture start with a marker still to send
     - waits until the marker has gone
   * - an access right after a reset ends
     - a domain's logic first acts at the third edge after its reset pin rises (two
       synchronizer stages), so a command, flit or beat offered before that edge is ignored and
       one offered from that edge on is taken;
       after ``ch_rst_nN`` capture is off until the next commit, and after ``cap_rst_n`` traced
       commands are refused until credits arrive
   * - start and stop fired for the same tap cycle
     - stop wins
