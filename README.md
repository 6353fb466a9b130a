# Kleinia-MTC

Kleinia-MTC is the memory command trace capture unit of a server processor. One unit serves a
four-channel DDR5 controller: four copies of the hardened channel partition `mtc_channel`
filter the issued commands, code them against the same bank's previous command and pack them
into 128-bit words, and the top level `mtc_top` merges the four streams by timestamp into a
64 KB ring of 16 SRAMs that the debug fabric reads over a 256-bit valid/ready port. It is built
in ASAP7 at 1.4 GHz (714 ps).

![placed top level](runs/pictures/mtc_top_placed.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports, formats, registers,
resets) and [doc/plan.rst](doc/plan.rst) (units, pipeline, clocking, budgets and floorplan).
The design review is in [doc/design_review.rst](doc/design_review.rst), the benches are listed
in [tb/README.rst](tb/README.rst), the protocol models in [model/README.rst](model/README.rst)
and the run records in [runs/](runs/README.rst).

## Status

**Not signed off.** The partition is routed to GDS and has had one whole sign-off run, which
failed on hold at FF and two items since fixed; the top is routed against the routed
partition's views with no router violation, but its timing and its hold-buffer share are open. Every miss stands in `signoff/pending`. Figures are
from the runs named in the last column.

| target | limit | measured | source |
|---|---|---|---|
| partition size | about 70,000 placed instances | 70,048 at placement, 77,266 routed (28 filters) | r03, r06 |
| partition setup at SS, routed | 0 | +0.2 ps (sign-off); -2.8 ps after the pin move (flow) | r06, r07 |
| partition hold at SS, TT, FF | 0 | +19.3, +11.1, **-6.0 ps** (FF, inputs from the top) | r06 |
| top setup at SS, placement | about -36 ps | **-109.2 ps** | r08 |
| top setup and hold, routed | 0 | **-282.6 ps, -377.6 ps** | r09 |
| partition start utilization | 66% | 66.0% | r03 |
| channels between partitions | at most 12 um | 11.77 um | r04 |
| outline | 1.6:1 | 498.96 x 311.85 um | r04 |
| skew within a domain | 60 ps | partition 33.8 ps; top `cap_clk` 28 ps | r06, r05 |
| insertion within a level | 380 ps | partition 298.6 ps (`ring_clk`), `ch_clk` 277.8 ps | r06 |
| flat timing across the levels | 0 | setup -106.7 ps (SS), hold -143.0 ps (FF) | r10 |
| insertion from the block's pins | 650 ps | not measured | |
| hold buffers | under 7% of cell area | partition 2.0%; top **10.8%** (9.2% on scan) | r06, r09 |
| SLVT share | at most 35% of instances | partition 20.7%, top 22.9% | r06, r09 |
| static IR drop | 1% partition, 2% top | partition 0.44%; top not measured | r06 |
| router DRC | 0 | partition 0, top 0 | r06, r09 |
| `tap_commands_per_cycle` | at least 1.98 | 2.00 | `mtc_channel:test=workload` |
| `tap_to_ring_cycles` | at most 16 | 16 | `mtc_top:test=latency` |
| `merge_words_per_cycle` | at least 0.99 | 1.00 | `mtc_top:test=workload` |
| coverage, lines and branches | 90% | partition 100% and 99.5%, top 99.8% and 99.4% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | partition 27 of 30 and 19 of 20, all since; top 28 of 30 and 20 of 20 | sign-off mutants |

Closed: the specification, models and both benches; RTL at full size with 28 filters; both
levels placed and routed by scripts; coverage and mutants at both levels; the partition's
equivalence, RTL, gate-level, crossing, DRC, LVS and IR checks in a whole sign-off run.

Open (see `signoff/pending` and the run records): partition hold at FF on inputs from the top;
the top's setup at placement (-109 ps, the merge's pick across the band) and after routing;
hold at the top's ports that are wired straight into a partition, where the port budget counts
from the ideal edge because the top has no register on `ch_clkN`; the top's hold-buffer share;
a whole sign-off of the top; flat timing (r10: the window's hold on the tap ports, the reset pins' bound); the equivalence checker's run on the partition (tools/), which ends
without an answer (sign-off's own equivalence and RTL checks proved the routed partition); the
top's equivalence run; hand-off views of the top; RTL freeze has not been declared.

## Using it

The tools that the project needs are the ones on the design machine: synthesis, place and
route, the simulator and the equivalence checker named in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout for pictures and the GDS, the Murphi model checker `rumur` (Debian
package) for `make model`, and `signoff`, the sign-off command, which judges every level. Only
a `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make` | both levels: the partition to GDS and views, the top to placement (`make final-top` routes it) |
| `make ci` | the test command: benches, coverage and mutants through `signoff --only`, the flow at full size, `signoff --early` on each placed level, the floorplan checks, the four-state reset checks and the scan shift simulation (32 minutes on 15 cores from a clean checkout of commit 6bdffc5) |
| `make final-top` | the top's clock tree, routing and fill |
| `make sim` | both benches in the simulator |
| `make xcheck`, `make scan-channel` | the four-state reset checks and the partition's scan shift |
| `make signoff-channel` | a whole sign-off run of the partition |
| `make flat-timing` | flat timing of the top with its four routed partitions, SS, TT and FF (outside CI) |
| `make model` | the Murphi models of the link, the merge and the compressor pipeline (outside CI) |

`.ci/run` installs what the checks need and runs `make ci`. Build products go to `build/`,
which may be a link to a cache folder.
