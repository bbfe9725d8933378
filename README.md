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
commit c1cf6be, built the layout to GDS with no router marker, its project
checks passed, and its whole sign-off run passed 25 checks and failed four
(setup, hold, slew and the rtl check; the record check has no row yet).
Run 15 rebuilt it on the fixed outline at 2a558ee and repeated its timing
figures exactly. The correlation of run 15 traced every setup miss and the
worst slews to one net of 82 loads whose wire the global-route estimate put
at half its extracted delay (runs/full3.rst).

Since then the RTL gained the frame number in the slot header (review
finding 16, commit 839691e; bench, coverage and mutants pass), synthesis
keeps every register under its RTL name, and the flow carries a 25 ps setup
margin, a 20% slew margin and delay cells for hold (c55883c). Run 16, the
release flow on a clean clone of c55883c, routed with no marker. Its
extracted timing met setup at every corner (+41.0 ps at SS) and hold at SS
and TT; hold misses by 0.9 ps at FF on one SRAM address pin, and 13 pins
exceed the slew limit at SS, now at the APB read-data ports (worst 301 ps).
Its whole sign-off run had passed 20 checks (among them bench, gatesim,
equiv, crossings, lvs and ir) and failed the clocks check (port skew 63.9 ps
at SS against 50, a check that run 13 passed) when the session ended; rtl,
routing, drc, goals and record had not reported.
Each open item is listed in signoff/pending.

The closing ECO stage (`make close`, flow/lib/eco.tcl, outside
`make signoff`) keeps every untouched wire, but its detailed route sweeps
the whole die: over 40 minutes and 30 GB for two nets (run 17). It has not
run to its end. The soft-coring ECO's specification, RTL, model and bench
patches are in place (`make eco` applies them to a copy under build/eco,
`make eco-function` judges the copy); its layout script is not written.

The RTL was frozen at commit 84462b8; the frame number of finding 16 is the
one change since (specification, section 8.1).

The targets and the measured results are given below, from the sign-off
run of run 13 unless another run is named. Run 15 gave the same timing
figures.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Tile period (bench_tile_cycles) | 1088 cycles | 1027 | c1cf6be, run 13 | met |
| Tile latency (bench_latency_cycles) | 1200 cycles | 1190 | c1cf6be, run 13 | met |
| Bench runs, RTL and both netlists | 12 of 12 pass | 12 of 12 on the RTL of 839691e (stale_slot added); gatesim 24 of 24 at run 13 | 839691e; c1cf6be, run 13 | met on RTL, gatesim not rerun |
| Coverage | 90% lines and branches | 99.1% lines, 98.1% branches | c1cf6be, run 13 | met |
| Mutants | 26 of 30, 14 of 20 control | 100%, 90% control | c1cf6be, run 13 | met |
| Setup at SS, FF, TT, extracted | 0 ps | +41.0 ps at SS, +125.8 at TT, +170.2 at FF (run 16, routed database); run 13: -17.3 ps | c55883c, run 16 | met on run 16's routed database; whole sign-off not recorded |
| Hold at SS, TT, FF, extracted | 0 ps | +13.9 ps at SS, +7.6 at TT, -0.9 ps at FF on one endpoint (run 16); run 13: -4.6 at SS | c55883c, run 16 | open, listed |
| Slew | 200 ps | 13 pins over at SS, worst 301 ps at apb_prdata[7] (run 16); run 13: 59 pins, 234 ps | c55883c, run 16 | open, listed |
| Port-register skew | 50 ps | 63.9 ps at SS (run 16); run 13: 30.0 ps | c55883c, run 16 | open, listed |
| Static IR drop, 7 x 7 M9 feed points | 3% per rail | 2.53% at 129.6 mW (97.2 mW in the macros) | c1cf6be, run 13 | met |
| Router markers, DRC deck, LVS | clean | 0 markers; deck clean on the 180 of 900 windows it ran; LVS passed (pins and wires traced, ASAP7 has no device deck) | c1cf6be, run 13 | met |
| Equivalence, synthesis to layout | proved | 6 of 6 items | c1cf6be, run 13 | met |
| RTL to layout (rtl check) | proved | 457 of 13,989 next states not proved (run 13); on the synthesized netlist of c55883c 153 of 14,183, every macro input proved | c1cf6be, run 13; c55883c | open, listed |
| Global route overflow | 0 | 0 | c1cf6be, run 13 | met |
| Utilization at start | 52% | 52.0% on the fixed outline | c55883c, run 16 | met |
| Outline (die_area_um2) | at most 89,500 um2 | 299.16 um square die (89,497 um2), 294.84 um core, fixed in flow/config.mk | 2a558ee, runs 15 and 16 | met |
| Cells against the plan | about 50,000 (requirements' estimate) | 82,596 synthesized; TILE_WIDTH stays 32, since width 16 saves about 9% and has no 4 x 4 group in band 3 | c55883c, run 16 | missed, listed |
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

`make signoff` builds the layout to GDS (85 to 150 minutes on 8 threads) and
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
