# Hanksite-TNR

Hanksite-TNR is the reference store of the temporal noise reduction in a 4K60
camera SoC. It keeps the reference frame as a Laplacian pyramid: each 32 x 32
tile is reduced to four detail bands and a base, blended with the stored
reference, collapsed into the output tile, and stored again as compressed
bands over a 128-bit AXI4 master. It is a flat ASAP7 block with 16 SRAMs,
built for 1.0 GHz at the SS corner (0.63 V, 100 C).

![Final layout of run 37](runs/full8_run37.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review findings with their
tests are in [doc/design_review.rst](doc/design_review.rst), the ordering
models in [doc/models.rst](doc/models.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Flow runs are recorded in
[runs/](runs/README.rst).

## Status

The design is signed off at both levels on the RTL of e2ea4a2. Run 37 was
one `make signoff SIGNOFF_ARGS=--record` on a clean clone of e2ea4a2, from
an empty build folder. It built the frozen design to GDS, and its project
checks (check-final, the scan shift of all 32 chains, the four-state
simulation) and `signoff run signoff/tnr.toml` passed: SIGNOFF PASS, 28
checks passed, with the record check not applicable because the run wrote
runs/signoff.csv. Its soft-coring ECO added 1,140 cells in the edit
session, over the project's goal of 1,000, and was stopped. The edit
script now places the 44 new flops outside the blend by their connections
(afb81d2), and run 40 was `make signoff-eco SIGNOFF_ARGS=--record` at
afb81d2 in run 37's checkout, on run 37's frozen database: SIGNOFF PASS
for signoff/tnr_eco.toml, 29 checks passed, with 959 cells added against
the goal of 1,000, 44 frozen gates removed and no frozen cell moved, and
check-final-eco and the scan shift of all 32 chains passed. The records are runs/full8.rst and the runs table in runs/.

The RTL of e2ea4a2 differs from release 1.1's in the input port, the
register file's reset and COMMIT handling, and the blend's start of a
tile. A tile's sample 0 passes the pin only when the tile can start, and
each sample carries ENABLE, ERROR_BOUND and SPARE from the cycle that the
pin took it. The core takes no configuration transfer for 64 clk cycles
after its reset, and the first transfer after presetn renumbers the sets
that the core kept. A tile starts only once the band 0 packer of the tile
two earlier has read 16 words. The bench gained a test for each of these
(specification, section 8.2), and its workload run now streams three
frames of 64 tiles and fails on any tile period over 1,088 cycles.

`signoff run --release` was not run on runs 37 and 40. The hand-off views
of run 37's frozen database were built and passed their check (func at
slow and typical, shift at fast), and so were those of run 40's ECO
database. The one open item, planned_cells (the cell count against the requirements' estimate), is
listed in signoff/pending.

Release 1.1 (commit c9a53c9, run 36, runs/release2.rst) and release 1.0
(commit 9adbe47, run 32, runs/release1.rst) were signed off on the RTL
before these changes. `make close-routed`, the routed closing rounds of
flow/lib/eco.tcl and eco_route.tcl, is no longer part of the flow; it is
kept outside `make signoff` and CI and last ran at fd862b3 (runs 18 and
19, runs/full4.rst).

The targets and measured results are given below. The frozen column comes
from run 37 (e2ea4a2) and the ECO column from run 40 (afb81d2, on run 37's
database); each sign-off ran in the same run.

| Target | Limit | Frozen design | ECO design | State |
|---|---|---|---|---|
| Tile period, worst in the workload (bench_tile_cycles) | 1088 cycles | 1065, mean 1064.5 from the 32nd tile (run 37) | 1064, mean 1063.4 (run 40) | met |
| Tile latency (bench_latency_cycles) | 1200 cycles | 1190 (run 37) | 1190 (run 40) | met |
| Bench runs, RTL and both netlists | 12 of 12 pass | 16 of 16 items; gatesim 24 of 24 (run 37) | 16 of 16 items; gatesim 24 of 24 (run 40) | met |
| Coverage | 90% lines and branches | 99.3% lines, 98.6% branches (run 37) | 99.4% lines, 98.6% branches (run 40) | met |
| Mutants | 26 of 30, 14 of 20 control | 96.7%, control 90% (run 37) | 96.7%, control 90% (run 40) | met |
| Setup at SS, TT, FF, extracted | 0 ps | +23.8 ps at SS, +131.2 at TT, +166.9 at FF (run 37) | +27.6 ps at SS, +129.1 at TT, +169.6 at FF (run 40) | met |
| Hold at SS, TT, FF, extracted | 0 ps | +20.1 ps at SS, +13.3 at TT, +2.3 at FF (run 37) | +20.0 ps at SS, +13.4 at TT, +2.3 at FF (run 40) | met |
| Slew | 200 ps | 0 pins over, worst 188.4 ps at SS (run 37) | 0 pins over, worst 180.7 ps at SS (after one slew swap) (run 40) | met |
| Port-register skew | 50 ps | 45.5 ps at SS (run 37) | 45.8 ps at SS (run 40) | met |
| Clock-pin slew at TT | 60 ps | 39.6 ps (run 37) | 39.7 ps (run 40) | met |
| Static IR drop, 7 x 7 M9 feed points | 3% per rail | 2.52% at 129.9 mW, workload activity (run 37) | 2.52% at 130.2 mW (run 40) | met |
| Router markers, DRC deck, LVS | clean | 0 markers; deck passed on 180 of 900 windows; LVS passed (pins and wires traced, no device deck in ASAP7) (run 37) | 0 markers; deck passed on 180 of 900 windows; LVS passed (run 40) | met |
| Equivalence, synthesis to layout | proved | 6 of 6 items (run 37) | 6 of 6 items; every register cone proved before routing (run 40) | met |
| RTL to layout (rtl check) | proved | passed, 7 of 7 items (run 37) | passed, 7 of 7 items (run 40) | met |
| Global route overflow | 0 | 0 (run 37) | 0 (incremental, run 40) | met |
| Utilization at start | 52% | 52.1% on the fixed outline | same outline | met |
| Outline (die_area_um2) | at most 89,500 um2 | 299.16 um square die (89,497 um2), fixed in flow/config.mk | kept, frozen check 0 changes to ports, pins, pin order and outline (run 40) | met |
| Cells against the requirements' estimate | about 50,000 (estimate) | 83,561 synthesized, 89,170 placed (run 37); per-unit breakdown in the specification, section 6.1 | 83,263 synthesized, 90,085 placed; +959 cells, -44 (run 40) | above the estimate, listed |
| ECO cells added | at most 1,000 (goal) | n/a | 959 (534 of the edit list, 179 of repair_design, 8 of setup repair, 191 hold buffers, 47 of the hold mend) (run 40); 1,140 in run 37's edit session, stopped | met |
| Scan chains | 32 of at most 500 flops | 31 of 445 to 446, 1 of 368, all shift (run 37) | chains 19, 20, 22, 23, 24 of 447 to 482, chain 31 of 379, the rest as frozen; all shift (run 40) | met |
| Signal layers | M1 to M7 | none above M7 | same | met |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 passed, record N/A (run 37) | SIGNOFF PASS, 29 passed, record N/A (run 40) | met |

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
builds the frozen layout to GDS (about 100 minutes of stage time from an
empty build folder in run 37, the detailed route on 14 threads and the
rest on 8), runs the project's own checks on it (`make check-final`, `make
scan-shift-sim`, `make four-state-sim`) and then the whole `signoff run
signoff/tnr.toml`. `make signoff-eco` builds the soft-coring ECO on the
closed frozen database and runs `make check-final-eco`, the scan shift
simulation of the ECO database and `signoff run signoff/tnr_eco.toml`.
Each flow stage keeps its database under build/flow and reruns only when
the content of its inputs changes. The closing ECO stage (threshold-voltage
swaps on the extracted routed database) takes about 5 minutes. `make
handoff` writes the integration views of the frozen database and, when it
exists, of the ECO database (Integration Notes, section 8); the views of
run 37's frozen database and of run 40's ECO database passed their check
(function mode at the slow and typical corners, shift mode at the fast
one).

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
