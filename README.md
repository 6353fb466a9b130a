# Kleinia-MTC

Kleinia-MTC is the memory command trace capture unit of a server processor. One unit serves a
four-channel DDR5 controller: four copies of the hardened channel partition `mtc_channel`
filter the issued commands, code them against the same bank's previous command and pack them
into 128-bit words, and the top level `mtc_top` merges the four streams by timestamp into a
64 KB ring of 16 SRAMs that the debug fabric reads over a 256-bit valid/ready port. It is built
in ASAP7 at 1.4 GHz (714 ps).

![routed top level r19, 0 router violations](runs/pictures/mtc_top_routed.png)

The picture is the final routed top r19 (fill included), drawn by `flow/mtc_top/picture.tcl`,
the script behind `make picture-final-top`, from the layout of the flow of commit d5f2a13.

The specification is [doc/interface.rst](doc/interface.rst) (ports, formats, registers,
resets) and [doc/plan.rst](doc/plan.rst) (units, pipeline, clocking, budgets and floorplan).
Chip integration is described in [doc/integration.rst](doc/integration.rst), the design review
in [doc/design_review.rst](doc/design_review.rst), the benches in [tb/README.rst](tb/README.rst),
the protocol models in [model/README.rst](model/README.rst) and the runs in
[runs/](runs/README.rst).

## Status

**Not signed off.** The partition `mtc_channel` has **SIGNOFF PASS** in a whole recorded run
(r16, run at commit 94675dd). The top `mtc_top` r19 (layout of the flow of commit d5f2a13, whole
recorded run at commit 5fbe32c, `runs/signoff/mtc_top_r19.txt`) routes with 0 router violations
and ends **SIGNOFF OPEN**: 26 checks pass, among them slack (setup and hold at every corner in
both modes), drc, routing, clocks, electrical, crossings, power, IR drop, LVS and levels. The
three open checks, `sdc`, `equiv` and `rtl`, are open only by `tool:` rows of `signoff/pending`:
sign-off reads the ports wired into partitions against the top's own mean clock arrival, and
cannot list P2's scan inputs that the top's stitch rewires. Of the project's own checks, the
`ring_clk` skew across the levels misses (80.3 ps at SS against 60). No release has been
made; it waits for `make signoff` from a fresh clone.

**RTL freeze** is declared at commit adc8f64. Every later RTL change names the report or failing
test that called for it in its commit message (d8bb83d, 9b34837, 585a11c, c9b8e48, e12ee4a,
594d837, a4ef0b1, 7c5ae11, 7c0606b).

| target | limit | measured | run, commit |
|---|---|---|---|
| partition size | about 70,000 placed instances | 76,960 logic instances after routing (28 filters) | r14, 8dd6a09 |
| partition sign-off | SIGNOFF PASS | **PASS**, 27 checks | r16, 94675dd |
| partition setup / hold, sign-off | 0 | +24.3 ps / +3.8 ps (every corner, both modes) | r16, 94675dd |
| top sign-off | SIGNOFF PASS | **OPEN** (26 passed; open only by the `tool:` rows of sdc, equiv, rtl) | r19, run at 5fbe32c |
| top setup, sign-off | 0 | func SS 0 ps (a lockup latch that borrows), TT +4.8, FF +75.1 ps; shift +4,299 ps or more | r19, run at 5fbe32c |
| top hold, sign-off | 0 | +4.7 (SS), +5.0 (TT), +4.0 ps (FF), both modes | r19, run at 5fbe32c |
| flat timing | 0 | func SS setup 0.0, hold +15.2; TT +30.7 / +9.0; FF +97.6 / +3.8 (r19); shift SS, TT, FF met, hold at least +3.8 (r18) | r19 func and r18 shift, `make flat-timing` (`runs/reports/flat_timing_r1*.txt`) |
| outline | at most 155,700 um2, 1.59 to 1.61 | 498.96 x 311.85 um, 155,600 um2, 1.600 | r15; r18 keeps it |
| channels between partitions | at most 12 um | 7.92, 10.224 (readout), 7.92 um | r17 and r18 floorplans |
| partition start utilization | 66% | 66.0% | r03, 5d1aa0e |
| skew within a domain | 60 ps | partition `ch_clk` 44.1, `ring_clk` 18.7 ps (SS); top `cap_clk` 54.9, `ch_clkN` 44.1, **`ring_clk` 80.3** (SS; 62.2 at TT, 55.2 at FF) | r16; r19, clock-tree script, func mode |
| insertion within a level | 380 ps | partition `ch_clk` 262.3, `ring_clk` 242.0 ps at SS; top `cap_clk` 353.6, `ring_clk` 372.6 | r16; r19 |
| insertion from the block's pins | 650 ps | top `ring_clk` 422.8, `ch_clkN` at most 382.2 ps at SS | r19 |
| hold buffers | under 7% of cell area | partition 1.57%; top 0.55% (777 buffers: crossings 0.21%, scan 0.26%, other 0.07%) | r16; r19, `make hold-report-top` |
| SLVT share | at most 35% of instances | partition 14.81%; top 26.64% | r16; r19 |
| router DRC | 0 | partition 0; top 0 in the router and 0 at sign-off (r18 had one V0.M1.AUX.3 marker) | r16; r19 |
| `tap_commands_per_cycle` | at least 1.98 | 2.00 | `mtc_channel:test=workload`, r16 |
| `tap_to_ring_cycles` | at most 16 | 16 | `mtc_top:test=latency` |
| `merge_words_per_cycle` | at least 0.99 | 1.00 | `mtc_top:test=workload` |
| one channel alone at full rate | never throttled by credits | 1.00 words a cycle, 0 throttled cycles | `mtc_top:test=solo` |
| light load, four channels | no refusals | 0 markers, 0.73 words a cycle | `mtc_top:test=lightload` |
| backlog drain after a fabric stall | two words a cycle | 2 | `mtc_top:test=readout`, `stall` |
| mutants of the top's bench | every mutant caught | 30 of 30, control 20 of 20 | whole sign-off of r19 at 5fbe32c |
| equivalence, own run | proof | in CI | `make equivalence-channel`, `make equivalence-top` |
| scan shift, own run | every bit of every chain | in CI | `make scan-channel`, `make scan-top` |
| four-state reset check | pass | both levels | `make xcheck`, CI |

The partition's figures come from its whole sign-off and from `make clock-tree-channel` and
`make hold-report-channel` on the same layout. The top's come from its whole recorded sign-off
of r19 (`runs/signoff/mtc_top_r19.txt`, figures in `runs/signoff.csv`) and `make hold-report-top`
on the same layout, with the clock-tree script and flat timing of r19 in func mode; shift-mode
flat timing and clock trees are r18's, whose tree stage r19 shares.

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
rewired scan inputs; the `ring_clk` skew between the top's own registers and the partitions'
(80.3 ps at SS against 60), which needs a shorter trunk to the partitions' pins; the
view comparison (`make compare-views`' steps on r19: 101 of 3,520 pin checks differ by more
than 10 ps, the largest 247.8 ps on P1's scan outputs with over 570 ps of slack on both sides);
`make signoff` from a fresh clone and release 1.0.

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
| `make handoff` | the hand-off views of both levels and their manifest |
| `make model` | the Murphi models of the link, the merge and the compressor pipeline |

`.ci/run` installs what the checks need and runs `make ci`. Build products go to `build/`,
which may be a link to a cache folder.

## Release

Release 1.0 has not been made. It needs a `make signoff` from a fresh clone with SIGNOFF PASS at
both levels, or the misses listed once every class left open has had three recorded attempts; the
top ends SIGNOFF OPEN on r19, only by `tool:` rows. `signoff run --release` gave SIGNOFF PASS on the
partition r11 (`runs/signoff/mtc_channel_r11_release.txt`); it was not run on r14, r16 nor on the
top. `make signoff` has not been run end to end from a fresh clone.

The last CI run that was reported, on commit 7b822fa, passed in 3,296 s (55 minutes). Since
then the top's route stage has dropped its repair of slew on global routes (12 to 17 minutes
that the tool took back) and routes r18 in about 12 minutes (7 threads) where r17's attempts
took 28 to 44, while the ECO stage, which passed r17's dirty layouts on unchanged, now runs on
r18 in about 5 minutes; the next CI run is expected to stay under 60 minutes, not yet measured.
