# Kleinia-MTC

Kleinia-MTC is the memory command trace capture unit of a server processor. One unit serves a
four-channel DDR5 controller: four copies of the hardened channel partition `mtc_channel`
filter the issued commands, code them against the same bank's previous command and pack them
into 128-bit words, and the top level `mtc_top` merges the four streams by timestamp into a
64 KB ring of 16 SRAMs that the debug fabric reads over a 256-bit valid/ready port. It is built
in ASAP7 at 1.4 GHz (714 ps).

![routed top level, r17 l, 142 router violations left](runs/pictures/mtc_top_routed.png)

The picture is the top r17 after its route stage (attempt l of `runs/r16_r17_closure.rst`, with
142 router violations left at the foot of SRAM column group 2), drawn by
`flow/mtc_top/picture.tcl`, the script behind `make picture-final-top`.

The specification is [doc/interface.rst](doc/interface.rst) (ports, formats, registers,
resets) and [doc/plan.rst](doc/plan.rst) (units, pipeline, clocking, budgets and floorplan).
Chip integration is described in [doc/integration.rst](doc/integration.rst), the design review
in [doc/design_review.rst](doc/design_review.rst), the benches in [tb/README.rst](tb/README.rst),
the protocol models in [model/README.rst](model/README.rst) and the runs in
[runs/](runs/README.rst).

## Status

**Not signed off.** The partition `mtc_channel` has **SIGNOFF PASS** in a whole recorded run
(r16, run at commit 94675dd). The top `mtc_top` was signed off as it stood on r15 (layout of
commit 30c5ad8, run at cba85b9 against the partition r14): **SIGNOFF FAIL**. Its successor r17
does not yet route clean. Its best routing attempt so far (l) leaves 142 router violations at
the mouth of one SRAM pin channel, and the ECO stage, which repairs hold on extracted wires,
waits for a clean route. Sign-off's slack, clocks and electrical checks on l: clocks pass, setup
at SS -82.3 ps on a timestamp copy (since split again in the RTL), hold -26.8 ps at FF before any
hold repair, and 133 pins of `scan_en`'s nets over the slew limit (the flow now repairs them).
The flow as committed, with the timestamp copies split again, leaves 2,647 router violations
(attempt n), and that is the layout that `make` and CI build now. Every open item stands in
`signoff/pending` with its figure and cause. No release has been made.

**RTL freeze** is declared at commit adc8f64. Every later RTL change names the report or failing
test that called for it in its commit message (d8bb83d, 9b34837, 585a11c, c9b8e48, e12ee4a,
594d837, a4ef0b1, 7c5ae11, 7c0606b).

| target | limit | measured | run, commit |
|---|---|---|---|
| partition size | about 70,000 placed instances | 76,960 logic instances after routing (28 filters) | r14, 8dd6a09 |
| partition sign-off | SIGNOFF PASS | **PASS**, 27 checks | r16, 94675dd |
| partition setup / hold, sign-off | 0 | +24.3 ps / +3.8 ps (every corner, both modes) | r16, 94675dd |
| top sign-off | SIGNOFF PASS | **FAIL** (21 passed) | r15 at cba85b9 |
| top setup at SS, sign-off | 0 | **-63.3 ps**, 146 ends, TNS -2,039 ps; TT +48.9, FF +102.9 | r15 at cba85b9 |
| top hold, sign-off | 0 | +12.4 (SS), +6.4 (TT), +2.5 ps (FF), both modes | r15 at cba85b9 |
| top r17, sign-off --only slack, clocks, electrical | PASS | setup SS **-82.3 ps** (71 ends); hold **-26.8 ps** at FF (no hold repair yet); clocks pass; **133** slew pins on `scan_en` | r17 l, flow of 40b7479 |
| flat timing | 0 | func SS setup -75.9, hold +12.9; TT +42.0 / +6.8; shift SS, TT, FF pass; func FF not run | r15, this round |
| outline | at most 155,700 um2, 1.59 to 1.61 | 498.96 x 311.85 um, 155,600 um2, 1.600 | r15; r17 keeps it |
| channels between partitions | at most 12 um | 7.92, 10.224 (readout), 7.92 um | r17 floorplan |
| partition start utilization | 66% | 66.0% | r03, 5d1aa0e |
| skew within a domain | 60 ps | partition `ch_clk` 44.1, `ring_clk` 18.7 ps (SS); top r15 `cap_clk` **97.6**, `ring_clk` 41.7 | r16; r15 |
| insertion within a level | 380 ps | partition `ch_clk` 262.3, `ring_clk` 242.0 ps at SS; top r15 **`cap_clk` 424.0**, **`ring_clk` 526.1** | r16; r15 |
| insertion from the block's pins | 650 ps | top r15 `ring_clk` 526.1, `ch_clkN` at most 476.5 ps at SS | r15 |
| hold buffers | under 7% of cell area | partition 1.57%; top r15 **7.27%** (breakdown in `runs/reports`) | r16; r15 |
| SLVT share | at most 35% of instances | partition 14.81%; top r15 16.98% | r16; r15 |
| router DRC | 0 | partition 0; top r15 0 in the router, 1 marker at sign-off; top r17 **142** | r16; r15; r17 l |
| `tap_commands_per_cycle` | at least 1.98 | 2.00 | `mtc_channel:test=workload`, r16 |
| `tap_to_ring_cycles` | at most 16 | 16 | `mtc_top:test=latency` |
| `merge_words_per_cycle` | at least 0.99 | 1.00 | `mtc_top:test=workload` |
| one channel alone at full rate | never throttled by credits | 1.00 words a cycle, 0 throttled cycles | `mtc_top:test=solo` |
| light load, four channels | no refusals | 0 markers, 0.73 words a cycle | `mtc_top:test=lightload` |
| backlog drain after a fabric stall | two words a cycle | 2 | `mtc_top:test=readout`, `stall` |
| mutants of the top's bench | every mutant caught | 30 of 30, control 20 of 20 | `signoff --only bench,coverage,mutants` at 2af5e8f |
| equivalence, own run | proof | in CI | `make equivalence-channel`, `make equivalence-top` |
| scan shift, own run | every bit of every chain | in CI | `make scan-channel`, `make scan-top` |
| four-state reset check | pass | both levels | `make xcheck`, CI |

The partition's figures come from its whole sign-off and from `make clock-tree-channel` and
`make hold-report-channel` on the same layout. The top's come from its whole sign-off of r15
(`runs/signoff/mtc_top_r15.txt`), flat timing and the r15 reports in `runs/reports`, and for r17
from sign-off's slack, clocks and electrical checks on attempt l (`runs/signoff/mtc_top_r17l.txt`).

Earlier in this round (`runs/r16_r17_closure.rst`): the whole sign-off and flat timing of r15;
the final slack taken from six sessions of one corner each, as sign-off reads them; the hold
buffers broken down (`make hold-breakdown-top`) and fixed at their causes; the readout beat
built as planned (eight copies of `half`, line buffer at the mouth of a 10.224 um channel); the
timestamp counter split at bit 16; SRAM clock buffers at their bank's leaf; the partition's
trees shortened; the scan order fixed for synchronizers and for the half-cycle hop.

Since then (attempts d to q of the same record): the router runs to its default bound and gets
a second call from its wires; the route stage's setup repair keeps the tool's defaults, after
trials with its noise cures off, with hold on global routes, with capacity cuts over the SRAM
pin channels' mouths, with three other queue placements and with 14 um pin channels all did
worse; the mouths' demand was counted against r15's and found about equal; the channels'
timestamp copies split again at bit 40; repair of slew lifts the case analysis on `scan_en`; a
mutant of the counter's preset load killed by a new preset in the bench (mutants pass again,
`signoff --only mutants` at 2af5e8f); the `tool:` rows tried again with sign-off 1.6d and still
shown by its own output.

Open (see `signoff/pending`): a clean route of r17, most likely through the placement of the
inner queues at the mouths of SRAM column groups 1 and 2, then its ECO and a whole sign-off;
the `ring_clk` skew sum (about 63 ps by the tree stage's estimate against 60); the top's
hold-buffer share and clock figures on a routed r17; the 'tool:' rows of sign-off's port-delay
reading and of P2's rewired scan inputs; the view-against-flat comparison; `make signoff` from
a fresh clone and release 1.0.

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
both levels, and the top does not pass yet. `signoff run --release` gave SIGNOFF PASS on the
partition r11 (`runs/signoff/mtc_channel_r11_release.txt`); it was not run on r14, r16 nor on the
top. `make signoff` has not been run end to end from a fresh clone.

The last CI run that was reported, on commit f9a5b33, passed in 4,068 s (68 minutes). The
top's route stage now runs the router to its default bound with a second call, which took 28 to
44 minutes on attempts m to o (7 threads), so the next CI run is expected to stay under 90
minutes; it has not been measured yet.
