# Hanksite-TNR

Hanksite-TNR is the reference store of the temporal noise reduction in a 4K60
camera SoC. It keeps the reference frame as a Laplacian pyramid: each 32 x 32
tile is reduced to four detail bands and a base, blended with the stored
reference, collapsed into the output tile, and stored again as compressed
bands over a 128-bit AXI4 master. It is a flat ASAP7 block with 16 SRAMs,
built for 1.0 GHz at the SS corner (0.63 V, 100 C).

![Placed layout, run 10](runs/ci5_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review findings with their
tests are in [doc/design_review.rst](doc/design_review.rst), the ordering
models in [doc/models.rst](doc/models.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Flow runs are recorded in
[runs/](runs/README.rst).

## Status

The design is not signed off. The RTL passes its testbench and the mutants
check, and the block meets 1.0 GHz at SS after placement. The clock tree and
global route have run on an earlier commit only, and no detailed route, GDS
or whole sign-off run exists, so no check after placement has a verdict.
The RTL is not frozen. Open items are listed in signoff/pending and in the
run records.

The targets and the measured results are given below. Bench figures come from
`signoff run signoff/tnr.toml --only design,bench` on the commit named;
placement figures from the run named in runs/.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Tile period (bench_tile_cycles) | 1088 cycles | 1027 | 84237f4, run 10 | met |
| Tile latency (bench_latency_cycles) | 1200 cycles | 1190 | 84237f4, run 10 | met |
| Bench runs | 12 of 12 pass | 12 of 12 | 84237f4, run 10 | met |
| Mutants | 26 of 30, 14 of 20 control | met, 2 survivors listed | 84237f4, run 10 | met |
| Setup at SS after placement | within 50 ps of 1.0 ns | +13.2 ps | 84237f4, run 10 | met at placement |
| Setup and hold at SS after the clock tree | 0 ps | -24.6 ps, hold +9.5 ps | 01040ec, run 6 | open |
| Global route overflow | 0 | 0 | 01040ec, run 11 | met on an older commit |
| Setup and hold at SS and FF, routed and extracted | 0 ps | not reached | | open |
| Utilization at start | 52% | 52.2% | 84237f4, run 10 | met |
| Cells against the plan | about 50,000 | 81,805 synthesized | 84237f4, run 10 | missed, listed |
| Scan chains | 32 of at most 500 flops | 31 of 440 to 441, 1 of 367 | 84237f4, run 10 | met at placement |
| SLVT share | 35% of cells | 5.9% at placement | 84237f4, run 10 | met at placement |
| Static IR drop | 3% per rail | not reached | | open |
| DRC, LVS, antennas | clean | not reached | | open |

## Test

The test command is `bash .ci/run`, which runs `make ci`: the model's
self-tests, the four-state simulation and its self-test,
`signoff run signoff/tnr.toml --only lock,design,bench,coverage,mutants`,
the floorplan check's self-test, the flow through placement with the
project's placed-design and floorplan checks (`make flow-ci`),
`signoff run --early` on the placed database, and the scan shift simulation
of the placed database with its self-test. `make model` runs the Rumur
ordering models outside CI.

`make signoff` builds the layout to GDS (about two hours on 8 threads) and
runs the project's own checks on it (`make check-final`, `make scan-shift-sim`,
`make four-state-sim`) and then the whole `signoff run signoff/tnr.toml`.
Each flow stage keeps its database under build/flow and reruns only when
the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts
and its asap7 platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3.
The ordering models need Rumur (Debian package `rumur`), which `make model`
installs.
