Kleinia-MTC integration notes
=============================

Kleinia-MTC is placed in the chip as one hard block, ``mtc_top``, once for each four-channel
controller. It contains four copies of the hardened partition ``mtc_channel`` (``u_ch0`` to
``u_ch3``) along its south edge and a row of 16 ``fakeram_256x128`` SRAMs above them. These notes
give what the chip needs to place, route, power, time and test the block. The behaviour at the
ports is specified in the Kleinia-MTC interface, and the sizes and budgets are derived in the
Kleinia-MTC plan.

The block is not signed off. In release 1.1 (commit 497b525, ``runs/release_1.1.rst``) the
partition gave SIGNOFF PASS, also with ``--release``, and the top gave SIGNOFF OPEN, open only by
the rows of ``signoff/pending`` whose reason starts with ``tool:`` (sign-off's reading of the port
delays at ports wired into a partition, and P2's scan inputs that the top's stitch rewires). Flat
timing and ``make equivalence-top`` stand in for those items. The RTL has two fixes since then, at
the readout and at the partition's status registers, and the clock trees were mended after
them. Their layout, r29 (commit ec8969d, ``runs/r25_r29_ring_clk.rst``), has not been released.
Its ports, pins, outline and constraints are those of release 1.1. The clock figures below come
from r29, and the hand-off views and the view comparison from release 1.1, as each row says.

Hand-off views
--------------

``make handoff`` copies each level's views from its final routed database into
``build/handoff/mtc_top`` and ``build/handoff/mtc_channel`` and writes
``build/handoff/MANIFEST.txt``. The manifest gives every file's size, sha256 and source commit, and
the verdict of the sign-off run that judged that layout, if there was one. A view that could not be
built is listed there as missing, with its cause, and the target then fails.

.. list-table::
   :header-rows: 1

   * - view
     - ``mtc_top``
     - ``mtc_channel``
   * - routed database
     - ``mtc_top.odb``
     - ``route.odb``
   * - GDS
     - ``mtc_top.gds``, with the partitions' layouts merged in
     - ``mtc_channel.gds``
   * - abstract
     - ``mtc_top.lef``
     - ``mtc_channel.lef``
   * - timing views
     - ``mtc_top_ss.lib``, ``_tt``, ``_ff``
     - ``mtc_channel_ss.lib``, ``_tt``, ``_ff``
   * - netlist
     - ``mtc_top.v`` (partitions and SRAMs as cells)
     - ``mtc_channel.v``
   * - parasitics
     - ``mtc_top_ss.spef``, ``_tt``, ``_ff``
     - ``mtc_channel_ss.spef``, ``_tt``, ``_ff``
   * - constraints
     - ``mtc_top_func.sdc``, ``mtc_top_shift.sdc``
     - ``mtc_channel_func.sdc``, ``mtc_channel_shift.sdc``

The chip needs the ``mtc_top`` views. The partition's views are handed over as well because a flat
timing run of the block links the partition's netlist and parasitics into each copy.

Each timing view is written in a session that holds only its own corner, because with several
corners loaded every view took the slow corner's clock-to-output. The views are written from the
functional constraints less the driving cell and the clock uncertainty, which also carries the
window. The derates stay: the model writer puts them into the input checks only, and the chip
derates the delay arcs once on the instance. The PDK has one set of extraction
rules, so the three SPEF files of a level hold the same values. The PDK has no layout of the SRAM,
which is therefore an empty cell in the GDS. The view writer leaves out exceptions that name an
endpoint or a point along the path, such as the bounds on the ``ring_clk`` crossings, so the arcs
that they cover are tighter in the views than in the constraints. The constraint files are the ones that the timer wrote from
the committed SDC of each mode, so they need no script of ours to be read.

Outline and pins
----------------

The routed top of r15 is 498.96 x 311.85 um (155,600 um2, 1.600:1), within the specification's
bound of 155,700 um2 and 1.59 to 1.61. The partitions stand on an 8.64 um strip of the top's rows
along the south edge, which also holds the readout's port stage, with 7.92 um channels between
them. Pin positions in the table below were read on r09 and move by a few microns with the new
outline and strip.

The south edge holds the controller's pins in its frozen order, from west to east. Each channel's
group sits under its own partition and runs tap commands, cross-triggers, clock and reset.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - position (um)
     - layer
   * - ``tap0_*``, ``xtrig0_in``, ``xtrig0_out``, ``ch_clk0``, ``ch_rst_n0``
     - south
     - x 23.90 to 97.08
     - M5
   * - ``tap1_*``, ``xtrig1_*``, ``ch_clk1``, ``ch_rst_n1``
     - south
     - x 152.93 to 226.10
     - M5
   * - ``rd_ready``, ``rd_valid``, ``rd_data[255:0]``
     - south
     - x 231.36 to 278.43
     - M5 in the channel between P1 and P2 (74 pins), M7 over the inner edges of P1 and P2
   * - ``tap2_*``, ``xtrig2_*``, ``ch_clk2``, ``ch_rst_n2``
     - south
     - x 281.95 to 355.13
     - M5
   * - ``tap3_*``, ``xtrig3_*``, ``ch_clk3``, ``ch_rst_n3``
     - south
     - x 410.98 to 484.15
     - M5
   * - ``cap_clk``, ``cap_rst_n``
     - north
     - x 255.17 and 255.65
     - M5
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[15:0]``, ``scan_en``
     - west
     - y 37.82 to 60.89
     - M4
   * - ``scan_in[15:0]``
     - west
     - y 7.06 to 186.55
     - M4
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - east
     - y 53.38 to 55.70
     - M4
   * - ``scan_out[15:0]``
     - east
     - y 7.06 to 186.55
     - M4

Routing layers and blockages
----------------------------

The top routes on M1 to M7 and the partitions on M1 to M6. No shape of the block lies above M7,
which we checked on the merged GDS of r09. The abstract blocks M1 to M7 over the whole outline, so
the chip may route over the block on M8 and M9 only.

Supply
------

``VDD`` and ``VSS`` are pins on M7. They are upright straps, 0.544 um wide, across the whole height
of the block, with ``VDD`` and ``VSS`` alternating every 5.4 um (each net on a 10.8 um pitch).
The chip's grid should drop onto every strap from M8. Inside the block the grid runs through M1 and
M2 rails, M5 and M6 straps on a 5.4 um pitch and the M7 straps, which also land on the partitions'
own M6 supply pins. The SRAMs' M4 supply pins are joined by M5 straps of their own.

The static drop budget of 3% a rail is shared, 1% inside a partition and 2% at the top, because
the drops of the two levels add. The partition reads 0.44% (r06) and 19.35 mW on the bench's workload
(release 1.1; 19.2 mW in r29). The top's drop in r29 reads 1.04% on VDD and 1.17% on VSS against
its 2%, with 223.7 mW on the workload at TT. Each SRAM is counted at 4 mW, which is
an estimate (see below).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - func
     - shift
     - registers
   * - ``cap_clk``
     - north
     - 714 ps
     - 10 ns
     - the top's logic and the SRAMs
   * - ``ch_clk0`` to ``ch_clk3``
     - south, under partition N
     - 714 ps
     - 10 ns
     - partition N
   * - ``ring_clk``
     - west
     - 10 ns
     - 10 ns
     - the register ring at both levels

``ch_clkN`` comes from the PLL of ``cap_clk`` and must arrive 0 to 150 ps after ``cap_clk`` at the
block's pins. ``ring_clk`` is asynchronous to both in functional mode. In shift mode every clock pin
runs at 100 MHz and all clocks are timed together, because the scan chains cross every domain.

The constraints carry the window as clock uncertainty between ``cap_clk`` and each ``ch_clkN``
only: 150 ps more on ``cap_clk`` to ``ch_clkN`` hold and on ``ch_clkN`` to ``cap_clk`` setup, none on
the other two checks, and between two channel clocks in shift mode. A path from ``ch_clkN`` to
itself, such as a tap that the controller launches and captures on the same edge, never sees it.
The partition carries its share on the inputs from the top's copies at its north edge, with input
delays of -120 ps and 150 ps. The timing views carry no window, so the chip must apply it between
the clocks that feed these pins.

Insertion delay from the block's pins to the registers of both levels, read flat with the
partitions' netlists and parasitics (``make clock-tree-top``, latest register, in ps), on r29:

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``cap_clk``
     - 362.9
     - 281.5
     - 237.6
   * - ``ch_clkN``
     - 389.9
     - 296.6
     - 246.2
   * - ``ring_clk``
     - 395.4
     - 313.6
     - 271.5

The target is 650 ps from the block's pins. ``ring_clk`` is a tree along the south strip, of
SLVT cells, with legs of equal length to the partitions' pins at the foot of their west edges.
The top's own ``ring_clk`` registers lie within 380 ps of the pin (368.3 ps at SS) and within
60 ps of every partition ``ring_clk`` register (skew 40.8 ps at SS, 36.3 at TT, 38.8 at FF).
``cap_clk`` at the top's boundary registers is balanced to the partitions' ``ch_clk`` insertion,
so only the window separates the two there.

Ports
-----

Budgets count from the mean clock arrival at the registers behind the port. For a port wired
straight into a partition (taps, cross-triggers, P0's ring and scan inputs, P3's outputs) these are
the partition's port registers. Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every
output with a 4 fF load, at both levels and in both modes.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - func
     - shift
   * - controller taps
     - ``tapN_*``
     - ``ch_clkN``
     - input 320 ps
     - 4 ns
   * - cross-triggers
     - ``xtrigN_in``, ``xtrigN_out``
     - ``ch_clkN``
     - input and output 360 ps
     - 4 ns
   * - readout
     - ``rd_ready``, ``rd_valid``, ``rd_data``
     - ``cap_clk``
     - input and output 390 ps
     - 4 ns
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns
     - 4 ns
   * - scan
     - ``scan_in``, ``scan_out``
     - ``ch_clk0`` (inputs), ``ring_clk`` (outputs, P3's last ``ring_clk`` registers)
     - inputs held low, outputs 4 ns
     - 4 ns
   * - resets
     - ``cap_rst_n``, ``ch_rst_nN``, ``ring_rst_n``
     - own domain
     - 1,428 ps to every synchronizer, no hold check
     - 4 ns

Every hold budget is 0 ps. Every port but the clock pins has a port buffer of the top's own,
placed in the rows nearest its pin (the strip under the partitions, a side margin or the north
edge of the band) and fixed there. For a reset pin wired into a partition, 714 ps of the 1,428 ps
are the top's share up to the partition's pin.

Resets
------

Each domain has its own active-low reset, synchronized inside the block. Every reset must be held
low for at least 40 ns, which is four ``ring_clk`` periods or 57 cycles of the fast clocks. Logic
first acts at the third rising edge of its clock after the reset pin rises. The binding text is in
the Kleinia-MTC interface, section Resets.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``ch_rst_nN``
     - Partition N clears its pipeline, table, live configuration and credits and goes offline. Its
       words already at the top drain in order and it no longer holds the other channels back.
       Software must commit its configuration again.
   * - ``cap_rst_n``
     - The top clears its queues, merge, ring, readout, timestamp and cross-trigger map and holds
       ``rd_valid`` low. The partitions drop what they hold and refuse commands until credits
       return, but keep their capture state and configuration.
   * - ``ring_rst_n``
     - Every ring node clears its shadow registers and handshakes and passes nothing
       (``ring_out_valid`` low). Tracing goes on.

Scan
----

Sixteen chains run from ``scan_in[k]`` on the west edge through P0, P1, the top, P2 and P3 to
``scan_out[k]`` on the east edge. Inside a partition a chain holds its ``ch_clk`` flops and then its
``ring_clk`` flops, 1,713 to 1,715 in all (r07 layout). At the top a chain holds the falling-edge
``cap_clk`` flops first, then the rising-edge ``cap_clk`` flops, then the ``ring_clk`` flops, 719
to 721 in all (r09 layout). A chain therefore has about 7,570 flops. A lockup latch follows every
change of clock and ends each segment, 32 in each partition and 32 at the top. No chain ends on a
synchronizer's first stage.

``scan_en`` selects the scan input of every flop and is the test enable of every clock gate. It
must be low in functional mode, where the constraints hold it low by case analysis, and high for
the whole shift. The tester drives every clock pin at 100 MHz.

Estimates
---------

The SRAM has only a typical timing view. Its paths are derated by 10% in the block's constraints,
twice the cells' 5%, and the same typical view stands in at every corner. The hand-off views keep the
derates in their input checks, so the SRAM's paths there carry the 10%. No port arc passes through an SRAM, since every port is registered. The 4 mW per SRAM in the
drop budget is also an estimate, and the GDS has no SRAM layout, so the SRAMs are not in DRC or LVS.

What was checked
----------------

.. list-table::
   :header-rows: 1

   * - item
     - result
     - run
   * - hand-off views of both levels
     - built by ``make handoff`` from the release's build, manifest ``runs/handoff_1.1_manifest.txt``
     - 1.1
   * - timing views of both levels
     - written at SS, TT and FF, one corner a session
     - r29
   * - partition, whole sign-off
     - SIGNOFF PASS (27 checks); SIGNOFF PASS with ``--release`` (28 checks) in release 1.1,
       not run on r29
     - r29
   * - top, whole sign-off
     - SIGNOFF OPEN (26 passed), open only by the ``tool:`` rows of sdc, equiv and rtl; slack,
       hold, drc, routing, lvs, power, IR drop, clocks, electrical and levels pass
     - r29
   * - flat timing of the block
     - setup and hold met in both modes at SS, TT and FF (func SS setup 0.0 ps at a lockup latch
       that borrows, hold at least +5.6 ps at FF; ``runs/reports/flat_timing_r29.txt``)
     - r29
   * - clock trees of both levels
     - every skew and insertion target met in both modes at SS, TT and FF (``make
       clock-tree-channel``, ``make clock-tree-top``)
     - r29
   * - top's view against flat timing (within 10 ps)
     - ``make compare-views``: 101 of 3,520 pin checks apart by more than 10 ps, up to 247.7 ps,
       every one with the view below flat. ``make compare-views-matched`` (pessimism removal off,
       the ``ring_clk`` crossing bound counting latency on both sides): all within 7.4 ps
     - 1.1
   * - DRC and LVS of the merged GDS
     - pass, with the partitions drawn
     - r29
   * - scan shift through the whole block
     - all 16 chains through the four partitions and the top (``make scan-top``)
     - r29
