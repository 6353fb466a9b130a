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
The design review is in [doc/design_review.rst](doc/design_review.rst), and the run records
are in [runs/](runs/README.rst).

## Status

Figures are from commit a79349e unless a row names another run. The design is **not signed
off**: no level has been routed yet, and every open item is listed in `signoff/pending`.

| target | limit | measured | source |
|---|---|---|---|
| partition size | about 70,000 placed instances | 70,048 (28 filters) | r03 |
| partition setup at SS, placement | WNS no worse than -36 ps | +14.8 ps | r03 |
| top setup at SS, placement | WNS no worse than -36 ps | -336.4 ps | r04 |
| partition start utilization | 66% | 66.0% | r03 |
| channels between partitions | at most 12 um | 11.77 um | r04 |
| outline | 1.6:1 | 498.96 x 311.85 um | r04 |
| SLVT share | at most 35% of instances | partition 8.7%, top 21% | r03, r04 |
| `tap_commands_per_cycle` | at least 1.98 | 2.00 | `mtc_channel:test=workload` |
| `tap_to_ring_cycles` | at most 16 | not measured yet | |
| `merge_words_per_cycle` | at least 0.99 | not measured yet | |
| hold at SS, TT, FF; skew; insertion; hold buffers; IR drop | see doc/plan.rst | not measured yet (no clock tree) | |

## Using it

The tools that the project needs are the ones on the design machine: synthesis, place and
route, the simulator and the equivalence checker named in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout for pictures, and `signoff`, the sign-off command, which judges every
level. Only a `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make` | synthesis, floorplan, placement and views of both levels |
| `make ci` | the test command: benches on the RTL through `signoff --only lock,design,bench`, the flow at full size, `signoff --early` on each placed level, the floorplan checks, the four-state reset checks and the scan shift simulation |
| `make sim` | both benches in the simulator |
| `make model` | the Murphi models of the link, the merge and the compressor pipeline (outside CI) |

`.ci/run` installs what the checks need and runs `make ci`. Build products go to `build/`,
which may be a link to a cache folder.
