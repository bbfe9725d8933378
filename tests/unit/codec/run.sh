#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh    Build and run the codec unit tests
# ----------------------------------------------------------------------------
# Usage: run.sh [SEED]   (RTL_DIR and BUILD_DIR may be set to override)

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/codec"
seed=${1:-1}
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/rtl-codec}/seed$seed
macros="$root/tb/macros"

rm -rf "$build"
mkdir -p "$build/cases"

# compressor: model packer against the drained slots
python3 "$here/codec_cases.py" compress --out "$build/cases" --seed "$seed"
verilator --binary --timing -j 2 -Wno-fatal \
  --Mdir "$build/compress" --top-module tb_tnr_compress \
  "$here/tb_tnr_compress.sv" \
  "$rtl/tnr_compress.sv" "$rtl/tnr_compress_coarse.sv" "$rtl/tnr_compress_fine.sv" \
  "$rtl/tnr_pack.sv" "$rtl/tnr_sram_outgoing.sv" "$rtl/tnr_clock_gate.sv" \
  "$macros/fakeram_256x64.v" "$macros/ICGx1_ASAP7_75t_R.v" > "$build/compress.log"
# no stalls (rate figures), random stalls on every port, and both packers
# on one buffer at once
for run in 0 30 lockstep; do
  case $run in
    lockstep) args="+gap=10 +lockstep=1" ;;
    *)        args="+gap=$run" ;;
  esac
  "$build/compress/Vtb_tnr_compress" +cases="$build/cases" +seed="$seed" $args \
    > "$build/compress_run$run.log"
  grep -v "^RATE" "$build/compress_run$run.log"
  grep -q "^DONE tnr_compress" "$build/compress_run$run.log"
  python3 "$here/codec_cases.py" check-compress --out "$build/cases" --seed "$seed"
done
# tile 0 waits for its own coarse bands, later tiles overlap them
awk '/^RATE pack0/ && $4 != "0:" { if ($8 > worst) worst = $8 }
     END { print "RATE pack0 worst tile after the first: 1024 samples in " worst " cycles" }' \
  "$build/compress_run0.log"

# decompressor: the drained slots and corrupted ones against the model's parser
python3 "$here/codec_cases.py" decompress --out "$build/cases" --seed "$seed" \
  --drained "$build/cases/compress_out.txt"
verilator --binary --timing -j 2 -Wno-fatal \
  --Mdir "$build/decompress" --top-module tb_tnr_decompress \
  "$here/tb_tnr_decompress.sv" \
  "$rtl/tnr_decompress.sv" "$rtl/tnr_decompress_decoder.sv" "$rtl/tnr_unpack.sv" \
  "$rtl/tnr_sram_prefetch.sv" "$rtl/tnr_clock_gate.sv" \
  "$macros/fakeram_256x128.v" "$macros/ICGx1_ASAP7_75t_R.v" > "$build/decompress.log"
for gap in 0 30; do
  "$build/decompress/Vtb_tnr_decompress" +cases="$build/cases" +seed="$seed" +gap=$gap \
    > "$build/decompress_run$gap.log"
  grep -v "^RATE" "$build/decompress_run$gap.log"
  grep -q "^DONE tnr_decompress" "$build/decompress_run$gap.log"
  python3 "$here/codec_cases.py" check-decompress --out "$build/cases" --seed "$seed"
done
awk '/^RATE r0/ { if ($8 > span) span = $8; if ($10 > idle) idle = $10; if ($16 > decode) decode = $16 }
     END { print "RATE r0 worst tile: 1024 samples in " span " cycles, " idle " idle cycles between tiles";
           print "RATE decode worst slot: pf_done to ref_ready in " decode " cycles" }' \
  "$build/decompress_run0.log"
