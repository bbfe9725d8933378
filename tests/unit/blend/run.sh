#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh    Build and run the tnr_blend unit test
# ----------------------------------------------------------------------------

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${BLEND_RTL:-$root/rtl}
out=${BLEND_BUILD:-$root/build/rtl-blend/unit}
tiles=8

mkdir -p "$out"
python3 "$here/blend_reference.py" --out "$out/vectors" --tiles $tiles --seed 5

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_blend -Mdir "$out/obj" -o tb_blend \
  "$rtl/tnr_blend.sv" "$rtl/tnr_blend_fifo.sv" "$rtl/tnr_blend_reader.sv" \
  "$rtl/tnr_blend_arbiter.sv" "$rtl/tnr_blend_rows.sv" "$rtl/tnr_blend_mix.sv" \
  "$rtl/tnr_blend_fine.sv" "$rtl/tnr_blend_coarse.sv" "$rtl/tnr_blend_pack.sv" \
  "$rtl/tnr_collapse_fine.sv" "$rtl/tnr_collapse_coarse.sv" "$rtl/tnr_collapse_add.sv" \
  "$rtl/tnr_expand_h.sv" "$rtl/tnr_expand_window.sv" "$rtl/tnr_quantize.sv" \
  "$rtl/tnr_output_port.sv" "$rtl/tnr_sram_fine.sv" "$rtl/tnr_sram_coarse.sv" \
  "$rtl/tnr_clock_gate.sv" "$root/tb/macros/fakeram_256x64.v" \
  "$root/tb/macros/fakeram7_128x64.v" "$root/tb/macros/ICGx1_ASAP7_75t_R.v" \
  "$here/tb_blend.sv" > "$out/build.log" 2>&1 || { echo "FAIL build, see $out/build.log"; exit 1; }

# Full rate first, then stalls on every port
status=0
for run in \
    "+seed=1" \
    "+seed=2 +in_gap=10 +r0_gap=10 +rc_busy=20 +pack_busy=30 +out_busy=30" \
    "+seed=3 +out_busy=70 +pack_busy=60 +pack0_pause=1200" \
    "+seed=4 +in_gap=50 +r0_gap=30 +rc_busy=50 +pack_busy=50 +out_busy=50"; do
  # shellcheck disable=SC2086
  "$out/obj/tb_blend" +vec="$out/vectors" +tiles=$tiles $run > "$out/run.log" 2>&1 || true
  if grep -q "TEST PASS" "$out/run.log"; then
    echo "PASS $run: $(grep 'FIGURE latency_cycles' "$out/run.log")"
  else
    echo "FAIL $run"
    grep -E "FAIL" "$out/run.log" | head -5
    status=1
  fi
done
exit $status
