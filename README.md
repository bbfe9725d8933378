# Hanksite-TNR

Hanksite-TNR is the reference store of the temporal noise reduction in a 4K60
camera SoC. It keeps the reference frame as a Laplacian pyramid: each 32 x 32
tile is reduced to four detail bands and a base, blended with the stored
reference, collapsed into the output tile, and stored again as compressed
bands over a 128-bit AXI4 master. It is a flat ASAP7 block with 16 SRAMs,
built for 1.0 GHz at the SS corner (0.63 V, 100 C).

![Layout after global route, run 13](runs/full2_grt.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review findings with their
tests are in [doc/design_review.rst](doc/design_review.rst), the ordering
models in [doc/models.rst](doc/models.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Flow runs are recorded in
[runs/](runs/README.rst).

## Status

The design is not signed off. Run 13, `make signoff` on a clean clone of
commit c1cf6be, built the layout to GDS with no router marker, and its
project checks (final-layout targets, scan shift through all 32 chains,
four-state simulation) passed. Its sign-off step was cut short by an
operating error and was rerun by hand on the same layout (runs/full2.rst).
That whole sign-off run passed 25 checks and failed four: setup misses by
17.3 ps at SS on 16 endpoints and hold by 4.6 ps, 59 pins exceed the 200 ps
slew limit, the rtl check leaves 457 register next states unproved
(synthesis to layout is proved by equiv, and the bench passes on both
netlists), and the record check has no row yet. Each miss is listed in
signoff/pending, written after the run, whose verdict was SIGNOFF FAIL.

The ECO stage meant to repair the timing and slew misses on the routed
database (`make eco`, outside `make signoff`) makes its edits, but its
detailed route does not work yet: run 14 was stopped with 1.4 million
router markers in the first iteration.

The RTL is frozen at commit 84462b8 (specification, section 8.1).

The targets and the measured results are given below, from the sign-off
run of run 13 unless another run is named.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Tile period (bench_tile_cycles) | 1088 cycles | 1027 | c1cf6be, run 13 | met |
| Tile latency (bench_latency_cycles) | 1200 cycles | 1190 | c1cf6be, run 13 | met |
| Bench runs, RTL and both netlists | 12 of 12 pass | 12 of 12, gatesim 24 of 24 | c1cf6be, run 13 | met |
| Coverage | 90% lines and branches | 99.1% lines, 98.1% branches | c1cf6be, run 13 | met |
| Mutants | 26 of 30, 14 of 20 control | 100%, 90% control | c1cf6be, run 13 | met |
| Setup at SS, FF, TT, extracted | 0 ps | -17.3 ps at SS (16 endpoints), TT and FF met | c1cf6be, run 13 | open, listed |
| Hold at SS, TT, FF, extracted | 0 ps | -4.6 ps at SS, -0.6 ps at FF | c1cf6be, run 13 | open, listed |
| Slew | 200 ps | 59 pins over at SS, worst 234 ps | c1cf6be, run 13 | open, listed |
| Port-register skew | 50 ps | 30.0 ps at SS | c1cf6be, run 13 | met |
| Static IR drop, 7 x 7 M9 feed points | 3% per rail | 2.53% at 129.6 mW (97.2 mW in the macros) | c1cf6be, run 13 | met |
| Router markers, DRC deck, LVS | clean | 0 markers; deck clean on the 180 of 900 windows it ran; LVS passed (pins and wires traced, ASAP7 has no device deck) | c1cf6be, run 13 | met |
| Equivalence, synthesis to layout | proved | 6 of 6 items | c1cf6be, run 13 | met |
| RTL to layout (rtl check) | proved | 457 of 13,989 next states not proved | c1cf6be, run 13 | open, listed |
| Global route overflow | 0 | 0 | c1cf6be, run 13 | met |
| Utilization at start | 52% | 52.3% | c1cf6be, run 13 | met |
| Outline | square | 299.16 um die, 294.84 um core | c1cf6be, run 13 | met |
| Cells against the plan | about 50,000 | 82,033 synthesized | c1cf6be, run 13 | missed, listed |
| Scan chains | 32 of at most 500 flops | 31 of 440 to 441, 1 of 367, all shift | c1cf6be, run 13 | met |
| SLVT share | 35% of cells | 5.8% of 91,823 cells (fill and taps aside) | c1cf6be, run 13; check at b65fdbb | met |
| Signal layers | M1 to M7 | none above M7 | c1cf6be, run 13 | met |

## Test

The test command is `bash .ci/run`, which runs `make ci`: the model's
self-tests, the four-state simulation and its self-test,
`signoff run signoff/tnr.toml --only lock,design,bench,coverage,mutants`,
the floorplan check's self-test, the flow through placement with the
project's placed-design and floorplan checks (`make flow-ci`),
`signoff run --early` on the placed database, and the scan shift simulation
of the placed database with its self-test. `make model` runs the Rumur
ordering models outside CI.

`make signoff` builds the layout to GDS (about 85 minutes on 8 threads) and
runs the project's own checks on it (`make check-final`, `make scan-shift-sim`,
`make four-state-sim`) and then the whole `signoff run signoff/tnr.toml`.
Each flow stage keeps its database under build/flow and reruns only when
the content of its inputs changes. `make handoff` writes the integration
views (doc/integration.rst, section 4); it has run on a clock-tree database
only, not yet on a routed one.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts
and its asap7 platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3.
The ordering models need Rumur (Debian package `rumur`), which `make model`
installs.
