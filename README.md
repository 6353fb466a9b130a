# Kleinia-MTC

Kleinia-MTC is the memory command trace capture unit of a server processor. One unit serves a
four-channel DDR5 controller: four copies of the hardened channel partition `mtc_channel`
filter the issued commands, code them against the same bank's previous command and pack them
into 128-bit words, and the top level `mtc_top` merges the four streams by timestamp into a
64 KB ring of 16 SRAMs that the debug fabric reads over a 256-bit valid/ready port. It is built
in ASAP7 at 1.4 GHz (714 ps).

![routed top level r29, 0 router violations](runs/pictures/mtc_top_routed.png)

The picture is the final routed top r29 (fill included), drawn by `flow/mtc_top/picture.tcl`,
the script behind `make picture-final-top`, from the layout that the flow built from commit
ec8969d.

The specification is [doc/interface.rst](doc/interface.rst) (ports, formats, registers,
resets) and [doc/plan.rst](doc/plan.rst) (units, pipeline, clocking, budgets and floorplan).
Chip integration is described in [doc/integration.rst](doc/integration.rst), the design review
in [doc/design_review.rst](doc/design_review.rst), the benches in [tb/README.rst](tb/README.rst),
the protocol models in [model/README.rst](model/README.rst) and the runs in
[runs/](runs/README.rst).

## Status

**Main is not a release, and the design is not signed off.** Since release 1.1 the RTL carries
two fixes, each with a bench run that fails on 1.1's RTL. A write that meets a read of its SRAM
now waits a cycle instead of the read, so a backlog drains at one beat every cycle whatever the
merge writes (`mtc_top:test=drain`). A partition refuses status reads after a reset until its
copy is renewed (`mtc_channel:test=resets`, `mtc_top:test=resets`). Both levels were laid out
again (`runs/r21_r22_readout.rst`, r21 to r24).

The `ring_clk` tree was then mended (`runs/r25_r29_ring_clk.rst`, r25 to r29). r24 had met
every clock figure but the `ring_clk` skew across both levels, 81.0 ps at SS against 60. The
causes: the root of the top's own tree stood 40 um from the pin, so the wire on the pin's net
(driven from a cell by the constraints) delayed the partitions as much as the top, which can't
follow past its 380 ps; the balance of the top's registers stopped 9.2 ps short; the partition's
tree came 4.7 ps after `ch_clk`; and only the rising edge was balanced. The top's tree root now
stands beside the pin, the balance buffers are sized and, on the routed layout, take the flavours
listed in `flow/mtc_top/clock_trims.tcl` (an ECO step before the hold mends), early top registers
are judged on both edges, and the partition's tree ends within one buffer before `ch_clk`.

r29 is the layout of commit ec8969d, built by `make final-top layout-top THREADS=8` (the
partition by `make views-channel gds-channel`) in one build folder on 2026-12-27. Its sign-off
ran as the steps of `make signoff` (`scripts/signoff_all.sh`), but one by one and not as one
command: the partition's sign-off and own checks while the top was built, then the top's
sign-off beside the top's own checks. The summary is `runs/signoff/summary_r29.txt`. The top's
first sign-off of this tree (commit c256d72) failed slack alone, by 0.77 ps of setup at func SS
on two ends that the flow had met; the ECO stage now mends them by name
(`flow/mtc_top/mends_r29.tcl`) and the top was built and signed off again. Both levels' last
sign-off runs were given `-D build=build`, as `make signoff` gives it: a first run with an
absolute build path kept no checksum of the partition's GDS, so the top's `levels` check could
not match it (`runs/r25_r29_ring_clk.rst`). As printed:

- `mtc_channel`: **SIGNOFF PASS** (27 passed), setup +9.7 ps and hold +5.5 ps. `--release` was
  not run on r29.
- `mtc_top`: **SIGNOFF OPEN** (26 passed; open: equiv, rtl, sdc), open only by the `tool:` rows
  of `signoff/pending`, tried again with sign-off 1.6d. Sign-off reads the ports wired straight
  into partitions against the top's own mean clock arrival (flat timing of the same ports stands
  in), and it can't list P2's scan inputs that the top's stitch rewires (`make equivalence-top`
  proves that hop). Slack, drc, routing, clocks, electrical, crossings, power, IR drop, LVS and
  levels pass.
- Own checks: every one passes, `clock_tree_top` included: `ring_clk` skew 40.8, 36.3 and 38.8 ps at
  SS, TT and FF in func (40.4, 36.5, 39.0 in shift), the top's latest `ring_clk` register
  368.3 ps from the pin. Its row is gone from `signoff/pending`.

The ECO stage no longer runs r24's listed mends (`flow/mtc_top/mends_r24.tcl`, which ran in the
ECO stage at commit c36ce5e), whose names belong to that netlist. The flow's listed ECOs are now
the clock trims (`flow/mtc_top/clock_trims.tcl`) and r29's mends (`flow/mtc_top/mends_r29.tcl`).
Both run in `make` and CI, and both stop the stage on a netlist that lacks their names.

**Release 1.1 is commit 497b525** (`runs/release_1.1.rst`) and stays the last release: the
partition SIGNOFF PASS and `--release` PASS, the top SIGNOFF OPEN by the same `tool:` rows, and
every own check passing. It has the two RTL faults above.

**RTL freeze** is declared at commit adc8f64. Every later RTL change names the report or failing
test that called for it in its commit message (d8bb83d, 9b34837, 585a11c, c9b8e48, e12ee4a,
594d837, a4ef0b1, 7c5ae11, 7c0606b, 193b8c3, da99028).

| target | limit | measured | run, commit |
|---|---|---|---|
| partition size | about 70,000 placed instances | 76,960 logic instances after routing (28 filters) | r14, 8dd6a09 |
| partition sign-off | SIGNOFF PASS | **PASS**, 27 checks (`--release` PASS, 28 checks, in release 1.1) | r29, ec8969d |
| partition setup / hold, sign-off | 0 | +9.7 ps / +5.5 ps (every corner, both modes) | r29 |
| top sign-off | SIGNOFF PASS | **OPEN** (26 passed; open only by the `tool:` rows of sdc, equiv, rtl) | r29, ec8969d |
| top setup, sign-off | 0 | func SS 0 ps and TT 0 ps (a lockup latch that borrows), FF +70.5 ps; shift SS +688.3, TT +774.6, FF +824.9 ps | r29 |
| top hold, sign-off | 0 | +12.6 (SS), +9.9 (TT), +6.2 ps (FF), both modes | r29 |
| flat timing | 0 | setup / hold: func SS 0.0 / +14.9, TT +8.6 / +11.3, FF +84.4 / +5.6; shift SS +691.6 / +20.9, TT +777.8 / +11.3, FF +828.2 / +5.6 | r29, `make flat-timing` (`runs/reports/flat_timing_r29.txt`) |
| outline | at most 155,700 um2, 1.59 to 1.61 | 498.96 x 311.85 um, 155,600 um2, 1.600 | r15; r29 keeps it |
| channels between partitions | at most 12 um | 7.92, 10.224 (readout), 7.92 um | r17 and r18 floorplans |
| partition start utilization | 66% | 66.0% | r03, 5d1aa0e |
| skew within a domain | 60 ps | partition `ch_clk` 45.4, `ring_clk` 18.1 ps (SS); top `cap_clk` 53.3, `ch_clkN` 45.4, `ring_clk` 40.8 (SS; 36.3 at TT, 38.8 at FF; shift 40.4, 36.5, 39.0) | r29, `make clock-tree-*`, both modes |
| insertion within a level | 380 ps | partition `ch_clk` 270.1, `ring_clk` 235.1 ps at SS; top `cap_clk` 362.9, `ring_clk` 368.3 | r29 |
| insertion from the block's pins | 650 ps | top `ring_clk` 395.4, `ch_clkN` at most 389.9 ps at SS | r29 |
| hold buffers | under 7% of cell area | partition 2.76% (6,524 buffers); top 0.69% (960 buffers: crossings 0.29%, SRAM pins 0.00%, scan 0.18%, other 0.22%) | r29, `make hold-report-*` |
| SLVT share | at most 35% of instances | partition 17.36%; top 20.38% | r29 |
| router DRC | 0 | partition 0; top 0 in the router and 0 at sign-off | r29 |
| `tap_commands_per_cycle` | at least 1.98 | 2.00 | `mtc_channel:test=workload`, r29 |
| `tap_to_ring_cycles` | at most 16 | 16 | `mtc_top:test=latency` |
| `merge_words_per_cycle` | at least 0.99 | 1.00 | `mtc_top:test=workload` |
| one channel alone at full rate | never throttled by credits | 1.00 words a cycle, 0 throttled cycles | `mtc_top:test=solo` |
| light load, four channels | no refusals | 0 markers, 0.73 words a cycle | `mtc_top:test=lightload` |
| backlog drain after a fabric stall | one beat every cycle while a line is readable (two words a cycle) | 0 cycles without a beat over six backlogs of 378 to 787 lines, 2.000 cycles a line, with the merge writing at random rates (`drain_gap_cycles` 0, `drain_cycles_per_line` 2); 2 words a cycle with no writes (`stall`) | `mtc_top:test=drain`, `stall`, r29 |
| status reads after a reset | refused until the copy is renewed | partition: 6 of 24 refused and 18 served after each three resets; top: 8 of 56 refused after partition resets, 2 of 14 after a ring reset, every served value current | `mtc_channel:test=resets`, `mtc_top:test=resets`, r29 |
| mutants of the top's bench | every mutant caught | 30 of 30; control 19 of 20, the one left proved equivalent by sign-off (`tb/README.rst`) | r29 |
| equivalence, own run | proof | EQUIVALENT at both levels | r29, `make equivalence-channel`, `make equivalence-top`; CI |
| scan shift, own run | every bit of every chain | pass at both levels (16 chains each) | r29, `make scan-channel`, `make scan-top`; CI |
| four-state reset check | pass | both levels | r29, `make xcheck`; CI |

Every figure marked r29 comes from the sign-off steps of r29 on one build of commit ec8969d
(summary in `runs/signoff/summary_r29.txt`), and the bench figures from sign-off's bench runs of
the same commit. Figures marked r24 come from r24's one `make signoff` of commit c36ce5e
(`runs/signoff/summary_r24.txt`).

Earlier in this round (`runs/r16_r17_closure.rst`): the whole sign-off and flat timing of r15;
the final slack taken from six sessions of one corner each, as sign-off reads them; the hold
buffers broken down (`make hold-breakdown-top`) and fixed at their causes; the readout beat
built as planned (eight copies of `half`, line buffer at the mouth of a 10.224 um channel); the
timestamp counters split at bit 16 and the copies again at bit 40; SRAM clock buffers at their
bank's leaf; the partition's trees shortened; the scan order fixed for synchronizers and for
the half-cycle hop; r17's route attempts d to q, none clean.

r18 (`runs/r18_top.rst`) found the two causes of r17's routing: the route stage's incremental
global route after the setup repair, which left two to three times the crowded tracks (a whole
new global route now follows the repair), and the order of the SRAMs of the two groups right of
the center, whose read select ran out to the outer pin channel and back under its mouth (the
floorplan now reads the select's order from the netlist). r18 then routed with 0 violations in
one router call. The ECO stage gives the SLVT flavour to flops that launch setup misses, repairs
in six rounds with `scan_en` free, and gives a delay cell to each end left under 15 ps of hold
slack. r18's whole sign-off was OPEN on one drc marker (V0.M1.AUX.3, the router's M1 over a
cell's V0) besides the `tool:` rows; r19 routes from M2 up, with its ECO rounds aiming 5 ps past
setup, and has no marker. Trials that did not help are in the same record (queue storage in the
center column, spreading cells around the router's last violations, vias kept inside pins).

Open (see `signoff/pending`): the `tool:` rows of sign-off's port-delay reading and of P2's
rewired scan inputs, and the view comparison, which is not a step of `make signoff` and was not
run on r24 or r29. `make
compare-views` on the layout of 1.1 (run on the release's build after `make signoff`) finds 101
of 3,520 pin checks more than 10 ps apart, the largest 247.7 ps, every one with the view's slack
below flat and at least 267.9 ps of slack either way. Both causes are found, and neither is a
view that misstates the partition:

- 85 hold checks on the ring pins: with clock reconvergence pessimism removal on, the timer's
  slack at a flat pin lies above the worst path through that pin (P2's `ring_in_valid` buffer:
  410.5 ps at the pin, 358.9 ps on the worst path, which has no removal since its launch and
  capture share only the `ring_clk` port; the view reads 352.9). Only that pin was read path by
  path. The plain check reads pin slacks; reading each pin by its worst path would take about
  5 s a pin on one thread.
- 16 setup checks on P1's scan outputs, timed under the `ring_clk`-to-fast crossing bound, which
  ignores clock latency: the view's clock-to-output arc holds the partition's `ring_clk` tree to
  the last lockup latch (371.6 ps to `scan_out[0]`, against 128.0 from the latch's clock pin),
  which the flat path leaves out (view 466.2, flat 709.0 ps).

`make compare-views-matched` times both sides like for like (the removal off and the crossing
bound counting clock latency, on both sides) and agrees within 7.4 ps at all 3,520 checks on the
same build (COMPARE PASS; its script, added after the release in commit b2f25c6, ran there by
the target's three commands). The plain check, the specification's, stays failing and listed.

## Using it

The tools that the project needs are the ones on the design machine: synthesis, place and
route, the simulator and the equivalence checker named in [tools/README.rst](tools/README.rst),
OpenROAD's `sta` and `openroad` for flat timing, clock-tree figures and pictures, KLayout for the
GDS, the Murphi model checker `rumur` (Debian package) for `make model`, and `signoff`, the
sign-off command, which judges every level. Only a `SIGNOFF PASS` from `signoff` counts as
signed off.

| command | what it does |
|---|---|
| `make` | both levels: the partition to GDS and views, the top to placement (`make final-top` routes it) |
| `make ci` | the test command: benches, coverage and mutants through `signoff --only`, the flow of both levels at full size with the slack gate against `signoff/pending`, `signoff --early` on each placed level, the floorplan checks, the four-state reset checks, the scan shift of both levels and both equivalence runs (three lanes side by side with logs in `build/ci/logs`; see the release section for the last measured run) |
| `make signoff` | every level rebuilt to GDS, a whole recorded sign-off of the partition and then the top, and the project's own checks, each judged against `signoff/pending` (needs the machine alone) |
| `make final-top`, `make layout-top` | the top's clock tree, routing, ECO stage and finish; its GDS with the partitions merged in |
| `make sim`, `make xcheck` | both benches in the simulator; the four-state reset checks |
| `make scan-channel`, `make scan-top` | scan shift through all 16 chains of each level's netlist |
| `make equivalence-channel`, `make equivalence-top` | equivalence of each routed level and its RTL |
| `make flat-timing` | flat timing of the top with its four routed partitions, both modes, SS, TT and FF |
| `make clock-tree-channel`, `make clock-tree-top` | skew, insertion and clock slew of each level's final layout |
| `make hold-report-channel`, `make hold-report-top` | hold buffers by crossings, SRAM pins and scan, and the SLVT share |
| `make hold-breakdown-top` | the top's hold buffers by clock pair, endpoint group, inserting stage and chain (about 50 minutes) |
| `make compare-views` | the top's timing against the partition's views, compared with flat timing pin by pin |
| `make compare-views-matched` | the same comparison like for like: pessimism removal off and the `ring_clk` crossing bound counting clock latency, on both sides |
| `make handoff` | the hand-off views of both levels and their manifest |
| `make model` | the Murphi models of the link, the merge and the compressor pipeline |

`.ci/run` installs what the checks need and runs `make ci`. Build products go to `build/`,
which may be a link to a cache folder.

## Release

**1.1**, commit 497b525: the partition `mtc_channel` signed off (`SIGNOFF PASS`, and
`SIGNOFF PASS` from `signoff run --release`); the top `mtc_top` **not signed off** (`SIGNOFF
OPEN`, open only by `tool:` rows), with the misses listed below. It was made by one `make
signoff THREADS=8` from a fresh clone into an empty build folder (`runs/release_1.1.rst`, summary
in `runs/signoff/summary_1.1.txt`). `signoff run --release` was not run on the top, which does
not pass.

Hand-off views, from `make handoff` on that build (manifest with sizes and checksums in
`runs/handoff_1.1_manifest.txt`): for each level the routed database, GDS, LEF, Liberty at SS,
TT and FF (one session a corner, from an SDC without `set_driving_cell`), netlist, SPEF and the
SDC of both modes. Hold buffers (`runs/reports/hold_buffers_*_1.1.txt`): the partition 1.57% of
cell area; the top 0.54%, of which domain crossings 0.20%, SRAM pins 0.00%, scan 0.29% and other
paths 0.06%.

Open in 1.1:

| item | best figure | cause |
|---|---|---|
| `mtc_top:sdc:input_delay` and `output_delay`, both modes (`tool:`) | sign-off reads ring inputs at [0.01935, 4.019] ns and taps at [0.2132, 0.5332] ns against the top's mean arrival; flat timing of the same ports meets (func SS setup 0.0, hold +15.7 ps; every corner of both modes met) | sign-off times a port wired into a partition from the top's own mean clock arrival, not the partition's registers |
| `mtc_top:equiv:macros`, `mtc_top:rtl:macros` (`tool:`) | 16 of 3,184 macro inputs differ (`u_ch2/scan_in[*]`); `make equivalence-top` proves the top | `[[inserted]]` names top ports only, so P2's rewired scan inputs can't be listed |
| `compare_views` (own check, outside `make signoff`) | 101 of 3,520 pin checks differ by more than 10 ps, largest 247.7 ps, the view below flat on every one; like for like (`make compare-views-matched`) all within 7.4 ps | the flat side's pin slack under pessimism removal (85 hold checks on ring pins), and the crossing bound that ignores clock latency, which a view's clock-to-output arc cannot (16 setup checks on P1's scan outputs) |

**1.0**, commit 67b587c (`runs/release_1.0.rst`): the same verdicts, with the own check
`clock_tree_top` open besides (`ring_clk` skew 80.3 ps at SS against 60), which 1.1 closes. Its
hand-off manifest is `runs/handoff_1.0_manifest.txt`.

The last CI run that the CI service reported was on commit 4980aa8, which has r24's layout:
passed in 1,939 s (32 minutes). No rehearsal of `.ci/run` ran on r29's commits; the flow that CI
runs is the one that built r29 (`make` with `THREADS=8`), whose top DEF has checksum
02ee061b7f6f6231 in r29's build. A rehearsal, `.ci/run` on a fresh clone of commit e73bb99
into an empty build folder with an empty HOME on 2026-12-26, printed `CI PASS, 15 steps in 39
min`, and its top's final DEF has r24's checksum. A rehearsal, `.ci/run` on a fresh clone of commit bf37b7d into
an empty build folder with an empty HOME on 2026-12-26, printed `CI PASS, 15 steps in 27 min`,
and its top's final DEF has release 1.1's checksum. The top's flow step (tree, route, ECO and finish) took 26 minutes of
it, and sets the length of the run.
