# Kleinia-MTC

Kleinia-MTC is the memory command trace capture unit of a server processor. One unit serves a
four-channel DDR5 controller: four copies of the hardened channel partition `mtc_channel`
filter the issued commands, code them against the same bank's previous command and pack them
into 128-bit words, and the top level `mtc_top` merges the four streams by timestamp into a
64 KB ring of 16 SRAMs that the debug fabric reads over a 256-bit valid/ready port. It is built
in ASAP7 at 1.4 GHz (714 ps).

![routed top level, r13](runs/pictures/mtc_top_routed.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports, formats, registers,
resets) and [doc/plan.rst](doc/plan.rst) (units, pipeline, clocking, budgets and floorplan).
Chip integration is described in [doc/integration.rst](doc/integration.rst), the design review
in [doc/design_review.rst](doc/design_review.rst), the benches in [tb/README.rst](tb/README.rst),
the protocol models in [model/README.rst](model/README.rst) and the runs in
[runs/](runs/README.rst).

## Status

**Not signed off.** The partition `mtc_channel` has **SIGNOFF PASS** in a whole recorded run
(r14, run at commit 8dd6a09) on the RTL that receives each link at the partition's edge. The top
`mtc_top` (r15, flow of commit 30c5ad8 against r14's views) is routed with no router violation,
but misses setup at SS by 89.2 ps and hold at SS by 22.5 ps in the flow's finish stage, and its ECO stage, whose
repair the router could not lay clean, was dropped. No whole sign-off of the top has run on r15;
the last one (r13, commit 93a890c) ended **SIGNOFF FAIL**. Every open item stands in
`signoff/pending` with its figure and cause. No release has been made.

**RTL freeze** is declared at commit adc8f64. Every later RTL change names the report or failing
test that called for it in its commit message (d8bb83d, 9b34837, 585a11c, c9b8e48, e12ee4a,
594d837).

| target | limit | measured | run, commit |
|---|---|---|---|
| partition size | about 70,000 placed instances | 76,960 logic instances after routing (28 filters) | r14, 8dd6a09 |
| partition sign-off | SIGNOFF PASS | **PASS**, 27 checks | r14, 8dd6a09 |
| partition setup / hold, sign-off | 0 | +16.3 ps / +4.3 ps (every corner, both modes) | r14, 8dd6a09 |
| top sign-off | SIGNOFF PASS | not run on r15; r13 **FAIL** (17 passed) | r13, 93a890c |
| top setup at SS | 0 | **-89.2 ps**, TNS -3,286 ps (flow's finish stage; -76.0 extracted before the ECO stage); r13 sign-off -169.7 | r15, 30c5ad8 |
| top setup at TT and FF, hold | 0 | TT +40.6, FF +96.3; hold **-22.5 ps at SS** (finish stage; +12.9 before the ECO stage), +6.8 TT, +2.9 FF | r15, 30c5ad8 |
| band path classes at placement, SS | at least 0 | all but the beat into the readout stage (-164.3 ps) positive | r15, 30c5ad8 |
| flat timing | 0 | not run on r15; r13 func SS setup -172.2, shift hold -224.2 (now left out by DR-39's exception) | r13, 93a890c |
| outline | at most 155,700 um2, 1.59 to 1.61 | 498.96 x 311.85 um, 155,600 um2, 1.600 | r15, 30c5ad8 |
| channels between partitions | at most 12 um | 7.92 um | r15, 30c5ad8 |
| partition start utilization | 66% | 66.0% | r03, 5d1aa0e |
| skew within a domain | 60 ps | partition `ch_clk` 46.0, `ring_clk` 20.1 (SS); top `ring_clk` 41.7 (r13: 261), `ch_clkN` 46.0, **`cap_clk` 97.6** (SRAM clock pins late) | r14, r15 |
| insertion within a level | 380 ps | partition `ch_clk` 312.3, `ring_clk` 319.8 ps at SS; top **`cap_clk` 424.0**, **`ring_clk` 526.1** at SS (balanced to the partitions'; conflicts with the skew target, see plan) | r14, r15 |
| insertion from the block's pins | 650 ps | top `ring_clk` 526.1, `ch_clkN` at most 476.5 ps at SS | r15 |
| hold buffers | under 7% of cell area | partition 1.98% (scan 0.63%); top **7.27%** (crossings 3.54%, scan 0.43%, other 3.30%) | r14, r15 |
| SLVT share | at most 35% of instances | partition 15.5%; top 17.0% | r14, r15 |
| router DRC | 0 | partition 0, top 0 (route stage) | r14, r15 |
| `tap_commands_per_cycle` | at least 1.98 | 2.00 | `mtc_channel:test=workload`, r14 |
| `tap_to_ring_cycles` | at most 16 | 16 | `mtc_top:test=latency` |
| `merge_words_per_cycle` | at least 0.99 | 1.00 | `mtc_top:test=workload` |
| one channel alone at full rate | never throttled by credits | 1.00 words a cycle, 0 throttled cycles | `mtc_top:test=solo` |
| light load, four channels | no refusals | 0 markers, 0.73 words a cycle | `mtc_top:test=lightload` |
| backlog drain after a fabric stall | two words a cycle | 2 | `mtc_top:test=readout`, `stall` |
| equivalence, own run | proof | in CI | `make equivalence-channel`, `make equivalence-top` |
| scan shift, own run | every bit of every chain | in CI | `make scan-channel`, `make scan-top` |
| four-state reset check | pass | both levels | `make xcheck`, CI |

The partition's figures come from its whole sign-off and from `make clock-tree-channel` and
`make hold-report-channel` on the same layout (`runs/reports`). The top's figures come from the
flow's own reports of r15 (`runs/r14_band_closure.rst`).

Closed this round: the link class (receive register at each partition's edge, link registers
at the partition's north edge with a 560 ps budget, the cycle taken back by the skid queue's
bypass; r13's -169.7 ps, now about +120 ps at placement), the readout stage at its pins with
`rd_ready` at its last select, the ring's read control deciding without the readout's late
signals, the `ring_clk` tree, cross-trigger budgets of 400 ps, the shift exception of DR-39,
status reads refused until fresh after a reset, the benches for light load, the readout port,
credits and status freshness, the mutant on the preset's quiet test, and CI in three lanes.

Open (see `signoff/pending`): the top's setup at SS on the beat into the readout stage; no whole
sign-off or flat timing of the top r15, whose ECO stage was dropped; `cap_clk` skew and insertion
at the SRAM clock pins and `ring_clk` insertion within the level; its hold
buffers at 7.27% of cell area against 7%; `ring_clk`'s insertion within the level, which conflicts with its skew target; the
'tool:' rows of sign-off's port-delay reading and of P2's rewired scan inputs (not tried again
this round); the view-against-flat comparison on 68 `ring_clk` pins (r13); one surviving mutant
(a status copy's freshness, which no check from the interface can tell apart); `make signoff`
from a fresh clone and release 1.0.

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
| `make compare-views` | the top's timing against the partition's views, compared with flat timing pin by pin |
| `make handoff` | the hand-off views of both levels and their manifest |
| `make model` | the Murphi models of the link, the merge and the compressor pipeline |

`.ci/run` installs what the checks need and runs `make ci`. Build products go to `build/`,
which may be a link to a cache folder.

## Release

Release 1.0 has not been made. It needs a `make signoff` from a fresh clone with SIGNOFF PASS at
both levels, and the top does not pass yet. `signoff run --release` gave SIGNOFF PASS on the
partition r11 (`runs/signoff/mtc_channel_r11_release.txt`); it was not run on r14 nor on the top.
`make signoff` has not been run end to end from a fresh clone.

CI (`make ci`) on a clean clone of commit b6614f9 ran 60 minutes in three lanes; 14 of 15 steps
passed, and the slack gate of the top failed only on the two hold rows listed in the next commit
(f2d6bc3); with that list the same build gives FLOW PASS. The clone reproduced the top's final
slack exactly (func SS setup -89.2 ps, hold -22.5 ps). The flow lane (about 59 minutes, of which
the ECO stage that is then dropped takes about 15) keeps CI above its 30-minute aim.
