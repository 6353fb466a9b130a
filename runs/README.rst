Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C) with 5% OCV
and 25 ps setup uncertainty, in ps; placement figures use estimated wires and ideal clocks.
Hold before the clock tree is shown for information only. The records beside this file give
the paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - r01
     - mtc_channel (24 filters)
     - bc37efe
     - placement, no setup repair
     - -68
     -
     -
     -
     -
     - 61,246 synthesized
     - 12,110 (synthesis)
     - ``r01_trial_synthesis.rst``
   * - r02
     - mtc_channel (24 filters)
     - bc37efe
     - placement
     - +13.9
     - 0
     - -130.8
     -
     -
     - 65,929 placed
     -
     - ``r01_trial_synthesis.rst``
   * - r03
     - mtc_channel (28 filters)
     - 5d1aa0e
     - placement
     - +14.8
     - 0
     - -130.1
     -
     -
     - 70,048 placed
     - 12,504 (synthesis)
     - ``r01_trial_synthesis.rst``
   * - r04
     - mtc_top
     - 2c78242
     - placement
     - -336.4
     - -30,346
     - -161.7
     -
     -
     - 34,138 placed
     - 5,931 (top cells)
     - ``r04_top_placement.rst``
   * - r05
     - mtc_top (stand-in partition views)
     - c3d7e31
     - detailed route
     - -361.2
     - -46,107
     - -458.4
     - 0
     - 0
     -
     -
     - ``r05_top_route_standin.rst``
   * - r06
     - mtc_channel
     - 4e1cc8b (before port buffers and pin move)
     - routed, whole sign-off
     - +0.2
     - 0
     - -6.0 (FF)
     - 0
     - 0
     - 77,266 placed
     - 15,806
     - ``r06_channel_route.rst``
   * - r07
     - mtc_channel
     - 4e1cc8b
     - routed (flow's report)
     - -2.8
     - -25.5
     - -3.2 (FF)
     - 0
     - 0
     - 77,791 placed
     -
     - ``r06_channel_route.rst``
   * - r08
     - mtc_top (routed partition views)
     - 5013f7a
     - placement
     - -109.2
     - -1,859
     - -72.4
     -
     -
     -
     -
     - ``r08_top_placement.rst``
   * - r09
     - mtc_top (routed partition views)
     - 27bc4a9
     - detailed route
     - -282.6
     - -2,879
     - -377.6
     - 0
     - 0
     - 58,102 logic
     - 8,711
     - ``r09_top_route.rst``
   * - r10
     - flat, top with partitions
     - 643b4e5
     - flat timing, func
     - -106.7 (SS)
     -
     - -143.0 (FF)
     -
     -
     -
     -
     - ``r10_flat_timing.rst``
   * - r11
     - mtc_channel
     - 871efaa
     - routed, whole sign-off
     - +11.6 (sign-off +17.1)
     - 0
     - +4.2 (FF; sign-off +2.9)
     - 0
     - 0
     - 74,912 logic
     - 15,562
     - ``r11_channel_closure.rst``
   * - r12
     - mtc_top, seven trial runs
     - 20387b2 to adc8f64
     - tree, global and detailed route
     - -92.7 to -323.7
     -
     - met
     - see record
     - see record
     -
     -
     - ``r12_top_floorplan.rst``
   * - r13
     - mtc_top
     - 93a890c
     - routed, ECO, whole sign-off
     - -175.8
     - -56,282
     - +7.6 (FF)
     - 0
     - 0
     - 66,819 logic
     - 9,634
     - ``r13_top_route.rst``
   * - r14
     - mtc_channel
     - 1607baf, 8dd6a09
     - routed, whole sign-off (PASS)
     - +10.3 (sign-off +16.3)
     - 0
     - +4.4 (FF; sign-off +4.3)
     - 0
     - 0
     - 76,960 logic
     - 15,738
     - ``r14_band_closure.rst``
   * - r15
     - mtc_top, eight placements
     - 9b34837 to 30c5ad8
     - placement classes; routed (last one), ECO dropped
     - -76.0 (routed, extracted)
     - -2,946
     - +2.9 (FF)
     - 0
     - 0 (route stage)
     - see record
     -
     - ``r14_band_closure.rst``

   * - r15 sign-off
     - mtc_top
     - 30c5ad8 (run at cba85b9)
     - whole sign-off, FAIL
     - -63.3 (sign-off)
     - -2,039
     - +2.5 (FF)
     - 0
     - 1 marker
     - 66,446 logic
     - 9,281
     - ``r16_r17_closure.rst``
   * - r16
     - mtc_channel
     - 94675dd
     - routed, whole sign-off (PASS)
     - +0.5 (sign-off +24.3)
     - 0
     - +3.8 (FF; sign-off +3.8)
     - 0
     - 0
     -
     - 15,575
     - ``r16_r17_closure.rst``
   * - r17 a, b
     - mtc_top
     - 16366aa, 12a8826
     - a: detailed route, 64,299 violations; b: global route overflow
     - -215.4 (a, global route)
     -
     -
     - b: overflow
     - a: 64,299
     -
     -
     - ``r16_r17_closure.rst``
   * - r17 c
     - mtc_top
     - 12a8826
     - detailed route, stopped by hand
     - -120.6 (global route, after repair)
     - -13,170
     - -63.3 (global route, before the ECO)
     - 0
     - 190 and falling
     -
     -
     - ``r16_r17_closure.rst``
   * - r17 d to k
     - mtc_top
     - 1a67e72 and trials
     - detailed route or global route; see the record
     - -20.6 to -34.8 (global route, after repair)
     -
     -
     - g, i, j, k: overflow
     - 1,327 to 3,625
     -
     -
     - ``r16_r17_closure.rst``
   * - r17 l
     - mtc_top
     - 40b7479
     - detailed route, two calls; sign-off --only slack, clocks, electrical
     - -82.3 (sign-off, no ECO)
     - -1,457
     - -26.8 (FF, sign-off, no ECO)
     - 0
     - 142
     -
     -
     - ``r16_r17_closure.rst``
   * - r17 m to q
     - mtc_top
     - 2cd3389, 296ff29, 7e7c847 and trials
     - detailed route, two calls; p: global route overflow
     - -130.6, -74.8, -81.6, -68.2 (m, n, o, q; global route, after repair)
     -
     -
     - p: 13 edges
     - 1,835, 2,647, 2,614, 3,996
     -
     -
     - ``r16_r17_closure.rst``
   * - r17 n, new route stage
     - mtc_top
     - 132c701
     - detailed route (global route anew after the repair)
     - -50.5 (global route, after repair)
     -
     -
     - 0 (12,540 tracks over 115%)
     - 506
     -
     -
     - ``r18_top.rst``
   * - r18 trials G2 to G4, W1, W2, X1
     - mtc_top
     - trials on 132c701 and 730def1
     - global route; X1 through the ECO and sign-off --only slack, clocks, electrical
     - X1: -17.8 (sign-off, ECO of three rounds), then met
     -
     - X1: -16.5 (FF, sign-off), then met
     - W1: 7,763 edges, W2: 63,677 edges
     - X1: 0
     -
     -
     - ``r18_top.rst``
   * - r18
     - mtc_top
     - flow of 4454d3f; sign-off at 3cc60b9 (commits not landed; see the record)
     - whole recorded sign-off: SIGNOFF OPEN (25 passed; open: drc, sdc, equiv, rtl)
     - 0 (func SS, a lockup latch that borrows); TT +41.2, FF +102.7
     -
     - +6.7 (FF)
     - 0
     - 0 in the router; 1 marker at sign-off
     - 58,942 logic instances
     - 9,058 (cells)
     - ``r18_top.rst``
   * - r19
     - mtc_top
     - flow of d5f2a13 (landed as 47204d5); sign-off at 5fbe32c (see the record on lost commits)
     - whole recorded sign-off: SIGNOFF OPEN (26 passed; open only by tool rows: sdc, equiv, rtl)
     - 0 (func SS, a lockup latch that borrows); TT +4.8, FF +75.1
     -
     - +4.0 (FF)
     - 0
     - 0
     - 58,952 logic instances
     - 9,059 (cells)
     - ``r18_top.rst``
   * - 1.0
     - both levels
     - 67b587c, make signoff from a fresh clone
     - whole recorded sign-off of each level: mtc_channel SIGNOFF PASS (and PASS with --release);
       mtc_top SIGNOFF OPEN (26 passed; open only by tool rows: sdc, equiv, rtl)
     - top 0 (func SS, a lockup latch that borrows); TT +4.8, FF +75.1
     -
     - +4.0 (FF)
     - 0
     - 0
     - 58,952 logic instances (top), the same layouts as r16 and r19
     - 9,059 (cells, top)
     - ``release_1.0.rst``
   * - r20
     - mtc_top
     - flow of bf535d0
     - whole recorded sign-off: SIGNOFF OPEN (26 passed; open only by tool rows: sdc, equiv, rtl);
       ring_clk skew 46.8 ps at SS
     - 0 (func SS, the same latch); TT +10.8, FF +80.9
     -
     - +4.0 (FF)
     - 0
     - 0
     - 58,981 logic instances
     - 9,092 (cells)
     - ``release_1.0.rst``
   * - 1.1
     - both levels
     - 497b525, make signoff from a fresh clone
     - whole recorded sign-off of each level: mtc_channel SIGNOFF PASS (and PASS with --release);
       mtc_top SIGNOFF OPEN (26 passed; open only by tool rows: sdc, equiv, rtl); every own
       check passes
     - top 0 (func SS, the same latch); TT +10.8, FF +80.9
     -
     - +4.0 (FF)
     - 0
     - 0
     - 58,981 logic instances (top), the same layouts as r16 and r20
     - 9,092 (cells, top)
     - ``release_1.1.rst``
   * - r21
     - both levels
     - 193b8c3, make ci-flow
     - routed; the top's router stopped at 42 violations over P2's queue, so the ECO stage left
       the layout alone
     - top -65.2 (func SS); TT +4.6, FF +78.7
     - -1,246.4
     - -26.1 (SS)
     - 0
     - 42
     - 58,960 logic instances (top)
     -
     - ``r21_r22_readout.rst``
   * - r22
     - mtc_top
     - da99028 (with the partition of r21)
     - routed with 0 violations, ECO and finish
     - top 0.0 (func SS, the lockup latch that borrows); TT +86.1, FF +131.5
     - 0
     - +12.6 (FF)
     - 0
     - 0
     - 60,046 logic instances (top)
     -
     - ``r21_r22_readout.rst``
   * - r23
     - both levels
     - eae5e4a, make signoff from a fresh clone
     - whole recorded sign-off of each level: mtc_channel SIGNOFF PASS; mtc_top SIGNOFF FAIL on
       slack (and open by the tool rows); stopped during the own checks
     - top -0.67 (func SS, u_rdout.ready into column 3's staging); TT +63.6, FF +121.3
     -
     - -0.45 (FF, a scan hop)
     - 0
     - 0
     - 60,046 logic instances (top), r22's layout
     - 9,297.5 (cells, top)
     - ``r21_r22_readout.rst``
   * - r24
     - both levels
     - c36ce5e, make signoff from a fresh clone
     - whole recorded sign-off of each level: mtc_channel SIGNOFF PASS; mtc_top SIGNOFF OPEN (26
       passed; open only by tool rows: sdc, equiv, rtl); every own check but clock_tree_top
       (ring_clk skew 81.0 ps at SS) passes
     - top 0 (func SS, the borrowing latch); TT +63.6, FF +121.3
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - 60,047 logic instances (top)
     - 9,297.7 (cells, top)
     - ``r21_r22_readout.rst``
   * - r25
     - mtc_top
     - trial on r24's placement (its tree changes are in 89077aa)
     - tree to final; the clock-tree script's ring_clk skew 46.3 ps at SS (49.8 at FF), the
       top's latest ring_clk register 381.0 ps, over 380
     -
     -
     -
     - 0
     - 0
     -
     -
     - ``r25_r29_ring_clk.rst``
   * - r26
     - mtc_top
     - trial on r24's placement
     - routed; 51 router violations at x 146 and 351 um, so the ECO stage left the layout alone
     -
     -
     -
     - 0
     - 51
     -
     -
     - ``r25_r29_ring_clk.rst``
   * - r27
     - both levels
     - 89077aa, make final-top (the partition's tree 9.0 ps before ch_clk)
     - final; ring_clk skew 28.7 ps at SS (34.4 at FF), the top's latest ring_clk register
       382.9 ps, over 380
     - top 0 (func SS, the borrowing latch); TT +6.3, FF +82.6
     - 0
     - +12.2 (FF)
     - 0
     - 0
     -
     -
     - ``r25_r29_ring_clk.rst``
   * - r28
     - mtc_top
     - cd964ef, make final-top (target 355 ps)
     - routed; 40 router violations at the M5 straps beside column 2's bank 0, so the ECO stage
       left the layout alone
     - top -36.0 (func SS, no ECO)
     - -138.9
     - -20.4 (shift FF)
     - 0
     - 40
     -
     -
     - ``r25_r29_ring_clk.rst``
   * - r29
     - both levels
     - ec8969d, make final-top layout-top (r27's tree, clock trims and listed mends in the ECO)
     - whole recorded sign-off of each level: mtc_channel SIGNOFF PASS; mtc_top SIGNOFF OPEN (26
       passed; open only by tool rows: sdc, equiv, rtl);
       every own check passes (ring_clk skew 40.8 ps at SS)
     - top 0 (func SS and TT, the borrowing latch); FF +70.5
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 59,836 logic instances (top)
     - 8,712.2 (cells, top)
     - ``r25_r29_ring_clk.rst``
