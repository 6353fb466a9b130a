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
(r11, run at commit d845d1d). The top `mtc_top` is routed with no router violation and had one
whole recorded run (r13, commit 93a890c), which ended **SIGNOFF FAIL**: setup at SS misses by
169.7 ps on the link timestamps of the far partitions, the partitions' `ring_clk` feed breaks
the slew limit at two buffers, and sign-off's reading of the port delays that count from the
partitions' registers is listed as a tool limitation. Every open item stands in
`signoff/pending` with its figure and cause. No release has been made.

**RTL freeze** is declared at commit adc8f64. Every later RTL change needs a reason from a
report, a review or a failing test in its commit message.

| target | limit | measured | run, commit |
|---|---|---|---|
| partition size | about 70,000 placed instances | 70,048 at placement (28 filters) | r03, 5d1aa0e |
| partition sign-off | SIGNOFF PASS | **PASS**, 27 checks | r11, d845d1d |
| partition setup / hold, sign-off | 0 | +17.1 ps / +2.9 ps (every corner, both modes) | r11, d845d1d |
| top sign-off | SIGNOFF PASS | **FAIL** (17 passed) | r13, 93a890c |
| top setup at SS, sign-off | 0 | **-169.7 ps** (944 ends, link timestamps into the merge's keys) | r13, 93a890c |
| top setup at TT and FF, hold everywhere | 0 | TT +12.2, FF +60.8; hold at least +7.6 ps | r13, 93a890c |
| flat timing | 0 | func SS setup **-172.2**, hold +17.6; TT +7.4, +10.1; FF +69.8, +4.1; shift hold **-224.2** (SS) to -186.7 (FF) (late `ring_clk` feed) | r13, 93a890c |
| outline | at most 155,700 um2, 1.59 to 1.61 | 498.96 x 311.85 um, 155,600 um2, 1.600 | r13, 93a890c |
| channels between partitions | at most 12 um | 7.81 um | r13, 93a890c |
| partition start utilization | 66% | 66.0% | r03, 5d1aa0e |
| skew within a domain | 60 ps | partition `ch_clk` 50.0, `ring_clk` 25.5 (SS); top `cap_clk` 54.9, `ch_clkN` 50.0; **`ring_clk` 261 ps** | r13, 93a890c |
| insertion within a level | 380 ps | partition 327 ps; top `cap_clk` 351 ps; **`ring_clk` 406 ps** at SS | r13, 93a890c |
| insertion from the block's pins | 650 ps | `ch_clkN` 359 ps, `ring_clk` 624 ps at SS | r13, 93a890c |
| hold buffers | under 7% of cell area | partition 1.20%, top 3.05% (scan 0.39%) | r11, r13 |
| SLVT share | at most 35% of instances | partition 11.5%, top 32.9% | r11, r13 |
| static IR drop | 1% partition, 2% top | partition and top pass in sign-off | r11, r13 |
| router DRC | 0 | partition 0, top 0 | r11, r13 |
| DRC and LVS of the GDS | pass | partition in its whole run; top on the merged GDS in a run of those checks alone | r11, r13 |
| `tap_commands_per_cycle` | at least 1.98 | 2.00 | `mtc_channel:test=workload`, r11 |
| `tap_to_ring_cycles` | at most 16 | 16 | `mtc_top:test=latency`, r13 |
| `merge_words_per_cycle` | at least 0.99 | 1.00 | `mtc_top:test=workload`, r13 |
| one channel alone at full rate | never throttled by credits | 1.00 words a cycle, 0 throttled cycles | `mtc_top:test=solo`, r13 |
| equivalence, own run | proof | partition and top proved | `make equivalence-channel`, `make equivalence-top`, CI |
| scan shift, own run | every bit of every chain | partition 16 chains, top 16 chains through all four partitions | `make scan-channel`, `make scan-top`, CI |
| four-state reset check | pass | both levels | `make xcheck`, CI |

The partition's figures come from its whole sign-off; the top's skew, insertion and flat timing
from the project's own scripts on the r13 layout (`make clock-tree-top`, `make flat-timing`),
run at later commits that leave that layout unchanged.
The view-against-flat comparison (`make compare-views`, func SS) agrees within 0.6 ps at every
`cap_clk` and `ch_clkN` pin and differs by up to 70 ps on 68 `ring_clk` pins (listed).

Closed: the specification, models and benches; RTL at full size, frozen; the partition,
signed off; the top's floorplan within the outline bound, its port buffers, regions, clock
balance (hold met at every corner, where r09 missed by 377.6 ps), scan re-ordered by leaf (hold
buffers 10.8% to 3.05%), crossings listed, power and IR drop, DRC and LVS of the merged GDS; equivalence with a proof at both
levels, the scan shift through every chain at both levels, and the hand-off views by `make
handoff`.

Open (see `signoff/pending`): the top's setup at SS on the link timestamps from the far
partitions into the key registers beside the merge; `xtrig3_out` at SS (-0.1 ps); the
partitions' `ring_clk` feed (slew, skew and insertion); sign-off's equivalence of the
16 rewired scan inputs of P2 and its reading of partition-referenced port delays, both listed
with a 'tool:' reason; flat timing of the top in shift mode (hold at every corner, from the late `ring_clk` feed); the view-against-flat comparison on the `ring_clk`
pins; release 1.0.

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
| `make ci` | the test command: benches, coverage and mutants through `signoff --only`, the flow of both levels at full size with the slack gate against `signoff/pending`, `signoff --early` on each placed level, the floorplan checks, the four-state reset checks, the scan shift of both levels and both equivalence runs (52 minutes on 15 cores from a clean checkout of commit 64992e6, which gave the same final slack at both levels as r11 and r13) |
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
partition r11 (`runs/signoff/mtc_channel_r11_release.txt`); it was not run on the top, whose
whole run fails.
