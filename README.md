# Hanksite-TNR

Hanksite-TNR is the reference store of the temporal noise reduction in a 4K60
camera SoC. It keeps the reference frame as a Laplacian pyramid: each 32 x 32
tile is reduced to four detail bands and a base, blended with the stored
reference, collapsed into the output tile, and stored again as compressed
bands over a 128-bit AXI4 master. It is a flat ASAP7 block with 16 SRAMs,
built for 1.0 GHz at the SS corner (0.63 V, 100 C).

![Final layout of runs 16 and 20; the closing ECO changes only Vt flavours](runs/full4_run16.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review findings with their
tests are in [doc/design_review.rst](doc/design_review.rst), the ordering
models in [doc/models.rst](doc/models.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Flow runs are recorded in
[runs/](runs/README.rst).

## Status

The design is not signed off yet. The frozen design (RTL at 84462b8, with
the frame number of review finding 16 as the one change since, commit
839691e) was built by the release flow at c55883c from an empty build
folder (run 16) and routed with no marker. Its whole sign-off, completed
on the same database, passed every check but four: hold at FF missed by
0.9 ps on one SRAM address pin, 13 pins exceeded the 200 ps slew limit at
SS (six apb_prdata ports, up to 301 ps), the clocks check failed on port
skew (63.9 ps against 50) and clock slew (64.4 ps at TT against 60), and
the rtl check left 152 register next states unpaired (Runs 18 to 20, in runs/).

The causes were found on the routed database (Runs 18 to 21, in runs/).
All 146 late registers hang below one tree buffer placed 95 um from its
leaf buffers, the slow clock pins below two gated buffers placed 40 um
from their registers, and the slow ports behind port buffers placed over
100 um from their pins. The rtl residual is a naming matter: arrays that
synthesis packs in reverse order and bits it removes, with no difference
in function in unit simulations.

A closing ECO that moved those buffers and repaired hold, with a detailed
route of the touched nets, was built and run twice (runs 18 and 19). Its
router visits the whole die in every iteration, over an hour a round, and
in release run 19 it stopped on DRT-1231 at an untouched pin. It is kept
as `make close-routed`. A detailed route of a database written after
extract_parasitics broke every wire, which was also the cause of run 14's
1.4 million markers, so the extraction runs in a session of its own. The
closing stage of `make signoff` now swaps threshold-voltage flavours only,
which needs no routing: the late clock branch goes to SLVT, and the
launching registers of the hold paths under 2 ps go to RVT. It cannot
shorten a wire, so the clock-pin slew and the port slew that come from
long wires stay open.

Release run 20, `make signoff` on a clean clone of 9906f38, built the
closing ECO and the final database on run 16's stage databases (whose
input hashes equal those of the commit; it did not start from an empty
build folder). Its sign-off run was stopped after 24 checks: port skew,
setup and hold were closed, clock-pin slew at TT and port slew remained,
and a pending row for the closed hold miss had to go. Release run 22,
`make signoff` on a clean clone of 38374e6 with run 20's databases, ended
SIGNOFF OPEN: 25 checks passed, and rtl, clocks (clock-pin slew at TT),
electrical (port slew) and record are open and listed in signoff/pending.
Its project checks (check-final, scan shift, four-state) passed.

The soft-coring ECO (specification, section 9) is specified, reviewed
(seven findings in the design review) and patched: the coring has a
register stage of its own, and on the patched copy the bench, coverage and
mutants pass. Its layout script builds the edit list from the frozen and
patched syntheses and proves every register cone of the result. On run
20's closed database (run 21) it added 850 cells (72 flops) in the
reserved area and removed 537 frozen gates of the replaced cones, with no
frozen cell moved; the incremental global route had no overflow and the
cone check passed. Its detailed route, final database and sign-off have
not run, since each ECO route here takes over an hour and one route at a
time fits in the machine's memory.

Each open item is listed in signoff/pending. The targets and measured
results are given below. The frozen column comes from run 16 at c55883c
unless another run is named; the ECO column from the patched copy at
f4623df.

| Target | Limit | Frozen design | ECO design | State |
|---|---|---|---|---|
| Tile period (bench_tile_cycles) | 1088 cycles | 1027 (run 16) | 1028 (f4623df, RTL) | met |
| Tile latency (bench_latency_cycles) | 1200 cycles | 1190 (run 16) | 1193 (f4623df, RTL) | met |
| Bench runs, RTL and both netlists | 12 of 12 pass | 16 of 16 items; gatesim 24 of 24 (run 16) | 16 of 16 items on the RTL | met; ECO netlists not built |
| Coverage | 90% lines and branches | passed (run 16); 99.1% lines, 98.1% branches at 839691e | passed on the RTL | met |
| Mutants | 26 of 30, 14 of 20 control | passed at 839691e (not reached in run 16's sign-off) | passed on the RTL | met |
| Setup at SS, TT, FF, extracted | 0 ps | +39.2 ps at SS, +125.6 at TT, +170.3 at FF (run 22) | not built | met |
| Hold at SS, TT, FF, extracted | 0 ps | +7.5 ps at SS, +6.2 at TT, +2.4 at FF (run 22); run 16: -0.9 ps at FF | not built | met |
| Slew | 200 ps | 13 pins over at SS, worst 301 ps at apb_prdata[7] (run 20) | not built | missed, listed |
| Port-register skew | 50 ps | 48.6 ps (run 22); run 16: 63.9 ps | not built | met |
| Clock-pin slew at TT | 60 ps | 64.4 ps on 7 pins (run 20) | not built | missed, listed |
| Static IR drop, 7 x 7 M9 feed points | 3% per rail | passed (run 16); 2.53% at 129.6 mW (run 13) | not built | met |
| Router markers, DRC deck, LVS | clean | 0 markers; deck passed on 180 of 900 windows; LVS passed (pins and wires traced, no device deck in ASAP7) | not built | met |
| Equivalence, synthesis to layout | proved | 6 of 6 items (run 16) | every register cone proved before routing (run 21) | met |
| RTL to layout (rtl check) | proved | 152 of 14,196 next states unpaired, all naming (Runs 18 to 20, in runs/) | not built | open, listed |
| Global route overflow | 0 | 0 | 0 (incremental, run 21) | met |
| Utilization at start | 52% | 52.0% on the fixed outline | same outline | met |
| Outline (die_area_um2) | at most 89,500 um2 | 299.16 um square die (89,497 um2), fixed in flow/config.mk | kept by [frozen] | met |
| Cells against the requirements' estimate | about 50,000 (estimate) | 82,560 synthesized, 88,974 after layout (fill and taps aside); per-unit breakdown in the specification, section 6.1; TILE_WIDTH stays 32 | +850 cells, -537 (run 21) | above the estimate, listed |
| ECO cells added | at most 1,000 (goal) | n/a | 850 before repair | met before routing |
| Scan chains | 32 of at most 500 flops | 31 of 443 to 444, 1 of 366, all shift (run 16) | 72 new flops on no chain | met; ECO flops unscanned |
| Signal layers | M1 to M7 | none above M7 | same | met |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 25 passed; rtl, clocks, electrical, record open (run 22, 38374e6) | not run | open |

## Test

The test command is `bash .ci/run`, which runs `make ci`: the model's
self-tests, the four-state simulation and its self-test,
`signoff run signoff/tnr.toml --only lock,design,bench,coverage,mutants`,
the floorplan check's self-test, the flow through placement with the
project's placed-design and floorplan checks (`make flow-ci`),
`signoff run --early` on the placed database, and the scan shift simulation
of the placed database with its self-test. `make model` runs the Rumur
ordering models outside CI.

`make signoff` builds the layout to GDS (85 to 150 minutes on 8 threads) and
runs the project's own checks on it (`make check-final`, `make scan-shift-sim`,
`make four-state-sim`) and then the whole `signoff run signoff/tnr.toml`.
Each flow stage keeps its database under build/flow and reruns only when
the content of its inputs changes. The closing ECO stage (threshold-voltage
swaps on the extracted routed database) takes about 8 minutes. `make handoff` writes the integration views
of the frozen database and, when it exists, of the ECO database
(Integration Notes, section 8); its parts passed on run 16's final
database.

The soft-coring ECO: `make eco-apply` patches a copy of the RTL, model and
bench under build/eco, `make eco-function` judges the copy, `make
eco-synth` synthesizes it with the flow's synthesis stage and `make
eco-layout` applies the change to the closed frozen database and routes it.
Its sign-off configuration is signoff/tnr_eco.toml.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts
and its asap7 platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3.
The ordering models need Rumur (Debian package `rumur`), which `make model`
installs.
