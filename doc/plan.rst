Kleinia-MTC plan
================

Kleinia-MTC captures the commands that one four-channel DDR5 controller issues and streams them,
compressed and in time order, to the debug fabric. Three units serve the twelve channels of the
processor. Each unit has four copies of the channel partition ``mtc_channel`` and one top level,
``mtc_top``, which merges their word streams into a 64 KB ring of SRAMs and reads the ring out
over a 256-bit valid/ready port. The design runs at 1.4 GHz (714 ps) in ASAP7. Tracing never
stalls the controller: when the trace can't keep up, commands are refused and an overflow marker
takes their place.

The port-level behaviour, the formats and the register map are in ``doc/interface.rst``. This
document explains how the blocks meet it, and derives the sizes, budgets and floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - job
   * - ``mtc_channel``
     - tap
     - boundary registers for both subchannels, the timestamp and the cross-triggers
   * -
     - filt
     - ``NUM_FILTERS`` address and tag range filters for both commands every cycle
   * -
     - trig
     - four two-stage trigger sequencers, capture state and the capture gate
   * -
     - dcmp
     - 128-entry last-address table, delta coding, admission and overflow count
   * -
     - pack
     - packs up to a marker and two records a cycle into 128-bit words
   * -
     - skid
     - 16-word skid queue, credit counter, idle markers and the link transmitter
   * -
     - rnode, regs
     - register ring node, shadow and live configuration, status, crossings to ``ch_clk``
   * - ``mtc_top``
     - tsgen
     - 64-bit timestamp counter and the preset procedure
   * -
     - ingress
     - four link receivers with 8-word queues, credit grant, bounds
   * -
     - merge
     - oldest-head pick and pop, one word a cycle
   * -
     - ring
     - write pointer, write bus, falling-edge SRAM input registers, column reads, flush
   * -
     - rdout
     - line to two 256-bit beats, valid/ready
   * -
     - xhub, rnode, regs
     - cross-channel triggers, the top's register node and its crossings to ``cap_clk``

The SRAMs, clock gates and synchronizers sit behind the wrappers ``mtc_ring_sram``,
``mtc_clock_gate`` and ``mtc_sync``.

Data flow and pipeline
----------------------

A command is registered at the tap together with the timestamp that the partition samples in the
same cycle. The next stage compares both commands against every filter; the stage after that ORs
the hits into "selected" and into the sequencers' event vector. The third stage updates the
sequencers and gates the selected commands with the capture state, which is why a trigger fired
by one cycle's commands applies from the next cycle on.

The compressor reads the table entries of both commands' banks in one stage and codes them in the
next. A command in the coding stage whose bank was written by the previous cycle takes the written
value through a bypass, so consecutive commands to one bank are coded as the decoder will see
them. Admission is decided in the coding stage, before the table is written: a refused command
never becomes a base. The packer shifts the cycle's marker and records into a bit accumulator and
emits a 128-bit word as soon as 119 payload bits are filled, or after its first record has waited
3 cycles, so a record that comes three cycles after the first still joins it. At one record every
third cycle a word then carries about two records, and the lone record that the latency limit is
about reaches its SRAM exactly at t+16. The skid queue sends one word a cycle while it holds a
credit, and an idle marker otherwise. A word that completes while the queue is empty and a credit
is free skips the queue and goes straight into the link register. That saves the cycle which the
top's receive register costs.

At the top, each link lands in a receive register at its partition's north edge and then in an
8-word queue. The merge compares the four channels' (timestamp, channel) pairs in one cycle and
registers which head pops. Each channel offers two keys, the one that holds if it doesn't pop and the one that follows if it does, so the
pop selects among compares that are already made and never feeds a compare itself. The popped word
is steered in the next cycle, from a copy of the heads, into one output register per ring column.
That keeps the 126-bit steering and its wires across the band out of the pick loop, for one cycle
of latency that the budget can spare.

Latency budget, in cycles from the edge that registers a command at the tap:

.. list-table::
   :header-rows: 1

   * - stage
     - edge
   * - tap register
     - t
   * - filter hits, reduce, capture gate and sequencers
     - t+1 to t+3
   * - table read, code and admission
     - t+4, t+5
   * - packer (including up to 3 cycles of waiting), skid queue or its bypass, link register
     - up to t+11
   * - receive register at the partition's north edge
     - t+12
   * - head, key and candidate registers beside the merge
     - t+13
   * - merge pick (pop registered)
     - t+14
   * - merge output register
     - t+15
   * - falling-edge SRAM input register, SRAM write
     - t+15.5, t+16
   * - limit
     - t+16

Records and words
-----------------

Each word carries a 9-bit header (channel and the offset of the first record that starts in it),
so 119 bits remain for records. To trace two commands a cycle the records must average under
59 bits. A delta record with the same row, the same tag and zero flags is 35 bits, so two fit in
one word with room for a marker now and then. An absolute record is 131 bits. We code the row as
"same" or as an 8-bit delta because DRAM traffic to one bank mostly stays in one row; the column
is always sent whole because it rarely repeats.

For example, subchannel 0 sends an activate and then a read to bank group 2, bank 1, row 0x100,
at timestamps 1000 and 1012. After capture starts the activate is absolute (131 bits). The read
finds a valid entry, a delta of 12 and the same row, and takes 35 bits plus 16 if its tag
differs.

Admission and overflow
----------------------

The compressor admits a tap cycle's traced commands only while the skid queue's free words, less
the words already on their way to it, cover one cycle's worst case: a marker and two absolute
records, 345 bits, which is three words plus padding. A refused command is counted and the packer
puts a marker with the count ahead of the next admitted record. When capture stops with a count
still open, a lone marker is sent as soon as there is room. Both rules keep the table and the
decoder in step: a command that the decoder never sees never becomes a base.

When the top is in reset, the partition sees ``lnk_ready`` low. It then discards its pipeline
and skid queue and marks every table entry invalid, because the words that held those bases have
been lost with the ring.

Link, credits and merge
-----------------------

The link is registered on both sides. Each cycle carries a word or an idle marker whose bound is
the timestamp of the oldest record still in the partition. The top grants one credit for each
free entry of a channel's queue, only while it sees the channel online, and forgets the
outstanding credits when the channel goes offline. The partition's credits are cleared while it
is in reset or while ``lnk_ready`` is low. The grant and the queue count take the pop from the
merge's register, a cycle after the pick, so the pick's compares end at that register. A credit
then goes round in seven cycles: the pop register at edge E, ``lnk_credit`` at E+1, the
partition's credit input register at E+2 and its count at E+3, the link register at E+4, the
receive register at E+5, the head and keys at E+6 and the earliest pop of that word at E+7. The
8-word queue covers that with one entry to spare, so one channel alone streams a word every cycle
(``mtc_top:test=solo``).

The queue is split across the band. The receive register, seven entries, their count and the
credits sit at the partition's north edge, together with that partition's own copies of the
timestamp, ``ts_preset`` and ``trig_down``. On a pop the entries shift toward the head, so the
two words behind the head always sit in entries 0 and 1, and the queue keeps a count instead of
pointers. The head and key registers that the pick compares sit beside the merge at the center.
They load only from the receive register and those two entries, never from the link pins, so
every path into them starts at a register across the band and has the whole period. Each has
one two-way select and a hold by its clock gate, and the selects come from copies of the queue's
count and head flag kept beside the merge. Past the last queued word a key takes the receive
register's timestamp (a word's own or the idle bound), because no later word of the channel is
older. An empty queue loads its head straight from the receive register, and the skid queue's
bypass takes back the receive register's cycle, so the latency stays at 16.

The merge pops the smallest (timestamp, channel) pair among the heads, provided no online
channel's bound is smaller. Comparing pairs, not timestamps alone, settles ties: at equal
timestamps the lower channel goes first, whether the other side is a head or a bound. A channel
that goes offline keeps its queued words in the pick, so they drain in order, but has no bound,
so it no longer holds the others back.

Timestamps are 64 bits everywhere. At 1.4 GHz a 64-bit count lasts over 400 years, so no compare
ever wraps. The counter can be preset through the register ring to align several units; the top
only accepts a preset while every channel is idle and every queue is empty, because a step back
in time with words in flight would stall the merge for as long as the step.

Ring and readout
----------------

The ring has 16 ``fakeram_256x128`` macros as four columns of four banks. A line is four words:
word w goes to column w of bank ``L mod 4``, row ``L div 4``. Consecutive lines rotate through the
banks, which lets the reader work on one bank while the writer fills the next.

The merge's output registers, one per column, drive the four column groups. Each group captures
its word on the falling edge of ``cap_clk`` in registers next to its macros (one copy for banks 0
and 1, one for banks 2 and 3), and the macros write on the following rising edge. The SRAMs'
enables, write enables and addresses are computed a cycle ahead, so the falling-edge registers
only copy registered values. That gives the macros' inputs half a cycle of hold margin at
every corner (about 357 ps against the macros' 50 ps), so the fan-out to 16 macros needs no hold
buffers, and the setup side keeps half a cycle too: the SRAMs need 50 ps of setup, and the
register next to them launches 357 ps before the edge.

The reader fills a 512-bit line buffer column by column, and each column starts a read every
second cycle at most. A write that meets a read of the same macro goes in the next cycle, in
which the column can't start a read, so no read ever waits for the writer and a line is read
within two cycles whatever the writer does. The merge reloads a column's word only every fourth
cycle, so the word is still there for the late write. The line leaves as two beats, so the
reader drains twice as fast as the merge can write and a backlog shrinks after a stall of the
fabric. A line left partial for 64 idle cycles is closed with null words, so a quiet trace
still reaches the fabric.

The line buffer stands in the band at the north mouth of the channel between P1 and P2, and its
beats run down that channel to the pins. Eight registered copies of ``half`` each select 32 of the
256 beat bits, since one register driving all the selects took 118 ps of the cycle in r15
before a bit left the band. At SS the beat needs about 350 ps: 60 ps from clock to output, 90 ps
for a copy's fan-out and the select, about 200 um of wire in seven repeated stretches, the entry
select, 25 ps of setup and 25 ps of uncertainty.

The beats leave through a two-entry stage at the pins, made of the output register and a spare
entry that keeps a beat the fabric refuses. Nothing but this stage loads ``rd_ready``. Its
registered ready drives the line buffer's advance directly, and a beat enters the output register
through its select, so the stage passes one beat a cycle. A plain register on either crossing
between the two would cut the rate to the write rate or below, and a backlog would never drain.

Register ring
-------------

The register ring runs on the 100 MHz ``ring_clk`` from the west edge through P0, P1, the top,
P2 and P3 to the east edge. It uses hop-count addressing, so the four copies of the partition
need no strap pins. Writes go to shadow registers in the ring domain; a commit write sends a
toggle request to the fast domain, which copies all shadows into the live registers in one cycle
and answers with a toggle. Settings that take several writes, such as a 35-bit filter bound, are
therefore applied all at once. Status reaches the ring domain as a held copy, renewed by a second
toggle handshake.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func
     - shift
     - domain
   * - ``cap_clk``
     - top pin, north edge, center
     - 714 ps
     - 10 ns
     - top logic, timestamp, SRAMs
   * - ``ch_clk0`` to ``ch_clk3``
     - top pins, south edge under each partition
     - 714 ps
     - 10 ns
     - partition N (``ch_clk`` inside it)
   * - ``ring_clk``
     - top pin, west edge
     - 10 ns
     - 10 ns
     - ring nodes at both levels

``ch_clkN`` comes from the same PLL as ``cap_clk`` and arrives 0 to 150 ps after it. The window
lies only between ``cap_clk`` and ``ch_clkN``, so the constraints carry it as uncertainty between
those two clocks, with both ends checked at every corner (see "Window between the clocks"). A path
from ``ch_clkN`` to itself never sees it. ``ring_clk`` is asynchronous in ``func``; its crossings
are bounded as derived in "Crossings of ``ring_clk``" and have no hold check. In ``shift`` every
clock pin runs at 100 MHz and all clocks are timed together, because the chains cross every
domain.

Each level builds its own trees. We balance insertion so that only the 150 ps window separates
``ch_clk`` from ``cap_clk`` at the registers. The SRAM clock pins hang on the ``cap_clk`` register
tree: each SRAM clock pin is driven alone by a buffer beside the leaf buffer of its bank's
falling-edge registers, fed from that leaf's input net, so the macro follows its registers. The
partition's trees are built from SLVT cells, which put ``ch_clk`` at 222 ps mean arrival at SS
(r16), and the top's ``cap_clk`` registers that talk to a partition are balanced to that plus the
feed by buffers on each ``ch_clkN`` feed. Targets: skew within a domain 60 ps, insertion 380 ps
within a level and 650 ps from the block's pins.

``ring_clk`` tree
~~~~~~~~~~~~~~~~~

``ring_clk`` reaches the partitions through a tree of the top's own. The partition's ``ring_clk``
pin sits at the foot of its west edge. At the top a buffer beside the west pin drives a trunk
along the south strip to a root midway between the outer two partition pins. The root drives a
branch buffer midway between each pair of partitions, and each branch drives two legs of equal
length to the pins. The partitions stand at an even pitch, so every path from the root has the
same wire and the same cells. That keeps the branches together at FF, where the cells speed up
and the wires don't, because the kit has one parasitic set. The trunk is built of SLVT cells.

The top's own ``ring_clk`` registers hang on a tree whose root stands beside the pin, next to the
trunk's first buffer. The constraints drive the pin from a cell, so wire on the pin's net would
delay both the trunk and the top's tree, and the top can't take the partitions' share of that
back. The top's registers are balanced to the partitions' by buffers in front of their tree,
each of the size that comes nearest a target without passing it, and a top register that the
tree leaves more than 4 ps before its group's median on either edge gets a buffer of its own in
front of its clock pin. The tree stage balances the rising edge by estimate, in steps of about
14 ps, so the ECO stage gives the buffers in front of the tree the flavours, of the same layout
cell, that the routed layout needs (``flow/mtc_top/clock_trims.tcl``).

The three clock targets hold together for ``ring_clk`` only with a split, because its sinks lie
in both levels and the top's registers must stay within 380 ps of the pin while the partitions'
lie behind the trunk and their own tree. At SS:

.. list-table::
   :header-rows: 1

   * - part
     - share at SS
   * - partition's ``ring_clk`` tree (SLVT cells, padded at its root to within one buffer of
       14 ps before ``ch_clk``'s mean arrival)
     - at most 250 ps
   * - trunk from the top's pin to a partition pin
     - about 150 to 190 ps
   * - partitions' registers from the top's pin
     - trunk plus tree, about 380 to 400 ps
   * - top's own registers, mean on the rising edge by the tree stage's estimate
     - the partitions' arrival, but no later than 367 ps

What limits the top's registers is their latest arrival, on the falling edge, which lies 20 to
30 ps behind their rising edge, by the flavours of the buffers in front of their tree. Every register
must also lie within 60 ps of every other in the domain, flat across the levels, on each edge.
That sum is the offset between the two groups, half the spread of each and the mismatch between
the branches to P0 and P3. It fits with room because the partition's tree ends before ``ch_clk``
rather than after it: each ps of that tree is a ps of skew, since the top can't follow it past
its 380 ps. The partition pays for it with hold buffers on the shift paths from the ring's
shadow registers to ``ch_clk`` registers (2.76% of its cell area against 1.94% with the tree
4.7 ps after ``ch_clk``). Without padding the tree would stand 55 ps before ``ch_clk`` and those
paths would need about 4% of the partition's area in hold buffers.

Figures of the final layout r29, from ``make clock-tree-top`` in func (nominal, both edges, in
ps; each group's range runs from its earliest rising to its latest falling edge):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - partitions' registers from the pin
     - 348.9 to 395.4
     - 276.6 to 313.6
     - 238.5 to 271.5
   * - top's own registers
     - 331.3 to 368.3
     - 259.4 to 288.0
     - 218.0 to 242.4
   * - skew across the domain, on the worse edge
     - 40.8
     - 36.3
     - 38.8

The final figures of each run are in the run records and the README.

Band paths
~~~~~~~~~~

Paths across the band run from register to register with only buffers on the wire, so each
class can be given its share of the period. Where the capture side has logic in front of its
register, the table names it and the split counts it. At the heads and keys that is one two-way
select and a hold. The splits at SS come from the constraints above: a 714 ps period, 25 ps of
setup uncertainty, the 150 ps window between ``cap_clk`` and ``ch_clkN``, and about 60 ps from a
register's clock to its output and 25 ps of setup at SS. A path within ``cap_clk`` has
714 - 25 - 25 = 664 ps from its launch register's clock. The last column takes the worst slack
of each class from the placement report (``classes_ss.rpt`` of the timing stage after placement,
with estimated wires).

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 16 26 12

   * - class
     - launch
     - capture
     - logic in front of capture
     - split at SS (ps)
     - slack from the placement report
   * - link word, timestamp, valid, idle, online
     - partition's link register (``ch_clkN``), its top rows
     - receive register (``cap_clk``) at the partition's north edge
     - AND with the reset on valid and online, a clock gate on the word
     - partition 154 (uncertainty 25, register to pin about 100, tree derates about 30), top
       560 (window and uncertainty 175, setup 25, about 360 for the wire from the pin)
     - see run record r14
   * - top copies into the partition (``ts``, ``ts_preset``, ``lnk_ready``, ``lnk_credit``,
       ``trig_down``)
     - copy register (``cap_clk``) at the partition's north edge
     - partition's input register (``ch_clkN``)
     - hold delay only
     - top 150 (clock to output 60, port buffer and wire 90), partition 564 (uncertainty 25,
       setup 25, hold delay 447, input buffer 67), minimum input delay -120
     - see run record r14
   * - receive and queue to heads and keys
     - receive register and queue entries 0 and 1 at the partition's north edge
     - head, key and candidate registers beside the merge
     - one two-way select and a gated hold, a few gates on the candidate bits
     - 664 for clock to output, the wire across the band and the select
     - see run record r14
   * - pick and pop
     - key, candidate and pop registers beside the merge
     - pop and take registers beside the merge
     - keys chosen by the last pop, the pair compares, the pick
     - 664, all beside the merge
     - see run record r14
   * - pop back to queue and credits
     - pop register beside the merge
     - queue entries, count, credits and ``lnk_credit`` at the partition's north edge
     - count and credit logic, entry selects and clock-gate enables
     - 664 for clock to output, the wire back across the band and the logic. A clock gate's
       enable is checked at the gate, earlier in the tree than its registers.
     - see run record r14
   * - held copies
     - head word registers beside the merge
     - merge output register of each column, beside its SRAM group
     - four-way steer by the pop register, column load
     - 664 for clock to output, the steer and the wire to each SRAM group
     - see run record r14
   * - write bus
     - merge output register of each column
     - falling-edge SRAM input registers of that column group
     - none
     - half period 357, less uncertainty 25 and setup 25, leaves 307 for clock to output and
       the short hop
     - see run record r14
   * - line buffer to readout stage
     - line buffer columns, ``half`` and ``beat_ready`` (left to the placer)
     - output register, spare entry and ``rd_valid`` at the pins
     - beat select by half, spare or beat select, load enable
     - 664 for clock to output, the wire down to the pins and the two selects
     - see run record r14
   * - readout stage to line buffer
     - ``ready``, ``spare_pending`` and ``high_offered`` at the pins
     - line buffer columns, ``half``, ``beat_ready``, ``line_valid`` and the ring's read control
     - advance logic, clock-gate enables of the columns
     - 664 for clock to output, the wire up from the pins and the advance logic
     - see run record r14
   * - ``rd_ready``
     - the fabric, 390 ps input budget
     - ``ready``, ``rd_valid`` and the load of the output register, at the pins
     - the output register's load select
     - 714 - 390 = 324 from the pin, less uncertainty 25 and setup 25, leaves 274 for the port
       buffer, the wire and the select
     - see run record r14
   * - readout outputs
     - ``rd_valid`` and ``rd_data`` registers at the pins
     - the fabric, 390 ps output budget
     - none
     - 714 - 390 - 25 = 299 for clock to output, the wire and the port buffer
     - see run record r14
   * - cross-triggers
     - the controller or the partition's register (``ch_clkN``)
     - the partition's register or the controller
     - none at the top
     - outside 360, top 40 (port buffer and strip wire), partition 314 with its uncertainty of
       25, each way and without the window
     - see run record r14

Resets
~~~~~~

Each reset pin is asynchronous and reaches only the first stage of its synchronizers. The pin's
bound covers the trip from the top's pin to every first stage:

.. list-table::
   :header-rows: 1

   * - part
     - bound
   * - top's pin to the partition's pin, through the port buffer and repeaters
     - 714 ps
   * - partition's pin to its first stage
     - 714 ps
   * - top's pin to any first stage, the top's own included
     - 1,428 ps

Assertion is not what sets the number. A reset lasts at least 40 ns, and the slowest clearing
order takes about 33 ns (see Resets), so the reset could reach one side of a crossing up to 7 ns
after the other and still clear both halves. Release sets it. With the pin taken as released at
an edge of its own clock, a bound of two fast cycles means every first stage takes the release
at the first or the second edge after it. So all synchronizers of one pin leave reset within one
edge of each other, which is the same spread that an asynchronous release has at a single first
stage anyway. For ``ring_rst_n`` the two cycles are a small part of a 10 ns period, and a flit
takes one ``ring_clk`` cycle for each node, so a node that leaves reset one edge later still sees
the first flit. On the previous layouts at SS, flat timing read 959 ps from ``ring_rst_n`` to the
far partition's first stage, inside the 1,428 ps total, but 843 ps of it on the top's side, so
the top's repeaters on that net have to get faster.

The top's constraints carry the total and the top's share, and the partition's carry its own
share. Against the partition's view, the check at the partition's reset pin also takes the view's
arc, which counts from the partition's clock pin (about -140 to -170 ps at SS), so flat timing
checks the top's share at the pin exactly.

Crossings of ``ring_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~

Data crosses between ``ring_clk`` and a fast clock held behind a toggle handshake:

.. list-table::
   :header-rows: 1

   * - direction
     - launch order
     - capture
     - bound
   * - ``ring_clk`` to ``ch_clk`` or ``cap_clk``
     - shadow words at least two ``ring_clk`` edges before the commit or preset toggle
     - two fast edges after the toggle's first stage
     - 1,428 ps
   * - ``ch_clk`` or ``cap_clk`` to ``ring_clk``
     - the status snapshot on the same edge as its toggle
     - two ``ring_clk`` edges after the toggle's first stage
     - 10 ns

A shadow word and the commit that applies it are written by separate packets, and a node refuses
writes while a commit or preset is in flight, so the data is always launched well before its
toggle. We still bound these paths by the fast side's synchronizer latency, two fast cycles,
which is safe even if data were launched with its toggle. The only case where both change on one
edge is the clearing by ``ring_rst_n``, and the fast side is already held in reset by then, since
its copy of the reset arrives one ``ring_clk`` period earlier. In the other direction the
snapshot is launched with its toggle, and the ring side copies it at least two ``ring_clk``
periods later, so one period leaves one spare. Every crossing has no hold check.

Timing views
~~~~~~~~~~~~

The partition's views are written one corner a session, from its final constraints with
propagated clocks, without the window, the driving cell and the clock uncertainty. The derates
stay. The model writer applies them to the input setup and hold checks only, and the top applies
its own derates to the view's delay arcs, so each delay is derated exactly once. With the derates
left out, the view's input checks came out 17 to 31 ps optimistic at SS against flat timing, while
the clock-to-output arcs did not change.

The top's timing against the views and flat timing are compared at every partition pin and must
agree within 10 ps. On the previous layouts at SS the outputs agreed within 1 ps and the inputs
within 1 ps, except on the hop from P0 to P1 (``ring_out`` to ``ring_in``, and ``scan_out``). That
hop crosses the channel without a repeater, and the view's input checks are single values that
don't follow the slow slew there.

On the layout of release 1.1 (r20) at SS, 101 of 3,520 checks differ by more than 10 ps, each
with the view's slack below flat, for two reasons that lie outside what a view states. With clock
reconvergence pessimism removal on, the timer's slack at a flat pin can lie above every path
through it (hold on the ring pins: P2's ``ring_in_valid`` reads 410.5 ps at the pin and 358.9 on
its worst path, against the view's 352.9). And the ``ring_clk``-to-fast crossing bound ignores
clock latency, which the flat path can drop but a view's clock-to-output arc, holding the
partition's ``ring_clk`` tree (about 240 ps), cannot (setup on P1's scan outputs). With the removal
off and the bound counting latency on both sides (``make compare-views-matched``), every check
agrees within 7.4 ps.

Floorplan
---------

The outline is a 1.6:1 rectangle with the four partitions in channel order along the south
edge. They stand on a strip of the top's rows, 8.64 um high, that holds the port buffers beside
their pins and the readout's port stage, and every channel between them and both side margins also have rows for the
repeaters of the ring, scan and clock feeds. Data flows north through each partition: taps on
the south edge, then filters and sequencers, the compressor, the packer and the skid queue at
the north edge. The partition's placement script finds the link registers from the ``lnk_*``
pins and places them in a region of its top rows. Right above each partition sit its receive
register, its queue storage and its copies of the top registers that drive it.
The heads and keys that the pick compares sit with the merge in the column between the two inner
SRAM groups, starting at the SRAM row's foot so that the strip below stays free for the wires
along it. The line buffer, with its beat select and its advance logic, sits at the foot of that
column, and each ring column's staging registers sit 0.45 of the way from the center to their
column group at the SRAM row's foot, so that the readout's take crosses less of the band in its
full cycle and the falling-edge copies at the SRAM pins take the rest in their half cycle. The
SRAMs stand upright
in one row as four column groups of four, two groups on each side of the center. Mirrored pairs
face each other across a shared pin channel, where the falling-edge input registers sit. Each
group's read select is a chain of two cells for every bit (one pair's words first, then the
other pair's words with the first cell's output), and the pair that enters the chain first
stands at the outer channel, so the read word flows one way, toward the center. The floorplan
reads that order from the netlist: with the groups right of the center in name order, the word
went out to the outer channel and back, and r17 did not route under those mouths (r18).

The readout's 258 signal pins would not fit in a 12 um channel on one layer, so they sit on M5
and M7 in the channel between P1 and P2 and, where that runs out of tracks, on M7 over the inner
edges of P1 and P2. The controller's pin order is kept. The readout's port stage, 516 registers
with their selects and inverters (about 310 um2), is placed by query in the strip under the inner
parts of P1 and P2, up to 50 um on each side of the channel. The channel itself holds none of
it. Its sides border the partitions, which take M2 to M6, and M7 runs across, so whatever stands
in the channel is reached from its two ends only. A first layout with the stage in the channel's
foot as well sent 971 nets across the channel's outline against 968 tracks, and global routing
overflowed there. A second, with the stage in the 4.32 um strip up to 110 um on each side, sent
1,356 nets across the channel's column, most of them along the strip under it, and overflowed
too. The strip is now 8.64 um high, taken from the band, which keeps 109.89 um against its 108 um
minimum (a strip height must be a multiple of 2.16 um, the row height and M4 pitch together, or
the partitions' side pins leave the tracks), and the
stage stands in it within 50 um of the channel, so the channel carries only the beat and a few
control wires down from the band. The 256 beat nets alone would take about 90% of the M5 and M7
tracks of a 7.9 um channel, so the channel between P1 and P2 is 10.224 um wide, with the width
taken from the side margins and the outline kept. The placement is routed globally before the
clock tree, and the stage fails on overflow.

The floorplan script derives the die from the partition's size, the strip and the area bound of
the specification at 1.6:1. At 28 filters, with a partition of 117.072 x 193.320 um, this gives
498.96 x 311.85 um (155,600 um2) and a band of 109.89 um above the 8.64 um strip. The partitions
stand at a step of the track grid (0.576 um). The outer channels keep the 7.920 um that routed,
and the readout channel takes what the side margins give down to 2.3 um::

   498.96 = 2.304 + 4 x 117.072 + 7.920 + 10.224 + 7.920 + 2.304 um
            (west margin, partitions, channels, east margin)

The strip between the partitions and the SRAM row is about 23 um high, and its horizontal
tracks are only M2, M4 and M6, because the partitions take M1 to M6 and the SRAMs M1 to M4. The
wires from the queues to the heads run there, which decided the head placement (r12).

First estimate of the sizes (replaced by the figures of the first synthesis in ``runs/``):

.. list-table::
   :header-rows: 1

   * - item
     - estimate
   * - partition cell area
     - 12,300 um2 (20,000 scan flops at 0.36 um2, 50,000 other cells at 0.1 um2)
   * - partition core at 66%
     - about 106 x 176 um
   * - die
     - 4 x 106 + 3 x 12 = 460 um of partitions plus margins, about 467 x 292 um
   * - band above the partitions
     - about 116 um, for the SRAM row (84 um tall) and the top's logic

The top's own size, corrected from its final layout (r15): 32,857 synthesized cells become
66,446 placed logic instances. The difference is the flow's: 20,713 buffers of timing repair,
7,982 hold buffers, 3,279 repeaters for slew, load and length, 859 port buffers, 724 clock tree
cells and 32 lockup latches. Most of the timing repair sits on the wires across the band.

Power
-----

Partitions route on M1 to M6 and put their supply pins on M6. The top routes on M1 to M7; its
grid ends in M7 straps, which carry its supply pins and drop onto the partitions' M6 pins. The
3% static drop budget is split, 1% inside a partition and 2% at the top, because the drops of
the two levels add. Each SRAM is counted at 4 mW (an estimate).
