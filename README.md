# Hanksite-TNR

Hanksite-TNR is the reference store of the temporal noise reduction in a 4K60
camera SoC. It keeps the reference frame as a Laplacian pyramid: each 32 x 32
tile is reduced to four detail bands and a base, blended with the stored
reference, collapsed into the output tile, and stored again as compressed
bands over a 128-bit AXI4 master. It is a flat ASAP7 block with 16 SRAMs,
built for 1.0 GHz at the SS corner (0.63 V, 100 C).

![Final layout of run 27](runs/full6_run27.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review findings with their
tests are in [doc/design_review.rst](doc/design_review.rst), the ordering
models in [doc/models.rst](doc/models.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Flow runs are recorded in
[runs/](runs/README.rst).

## Status

The RTL, bench and documents changed after release 1.1 (commits 5b23b24
to 8b70fbd): a tile's sample 0 now passes the input port only when the tile
can start, the core takes no configuration transfer for 64 clk cycles after
its reset, the first transfer after presetn renumbers the sets that the
core kept, and a tile waits for the band 0 packer of the tile two earlier
to lead by 16 words. The workload run now streams three frames of 64 tiles
and fails on any tile period over 1,088 cycles. On the RTL the bench passes
all 12 runs (tile period worst 1,065 and mean 1,064.5 cycles, latency
1,190; soft-coring design 1,064, 1,063.4 and 1,190). The layout and
sign-off below are those of release 1.1's RTL until the new layout run is
recorded here.

Release 1.1 is commit c9a53c9. `make signoff` at it (run 36,
runs/release2.rst) gave SIGNOFF PASS for the frozen design
(signoff/tnr.toml, 29 checks passed, the record check among them) and
SIGNOFF PASS for the soft-coring ECO design (signoff/tnr_eco.toml, 30
passed, record and goals among them: 635 cells added against the goal of
1,000, 35 frozen gates removed, no frozen cell moved), and make's exit
status was 0. The project's own checks passed on both databases
(check-final and check-final-eco, the scan shift of all 32 chains, the
four-state simulation of the frozen design). The frozen stages of that
checkout were built at f3939ac, whose frozen flow inputs equal c9a53c9's,
before make signoff ran at c9a53c9 (the record says how); release 1.0 was
one make signoff from an empty build folder. Every figure of run 36 equals
those of run 27 (frozen) and run 35 (ECO), which the table below cites.
`signoff run --release` on run 36's databases, each run alone, gave
SIGNOFF PASS for both designs (runs/release2.rst, section 4; a first
frozen attempt beside the ECO sign-off lost a router process to the OOM
killer and is recorded there).

The ECO of release 1.1 (run 35, runs/full7.rst) takes out two causes of
release 1.0's count of 2,519 cells: the RTL patch keeps the blend's stage
indices with a lead stage, so the edit list no longer rebuilds 193
unchanged register cones (844 cells to 363), and each new cell starts at
the centre of the cells that it connects to, which cut the repair buffers
from 583 to 140 (specification, sections 9.2 and 9.3).

Release 1.0 is commit 9adbe47. One `make signoff` on a clean clone of it,
from an empty build folder (run 32, runs/release1.rst), gave SIGNOFF PASS
for the frozen design and SIGNOFF OPEN for the first form of the ECO (29
passed, one open: the goal cells_added, 2,519 against 1,000).

The frozen design is signed off: `make signoff-frozen
SIGNOFF_ARGS=--record` on a clone with the flow inputs of fba0d35, from an
empty build folder (run 27, full6.rst in runs/), gave SIGNOFF PASS for
signoff/tnr.toml, 28 checks passed, and wrote runs/signoff.csv. The
project's own checks on the same database passed: check-final, the scan
shift of all 32 chains and the four-state simulation. The history of the
soft-coring ECO up to release 1.0 follows; its first form was not signed
off, and the form of release 1.1 is (above).

Run 27 differs from run 23 (flow at 649499a) only in synthesis. The rtl
check of run 23 left 152 of 14,196 register next states unpaired: the flow
reads unpacked arrays as flat vectors, element 0 in the upper bits, while
the check reads them as memories named by address, so one-bit arrays were
paired in reverse and the fine unpacker's window array found no partner.
flow/lib/synth_names.tcl now reads the RTL a second time with implicit
memories and gives each array register the check's name, and
signoff/tnr.toml lists under [[retimed]] the 15 registers that synthesis
replaces by the one constant they load. The rtl check passed; its notes
say that 298 registers behind those 15 were not moved by its random cycles
and that 380 of 44,100 compare points rest on random cycles, not a proof.
No RTL changed.

Run 23's fixes stay in the flow: port buffers are placed beside their pins
after placement, and tree buffers of the last two levels that lie outside
their loads move to them after the tree, with the base-store SRAM buffers
on a fan-out buffer of their own (full5.rst in runs/).

The soft-coring ECO (specification, section 9) was built by `make
signoff-eco` on run 23's closed database (run 24): 850 cells of the edit
list (72 scan flops, joined to three chains), 722 repair cells and 541
frozen gates removed, no frozen cell moved or resized, every register cone
proved before routing, and a clean detailed route. Its sign-off passed 24
checks, frozen (ports, pins, pin order, outline), equiv, routing, the DRC
deck, LVS and IR drop among them, and the project's checks
(check-final-eco, scan shift of 32 chains) passed. Its verdict is SIGNOFF
OPEN: setup missed by 16.3 ps at SS on the coring's carry chain, hold by
5.2 ps at FF on one new scan link, 30 pins exceeded the slew limit (237
ps), 13 new APB flops clocked from a leaf 90 to 120 um away saw 132.5 ps of
clock slew, 1,572 cells were added against the goal of 1,000, and rtl had
the frozen design's naming points. The edit script (a00a79c) now starts
the 22 new register-file flops beside their own unit's registers, which
gives them leaves 0.5 to 3 um away, and repairs the new paths with the
margins that run 24 measured between estimate and extraction (setup 40 ps,
hold 18 ps, slew 35%); on run 27's database its edit session ended at
+43.1 ps setup and +14.8 ps hold on the estimate, with 2,519 cells added.
That ECO was routed and signed off as run 30 (`make signoff-eco
SIGNOFF_ARGS=--record` on run 27's database): setup, hold, clock-pin slew
and rtl now pass; 11 pins exceed the slew limit (worst 214.1 ps) and 2,519
cells were added against the goal of 1,000, both listed in
signoff/pending. Its verdict was SIGNOFF FAIL only because the pending rows
of the slack, clocks and rtl items, which passed, were still in place
(they were removed after the run; the run was not repeated).
check-final-eco and the scan shift of 32 chains passed on it.

After the detailed route, the ECO flow (`make eco-final`, 973a0d4) now
extracts the routed ECO in a session of its own and moves the driver of
each net near the slew limit to its SLVT twin, which moves no cell and
changes no wire. On run 30's routed database it swapped three fine-lane
scan flops and one AOI21, and the sign-off of the result (run 31, `make -o
eco-layout signoff-eco SIGNOFF_ARGS=--record`) gave SIGNOFF OPEN, 28
passed: electrical passed (worst slew 186.0 ps at SS), and only the goal
cells_added (2,519 against 1,000) was open. check-final-eco, the scan shift
of 32 chains and the hand-off views of that database passed. Runs 34 and
35 then brought the count to 635 (above).

The one open item, planned_cells (the cell count against the requirements'
estimate), is listed in signoff/pending. The targets and measured
results are given below. The frozen column comes from run 27 (flow inputs
of fba0d35, sign-off in the same run), the ECO column from run 35 (flow
inputs of f3939ac, the ECO on run 27's database, sign-off in the same run).

| Target | Limit | Frozen design | ECO design | State |
|---|---|---|---|---|
| Tile period (bench_tile_cycles) | 1088 cycles | 1027 (run 27) | 1028 (run 35 ECO) | met |
| Tile latency (bench_latency_cycles) | 1200 cycles | 1190 (run 27) | 1193 (run 35 ECO) | met |
| Bench runs, RTL and both netlists | 12 of 12 pass | 16 of 16 items; gatesim 24 of 24 (run 27) | 16 of 16 items; gatesim 24 of 24 (run 35 ECO) | met |
| Coverage | 90% lines and branches | 99.1% lines, 98.1% branches (run 27) | 99.1% lines, 98.1% branches (run 35 ECO) | met |
| Mutants | 26 of 30, 14 of 20 control | 96.7%, control 90% (run 27) | 96.7%, control 90% (run 35 ECO) | met |
| Setup at SS, TT, FF, extracted | 0 ps | +37.2 ps at SS, +127.0 at TT, +168.7 at FF (run 27) | +34.1 ps at SS, +129.7 at TT, +169.7 at FF (run 35 ECO) | met |
| Hold at SS, TT, FF, extracted | 0 ps | +9.6 ps at SS, +6.8 at TT, +3.7 at FF (run 27) | +10.4 ps at SS, +8.8 at TT, +4.2 at FF (run 35 ECO) | met |
| Slew | 200 ps | 0 pins over, worst 192.2 ps at SS (run 27) | 0 pins over, worst 183.2 ps at SS (run 35 ECO, after one slew swap) | met |
| Port-register skew | 50 ps | 29.1 ps at SS (run 27) | 31.5 ps (run 35 ECO) | met |
| Clock-pin slew at TT | 60 ps | 35.1 ps (run 27) | 35.9 ps (run 35 ECO) | met |
| Static IR drop, 7 x 7 M9 feed points | 3% per rail | 2.52% at 129.7 mW (run 27) | 2.52% at 129.9 mW (run 35 ECO) | met |
| Router markers, DRC deck, LVS | clean | 0 markers; deck passed on 180 of 900 windows; LVS passed (pins and wires traced, no device deck in ASAP7) (run 27) | 0 markers; deck passed on 180 of 900 windows; LVS passed (run 35 ECO) | met |
| Equivalence, synthesis to layout | proved | 6 of 6 items (run 27) | 6 of 6 items; every register cone proved before routing (run 35 ECO) | met |
| RTL to layout (rtl check) | proved | passed, 7 of 7 items; 380 of 44,100 points rest on random cycles, 298 registers behind [[retimed]] unmoved (run 27) | passed, 7 of 7 items (run 35 ECO) | met |
| Global route overflow | 0 | 0 (run 27) | 0 (incremental, run 35 ECO) | met |
| Utilization at start | 52% | 52.0% on the fixed outline | same outline | met |
| Outline (die_area_um2) | at most 89,500 um2 | 299.16 um square die (89,497 um2), fixed in flow/config.mk | kept, frozen check 0 changes (run 35 ECO) | met |
| Cells against the requirements' estimate | about 50,000 (estimate) | 82,990 synthesized, 89,088 after layout (fill and taps aside, run 27); per-unit breakdown in the specification, section 6.1; TILE_WIDTH stays 32 | 89,688 placed; +635 cells, -35 (run 35 ECO) | above the estimate, listed |
| ECO cells added | at most 1,000 (goal) | n/a | 635 (363 of the edit list, 140 of repair_design, 105 hold buffers, 27 of the hold mend; run 35); 2,519 in release 1.0 (runs 30 to 32) | met (run 35) |
| Scan chains | 32 of at most 500 flops | 31 of 443 to 444, 1 of 366, all shift (run 27) | chains 14, 15, 16, 22, 23, 24 of 446 to 488, chain 31 of 377, the rest as frozen, all shift (run 35 ECO) | met |
| Signal layers | M1 to M7 | none above M7 | same | met |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed (release 1.1, run 36 at c9a53c9, and release 1.0, run 32 at 9adbe47; run 27: 28 passed) | SIGNOFF PASS, 30 passed (release 1.1, run 36 at c9a53c9; run 35: 29 passed); release 1.0 (run 32): SIGNOFF OPEN, cells_added | met |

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
builds the frozen layout to GDS (about 80 minutes of stage time from an
empty build folder in run 23, the detailed route on 14 threads and the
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
both run 23 databases, of run 27's frozen database and of run 31's ECO
database passed their check (function mode at the slow and typical
corners, shift mode at the fast one).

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
