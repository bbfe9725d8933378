#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh    Reduce chain unit test on Verilator and Icarus
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/reduce"
width=${1:-32}
build=${BUILD_DIR:-$root/build/rtl-reduce}/w$width

# RTL_DIR points the test at another copy of the RTL
rtl=${RTL_DIR:-$root/rtl}
sources=("$here/tb_tnr_reduce.sv" "$rtl"/tnr_reduce*.sv "$rtl/tnr_clock_gate.sv" "$root/tb/macros/ICGx1_ASAP7_75t_R.v")

rm -rf "$build"
mkdir -p "$build"
python3 "$here/reduce_cases.py" --tile-width "$width" --out "$build/cases"

# Verilator
verilator --binary --timing -j 2 -Wno-fatal --Mdir "$build/obj" \
  --top-module tb_tnr_reduce -GTILE_WIDTH="$width" "${sources[@]}" > "$build/verilator.log"
"$build/obj/Vtb_tnr_reduce" +cases="$build/cases" | tee "$build/verilator_run.log"
grep -q "^PASS tnr_reduce" "$build/verilator_run.log"

# Icarus, for the event order of the gated clocks
iverilog -g2012 -o "$build/icarus.vvp" -s tb_tnr_reduce -P tb_tnr_reduce.TILE_WIDTH="$width" "${sources[@]}"
vvp -n "$build/icarus.vvp" +cases="$build/cases" | tee "$build/icarus_run.log"
grep -q "^PASS tnr_reduce" "$build/icarus_run.log"
