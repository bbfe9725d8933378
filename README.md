# Hanksite-TNR

Hanksite-TNR is the reference store of the temporal noise reduction in a 4K60
camera SoC. It keeps the reference frame as a Laplacian pyramid: each 32 x 32
tile is reduced to four detail bands and a base, blended with the stored
reference, collapsed into the output tile, and stored again as compressed
bands over a 128-bit AXI4 master. It is a flat ASAP7 block with 16 SRAMs,
built for 1.0 GHz at the SS corner (0.63 V, 100 C).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with their
tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. No layout exists yet.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS | 1.0 GHz | not yet measured | | open |
| Tile period | 1088 cycles | not yet measured | | open |
| Tile latency | 1200 cycles | not yet measured | | open |
| Utilization at start | 52% | not yet measured | | open |
| SLVT share | 35% of cells | not yet measured | | open |
| Static IR drop | 3% per rail | not yet measured | | open |

## Test

The test command is `bash .ci/run`, which runs `make ci`.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts
and its asap7 platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3.
The ordering models need Rumur (Debian package `rumur`), which `make model`
installs.
