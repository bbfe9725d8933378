# Hanksite-TNR

Hanksite-TNR is the reference store of the temporal noise reduction in a 4K60
camera SoC. It keeps the reference frame as a Laplacian pyramid: each 32 x 32
tile is reduced to four detail bands and a base, blended with the stored
reference, collapsed into the output tile, and stored again as compressed
bands over a 128-bit AXI4 master. It is a flat ASAP7 block with 16 SRAMs,
built for 1.0 GHz at the SS corner (0.63 V, 100 C).

![Final layout of run 43](runs/full9_run43.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review findings with their
tests are in [doc/design_review.rst](doc/design_review.rst), the ordering
models in [doc/models.rst](doc/models.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Flow runs are recorded in
[runs/](runs/README.rst).

## Status

The design is signed off at both levels at commit 163f0df. Run 43 was one
`make signoff SIGNOFF_ARGS=--record` on a clean clone of 163f0df, from an
empty build folder. It built the frozen design to GDS, and its project
checks (check-final, the scan shift of all 32 chains, the four-state
simulation) and `signoff run signoff/tnr.toml` passed: SIGNOFF PASS, 28
checks passed. It then built the soft-coring ECO on that database, whose
checks (check-final-eco, the scan shift of all 32 chains) and `signoff run
signoff/tnr_eco.toml` passed: SIGNOFF PASS, 29 checks passed, with 946
cells added against the goal of 1,000, 35 frozen gates removed and no
frozen cell moved. In both sign-off runs the record check was not
applicable, because the run wrote runs/signoff.csv. The record of the run
is runs/full9.rst.

`signoff run signoff/tnr_eco.toml --release` on run 43's ECO database
gave SIGNOFF PASS, 30 checks passed, with the record check comparing 18
figures of runs/signoff.csv; the frozen design's release run was not
made. The hand-off
views of both databases were built and passed their check (func at slow
and typical, shift at fast). The one open item, planned_cells (the cell
count against the requirements' estimate), is listed in signoff/pending.

Release 1.1 (commit c9a53c9, run 36, runs/release2.rst) and release 1.0
(commit 9adbe47, run 32, runs/release1.rst) were signed off on earlier RTL.
`make close-routed`, the routed closing rounds of flow/lib/eco.tcl and
eco_route.tcl, is no longer part of the flow; it is kept outside `make
signoff` and CI and last ran at fd862b3 (runs 18 and 19, runs/full4.rst).

The targets and measured results are given below. Both columns come from
run 43 (163f0df).

| Target | Limit | Frozen design (run 43) | ECO design (run 43) | State |
|---|---|---|---|---|
| Tile period, worst in the workload (bench_tile_cycles) | 1088 cycles | 1065, mean 1064.5 from the 32nd tile | 1064, mean 1063.4 | met |
| Tile latency (bench_latency_cycles) | 1200 cycles | 1190 | 1190 | met |
| Bench runs, RTL and both netlists | 12 of 12 pass | 16 of 16 items; gatesim 24 of 24 | 16 of 16 items; gatesim 24 of 24 | met |
| Coverage | 90% lines and branches | 99.4% lines, 98.6% branches | 99.4% lines, 98.6% branches | met |
| Mutants | 26 of 30, 14 of 20 control | 96.7%, control 90% | 96.7%, control 90% | met |
| Setup at SS, TT, FF, extracted | 0 ps | +41.4 ps at SS, +134.1 at TT, +174.6 at FF | +42.8 ps at SS, +133.7 at TT, +174.8 at FF | met |
| Hold at SS, TT, FF, extracted | 0 ps | +6.5 ps at SS, +6.3 at TT, +3.2 at FF | +7.4 ps at SS, +7.2 at TT, +3.2 at FF | met |
| Slew | 200 ps | 0 pins over, worst 188.4 ps at SS | 0 pins over, worst 189.5 ps at SS | met |
| Port-register skew | 50 ps | 45.3 ps at SS | 46.1 ps at SS | met |
| Clock-pin slew at TT | 60 ps | 43.7 ps | 45.0 ps | met |
| Static IR drop, 7 x 7 M9 feed points | 3% per rail | 2.52% at 130.1 mW, workload activity | 2.52% at 130.4 mW | met |
| Router markers, DRC deck, LVS | clean | 0 markers; deck passed on 180 of 900 windows; LVS passed (pins and wires traced, no device deck in ASAP7) | 0 markers; deck passed on 180 of 900 windows; LVS passed | met |
| Equivalence, synthesis to layout | proved | 6 of 6 items | 6 of 6 items; every register cone proved before routing | met |
| RTL to layout (rtl check) | proved | passed, 7 of 7 items | passed, 7 of 7 items | met |
| Global route overflow | 0 | 0 | 0 (incremental) | met |
| Utilization at start | 52% | 52.1% on the fixed outline | same outline | met |
| Outline (die_area_um2) | at most 89,500 um2 | 299.16 um square die (89,497 um2), fixed in flow/config.mk | kept, frozen check 0 changes to ports, pins, pin order and outline | met |
| Cells against the requirements' estimate | about 50,000 (estimate) | 83,399 synthesized, 89,520 placed; per-unit breakdown in the specification, section 6.1 | 83,510 synthesized, 90,431 placed; +946 cells, -35 | above the estimate, listed |
| ECO cells added | at most 1,000 (goal) | n/a | 946 (583 of the edit list, 191 of repair_design, 1 of setup repair, 158 hold buffers, 13 of the hold mend) | met |
| Scan chains | 32 of at most 500 flops | 31 of 445 to 446, 1 of 368, all shift | chains 10, 11, 12, 13, 17, 18, 22, 23 of 449 to 475, chain 31 of 379, the rest as frozen; all shift | met |
| Signal layers | M1 to M7 | none above M7 | same | met |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 passed, record N/A | SIGNOFF PASS, 29 passed, record N/A | met |

## Test

The test command is `bash .ci/run`, which runs `make ci`: the model's
self-tests, the four-state simulation and its self-test,
`signoff run signoff/tnr.toml --only lock,design,bench,coverage,mutants`,
the floorplan check's self-test, the flow through placement with the
project's placed-design and floorplan checks (`make flow-ci`),
`signoff run --early` on the placed database, and the scan shift simulation
of the placed database with its self-test. `make model` runs the Rumur
ordering models outside CI.

`make signoff` builds both levels and judges each. `make signoff-frozen`
builds the frozen layout to GDS (about 85 minutes from an empty build
folder in run 43, the detailed route on 14 threads and the rest on 8), runs the project's own checks on it (`make check-final`, `make
scan-shift-sim`, `make four-state-sim`) and then the whole `signoff run
signoff/tnr.toml`. `make signoff-eco` builds the soft-coring ECO on the
closed frozen database and runs `make check-final-eco`, the scan shift
simulation of the ECO database and `signoff run signoff/tnr_eco.toml`.
Each flow stage keeps its database under build/flow and reruns only when
the content of its inputs changes. The closing ECO stage (threshold-voltage
swaps on the extracted routed database) takes about 5 minutes. `make
handoff` writes the integration views of the frozen database and, when it
exists, of the ECO database (Integration Notes, section 8); each corner's
views are written in a session of their own. The views of run 43's frozen
and ECO databases passed their check (function mode at the slow and
typical corners, shift mode at the fast one).

The soft-coring ECO: `make eco-apply` patches a copy of the RTL, model and
bench under build/eco, `make eco-function` judges the copy, `make
eco-synth` synthesizes it with the flow's synthesis stage, `make eco-grt`
applies the change to the closed frozen database through an incremental
global route and proves every register cone, and `make eco-layout` routes
it and runs `make eco-final`: threshold-voltage swaps of the drivers of
nets near the slew limit on the routed ECO's own extraction, then the
finishing stage and GDS. Its sign-off configuration is signoff/tnr_eco.toml.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts
and its asap7 platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3.
The ordering models need Rumur (Debian package `rumur`), which `make model`
installs.
