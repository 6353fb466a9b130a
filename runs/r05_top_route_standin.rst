r05: first routing of the top, against stand-in partition views
===============================================================

The views of the placed partition have no clock tree, so their ``ch_clk`` pin loads 1.8 pF and
``ring_clk`` 0.72 pF. Against them the top's clock pins arrived 1 to 3 ns late and the first
hold repair added 9,145 buffers. This run therefore used views written from the partition's
tree-built database (insertion 300 to 354 ps at SS) and the top RTL of commit 06435ec. Stages
took about 6 minutes in all (router on 8 threads).

Decisive steps:

- The tree builder stopped (CTS-0900) on ``ring_clk``, whose partition pins sit at the foot of
  channels with no rows. The partitions' ``ring_clk`` pins are now fed from buffers at the
  channel heads, driven from a root buffer beside the tree; ``ring_in`` hold at P0 went from -322
  to -128 ps at FF.
- Global routing overflowed (58, then 27) on ``rd_data`` at the south edge: pins over P1 and P2
  can only leave upward on M7, but their port buffers sat in the channel and repair split the pin
  nets. Raising the buffers into the band, locking them and using every third M7 track gave no
  overflow.
- Detailed routing left 540 shorts on M5, because the top's south pins reached 0.6 um into the
  partitions' obstructions. Each such port now takes the partition pin's own shape; with thin
  M5 and M6 blockages along P1's edge the router left no violation.

.. list-table::
   :header-rows: 1

   * - scene
     - setup WNS
     - setup TNS
     - hold WNS
   * - func SS
     - -361.2
     - -46,107
     - -458.4
   * - func FF
     - -126.1
     - -504
     - -342.4
   * - shift SS
     - +206.7
     - 0
     - -458.4

Setup misses come from the stand-in view (its link outputs take 549 ps against the 300 ps
budget, and ``xtrig_out`` more than its 380). Every hold miss is on a port wired straight into a
partition. The budget counts from the mean arrival at the top's own registers, and the top has no
register on ``ch_clkN``, so these ports count from the ideal edge while the partition's view adds
its whole internal insertion to the hold requirement; the 150 ps window, set as source latency,
also lands on both ends of the same clock. No hold cells were added for it. Hold buffers
elsewhere came to 12.1% of cell area (10.2% on scan hops), over the 7% budget; after the tree
alone they were 5.2%.

Clocks: ``cap_clk`` 266 to 294 ps, skew 28 ps; ``ring_clk`` at the top's registers 336 to 345
ps. SLVT 28.8% of instances. A whole sign-off run was ended by the machine running out of memory
after 24 minutes, while the partition's runs were also going; the checks that had finished are
listed in ``signoff/pending``.
